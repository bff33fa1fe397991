===============================================
lane-place-depth6: the lane at the depth in use
===============================================

The same stages at EB_DEPTH 6 (make -f flow/lane.mk lane-place, 8 threads,
6 min 12 s). The die is 76.000 x 127.98 um; placed utilization is 58.4%
(cells and taps over the core).

.. image:: egret_lane_placed.png
   :width: 300

The picture colours the cells of each pin loop (pin 0 at the west) and the
elastic buffer (dark blue, the north band). Each loop stands in a column over
its slice of the south edge. Pins 1 and 8 spread over their neighbours'
slices in the bottom rows, which costs a little wire and no slack here.

Excerpt of build/lane/reports/7_place.func.rpt::

    Setup coverage by path group (endpoints)
    group            checked       met  violated
    rclk               10402     10402         0
    clk_core             710       710         0
    path delay           312       312         0

    Setup slack by path group (ps)
    group                WNS         TNS
    rclk                49.1         0.0
    clk_core            38.7         0.0
    path delay          46.5         0.0

    Gray pointer skew at the first synchronizer stage (ps)
    u_elastic_buffer/u_write_pointer_sync       59.1
    u_elastic_buffer/u_read_pointer_sync        58.7

The worst path per clock:

- rclk: cfg_staged[10] to pin_slice[3].u_pin/span_met[14], the span table
  compare behind a fanout of 26, arrival 779 ps against 828 required.
- clk_core: core_move[0] (500 ps input budget) to
  u_elastic_buffer/move_count[3], 6 gates, arrival 794 ps against 833.
- Bounded crossings: entry_slot[4].entry[4] to read_symbols[4], 150 ps
  against the 220 ps bound.

In shift mode all 11,125 endpoints of scan_clk are checked; 46 are untested
because a constant holds them (case analysis on scan_mode and scan_enable).
Worst hold slack is +16.0 ps with ideal clocks. Nothing in this run was
routed, so overflow and DRC are not measured.

``signoff run signoff/egret_lane.toml --early build/lane/7_place.odb`` passed
lock, placement (taps), constrained, exceptions and sdc (SIGNOFF PARTIAL).
