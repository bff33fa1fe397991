==========================================================
clean-1: make signoff from an empty build/ (commit 3a397ba)
==========================================================

The first run of ``make signoff`` from an empty build/ (a new folder under
/var/cache), at commit 3a397ba, on 15 cores::

    make -j5 LANE_THREADS=11 TOP_THREADS=11 LANE_SIGNOFF_THREADS=4 \
      TOP_SIGNOFF_THREADS=12 CHECK_THREADS=3 signoff

It started at 20:02 UTC. This record was written while the top's sign-off
was still running (its routing check and the own checks that need both
sign-off reports had not ended); what is given below is what had ended.

Stage times
===========

From scripts/stage_times.py on each level's logs (minutes, wall clock; a
stage's own figure where it writes one)::

    partition  synthesis to views                        49.6  (detailed routing 27.8)
    partition  sign-off, 4 threads, beside the top       about 60
    top        synthesis (beside the partition)           0.7
    top        floorplan to tree stage, with reports     20.3
    top        global routing                            57.3  (3,437.6 s)
    top        detailed routing                          38.4  (2,297.0 s)
    top        ECO round 1                               59.7  (3,574.6 s, with a DRT-1231 retry)
    top        ECO round 2                                2.8  (stopped, RSZ-0074)
    top        stage reports after the ECO and final     13.5
    top        final and GDS                              1.1
    top        to final.gds                             254    (20:03 to 00:17)

Each stage's two report sessions (functional and shift) take 1 to 3.7
minutes each at the top, one after the other; the shift report reads the
functional report's list of untimed endpoints, so the two cannot simply run
side by side.

Partition
=========

::

    SIGNOFF PASS egret_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's figures equal top-route-6's (setup +21.5 ps at SS, hold
+8.7 ps at FF): its flow is deterministic at the pinned thread count.
``make handoff-lane`` wrote its hand-off views beside the top's back end.

Top: global and detailed routing
================================

Global routing gave the same figures line for line as the scratch run of
top-route-7 on the same tree stage database (before repair: setup -54.6 ps
SS, hold -25.0 ps FF; after: setup -1.6 ps SS on global routes, hold
+15.0 ps FF; 1,115 hold buffers). Detailed routing ended with 0 violations.

Top: ECO stage
==============

::

    Before round 1, slow: setup -11.3 hold 17.2 ps, fast: setup 274.2 hold -5.0 ps, 33 pins over the slew limit, clk_core groups 20.5 ps apart
    [INFO RSZ-0038] Inserted 190 buffers in 141 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0046] Found 1087 endpoints with hold violations.      (functional, 30 ps)
    [INFO RSZ-0032] Inserted 1298 hold buffers.
    [INFO RSZ-0046] Found 33 endpoints with hold violations.        (scan hops, 10 ps)
    After repair on global routes, slow: setup 3.9 hold 30.0 ps, fast: setup 274.2 hold 10.0 ps
    [INFO FLW-0861] 2977 cells changed on 4505 nets, 2973 more wires removed
    [ERROR DRT-1231] Pin u_read_port/mc_read_data\[107\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0866] ... wire of net30533 removed, routing again
    [INFO FLW-0862] 202 routing violations after the repair
    Before round 2, slow: setup -8.6 hold 30.0 ps, fast: setup 274.2 hold 10.1 ps, 0 pins over the slew limit
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place15472/Y' and net 'net15471' at grid (149625, 219165): found route to 1 pins, expected 4
    ECO round 2 stopped with an error: 11_eco_round1 stands

Two faults of the stage, both found here:

- **The router's rerun in the same session.** The router stopped with
  DRT-1231 70% into its third pass (at 203 violations; this record first
  said its first pass, corrected from the log), not before routing
  as in top-route-7. Its second run in the same session fell from 8,892 to
  202 violations by the fourth pass and stayed at 202 through the sixtieth:
  shorts and spacing on M2 and M3, 61 of them with VDD or VSS, in a band at
  y = 137 to 148 um and along the top edge (y = 326 to 330 um). In
  top-route-7 the same retry, after a stop before any routing, ended clean.
  The likely cause is the router's state left by the stopped run; it was
  not proven. A fresh session's routing of the saved round-1 database was
  started in a scratch folder and stopped by hand after 12 minutes, before
  its first pass, because memory ran short beside the top's sign-off. The
  run clean-1-eco (runs/clean-1-eco.rst) later routed that database in a new
  session: 0 violations.
