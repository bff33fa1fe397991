=================================================================
top-route-5: both levels from an empty build/
=================================================================

The build folder of the earlier runs was gone, so both levels were built
from an empty build/ by make: the partition at commit 6036fab (its inputs
did not change after it), the top from commit 3673da0, whose top-level
changes against run top-route-4 are a buffer at each test clock mux's
select, hold margins of 30 ps at global routing and in the ECO stage, a
slew margin of 20%, and a fix to the grid stage found on the way (below).
The partition ran at 13 threads, the top at 12, and the partition's sign-off
beside the top's back end at 3 jobs. The make targets were started by hand
(``make lane-gds lane-views top-synth``, then ``make top-gds`` and
``make signoff-lane``), not as one ``make signoff``.

Partition
=========

Synthesis to views took 45 minutes (detailed routing 25). Its stage report
after routing reads setup +21.5 ps at SS and hold +8.7 ps at FF. Its
sign-off passed every check but ``record``, whose committed wire length was
that of run top-route-3's database (2.16 mm against 2.08 mm now)::

    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 2.0802e+05, recorded as 2.1587e+05 (within 4.32e+03)

It was run again with ``--record``, which wrote this build's figures to
runs/signoff.csv::

    SIGNOFF PASS egret_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    die_area_um2=9829.1 setup_slack_ns=0.021535 hold_slack_ns=0.008682 power_mw=22.28 (IR drop 0.53%)

Top: grid stage
===============

The grid stage stopped on its connectivity check::

    [INFO FLW-0832] 3 rows removed whose rails reach no strap
    [WARNING PSM-0038] Unconnected shape on net VSS at (1.728um, 6.471um) - (609.984um, 6.489um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The row under the partitions (y 6.21 um) was removed because its upper rail
has no via up, and that rail belongs to no other row. Rails that no kept
row uses now go with their M1 to M2 vias (commit 3673da0)::

    [INFO FLW-0956] 3 rail shapes removed that no kept row uses
    [INFO PSM-0040] All shapes on net VSS are connected.

Top: placement to detailed routing
==================================

The test clock muxes' selects each got their own buffer::

    [INFO FLW-0955] 10 test clock mux selects driven by their own buffers

Placement closed at +4.4 ps of setup at SS. The tree stage balanced the
four clk_core groups in three rounds to 443.2 to 448.2 ps at SS. The global
route stage, with the 20% slew margin and a 30 ps hold margin, read::

    Before slew repair, 83 pins over the slew limit
    [INFO RSZ-0038] Inserted 675 buffers in 454 nets.
    After slew repair, 7 pins over the slew limit
    Before repair pass 1, slow: setup -44.7 hold 14.1 ps, fast: setup 270.7 hold -30.8 ps
    Before repair pass 2, slow: setup 0.3 hold 30.2 ps, fast: setup 270.7 hold 17.1 ps
    After repair, slow: setup 11.2 hold 30.2 ps, fast: setup 270.7 hold 29.7 ps
    [INFO FLW-0803] 9_global_route written after 6933.0 s

The stage took 1 h 55 (run top-route-4: 1 h). The first hold pass alone
took about 50 minutes: with the 30 ps margin 5,459 endpoints were below it,
and the repair walked each of them while one scan input
(u_hist5/sample_half, SI) stayed at -5.3 ps for over 4,000 iterations. The
global routes had no overflow on any layer.

Detailed routing took 30 minutes and left no violation. On extracted
parasitics it read setup +18.3 ps at SS and hold -2.4 ps at FF: the
extraction read hold about 32 ps worse than the global routes, so the 30 ps
margin still fell short.

Top: ECO
========

::

    Before round 1, slow: setup 18.3 hold 28.8 ps, fast: setup 274.0 hold -2.4 ps, 35 pins over the slew limit, clk_core groups 17.3 ps apart
    [INFO RSZ-0038] Inserted 190 buffers in 138 nets.
    [INFO RSZ-0032] Inserted 1631 hold buffers.
    [INFO FLW-0861] 3558 cells changed on 5469 nets, 3648 more wires removed
    [INFO FLW-0862] 0 routing violations after the repair
    Before round 2, slow: setup 10.3 hold 30.0 ps, fast: setup 274.0 hold 12.0 ps, 2 pins over the slew limit, clk_core groups 18.2 ps apart
    [INFO FLW-0861] 28 cells changed on 42 nets, 25 more wires removed

Top: clk_core skew
==================

The stage reports give clk_core skew over both levels of 132.2 ps at SS
after the tree stage, 174.6 ps after global routing and 162.0 ps after
detailed routing, against 100 ps (run top-route-4: 97.7 and 99.9 ps). The
register arrivals at the tree stage, in 10 ps bins, show that two
registers make most of it::

    bin 400 10
    bin 410 148
    ...
    bin 470 120
    bin 510 1      u_hist5/sample_valid
    bin 540 1      u_hist0/sample_valid

Both hang on one leaf net behind the builder's wire buffers, u_hist0's
160 um from its leaf buffer::

    net30614_run_130703   BUFx6f  sink arrival 541.8 at (46.6 185.8)
    wire30619             BUFx24  sink arrival 513.4 at (218.4 191.7)
    clkbuf_leaf_11_clk_core_bar_net  BUFx24  fanout 21  sink arrival 450.4 at (250.7 191.2)

The builder's clustering put the two registers with a far cluster, and the
long-leaf split of the tree stage then put each behind its own buffer at the
far end. The fix (commit a0eaf97) moves any register more than 40 ps after
the mean, once the groups are balanced, to the nearest leaf within 50 um
whose registers are within 30 ps of the mean, and removes the buffers left
idle. Tried on this run's placed database in a scratch build::

    [INFO FLW-0957] 2 late clock pins moved to a nearer leaf, 3 idle buffers removed

and the tree stage's register arrivals then span 409.7 to 476.7 ps at SS
(67 ps, placement estimate). This run's databases carry the fault; the
next run of the top from its tree stage carries the fix.

Top: sign-off
=============

The ECO stage read setup +22.1 ps at SS and hold +12.0 ps at FF in both
modes. ``signoff run signoff/egret_cdr.toml -j 14 --record`` on the final
database took 92 minutes (drc 44)::

    FAIL  ir           2 of 4 items passed, 3021 s
            fail pending/drop/VDD: nothing fails under the pending row egret_cdr:ir:drop/VDD: remove the row
    OPEN  electrical   7 of 13 items passed, 3265 s
            fail slew/func/SS: 4 pins over; worst wire30509/A 0.4429 ns (at most 0.32), u_clock_mux_rclk0/u_clock_mux_rclk0_select_30610/A 0.4277 ns (at most 0.32)
    FAIL  slack        39 of 41 items passed, 3265 s
            fail pending/hold/func/FF: nothing fails under the pending row egret_cdr:slack:hold/func/FF: remove the row
    OPEN  sdc          28 of 30 items passed, 5088 s
    FAIL  record       0 of 1 items passed, 0 s
    figures: ... die_area_um2=2.0282e+05 ... power_mw=296.57 period_ns=0.88889 setup_slack_ns=0.022093 hold_slack_ns=0.011963 ...
    SIGNOFF FAIL egret_cdr (not signed off): 25 passed; failed: ir, slack, record; open: electrical, sdc; not applicable: frozen, antenna, rebuilt, faults

The three failed checks fail only on rows of signoff/pending that no longer
cover a miss: hold at FF (now +12.0 ps), IR drop (now VDD 2.08%, 14.6 mV,
and VSS 1.89%, 13.2 mV, against 2.4%) and the record row (the run wrote its
figures to runs/signoff.csv). Those rows are removed; the run was not
repeated with the new list. The open items are the slew of the scan_mode
net (4 pins at SS, 2 at TT and FF, from 276 in run top-route-2), whose
cause is in the pending row and fixed in commit fc5a2a5 for the next run,
and the PHY port budgets that the sdc check reads at the top's own
registers (a 'tool:' row). drc, lvs, routing, grid, clocks, crossings,
equiv, gatesim, mutants and coverage passed.

Own checks
==========

.. list-table:: Own checks on the top-route-5 levels
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - floorplan-top
     - pass
     - APB unit on the arm's west edge, SRAMs between their straps, routing layers
   * - xprop
     - pass
     - no control output unknown after reset
   * - scan-lane, scan-top
     - pass
     - top 20 chains, 46,755 flops
   * - flat-timing
     - fail
     - hold -30.0 ps at FF (clk_core, scan_clk); setup +22.1 ps at SS; phy-budgets pass
   * - targets
     - fail
     - clk_core skew 165.1 ps SS, 135.2 ps FF (limit 100); all other figures pass

Flat timing's hold miss is on the paths from the partitions' elastic-buffer
read registers to the top's band registers, whose leaf
(clkbuf_leaf_51_clk_core_bar_net, 27 loads) takes 81 ps at FF::

    u_lane4/u_elastic_buffer/read_symbols[173]/CLK   258.8   (launch, FF)
    u_read_port/band_symbols[973]/CLK                341.8   (capture)
    -30.0   slack (VIOLATED)

The top's sign-off, with the partition's Liberty view, reads the same paths
as met. The difference between the view and the flat netlist on these
paths has not been traced; the margin the ECO stage leaves on the
partition's outputs is the next step.

The targets check's pointer figures on both levels (shared launch path
counted once) are 30.6 ps (write) and 20.3 ps (read) at SS against 120 ps,
bound 118 ps against 300 and 700 ps; rclk insertion 298 ps and skew 42.4 ps;
clk_core insertion 556.9 ps.

