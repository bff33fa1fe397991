=================================================================
clean-1-eco: clean-1's top taken on through the ECO stage of 4799bfa
=================================================================

Run clean-1 (runs/clean-1.rst) built both levels from an empty build/ at
commit 3a397ba; its top failed in the ECO stage. This run takes clean-1's
detailed-routed top (10_detail_route.odb, whose inputs are unchanged in
content) on through the ECO stage of commit 4799bfa, the final stage and
the top's sign-off and own checks, at commit ef8b03f, in clean-1's build
folder (clean-1's own ECO outputs moved aside)::

    make -j3 -o build/top/10_detail_route.odb TOP_THREADS=11 \
      TOP_SIGNOFF_THREADS=14 CHECK_THREADS=3 signoff

started at 02:13 UTC. The partition and its sign-off are clean-1's
(SIGNOFF PASS egret_lane, 28 passed). It is not a clean run: the top's
routed database is clean-1's, the ECO stage and everything after it are
this commit's.

ECO stage
=========

From the round logs (build/top/logs/11_eco_round*.log)::

    Before round 1, slow: setup -11.3 hold 17.2 ps, fast: setup 274.2 hold -5.0 ps, 33 pins over the slew limit, clk_core groups 20.5 ps apart
    [INFO RSZ-0038] Inserted 190 buffers in 141 nets.
    [INFO RSZ-0046] Found 1087 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1298 hold buffers.
    [INFO RSZ-0032] Inserted 44 hold buffers.
    After repair on global routes, slow: setup 3.9 hold 30.0 ps, fast: setup 274.2 hold 10.0 ps
    [ERROR DRT-1231] Pin u_read_port/mc_read_data\[107\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0866] ... wire of net30533 removed, routing again in a new session
    [INFO FLW-0803] 11_eco_round1.reroute written after 1630.1 s
    route step 1:  [INFO FLW-0862] 0 routing violations after the repair     (1705.2 s)
    Before round 2, slow: setup -8.6 hold 30.0 ps, fast: setup 274.2 hold 10.1 ps, 0 pins over the slew limit, clk_core groups 20.7 ps apart
    [INFO RSZ-0051] Resized 9 instances: 3 up, 0 up match, 0 down, 6 VT
    After repair on global routes, slow: setup 26.8 hold 30.0 ps, fast: setup 274.2 hold 10.1 ps
    [INFO FLW-0862] 0 routing violations after the repair                    (1605.0 s)
    Before round 3, slow: setup 29.8 hold 30.0 ps, fast: setup 274.2 hold 10.1 ps, 0 pins over the slew limit, clk_core groups 18.9 ps apart
    [INFO FLW-0860] round 3: no setup, hold, slew or balance miss at either corner: nothing to repair

Round 1 repeated clean-1's repair exactly and its router stopped at the
same point, 70% into its third pass, on the same pin. The route step, a
new session that read the saved round-1 database, passed that point and
ended with 0 violations: the router's stop depends on the session that
made the repair, not on the database. The setup repair without buffer
removal mended round 2's nine endpoints by sizing and threshold swaps, and
round 3 found nothing. The stage took 85 minutes (02:13 to 03:38): round 1's
repair and stopped router 27, its route step 28, round 2 27, round 3 2.

The stage's own figures show where the time went, and the three changes
made since (on top of this commit; run together from global routing on, in a
scratch folder, below):

- Round 1's setup repair reached +25.8 ps; its 1,342 hold buffers took the
  slack to +3.9 ps on global routes (the hold repair keeps setup at 0, not
  at the margin), -8.6 ps once routed, and round 2 with a whole router pass
  was spent on it. The setup repair now runs again after the hold repair
  where a corner has fallen below its margin (commit cfc4372). A scratch
  run of round 1's repair with it (clean-1's routed database, no routing):
  +25.0 ps at SS on global routes, hold unchanged at +30.0 and +10.0 ps.
