======================================================
top-clock-tree: why the partitions' clk_core came late
======================================================

In run top-route-3 the stage report after detailed routing read setup
-60.6 ps at SS on u_lane6/core_status[5] to u_read_port/mc_read_valid and
123.1 ps of clk_core skew over both levels. The tree stage had balanced the
partition branch to the top's register groups within 15 ps on placement
estimates. This record traces where the branch lost its balance, net by net,
before any change was made.

Method
======

scripts/clock_branches.tcl walks the clk_core tree from the test clock mux
through every buffer and writes, for each net, the slow-corner arrival at its
driver and sinks, the wire delay (latest sink less driver output), the half
perimeter of its pins, its length and layers, and the detour (length over half
perimeter). The arrival is the mean of the earliest and latest rising arrival
with the SDC's 5% derates, so it stands for the nominal arrival, not the late
figure of the stage report. It ran on the three databases of run top-route-3
(commit 8534bf5) with the parasitics of each stage: placement estimate at the
tree stage, the global routes' estimate, and OpenRCX extraction of the
detailed routes (one rules file, read for both corners). Lengths come from the
guides after global routing and from the wires after detailed routing.

Arrivals by branch
==================

The table gives the mean arrival at SS in ps. A partition's registers are
reached about 69 ps after its clk_core pin (the midpoint of its view's clock
tree paths), so the partition rows are pin arrivals and 69 ps must be added to
compare them with the register groups.

=======================  ===========  ============  ===========
Sinks                    Tree         Global route  Extracted
=======================  ===========  ============  ===========
u_lane0..3/clk_core      383.8-384.0  429.3-434.3   422.1-424.8
u_lane4..7/clk_core      385.6-385.8  440.7-441.9   430.8-434.0
output registers (1601)  452.9        501.7         447.0
bar registers (2342)     446.2        495.7         448.6
arm registers (523)      446.9        495.5         441.9
SRAM clock pins (16)     473.6-504.0  517.1-563.6   463.0-513.8
=======================  ===========  ============  ===========

The register trees, built by the tree builder with short leaf nets, came out
of extraction within 6 ps of their tree-stage estimate. The partition pins came
out 38 to 48 ps later than their estimate, so with the partitions' own 69 ps
their registers stood about 50 ps behind the top's.

Nets of the partition branch
============================

Wire delay is in ps, lengths in um.

==========================  =====  =====  ==========================================  =====  =====
Net                         Tree   Route  Routed layers (length)                      Wire   Detour
==========================  =====  =====  ==========================================  =====  =====
clk_core_trunk_net_1        35.2   46.6   M4 34.5, M5 106.9, M6 84.2                  40.2   1.13
clk_core_lanes_net          27.5   65.0   M2 53.7, M4 36.6, M5 18.9, M6 214.2         71.6   1.07
clk_core_lanes_half_net_0   9.2    15.0   M4 70.4, M5 7.3, M6 81.7                    18.7   1.05
clk_core_lanes_half_net_1   9.2    10.9   M4 11.3, M5 2.0, M6 140.8                   17.3   1.02
clk_core_lanes_pair_net_0   7.4    10.3   M2 38.5, M4 37.5, M5 1.7                    6.8    1.02
clk_core_lanes_pair_net_1   7.3    10.0   M3 5.6, M4 76.0, M5 14.5                    10.6   1.24
==========================  =====  =====  ==========================================  =====  =====

The net from the branch's foot to the two quarter points ran 152 um each way
from one BUFx12f and gained 44 ps between the tree stage and extraction. The
global routes put 53 um of it on M2 (46 ohm/um against 12 on M6), in the
gcell row just above the partitions where the band's wires reach the
partition pins, although clocks were to route on M4 to M7. The router had
reported 384 clock nets, and the guides show M2 on several runs between 271
and 379 um. The detours were small, so the length was not the cause, but the
layers and the one long net were. The half and pair nets added 4 to 9 ps
each.

Changes for the next run
========================

- The branch's foot drives a repeater on each side, so that no net of the
  partition tree runs more than 76 um from its driver. The repeaters take the
  place of the two delay buffers that the balance had put ahead of the
  branch.
- The branch buffers stand 5.4 um above the partitions, out of the gcell rows
  where the partition pins are reached.
- The trunk and partition tree nets get a rule of twice the spacing on M4 to
  M7.
- Every clock cell is fixed after the tree stage, so that no later
  legalization moves it and no incremental route lays its nets again.
- The ECO stage measures the groups on extracted wires, and where they stand
  more than 30 ps apart it puts delay buffers at the early groups' roots ahead
  of the timing repair.

These went into commit 8fbbe3f and run top-route-4.
