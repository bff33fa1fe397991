================================================
lane-cts-grt: the lane's clock trees and routing
================================================

The lane's own clock tree stage built the rclk tree and the clk_core tree
apart, with the clock wires' resistance and capacitance taken from the layers
the trees use, then sourced the constraints again with the tree built and
repaired setup and hold with the slow and fast corners loaded. Global routing
followed. Figures from build/lane/reports/8_cts.func.rpt and
9_global_route.func.rpt (flow/lane/cts.tcl and global_route.tcl at
caf7aa3).

Insertion delay and skew at global route, in ps:

========  ======  =====  ========  ======  ======  =====
Clock     Corner  Sinks  Earliest  Mean    Latest  Skew
========  ======  =====  ========  ======  ======  =====
rclk      slow    5026   239.8     257.2   278.8   39.0
rclk      fast    5026   158.1     170.2   191.6   33.5
clk_core  slow    249    82.5      87.6    91.4    9.0
clk_core  fast    249    49.5      54.7    58.5    9.0
========  ======  =====  ========  ======  ======  =====

The rclk tree meets its 350 ps insertion and 80 ps skew inside the
partition. clk_core's 88 ps inside the partition leaves the top 507 ps of the
595 ps budget.

Slack, in ps:

=====  ======  =========  ========  ===
Stage  Corner  Setup WNS  Hold WNS  TNS
=====  ======  =========  ========  ===
8_cts  slow    +18.1      +30.0     0
8_cts  fast    +132.2     +0.8      0
9_grt  slow    +15.7      +36.6     0
9_grt  fast    +130.0     +10.1     0
=====  ======  =========  ========  ===

The first global route run stopped on its own stage check with fast-corner
hold at -4.2 ps; the stage now repairs hold after the route with both
corners loaded, which gave +10.1 ps. Global route has no overflow:

    M2   44.00%   M3   54.46%   M4   11.43%   M5   34.18%   M6   2.77%
    Total 30.95%, overflow 0 / 0 / 0; wire length 278,932 um

Detailed routing (flow/lane/detail_route.tcl) then finished with no
violation, and no antenna violation (ASAP7 has no antenna rules):

    [INFO DRT-0199]   Number of violations = 0.

Slack after detailed routing, from build/lane/reports/10_detail_route.func.rpt:

======  ======  =========  ========  ===
Stage   Corner  Setup WNS  Hold WNS  TNS
======  ======  =========  ========  ===
10_drt  slow    +31.4      +35.0     0
10_drt  fast    +130.1     +8.8      0
======  ======  =========  ========  ===

The GDS, the views from the routed partition and its first full sign-off run
are not yet available.
