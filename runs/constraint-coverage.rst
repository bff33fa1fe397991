===================================================
constraint-coverage: endpoints checked and untested
===================================================

The stage reports of both levels were read for each mode's coverage: the
endpoints that each clock's path group checks, the endpoints that no check
reaches and why, and the worst path of each clock, as Timing Report Basics
asks in section 4 (report_analysis_coverage) and section 5 (path groups).

The partition's figures come from its final stage in run top-route-3, which
rebuilt it at commit 7061957 with the read pointer change of run
lane-read-pointer. Its detailed-route stage reports read the same. The top's
figures come from its detailed-route stage in run top-route-3 (commit
8534bf5), whose report reads parasitics extracted from the routed wires
before the ECO stage, which was stopped unfinished. They are stage-report
figures, not sign-off figures. The top's reports repeat the OpenSTA warning
STA-1010 (no common period between pclk and the 888.89 ps clocks) many
times, and those lines are left out of the quotes below.

Reading the reports
===================

Both report scripts count setup only. An endpoint is checked in a group when
that group gives it a setup slack, and every endpoint under a set_max_delay
falls in the group ``path delay``. An endpoint whose hold check alone is cut
(set_false_path -hold) stays in the checked count, so neither report gives a
count of hold cuts. Every other endpoint is untested, with one of the
reasons below.

==============  ==========  ==========================================================
Reason          Level       Meaning
==============  ==========  ==========================================================
constant        both        case analysis holds the pin, or blocks every arc onward
unconnected     both        nothing drives the pin
unconstrained   partition   none of the above, which fails the report
excepted        top         the timer lists the endpoint as unconstrained, so this
                            mode's exceptions cut it, and the shift report fails if
                            the same endpoint is unconstrained in functional mode
no_check        top         a macro pin that ends a path without a check of its own
==============  ==========  ==========================================================

The report files each endpoint under the clock at its register's clock pin.
For a partition pin at the top it takes the clock on the partition's first
clock pin, clk_core, whichever clock pin of the partition checks that
endpoint.

The untested endpoints were named by reading each routed database back in
OpenROAD with the mode's SDC, with the same reasons as the report. Those
names are given in the last section.

Partition, functional mode
==========================

The report of the final stage reads::

    Setup coverage by path group (endpoints)
    group            checked       met  violated
    rclk               10522     10522         0
    clk_core             710       710         0
    path delay           312       312         0

    Untested endpoints by domain
    domain         reason         endpoints
    none

No endpoint is untested, and none is unconstrained. The worst setup path of
each group is listed below (SS, extracted).

.. list-table:: Partition, functional mode, worst setup path per group
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - rclk
     - +24.2
     - pin_slice[1].u_pin/estimate[0][8]
     - pin_slice[1].u_pin/span_met[0][3]
   * - clk_core
     - +24.3
     - core_move[1] (port, 500 ps outside)
     - u_elastic_buffer/move_count[1]
   * - path delay
     - +42.5
     - u_elastic_buffer/entry_slot[3].entry[172]
     - u_elastic_buffer/read_symbols[172] (220 ps bound)

The report gives hold by corner only::

    corner   setup WNS   setup TNS  hold WNS    hold TNS  functional
    slow          24.2         0.0      35.2         0.0           -
    fast         131.7         0.0       9.3         0.0           -

Partition, shift mode
=====================

The report of the final stage reads::

    6 clock gates have SE held at 1: case analysis moved to the scan flops' SE pins

    Setup coverage by path group (endpoints)
    group            checked       met  violated
    scan_clk           11245     11245         0
    path delay            90        90         0

    Untested endpoints by domain
    domain         reason         endpoints
    unclocked      constant              47

The 47 are held by constants, not cut by exceptions, and none is
unconstrained. The worst setup path of each group is listed below.

.. list-table:: Partition, shift mode, worst setup path per group
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - scan_clk
     - +882.6
     - scan_in[0] (port, 1000 ps outside)
     - u_elastic_buffer/write_gray_falling[1] SI (falling edge)
   * - path delay
     - +59.4
     - stat_data[14] register
     - stat_data[14] port (400 ps bound)

