======================================
top-place-1: the top's first placement
======================================

The top ran through its own stages (make -f flow/top.mk top-place, 8 threads,
13 min 18 s) on the synthesized top (EB_DEPTH 6, 18,298 cells: 16,344 logic
cells without buffers and ties, 4,625 flops) with the partition placed from a
LEF abstract and Liberty written from build/lane/7_place.odb, one session per
corner. Every stage accepted the polygon die, so no blockage stands in for
the notch.

.. image:: egret_cdr_placed.png
   :width: 600

Partitions are dark grey in the bottom bar, SRAMs dark grey in the left arm,
each with its histogram engine (blue) beside its west-edge pins. The read
port's band registers (orange) stand on the partitions' north edge and its
1,601 output registers in the arm's top rows under the ``mc_*`` pins. Brown cells
are repair buffers, purple the port buffers; the red hatch is the notch.

Outline, from build/top/2_floorplan.txt:

==========================  =====================================
Bar                         611.712 x 199.530 um
Arm                         307.584 x 132.030 um
Band                        63.45 um (1,156 wires at 18.23 per um)
Strip                       5.94 um
Partition pitch             76.032 um
Utilization over the L      51.9% at floorplan, 53.0% placed
==========================  =====================================

The partition came out 128 um tall, not the 96 um of the first estimate, so
the bar is 200 um tall and the arm, sized to hold 52% over the L, is 132 um
tall and mostly empty. egret_apb was placed near the middle of the arm, not
along its west edge as the plan has it.

Placed timing at SS (estimated parasitics, ideal clocks), from
build/top/reports/7_place.*.rpt:

=======  ===============================  ============  ===
Mode     Group                            WNS (ps)      TNS
=======  ===============================  ============  ===
func     clk_core                         +7.4          0
func     rclk0 to rclk7                   +367.3        0
func     pclk                             +947.4        0
func     bounded crossings and resets     +300.9        0
shift    scan_clk                         +2,542.3      0
shift    bounded crossings                +316.6        0
=======  ===============================  ============  ===

Hold with ideal clocks is +27.8 ps. Global placement stood at -390.8 ps
before repair.

The worst clk_core path runs from the core reset synchronizer
(u_reset_sync_core, 317 ps slew on its output gate) through 22 loads to
u_align/training_seen[0], arrival 818 ps against 825 required. The reset's
fanout tree is the first candidate for the clock tree stage. The next path is
a lane's status into mc_read_valid at about +10 ps.

In shift mode 3,200 register endpoints of clk_core's tree are reported as
excepted (every path to them under an exception), which has not yet been
explained. ``signoff run signoff/egret_cdr.toml --early build/top/1_synth.v
-D lane_views=build/top/views`` passed lock, sdc, constrained and
exceptions.