Times
=====

.. list-table:: Stage times of run top-route-5
   :header-rows: 1

   * - Step
     - Time
   * - Partition, synthesis to views (13 threads)
     - 45 min
   * - Partition sign-off (3 jobs, beside the top)
     - 37 min
   * - Top floorplan to placement (12 threads)
     - 14 min
   * - Top tree stage
     - 5 min
   * - Top global route
     - 1 h 55
   * - Top detailed route
     - 30 min
   * - Top ECO (two rounds)
     - 50 min
   * - Top final stage and GDS
     - 15 min
   * - Top sign-off (14 jobs)
     - 1 h 32
   * - Own checks (beside the sign-off)
     - about 1 h 20 (top scan shift simulation 1 h 15)

From an empty build/ to the top's sign-off took about 6 h 35 of wall time
here, including the grid-stage stop and restart (12 minutes). The hour
that the 30 ps hold margin added to global routing is the largest
avoidable part.

After the run
=============

Commits after the run change the flow for the next rebuild, and none of
this run's databases was built with them:

- a0eaf97: late registers moved to a nearby leaf at the tree stage.
- 777a392: the shared work of the two levels' flows in flow/common. The
  partition's stages through global routing and the top's through placement
  (3 threads) and the top's tree stage on this run's placement wrote
  byte-identical databases before and after.
- fc5a2a5: the slew repairs at global routing and in the ECO stage free
  scan_mode as well as scan_enable. Not yet run.
- 9db8e87: one proc removes drivers left without loads; the top's scan
  stitch and tree stages wrote byte-identical databases before and after.

Not run: ``make handoff`` on these databases, one ``make signoff`` as a
single command, and a repeat of the top's sign-off with the pending rows
that no longer covered a miss removed.