Hold by corner reads as below, with no functional endpoint below zero::

    corner   setup WNS   setup TNS  hold WNS    hold TNS  functional
    slow          59.4         0.0      35.2         0.0           -
    fast         213.2         0.0       9.3         0.0           -

Top, functional mode
====================

The report of the detailed-route stage reads::

    Setup coverage by path group (endpoints)
    group            checked       met  violated
    clk_core           11694     11693         1
    rclk0                890       890         0
    ...
    rclk7                890       890         0
    pclk                 304       304         0
    path delay           340       339         1

    Untested endpoints by domain
    domain         reason         endpoints
    clk_core       excepted              19
    clk_core       no_check              24
    pclk           excepted               1
    port           excepted              20
    unclocked      constant              10
    unclocked      no_check               1

The rows of rclk1 to rclk6 read the same as those shown. The report's list
of endpoints that the timer finds unconstrained in this mode
(10_detail_route.func.untimed) holds the 20 excepted pins, and the 20
excepted ports are scan_out. In shift mode every one of them is bounded by a
set_max_delay. The worst setup path of each group is listed below (SS,
extracted).

.. list-table:: Top, functional mode, worst setup path per group
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - clk_core
     - -60.6
     - u_lane6 (core_status[5])
     - u_read_port/mc_read_valid
   * - rclk0 to rclk7
     - +102.7 to +104.0
     - u_laneL (phy_threshold[299])
     - phyL_threshold[299]
   * - pclk
     - +1187.2
     - apb_paddr[5] (port)
     - u_apb/cfg_phase_hold
   * - path delay
     - -9.4
     - u_lane7 (cfg_ack)
     - u_apb/u_sync_cfg_ack/first_stage[7] (888.89 ps bound)

The report gives hold by clock and corner. Its clk_core and pclk rows
read::

    group        corner setup WNS   setup TNS  hold WNS    hold TNS
    clk_core     slow       -60.6       -60.6       9.6         0.0
    pclk         slow      1187.2         0.0      36.6         0.0
    clk_core     fast       286.6         0.0     -14.4       -53.5
    pclk         fast      1785.8         0.0      11.2         0.0

The rclk groups hold +15.8 to +18.0 ps at SS and +44.3 to +45.3 ps at FF.
The report ends::

    MISS: negative slack at the slow corner: setup -60.6 ps, hold 9.6 ps
    MISS: negative slack at the fast corner: setup 267.5 ps, hold -14.4 ps
    MISS: clk_core skew 123.1 ps over both levels, over the 100 ps budget

Top, shift mode
===============

The report of the detailed-route stage reads::

    Setup coverage by path group (endpoints)
    group            checked       met  violated
    scan_clk           10573     10573         0
    path delay            78        78         0

    Untested endpoints by domain
    domain         reason         endpoints
    port           excepted            5555
    scan_clk       excepted            3200
    scan_clk       no_check              24
    unclocked      constant              28
    unclocked      no_check               1

The shift report passed its check that no endpoint is unconstrained in both
modes (``10_detail_route shift: checks passed``), so every excepted endpoint
here is timed in functional mode. The worst setup path of each group is
listed below.

.. list-table:: Top, shift mode, worst setup path per group
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - scan_clk
     - +1989.1
     - u_lane7 (stat_data[26])
     - u_apb/apb_prdata[26]
   * - path delay
     - +198.5
     - rst_rclk6_n (port)
     - u_reset_sync_pclk_lane6/second_stage RESETN (888.89 ps bound)

Hold by clock and corner reads::

    group        corner setup WNS   setup TNS  hold WNS    hold TNS
    scan_clk     slow      1989.1         0.0       9.6         0.0
    scan_clk     fast      2838.7         0.0     -14.4       -53.5

The report counts none of the hold misses at FF as a functional endpoint,
and it does not name them.

Untested endpoints named
========================

The routed databases read back with each mode's SDC list the untested
endpoints below. At the top the exceptions named are those of the top's SDC
of that mode.

