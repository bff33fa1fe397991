==========================================
top-route-1: the top's first routed layout
==========================================

The top ran from its floorplan to GDS (``make top-gds TOP_THREADS=6``) on
the routed partition's views (lane-signoff), one Liberty file per corner.
Placement took about 15 minutes, the clock trees 2.5, global routing with
its two repair passes about 45 and detailed routing about 50.

.. image:: egret_cdr_routed.png
   :width: 600

The picture (scripts/gds_picture.py, M3 to M7 of the GDS) shows the eight
partitions in the bar, the SRAMs and histogram engines in the left arm and
the band above the partitions.

Clock trees
===========

clk_core enters at the arm's north-east end. Two BUFx16f drive the trunk
down the arm's east edge. Its foot feeds a balanced tree of BUFx12f along
the band to the eight partition pins (foot, halves, pairs), and its middle
tap feeds three register groups (output rows, bar, rest of the arm). The
tree builder made each group's tree. The SRAM clock pins were taken off
before the tree and hung on the nearest leaf after it. cts.tcl then added
delay buffers at the group roots until every group's mean arrival, the
partitions' counted with the midpoint of their views' clock tree paths, lay
within 15 ps of the latest:

::

    [INFO FLW-0846] clk_core registers at SS: clk_core_lanes_root 408.3, clk_core_bar_root 458.1, clk_core_arm_root 378.8, clk_core_output_root 424.7 ps
    [INFO FLW-0846] clk_core registers at SS: clk_core_lanes_root 463.5, clk_core_bar_root 455.7, clk_core_arm_root 454.3, clk_core_output_root 452.0 ps

Each rclk runs from its port through its test mux straight to the partition
pin, which it reaches 44 ps after the port at SS.

Routing
=======

Global routing ended with 454 units of overflow, all on two nets, one unit
in each gcell of one column each:

::

    M3             2656537        622164           23.42%             0 /  1 / 454
    srcs: net:u_reset_sync_pclk_lane4/net5185   comment: capacity:0 usage:1 overflow:1

Both carry a lane's raw reset from the south ports over the partitions to
the band's pclk synchronizers. Over a partition only M7 is free, and the
router kept them in a column under an M7 strap. The stage now accepts that
overflow (global_route -allow_congestion), since M7 is 0.4% used, and
detailed routing ended with no violation.

Timing
======