- The router run in the repair's session stopped on DRT-1231 in
  top-route-6, top-route-7, clean-1 and here; the new session's did not.
  Each round's repair now saves its database and a route step routes it
  (commit 37e3049), which saves the 14 minutes the stopped router spent.
- Global routing's hold walk: see "Global routing" below.

Top sign-off
============

From ``signoff run signoff/egret_cdr.toml`` at 14 threads (its report in
build/signoff/egret_cdr)::

    PASS  lock size structure design equiv rtl bench coverage gatesim crossings mutants
    PASS  grid parasitics electrical corners placement macros lvs drc clocks constrained exceptions power ir
    PASS  slack        39 of 39 items passed
    OPEN  sdc          28 of 30 items passed
            fail input_delay/func: ... [0.2665, 0.6265] ns against the mean clock arrival at SS
            fail output_delay/func: ... [-0.2665, 0.0935] ns against the mean clock arrival at SS

    PASS  routing      5 of 5 items passed                 (0 router violations)
    PASS  levels goals
    FAIL  record       18 of 20 items passed
            fail cell_area_um2: 5781.5, recorded as 6057.8 (within 121)
            fail setup_slack_ns: 0.029847, recorded as 0.001454 (within 0.0178)
    SIGNOFF FAIL egret_cdr (not signed off): 28 passed; failed: record; open: sdc

The sign-off ran from 03:52 to 05:22 (90 minutes at 14 threads). The record
item compares the run's figures with runs/signoff.csv, which still held
top-route-7's; the egret_cdr rows now hold this run's figures (setup
+29.8 ps, hold +10.1 ps, cell area 5,781.5 um2, power 295.2 mW, wire length
989,840 um). IR drop: VDD 1.95% (13.6 mV), VSS 1.89% (13.2 mV) against
2.4%.

The sdc items are the two 'tool:' rows of signoff/pending, tried again with
signoff 1.6d: the same figures as in clean-1 and top-route-7.

Worst path per group from the sign-off's reports
(scripts/worst_paths.py build/signoff/egret_cdr; ps)::

    func  SS setup clk_core         29.8  u_lane7 -> u_read_port/mc_read_valid$_SDFF_PN0_
    func  SS setup path delay       40.9  u_lane6 -> u_apb/u_sync_cfg_ack/first_stage[6]$_DFF_P_
    func  SS setup pclk           1495.1  apb_paddr[5] -> u_apb/cfg_phase_hold$_SDFFE_PN0P_
    func  SS setup rclk0..7        140.5  u_lane0 -> phy0_phase[47]          (to 143.5)
    func  SS hold  clk_core         35.4  u_hist5/sample_valid$_SDFF_PN0_ -> u_hist5/read_data[3]$_SDFF_PP0_
    func  SS hold  pclk             41.8  u_apb/core_register[0]$_DFFE_PP_ -> u_apb/cfg_integral_gain[1]$_SDFFE_PN0P_
    func  SS hold  rclk0..7        125.2  phy2_symbols[385] -> u_lane2       (to 126.8)
    func  FF setup clk_core        326.0  u_read_port/mc_read_data[137]$_DFF_P_ -> mc_read_data[137]
    func  FF hold  clk_core         10.1  u_read_port/band_symbols[36]$_DFF_P_ -> u_read_port/band_symbols[41]$_DFF_P_
    func  FF hold  pclk             13.8  u_apb/stat_request[7]$_SDFFE_PN0P_ -> u_apb/stat_request[4]$_SDFFE_PN0P_
    func  FF hold  rclk0..7         49.0  phy1_symbols[202] -> u_lane1       (to 49.5)
    shift SS setup scan_clk       1970.2  u_lane7 -> u_apb/apb_prdata[14]$_SDFFE_PN0P_
    shift FF hold  scan_clk         10.1  u_read_port/band_symbols[36]$_DFF_P_ -> u_read_port/band_symbols[41]$_DFF_P_