- **Buffer removal on a routed net.** Round 2 stopped on the setup repair's
  first move, the removal of buffer place15472, whose output net's global
  route as loaded from the database reaches 1 of its 4 pins. The same stop
  came after a fresh global route of every net in the session (scratch run,
  variant with ``global_route`` before the incremental start) and with
  ``-skip_buffering``; with ``-skip_buffer_removal`` the round repaired its
  9 endpoints by 3 upsizes and 6 threshold swaps, to +26.9 ps at SS on
  global routes (scratch run up to the repair; not legalized or routed).

Commit 4799bfa takes both into the ECO stage: the setup repair runs without
buffer removal, and after DRT-1231 the round saves its database without
fillers and a new session routes it (up to three times). The make loop was
run with a stand-in session for three cases (one reroute, a reroute every
time, an error in round 2); the route step has not yet run on a real
database.

Top: sign-off (in progress at this record)
==========================================

Checks ended at the time of writing::

    PASS  lock size structure design equiv bench rtl coverage gatesim mutants
    PASS  crossings placement lvs grid parasitics electrical corners power drc
    FAIL  slack        38 of 39 items passed
            fail setup/func/SS: -0.00856 ns (at least 0), u_apb/u_core_registers/hist_read_word[2]$_DFFE_PP_/QN
            to u_hist_ram0/u_macro/raddr_in[6]; 1 of 13789 endpoints miss

Later, before this record was committed::

    OPEN  sdc          28 of 30 items passed
            fail input_delay/func: ... [0.2665, 0.6265] ns against the mean clock arrival at SS
            fail output_delay/func: ... [-0.2665, 0.0935] ns against the mean clock arrival at SS

the two 'tool:' rows of signoff/pending again, with signoff 1.6d. The routing check had not ended; with 202 router violations in the
database it is expected to fail. drc passed on its 422 sampled windows.

Worst path per group, from the sign-off's reports so far
(scripts/worst_paths.py build/signoff/egret_cdr; ps)::

    func  SS setup clk_core         -8.6  u_apb/u_core_registers/hist_read_word[2]$_DFFE_PP_ -> u_hist_ram0/u_macro
    func  SS setup path delay       41.0  u_lane6 -> u_apb/u_sync_cfg_ack/first_stage[6]$_DFF_P_
    func  SS setup pclk           1495.3  apb_paddr[5] -> u_apb/cfg_phase_hold$_SDFFE_PN0P_
    func  SS setup rclk0..7        140.5  u_lane0 -> phy0_phase[47]        (to 143.5)
    func  SS hold  clk_core         37.1  u_hist5/sample_valid$_SDFF_PN0_ -> u_hist5/read_data[3]$_SDFF_PP0_
    func  SS hold  pclk             41.8  u_apb/stat_request[7]$_SDFFE_PN0P_ -> u_apb/stat_request[4]$_SDFFE_PN0P_
    func  FF setup clk_core        325.9  u_read_port/mc_read_data[137]$_DFF_P_ -> mc_read_data[137]
    func  FF hold  clk_core         10.1  u_read_port/band_symbols[36]$_DFF_P_ -> u_read_port/band_symbols[41]$_DFF_P_
    func  FF hold  pclk             13.8  u_apb/stat_request[7]$_SDFFE_PN0P_ -> u_apb/stat_request[4]$_SDFFE_PN0P_
    func  FF hold  rclk0            49.2  phy0_symbols[202] -> u_lane0

The setup miss is the SRAM read address from the register block's
histogram read word, the path that top-route-7 met by +1.5 ps: the first
round's 1,298 hold buffers and their legalization took 12.5 ps from it after
the round's own setup repair had judged it on global routes.

Own checks ended at the time of writing: floorplan-top, xprop and scan-lane
(statuses in build/checks); scan-top was running. Flat timing and the
targets wait for the top's sign-off.

What this run says about a clean run within a session
======================================================

To the top's GDS took 4 h 14 min, and the top's sign-off about 1 h 45 at
12 threads on top of that: with a working second ECO round, a clean run is
about 6 h 30 before the own checks. It does not fit a session's six hours
with its records; the largest single steps are the top's sign-off (fixed by
the tool), the global routing stage's hold walk (one thread) and the ECO's
first round.
