=================================================================
top-route-7: ECO a round a session, hold repair split by path kind
=================================================================

The top of run top-route-6 was taken on from its detailed-routed database
(10_detail_route.odb, made by the flow of commit 4df8ba5 with the partition
of that run, whose sign-off passed). Two changes went into the ECO stage
(commit 20b5e1e; its second round and the final stage ran at 9ae2230, which
only moves the repair calls into one procedure):

- One repair round to an OpenROAD session, up to three, each reading the
  database of the round before. Run top-route-6 had lost a routed first
  round when its second round, in the same session, stopped on RSZ-0074. A
  round that stops with an error now leaves the last round that ended.
- Hold repair in two passes: the functional paths with the 30 ps margin
  while the 4,603 scan inputs are set aside by a hold false path, then the
  scan hops with 10 ps (15 ps after global routing). A scan hop is a short
  flop-to-flop wire that changes little from global route to extraction.

The ECO, final and GDS stages ran at 11 threads (detailed routing at 12),
sign-off at 10 threads with ``--record``, the own checks at 3 and 5.

ECO stage
=========

::

    Before round 1, slow: setup -9.5 hold 29.1 ps, fast: setup 274.0 hold -2.0 ps, 33 pins over the slew limit, clk_core groups 19.9 ps apart
    [INFO RSZ-0038] Inserted 220 buffers in 167 nets.
    Functional hold repair, margin 30 ps, 4603 scan inputs set aside
    [INFO RSZ-0046] Found 898 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 618 hold buffers.
    Scan hop hold repair, margin 10 ps
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO FLW-0861] 2764 cells changed on 4238 nets, 2794 more wires removed
    [ERROR DRT-1231] Pin u_read_port/mc_read_data\[86\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0866] ... wire of net30533 removed, routing again
    [INFO FLW-0862] 0 routing violations after the repair
    [INFO FLW-0803] 11_eco_round1 written after 2041.5 s
    Before round 2, slow: setup 1.5 hold 30.0 ps, fast: setup 274.0 hold 6.6 ps, 0 pins over the slew limit, clk_core groups 19.6 ps apart
    [INFO FLW-0860] round 2: no setup, hold, slew or balance miss at either corner: nothing to repair

Against top-route-6's first round on the same database (1,190 hold
endpoints, 880 hold buffers, 3,399 cells changed on 5,225 nets; that round
and the start of its second took 1 h 37), the round took 34 minutes, and
the second round found nothing to repair.

Sign-off
========