.. list-table:: Untested endpoints by level, mode and reason
   :header-rows: 1

   * - Level, mode
     - Report row
     - Endpoints
     - Cause
   * - Partition, shift
     - unclocked constant 47
     - 44 scan-enable buffers (load_slew and wire cells), every load of
       which is an SE pin that the report holds at 1, and the NAND input of
       u_core_reset_sync, u_lane_reset_sync and u_rclk_reset_sync
     - case analysis (scan_enable moved to the SE pins, scan_mode)
   * - Top, func
     - clk_core excepted 19, pclk excepted 1
     - u_lane0/scan_in[1:0] to u_lane7/scan_in[1:0] (16) and SI of the first
       flop of chains 16 to 18 (u_read_port band_symbols[1195],
       mc_read_data[0] and mc_read_data[760]) and of chain 19 (u_apb
       apb_pslverr)
     - set_false_path -from [get_ports scan_in*]
   * - Top, func
     - port excepted 20
     - scan_out[19:0]
     - set_false_path -to [get_ports scan_out*]
   * - Top, both
     - clk_core or scan_clk no_check 24
     - u_hist_ram0/u_macro/wclk to u_hist_ram7/u_macro/wclk (8), and
       u_laneL/core_status[0] and core_status[4] (16), which the top leaves
       unread
     - no check at the pin
   * - Top, func
     - unclocked constant 10
     - B1, the scan_clk input, of the ten test clock muxes
     - scan_mode held at 0
   * - Top, shift
     - unclocked constant 28
     - A1, the functional clock input, of the ten test clock muxes, the
       NAND input of the eleven reset synchronizers and seven gate inputs in
       u_apb
     - scan_mode and scan_enable held at 1
   * - Top, both
     - unclocked no_check 1
     - u_apb/_1113_/Y, an inverter output
     - no check at the pin
   * - Top, shift
     - port excepted 5555
     - mc_read_data (1,600), mc_read_valid, apb_prdata (32), apb_pready,
       apb_pslverr, phyL_phase (8 x 70) and phyL_threshold (8 x 420)
     - set_false_path -to $functional_outputs
   * - Top, shift
     - scan_clk excepted 3200
     - u_lane0/phy_symbols[399:0] to u_lane7/phy_symbols[399:0] (8 x 400)
     - set_false_path -from $functional_inputs

The 3,200 are partition pins, not top registers. The partition's Liberty
view checks each phy_symbols pin against its rclk pin, where the input
registers stand, and in shift mode every partition clock pin carries
scan_clk. In functional mode the same pins are 400 of the 890 endpoints of
each rclkL group, and the rclk0 group read back as 400 phy_symbols pins, 70
phy0_phase ports and 420 phy0_threshold ports. The report lists the 16
partition scan_in pins under clk_core, although the partition's view checks
scan_in[0] against its rclk pin on the falling edge.
Top of run top-route-7
======================

The final stage reports of run top-route-7 (the signed-off top database of
that run, extracted parasitics after its ECO stage) were read again. The
coverage is the same as above, endpoint for endpoint by count, and now every
checked endpoint meets its setup::

    func:  clk_core 11694, rclk0 to rclk7 890 each, pclk 304, path delay 340 checked, 0 violated
           untested: clk_core excepted 19, clk_core no_check 24, pclk excepted 1,
           port excepted 20, unclocked constant 10, unclocked no_check 1
    shift: scan_clk 10573, path delay 78 checked, 0 violated
           untested: port excepted 5555, scan_clk excepted 3200, scan_clk no_check 24,
           unclocked constant 28, unclocked no_check 1

Worst path per clock, slow corner, from the same reports (setup and hold in
ps)::

    func   clk_core    setup 1.5      hold 39.8
    func   rclk0..7    setup 138.1 to 143.5, hold 30.0 to 31.5
    func   pclk        setup 1501.8   hold 61.0
    func   path delay  setup 38.0
    shift  scan_clk    setup 2018.4   hold 39.8
    shift  path delay  setup 330.9

The sign-off's own worst paths per group, at SS and FF, are quoted in
runs/top-route-7.rst.
