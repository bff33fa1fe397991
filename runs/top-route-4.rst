=====================================================================
top-route-4: partition tree, grid, APB edge and the freeze outline
=====================================================================

The top was rebuilt from its floorplan at 12 threads on the partition of
run top-route-3 (commit 7061957), with the changes of commits 8fbbe3f to
dae8b59. The partition itself was not rebuilt. Its sign-off was run again on
the same database with the limits of RTL freeze and the PHY budgets now held
in its own SDC (commit 061f9f5).

Partition
=========

The lock gained a die_area_um2 goal of 9,830 um2, and the partition SDC's PHY
budgets now carry the top port allowance of 75 ps (435 ps in and out, derived
in the specification's Budgets section). The partition's database is the one
of run top-route-3, built with the former 360 ps. The sign-off on it::

    SIGNOFF PASS egret_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    die_area_um2=9829.1 setup_slack_ns=0.02415 hold_slack_ns=0.009269 power_mw=22.409

The PHY paths keep +113.3 ps (inputs) and +98.2 ps (outputs) of setup at SS
against the new budgets, so the worst path is still the core one of
+24.2 ps. A rebuild with the new SDC has not been run, and make will rebuild
the partition from its floorplan because the SDC changed.

Top: floorplan and grid
=======================

The outline of RTL freeze (202,820 um2 as the L's bounding box) became a
goal of the lock. The sizing at 52% gave 14 rows more arm than that, so the
floorplan now bounds the arm::

    [INFO FLW-0813] arm lowered from 134.46 to 130.68 um to keep the outline of RTL freeze

The die is 611.712 x 331.560 um (202,819 um2) at 52.3% over the L. The grid
took M8 at 6.25 um and 2.0 um M8 and M9 straps, and the SRAMs stand between
their VDD and VSS straps (run top-ir-sram).

The APB unit was to be held to the arm's west edge by a placement region,
and global placement stopped::

    [INFO GPL-0015] Region area:                  9931.680 um^2
    [INFO GPL-0017] Fixed instances area:        39191.040 um^2
    [INFO GPL-0019] Utilization:                    -0.975 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The fixed area is the notch of the L (302.4 x 129.6 um), which the placer
counts inside every region. A smaller region failed the same way. The
stage now moves the APB unit's cells after global placement into a strip
one partition wide along the arm's west edge, keeping the placer's order, and
legalizes them with the rest. scripts/check_floorplan_top.py finds it there::

    u_apb: 1666 cells (1901 added buffers not counted), 97.7% in the arm within 76.0 um of its west edge, median at (26.3, 228.0) um
    TOP FLOORPLAN CHECK PASSED, routing not checked

The same check fails on run top-route-3's placement (APB 0.8% at the edge,
SRAMs 3.5 to 9.5 um off the middle of their straps, bounding box
205,132 um2). egret_align stays in the band, beside the partition pins it
serves, and the specification now says so.

Top: placement
==============

Three nets were found crossing the partition row, the raw rst_rclk resets
of lanes 0 to 2 into their pclk synchronizers at the arm's west edge. Each
got a BUFx12f beside the partition's edge and a BUFx4 at the other, with the
crossing wire kept from later repair. The step runs after the placement's
repair_design, and the other lanes' reset nets were not found crossing by
its rule (a driver within a row of one edge of the row and loads at the
other); how they cross was not traced::

    [INFO FLW-0852] 3 nets across the partition row driven across by their own buffers

Placement closed at +0.2 ps of setup at SS on placement parasitics.

Top: clock trees
================

The partition branch now has a repeater on each side of its foot, so no
net of it is longer than 76 um, and every clock cell is fixed after the
stage. The balance of the four groups took six rounds, each group
overtaking the others by a BUFx4 step (about 25 ps) against a tolerance of
15 ps::

    clk_core registers at SS: clk_core_lanes_root 394.5, clk_core_bar_root 442.6, clk_core_arm_root 377.9, clk_core_output_root 406.6 ps
    clk_core registers at SS: clk_core_lanes_root 470.4, clk_core_bar_root 470.8, clk_core_arm_root 476.5, clk_core_output_root 481.1 ps
    After repair, slow: setup -1.3 hold 16.1 ps, fast: setup 265.7 hold 9.9 ps

The groups ended within 11 ps, but about 30 ps later than one round of
finer steps would have left them. The stage report gives 97.7 ps of clk_core
skew over both levels at SS, most of it within the top's own register trees
(441.9 to 531.7 ps).

Top: global routing
===================

The slew repair on the global routes had far less to do than in run
top-route-3, and the stage took 60 minutes against about 115::

    Before slew repair, 63 pins over the slew limit        (route-3: 231)
    [INFO RSZ-0038] Inserted 313 buffers in 249 nets.      (route-3: 475 in 359)
    After slew repair, 17 pins over the slew limit         (route-3: 32)
    Before repair pass 1, slow: setup -100.7 hold 16.0 ps, fast: setup 152.5 hold -14.4 ps
    After repair, slow: setup 3.1 hold 16.0 ps, fast: setup 215.3 hold 10.0 ps

The setup miss before the passes was on the reset and acknowledge
crossings into the pclk synchronizers, now at the arm's west edge
(set_max_delay of 888.89 ps). The repair of the slew still walked every
net, about 30 minutes of the stage.

scripts/clock_branches.tcl on this stage's database shows the partition tree
on M4 and M5 (M2 only on 23.9 um of one pair net), and the partition pins at
439.9 to 451.9 ps against 399.7 to 401.1 ps at the tree stage:

==========================  =====  =====  ===============================
Net                         Tree   Route  Routed layers (um)
==========================  =====  =====  ===============================
clk_core_lanes_net          9.1    19.7   M4 151.1, M5 28.5
clk_core_lanes_reach_net_0  7.6    16.2   M4 73.5, M5 14.8
clk_core_lanes_half_net_0   9.2    22.3   M4 151.1, M5 23.4
clk_core_lanes_pair_net_1   9.5    11.6   M2 23.9, M3 6.8, M4 51.9, M5 2.3
==========================  =====  =====  ===============================

The router took M4 for the horizontal runs, not M6, whose resistance the
tree stage's model assumed, and the spacing rule does not change the layer.

Top: detailed routing
=====================

Detailed routing took 70 minutes at 12 threads and ended with no router
violation. The stage report, on parasitics extracted from the routed wires,
reads (ps)::

    clk_core   top registers        slow     4466    415.0    451.2    514.8     99.9
    clk_core   partition pins       slow        8    374.6    378.9    382.7      8.1
    clk_core   partition registers  slow       16    435.7    448.0    459.9     24.2
    clk_core   SRAM clock pins      slow       16    459.0    477.8    502.6     43.6
    clk_core   both levels          slow        -    415.0        -    514.8     99.9
    clk_core   both levels          fast        -    258.9        -    346.1     87.1
    clk_core     slow        26.4         0.0      19.7         0.0
    clk_core     fast       301.1         0.0     -12.6      -335.8

.. list-table:: After detailed routing, stage report (ps)
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - clk_core setup, SS
     - -60.6
     - +26.4
   * - Hold, FF
     - -14.4
     - -12.6
   * - clk_core skew over both levels, SS
     - 123.1
     - 99.9
   * - Partition pins against the tree stage, SS
     - 78 later
     - 22 earlier
   * - Partition registers less top registers, mean, SS
     - about 50
     - -3.2

The partitions' registers now arrive with the top's on average. The skew
that is left lies within the top's register trees (415.0 to 514.8 ps), and
the ECO stage found the four groups 20.5 ps apart on the extracted wires, so
it added no balance buffers. The hold misses at FF go to the ECO stage.

Top: ECO
========

The ECO stage ran two rounds on the routed database, each judged on
extracted wires, and took 2 hours 5 minutes (each round's detailed route
passes over the whole die)::

    Before round 1, slow: setup 20.7 hold 15.8 ps, fast: setup 267.2 hold -12.6 ps, 72 pins over the slew limit, clk_core groups 20.5 ps apart
    [INFO RSZ-0038] Inserted 153 buffers in 140 nets.
    [INFO RSZ-0032] Inserted 1227 hold buffers.
    [INFO FLW-0861] 2619 cells changed on 4239 nets, 2859 more wires removed
    [INFO FLW-0862] 0 routing violations after the repair
    Before round 2, slow: setup 13.1 hold 15.8 ps, fast: setup 267.2 hold -7.5 ps, 10 pins over the slew limit, clk_core groups 20.1 ps apart
    [INFO FLW-0861] 120 cells changed on 246 nets, 186 more wires removed
    [INFO FLW-0862] 0 routing violations after the repair

The groups stood 20 ps apart, within the 30 ps that calls for a balance,
so no balance buffer was added. The repair on global routes read hold
+15.0 ps at FF in each round, and the extraction afterwards read -7.5 ps
after the first, so the 15 ps hold margin was still short of the
difference for part of the paths. The stage report after the second round,
on extracted parasitics, reads (ps)::

    clk_core     slow        27.7         0.0      31.9         0.0
    path delay   slow        13.2         0.0         -           -
    clk_core     fast       300.7         0.0       6.6         0.0
    clk_core   both levels          slow        -    415.2        -    515.2    100.0
    clk_core   both levels          fast        -    259.2        -    346.4     87.3
    scan_clk     fast      2666.0         0.0       6.6         0.0

Setup and hold are met at both corners in both modes in the stage report:
setup +13.2 ps at SS (path delay group), hold +6.6 ps at FF. clk_core skew
over both levels is 100.0 ps at SS, at its limit, and insertion 515.2 ps
against 595. The slew count after the second round was not printed by the
stage; the sign-off judges it.

Not run
=======

The final stage and the GDS were written (runs/egret_cdr_routed.png is
drawn from that GDS), but the top's sign-off, flat timing, the targets check
and the top's scan shift simulation were not run on this run's levels. The figures above are
stage-report figures, not sign-off figures.