::

    SIGNOFF OPEN egret_cdr (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The only open check is sdc, on the two 'tool:' rows of signoff/pending (the
PHY port budgets, below). Setup +1.5 ps at SS and hold +6.6 ps at FF in
both modes; electrical passed (no pin over a slew, capacitance or fanout
limit: the scan_mode net of top-route-5's slew row is clean, so that row was
taken out before the run); IR drop 2.09% (14.6 mV); clock-pin slew 42.5 ps;
drc, lvs, routing, grid and crossings passed. Power 296.4 mW at TT (an
estimate: the SRAM's model is typical only).

Worst path per path group at SS and FF, from the sign-off's reports
(scripts/worst_paths.py build/signoff/egret_cdr; slack in ps)::

    func  SS setup clk_core          1.5  u_apb/u_core_registers/hist_read_word[0]$_DFFE_PP_ -> u_hist_ram0/u_macro
    func  SS setup path delay       38.0  u_lane6 -> u_apb/u_sync_cfg_ack/first_stage[6]$_DFF_P_
    func  SS setup pclk           1501.8  apb_paddr[5] -> u_apb/cfg_phase_hold$_SDFFE_PN0P_
    func  SS setup rclk5           138.1  u_lane5 -> phy5_phase[47]        (rclk0 to rclk7: 138.1 to 143.5)
    func  SS hold  clk_core         39.8  u_read_port/band_symbols[1208]$_DFF_P_ -> u_read_port/band_symbols[1004]$_DFF_P_
    func  SS hold  pclk             61.0  u_apb/u_sync_cfg_ack/q[2]$_DFF_P_ -> u_apb/u_sync_cfg_ack/first_stage[7]$_DFF_P_
    func  SS hold  rclk2           125.2  phy2_symbols[385] -> u_lane2     (rclk0 to rclk7: 125.2 to 126.4)
    func  FF setup clk_core        323.1  u_read_port/mc_read_data[137]$_DFF_P_ -> mc_read_data[137]
    func  FF hold  clk_core          6.6  u_hist1/read_data[16]$_SDFF_PP0_ -> u_hist_ram1/u_macro
    func  FF hold  pclk             24.4  u_apb/u_sync_cfg_ack/q[2]$_DFF_P_ -> u_apb/u_sync_cfg_ack/first_stage[7]$_DFF_P_
    func  FF hold  rclk1            49.0  phy1_symbols[202] -> u_lane1     (rclk0 to rclk7: 49.0 to 49.4)
    shift SS setup scan_clk       2018.4  u_lane7 -> u_apb/apb_prdata[8]$_SDFFE_PN0P_
    shift SS hold  scan_clk         39.8  u_read_port/band_symbols[1208]$_DFF_P_ -> u_read_port/band_symbols[1004]$_DFF_P_
    shift FF hold  scan_clk          6.6  u_hist1/read_data[16]$_SDFF_PP0_ -> u_hist_ram1/u_macro

The two closest paths are the SRAM's read address at SS and its write data
at FF, both through the typical-only SRAM view with its 10% derate.
scripts/worst_paths.py stops on a report whose paths it cannot all read; a
report cut off inside a path was seen to fail (7 paths, 6 read).

The run took 1 h 42 min at 10 threads (routing last, at 6,134 s), beside
the floorplan, four-state and scan checks.

Own checks
==========

On the levels that sign-off judged, every own check passed: the floorplan
check (TOP FLOORPLAN CHECK PASSED, 56,890 routed signal nets), the
four-state run (XPROP PASS at 2,347,600 ps), the scan shift simulation of
the top's chains (and of the partition's, on the same partition in
top-route-6), flat timing and the targets. The verdict of ``make signoff``'s
last step (scripts/signoff_verdict.py, run by hand on these results)::

    egret_lane               PASS
    egret_cdr                OPEN
    floorplan-top            PASS
    xprop                    PASS
    scan-lane                PASS
    scan-top                 PASS
    flat-timing              PASS
    targets                  PASS
    phy-budgets              PASS
    VERDICT OPEN

Flat timing with merged parasitics, worst slack by group in ps::

    mode   corner group          setup ps    hold ps
    func   SS     clk_core            1.5       33.4
    func   SS     rclk0..7           33.5       35.6
    func   SS     pclk             1501.8       61.0
    shift  SS     scan_clk         1476.6       33.4
    func   FF     clk_core          323.0        6.6
    func   FF     rclk0..7          322.9        8.7
    func   FF     pclk             1964.2       24.4
    shift  FF     scan_clk         1694.6        6.6

    PHY budgets, worst over the eight lanes: SS input setup +177.9, hold +86.4,
    output setup +173.2, hold +126.5; FF input setup +340.4, hold +23.4,
    output setup +339.4, hold +60.6
    phy-budgets PASS
    FLAT TIMING PASS

The targets (TARGETS PASS), against top-route-5's levels::

    figure                                  top-route-5         top-route-7
    clk_core skew over both levels, SS      165.1 ps            92.4 ps    (100 ps)
    clk_core skew over both levels, FF      135.2 ps            81.5 ps
    clk_core insertion, SS                  556.9 ps            481.7 ps   (595 ps)
    rclk insertion, latest, SS              298.2 ps            302.7 ps   (350 ps)
    rclk skew, SS                           42.4 ps             42.4 ps    (80 ps)
    pointer skew bit to bit, SS             30.6 ps             30.6 ps    (120 ps)
    pointer bound, SS                       118 ps              118.7 ps   (700 ps)

The clk_core skew of top-route-5 came from two sample_valid registers that
the tree builder hung on a leaf 160 um away; the tree stage's late register
step (commit a0eaf97, in top-route-6's tree stage: 2 pins moved) took them
to a nearer leaf, and the skew over both levels, with the SRAM clock pins,
is now within the target at both corners.

Hand-off views
==============

``make handoff`` wrote the views of both levels from these databases
(partition 1 min 44 s, top 5 min at 4 threads; the make call named the
finished databases and sign-off reports as up to date with -o, since the
fresh checkout is newer than the build). The SPEFs are now sign-off's own,
one per corner, and the partition's timing models written on them equal the
flow's views in clock insertion (rclk 198.1 to 250.1 ps at SS, 133.8 to
166.5 ps at FF).

Partition under the release bars
================================

``signoff run signoff/egret_lane.toml --release`` on the partition of
top-route-6 (the one inside this top), 6 threads, 25 minutes::

    SIGNOFF PASS egret_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Global routing with the split hold repair
=========================================

The global routing stage of the new flow was run on top-route-6's tree
stage database in a scratch folder at 3 threads, beside the ECO and
sign-off, to judge the change before a clean run::

    Before repair pass 1, slow: setup -54.6 hold 14.0 ps, fast: setup 270.7 hold -25.0 ps, hold with scan_enable free: functional -25.0 scan hops -19.8 ps
    Functional hold repair, margin 30 ps, 4603 scan inputs set aside
    [INFO RSZ-0046] Found 1660 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 893 hold buffers.
    Scan hop hold repair, margin 15 ps
    [INFO RSZ-0046] Found 194 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 206 hold buffers.
    Before repair pass 2, slow: setup -1.6 hold 30.2 ps, fast: setup 270.7 hold 14.9 ps, hold with scan_enable free: functional 20.3 scan hops 14.9 ps
    [INFO RSZ-0032] Inserted 14 hold buffers.   (functional)
    [INFO RSZ-0032] Inserted 2 hold buffers.    (scan hops)
    After repair, slow: setup -1.6 hold 30.2 ps, fast: setup 270.7 hold 15.0 ps
    [INFO FLW-0803] 9_global_route written after 3692.0 s

That is 1 h 2 min at 3 threads against 1 h 50 at 11 threads in top-route-6,
with 1,115 hold buffers against 2,771. The same stage run again at 11
threads, as a clean run would, gave the same figures line for line in
3,459.6 s (58 min): the repair's endpoint walk, which runs on one thread,
is most of the stage. Neither database was routed further.
A first start of this run stopped at its repair pass because the repair
procedure was renamed in the shared file while the stage ran: an OpenROAD
stage reads its own script as it goes, so flow files are left alone while a
stage that sources them runs.

PHY budgets in the top SDC
==========================

The top's SDC moves each PHY port delay by the partition's register
arrival, which it reads from the partition's Liberty view that is loaded
(the midpoint of its rclk clock tree paths). It is kept in this form for
this reason: the arrival depends on the corner (224.1 ps at SS, 150.1 ps at
FF in these views), sign-off loads one corner a run, and the SDC cannot
name the corner otherwise. One named figure would be wrong by about 74 ps
at one of the corners, against the registers that the specification's
budgets are defined at: the slow figure at FF would hide that much of the
inputs' hold, and the fast figure at SS would take it from the outputs'
setup. Flat timing's
phy-budgets key judges the budgets at those registers across both levels.
The tool's sdc check counts from the top's own registers and reads the
moved budgets as [0.27, 0.63] ns for inputs and [-0.27, 0.09] ns for
outputs at SS in this run; its rows stay in signoff/pending as 'tool:'.
Neither side can meet that check without asking more than the
specification: an unmoved minimum input delay would ask hold repair of about
150 to 270 ps on every PHY input, and an unmoved maximum output delay of
360 ps would take the partition's register arrival (about 266 ps at SS) from
the outputs' setup slack of +138 ps. So both rows are kept.