From the stage reports (build/top/reports/*.func.rpt), in ps:

=================  ==========  ==========  ==========  ==========
Stage              Setup SS    Hold SS     Setup FF    Hold FF
=================  ==========  ==========  ==========  ==========
Placed, ideal      +2.1        +27.3       -           -
Clock trees        +12.8       +18.1       +255.7      +9.7
Global route       +10.1       +18.0       +210.2      +9.9
Detailed route     -21.5       +18.1       +257.6      -1.7
=================  ==========  ==========  ==========  ==========

The routed figures come from extracted wires. One clk_core endpoint misses
setup. The global-route repair passes were slow (the hold repair added one
buffer every few seconds against the 10 ps margin), and the first pass left
setup at -159 ps once the incremental route had moved the repaired nets,
which the second pass recovered.

clk_core at the routed stage, SS:

=====================  ========  ========  ========  ========
Sinks                  Earliest  Mean      Latest    Skew
=====================  ========  ========  ========  ========
Top registers          422.8     455.5     502.1     79.3
Partition pins         435.8     445.4     451.2     15.4
Partition registers    496.7     514.9     529.3     32.6
SRAM clock pins        455.4     483.2     512.5     57.1
Both levels            422.8     -         529.3     106.5
=====================  ========  ========  ========  ========

Insertion meets the 595 ps budget, and skew misses its 100 ps by 6.5 ps.

Misses found
============

- The rclk pins of the partitions see 253 to 338 ps of slew at SS (global
  route), the worst in the east, although each mux drives 3 fF and its rclk
  input has 16 ps. The likely cause, not yet confirmed, is that OpenSTA
  takes the mux's output slew from its scan_clk input too, which reaches the
  ten test muxes on one net from the west edge that repair leaves alone as a
  clock net. A buffered scan_clk distribution to the muxes in cts.tcl would
  answer it.
- In shift mode the clk_core tree reaches the core-side register access
  about 480 ps after the pclk tree, because scan_clk runs from the west edge
  to the clk_core mux at the arm's east end. 60 D pins of
  u_apb/u_core_registers then missed hold by up to 383 ps. The shift
  constraints now cut those hold checks, with the reason written above the
  exception.
- The first detailed route (6 threads) was lost: the routed stage's shift
  report stopped on a pin pattern of that exception that also matched
  combinational cells' D pins, and the stage rule removed the database. The
  pattern now names registers only. The second route was lost as well, when
  its stage report was stopped by hand and the stage rule removed the
  database again. The third, at 12 threads on commit 888eb29, gave the same
  violation count, slacks and clock figures as the first, and its database
  is the one that went to GDS and sign-off.
- The stage report counts filler cells as logic after fill, so its routed
  utilization reads 98.6%. The global-route figure, 53.3% over the L, is the
  real one.

Sign-off
========

``make signoff THREADS=12`` on commit 7c156be found the partition's report
current (SIGNOFF PASS, 28 checks) and ran ``signoff run
signoff/egret_cdr.toml`` on the routed top, then the own checks. The tool's
failing lines:

::

    FAIL  structure    fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[18], apb_pwdata[19], ...
    FAIL  crossings    fail unlisted/func: 805 crossings with no [[crossing]] entry
    FAIL  slack        fail setup/func/SS: -0.021522 ns, u_lane6/core_status[5] to u_read_port/mc_read_valid$_SDFF_PN0_/D
                       fail hold/func/FF: -0.00173 ns, u_read_port/band_symbols[1328]$_DFF_P_/QN to u_read_port/band_symbols[1467]$_DFF_P_/SI
    FAIL  electrical   fail slew/func/SS: 4995 pins over; worst u_read_port/band_symbols[1594]$_DFF_P_/SE 181 ns (at most 0.32)
    FAIL  ir           fail drop/VDD: 245.11 % (at most 2.4), 1.72e+03 mV at wire29248 (585.414, 136.89)
                       fail drop/VSS: 3.534 % (at most 2.4), 24.7 mV at u_hist_ram0/u_macro (31.828, 218.544)

    FAIL  clocks       fail slew/func/TT: 135.5 ps (at most 60), u_align/training_seen[0]$_SDFF_PN0_/CLK; 48 of 4625 pins over
    FAIL  exceptions   fail reasons: 7 of 29 exceptions have no reason; fail paths: 12 of 41 exceptions match no path in any mode
    FAIL  sdc          fail input_delay/func: phy0_symbols[0] ... [0.2835, 0.6435] ns against the mean clock arrival at SS (min at most 0, max at least 0.36)

Passed among others: lock, design, bench, coverage, mutants, gatesim, equiv,
rtl, size, placement, grid, macros, power, parasitics, corners, lvs (metal
traced to the pins, partitions not checked inside) and drc (on 422 of 2,108
windows). Each miss stands in signoff/pending with its cause as far as it is
known. The slew miss comes from the placement stage, which repaired nets
with scan_enable held at 0, so its 4,612 scan flops hang on one BUFx2;
flow/top/place.tcl now frees the test inputs during repair, as the
partition's flow does, and has not run since.

The sdc miss is listed as a limit of the tool. The PHY budgets count from
the registers that take the data, all inside the partitions, and the tool
counts a block's own registers only.

Of the own checks, the scan shift simulation passed on all 20 chains of the
top. The targets check failed each lane's read Gray pointer skew (about 144
ps against 120 ps at SS) and clk_core skew (104.3 ps), and flat timing failed (clk_core setup -0.9 ps at SS, hold -1.7 to
-4.8 ps at FF, shift hold -570.8 ps at SS into a partition synchronizer's
first stage that the partition's shift constraints cut on hold).