Against top-route-7 (setup +1.5 ps at SS on the SRAM read address, hold
+6.6 ps at FF on an SRAM write data pin) both margins are wider: the SRAM
read address path that failed clean-1 by 8.6 ps is no longer the worst
setup path.

Own checks
==========

All passed on these levels, with the partition of clean-1 (statuses in
build/checks; the verdict of ``make signoff``)::

    egret_lane PASS   egret_cdr FAIL (record, sdc above)
    floorplan-top PASS   xprop PASS   scan-lane PASS   scan-top PASS
    flat-timing PASS   targets PASS   phy-budgets PASS
    VERDICT FAIL

Flat timing with merged parasitics, worst slack by group in ps::

    mode   corner group          setup ps    hold ps
    func   SS     clk_core           30.2       33.4
    func   SS     rclk0..7           33.5       35.6
    func   SS     pclk             1495.1       41.8
    shift  SS     scan_clk         1435.7       33.4
    func   FF     clk_core          325.1        9.3
    func   FF     rclk0..7          322.9        8.7
    func   FF     pclk             1961.1       13.8
    shift  FF     scan_clk         1662.3        8.7

    PHY budgets, worst over the eight lanes: SS input setup +178.4, hold
    +86.3, output setup +175.7, hold +126.5; FF input setup +340.8, hold
    +23.4, output setup +340.5, hold +60.6

The targets (TARGETS PASS)::

    clk_core skew over both levels with the SRAM clock pins   88.9 ps SS, 75.5 ps FF   (100 ps)
    clk_core insertion                                       478.7 ps SS              (595 ps)
    rclk insertion, latest; skew                             302.7 ps, 42.4 ps SS     (350, 80 ps)
    pointer skew bit to bit, shared launch path once         write 30.6, read 20.3 ps SS (120 ps)
    pointer bound to the first stage                         118.7 ps SS              (700 ps)
    SLVT share                                               0% at both levels        (32%)
    utilization                                              partition 62.7%, top 54.1% over the L

flat-timing and targets ran side by side after the sign-off, 05:22 to
05:47.

A dry run of ``make signoff`` before the run had written statuses of 0 for
flat-timing and targets (make runs a line that names $(MAKE) under -n);
they were written again when the two checks ran. Commit f93cacc writes a
status only in a real run.

Global routing
==============

A timed scratch run of the global routing stage on clean-1's tree stage
database (commit ef8b03f's scripts, 3 threads, each output line stamped
with the time) gave 3,409 s against clean-1's 3,438 s at 11 threads, so
the stage hardly uses its threads::

    02:46  start; global routing 6 min
    02:58  slew repair (491 violations, 699 buffers) and its incremental route, 11 min
    03:09  setup repair, 65 endpoints, 7 s
    03:09  functional hold repair, 1,660 endpoints, 893 buffers: 27 min (0.98 s each)
    03:36  scan hop hold repair, 194 endpoints, 206 buffers: 3.5 min
    03:42  second pass, 1 min; stage written at 03:43

The resizer routed every changed net again after each move, since its
estimates came from the global routes. The ECO stage's hold repair, on
extracted wires, took seconds for 1,087 endpoints. Commit 6dad7ba estimates
the changed nets from placement while the repair runs (every other net
keeps its global-route estimate) and opens the incremental route before
the repair, as the ECO stage does, so that it routes every net the repair
and the legalizer changed. A scratch run of the stage with it on the same
database (4 threads)::

    Before repair pass 1, slow: setup -54.6 hold 14.0 ps, fast: setup 270.7 hold -25.0 ps
    [INFO RSZ-0046] Found 1660 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1955 hold buffers.                    (10 s)
    [INFO RSZ-0032] Inserted 246 hold buffers.                     (scan hops, 4 s)
    Setup -6.8 ps after the hold repair, below the 10 ps margin: setup repair again
    Before repair pass 2, slow: setup -21.5 hold 30.1 ps, fast: setup 270.7 hold 13.2 ps
    After repair, slow: setup -1.8 hold 30.1 ps, fast: setup 270.7 hold 13.2 ps
    [INFO FLW-0803] 9_global_route written after 1391.5 s

