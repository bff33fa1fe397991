=============================================
lane-place-depth8: the lane's first placement
=============================================

The lane's own stages (floorplan, grid, scan swap, global placement, scan
stitch, placement) ran on the depth-8 netlist with 8 threads in 6 min 19 s.
The die is 76.000 x 132.57 um, the width fixed at the PHY lane pitch and the
height from the synthesized area at 58%. It is 37 um taller than the plan's
first estimate of 96 um because the cell count is.

Placed timing at SS (estimated parasitics, ideal clocks), from
build/lane/reports/7_place.func.rpt of that run:

=======  ===================  =========  ===
Mode     Group                WNS (ps)   TNS
=======  ===================  =========  ===
func     rclk                 +52.4      0
func     clk_core             +26.1      0
func     bounded crossings    +36.2      0
shift    scan_clk             +887.9     0
shift    bounded crossings    +70.3      0
=======  ===================  =========  ===

Hold slack was +18.9 ps with ideal clocks. A global route, run once outside
the flow, showed no overflow, M3 the busiest layer at 66%. This run decided
that the floorplan and the constraints serve: no RTL path needed a fix.