The stage took 23 minutes against 57, with 41,527 cells against 41,435 and
its slack on global routes within 2 ps of clean-1's. The resizer reports
1,955 hold buffers inserted against 893, while the cell count grew by 92
only; counted by name in the two databases (openroad -python), 5,155
instances named hold* against 5,062, tree stage and global routing
together. Why the resizer's count differs from the buffers that stay was
not traced. (Counted again later by instance name with an odb script in
the two 9_global_route databases: 3,586 hold* instances against 3,511,
from 1,962 in the shared tree stage database, so the stage kept 1,624
against 1,549; the earlier figures of 5,155 and 5,062 could not be
reproduced. The functional hold walk of this run stood at 14.3 ps on
u_read_port/band_symbols[953] for about 1,300 of its 1,860 iterations
while its buffer count rose.) A scratch detailed routing of this
database, started beside the top's sign-off, was stopped by the kernel for
memory (it had been given up first, with oom_score_adj 1000); it was
started again after the sign-off (next section).

Scratch run of the changed back end
===================================

The global-routing database above, taken on by ``make -j2 top-eco`` of
commit 9837e8e (TOP_THREADS=8; the router's 12 threads are fixed in its
scripts) in a scratch folder, beside CI's run for part of the time.
Detailed routing 1,981.6 s, 0 violations. ECO stage, from its logs::

    Before round 1, slow: setup -8.9 hold 17.2 ps, fast: setup 274.3 hold -8.7 ps, 35 pins over the slew limit, clk_core groups 20.5 ps apart
    [INFO RSZ-0046] Found 1040 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1256 hold buffers.
    [INFO RSZ-0032] Inserted 49 hold buffers.
    Setup 17.0 ps after the hold repair, below the 25 ps margin: setup repair again
    After repair on global routes, slow: setup 26.2 hold 30.1 ps, fast: setup 274.3 hold 10.0 ps
    [INFO FLW-0803] 11_eco_round1.reroute written after 203.1 s
    route step 1:  0 routing violations, 1,485.8 s (no DRT-1231)
    Before round 2, slow: setup 14.6 hold 30.1 ps, fast: setup 274.3 hold -3.4 ps, 0 pins over the slew limit
    [INFO RSZ-0032] Inserted 10 hold buffers.
    Setup 14.6 ps after the hold repair, below the 25 ps margin: setup repair again
    After repair on global routes, slow: setup 27.0 hold 30.1 ps, fast: setup 274.3 hold 10.2 ps
    route step 1:  0 routing violations, 1,279.2 s
    Before round 3, slow: setup 26.9 hold 30.1 ps, fast: setup 274.3 hold 9.2 ps, 0 pins over the slew limit, clk_core groups 19.6 ps apart
    [INFO FLW-0860] round 3: no setup, hold, slew or balance miss at either corner: nothing to repair

Round 1's setup held once routed (+14.6 ps against clean-1's -8.6 ps), and
its route step, in a session of its own, ended without DRT-1231. Round 2
was spent on 17 hold endpoints at FF (-3.4 ps) and took a second router
pass. The ECO stage took 55 minutes against 85 in clean-1-eco, and the back
end from the tree stage's database 111 minutes (global routing 23,
detailed routing 33, ECO 55) against clean-1's 180 (57, 38, 85). The ECO
stage's reports ran in their own rule afterwards and their checks passed
("11_eco shift: checks passed", mark reports/11_eco.checked written). This
database was not signed off.

What this says about a clean run
================================

With clean-1's stage times before global routing and the scratch run's
after it (stage reports beside the next stage, commit a63e71a): partition
to views about 40 min, top floorplan to tree 13, global routing 23,
detailed routing 33 to 38, ECO 55, final and GDS 2 (top to GDS about
2 h 50), then the top's sign-off 1 h 30 and flat timing and the targets
25 min: about 4 h 45. This has not been run from an empty build/.
