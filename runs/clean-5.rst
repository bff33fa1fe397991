==================================================================
clean-5: make signoff from an empty build/ for the mended design
==================================================================

The fifth run of ``make signoff`` from an empty build/ (a new folder under
/var/cache, since clean-4's folder did not survive its machine's stop), on
15 cores, for the design with the two RTL mends of commits 85fd936 and
df30434 (runs/clean-3.rst), started at 08:11 UTC at commit 7d94d5c, which
carries the two mends of the top's global routing stage that clean-4 needed
(a614b4e, 40b7f7d)::

    make -j5 LANE_THREADS=11 TOP_THREADS=11 LANE_SIGNOFF_THREADS=4 \
      TOP_SIGNOFF_THREADS=14 CHECK_THREADS=3 TOP_SIGNOFF_ARGS=--record signoff

The top's sign-off runs with ``--record``, since the mended top moves the
figures of the egret_cdr rows in runs/signoff.csv, which were release
1.0's (clean-2).

Partition
=========

Synthesis to views 42.5 minutes (detailed routing 1,815.4 s; 11,143
violations after the first pass, 0 after the eighth); the tree stage
inserted 3,435 hold buffers, global routing 14 + 13 and ended at +16.3 ps
setup at SS and +10.0 ps hold at FF, as in clean-4; the VT swap after
routing swapped nothing. The partition's sign-off ran beside the top's back
end (4 threads, 08:56 to 09:25)::

    SIGNOFF PASS egret_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +28.9 ps at SS and hold +7.6 ps at FF (both modes met; shift mode
+86.4 ps and +9.1 ps), IR drop 0.52% (3.6 mV), clock-pin slew 31.9 ps,
power 22.5 mW (clock 5.5 mW), die 9,829.1 um2, cell area 5,917.8 um2,
wire length 214,450 um. Record passed against the egret_lane rows that
clean-3 renewed. Against clean-4's partition (setup +29.6, hold +8.3,
slew 29.7 ps, wire length 214,547 um) these figures differ slightly,
although the stage logs through global routing read the same: detailed
routing at the same thread count did not repeat clean-4's exactly.

Top: back end
=============

Floorplan to tree stage 12.7 minutes (08:53 to 09:05). The tree stage
inserted 1,992 hold buffers (before repair setup -121.3 ps at SS, after
+5.1 ps at SS and +6.2 ps hold at FF). Global routing, from
build/top/logs/9_global_route.log::

    [INFO GRT-0303] Global routing runtime = 00:06:36            (0 overflow in the final congestion report)
    Before slew repair, 98 pins over the slew limit
    [INFO RSZ-0038] Inserted 807 buffers in 479 nets.
    After slew repair, 15 pins over the slew limit
    Before repair pass 1, slow: setup -26.9 hold -7.5 ps, fast: setup 261.6 hold -23.6 ps
    [INFO RSZ-0032] Inserted 936 hold buffers.
    [INFO RSZ-0032] Inserted 312 hold buffers.
    Before repair pass 2, slow: setup 7.9 hold 30.1 ps, fast: setup 261.6 hold 15.0 ps
    After repair, slow: setup 7.9 hold 30.1 ps, fast: setup 261.6 hold 15.0 ps
    [INFO FLW-0803] 9_global_route written after 802.9 s

Unlike clean-4, the router left no overflow: the partition's abstract
differs in its routes (above), and the column under the M7 strap over
u_lane2 that held clean-4's 227 gcells routed clean here. Detailed routing
took 41.4 minutes (2,485.1 s; 9,361 violations after the first pass, 0
after the seventh), and read setup -2.2 ps at SS (one clk_core endpoint)
and hold -2.7 ps at FF on the extracted wires. The ECO stage, from its
round logs::

    Before round 1, slow: setup -2.2 hold 30.4 ps, fast: setup 265.2 hold -2.7 ps, 57 pins over the slew limit, clk_core groups 12.3 ps apart
    [INFO RSZ-0038] Inserted 211 buffers in 170 nets.
    [INFO RSZ-0032] Inserted 725 hold buffers.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    After repair on global routes, slow: setup 27.6 hold 30.4 ps, fast: setup 265.2 hold 10.1 ps
    [INFO FLW-0861] 1889 cells changed on 2966 nets, 2009 more wires removed
    [INFO FLW-0862] 0 routing violations after the repair            (route step, 30.6 minutes)
    Before round 2, slow: setup 21.0 hold 30.4 ps, fast: setup 265.2 hold 0.9 ps, 7 pins over the slew limit, clk_core groups 12.5 ps apart
    [INFO RSZ-0038] Inserted 15 buffers in 20 nets.
    [INFO FLW-0862] 0 routing violations after the repair            (29.3 minutes)
    Before round 3, slow: setup 21.0 hold 30.4 ps, fast: setup 265.2 hold 0.9 ps, 6 pins over the slew limit, clk_core groups 12.1 ps apart
    [INFO RSZ-0038] Inserted 4 buffers in 11 nets.
    [INFO FLW-0862] 0 routing violations after the repair            (25.2 minutes)

Round 1's hold repair took the FF hold from -2.7 ps to +10.1 ps on its
global routes, and the routed wires gave 9.2 ps of it back; rounds 2 and 3
repaired slew alone, as the hold stood met. The ECO stage runs three rounds
at most, so round 3's database stands, judged by the stage reports and
sign-off. The final stage report (build/top/reports/final.func.rpt): 43,362
cells (26,969 buffers), cell area 5,796.2 um2, utilization 54.1% over the
L, setup +21.0 ps at SS (clk_core, u_apb/u_core_registers/hist_read_word[5]
to u_hist_ram2), hold +0.9 ps at FF (clk_core), worst clock-pin slew
64.0 ps (clk_core) and 44.3 ps (pclk) at SS; each stage's reports passed
their checks. GDS at 11:35:15.

Top sign-off
============

From 11:41 to 12:59, 14 threads, with ``--record``::

    SIGNOFF FAIL egret_cdr (not signed off): 27 passed; failed: electrical; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

Setup +21.0 ps at SS and hold +0.9 ps at FF in both modes, IR drop 1.93%
(VDD, 13.5 mV) and 1.89% (VSS), clock-pin slew 49.3 ps, power 296.9 mW
(partitions and SRAMs 253.1 mW, clock 6.7 mW), 0 router violations, wire
length 987,296 um; drc, lvs, grid, clocks, crossings, macros, slack and
corners passed. Record wrote 18 figures to the egret_cdr rows of
runs/signoff.csv (release 1.0's until now) and compared none. The sdc
check stays OPEN on its two 'tool:' rows, tried again here: inputs
[0.2692, 0.6292] ns and outputs [-0.2692, 0.09084] ns against the mean
clock arrival at SS for lane 0, as in earlier runs.

The electrical check failed on max slew, the same pins in both modes::

    FAIL  electrical   7 of 13 items passed, 2584 s
            fail slew/func/SS: 6 pins over; worst u_reset_sync_pclk_lane1/wire37945/A 0.9624 ns (at most 0.32), u_reset_sync_pclk_lane4/wire37944/A 0.6289 ns (at most 0.32)
            fail slew/func/TT: 5 pins over; worst u_reset_sync_pclk_lane1/wire37945/A 0.8979 ns (at most 0.32), u_reset_sync_pclk_lane4/wire37944/A 0.5858 ns (at most 0.32)
            fail slew/func/FF: 5 pins over; worst u_reset_sync_pclk_lane1/wire37945/A 0.8634 ns (at most 0.32), u_reset_sync_pclk_lane4/wire37944/A 0.5635 ns (at most 0.32)
            (shift mode: the same figures)

The six pins at SS, from the sign-off's max_slew report
(timing/func/SS/max_slew.rpt)::

    u_reset_sync_pclk_lane1/wire37945/A               0.962  (limit 0.320)
    u_reset_sync_pclk_lane4/wire37944/A               0.629
    u_reset_sync_pclk_lane0/wire5076/A                0.499
    wire37942/A                                       0.407
    u_reset_sync_pclk_lane6/crossing_land_1_30584/A   0.344
    u_reset_sync_pclk_lane1/wire37949/Y               0.335

Each is on a net of the pclk reset synchronizers' crossings that runs
across the partition row, from a buffer at y = 5.9 um below the partitions
to one at y = 137.2 to 138.0 um above them (read from build/top/final.odb
with OpenROAD's odb). Five of the six are repair buffers ("wire" names)
that the slew repairs after placement put at the two edges of a partition,
the only places left to them, so that a BUFx2 (lane1, lane4, net37942) or
a BUFx16f (lane0) drives the whole span. The routes of these four nets run
the span on M3 (132 to 158 um each) and reach it on M2 (73 to 217 um
each; lane1's driver and load stand 0.2 um apart in x, so its 217 um of M2
is a detour), by the lengths of the nets' wires in the database: the SS
extraction gives the lane1 net (u_reset_sync_pclk_lane1/net37944)
11.1 kOhm and 54.1 fF. Where the span runs in x was not read. The sixth,
crossing_land_1_30584, is one of the place stage's own crossings (a
BUFx12f at the near edge, kept from repair): 6.3 kOhm and 38.3 fF, 24 ps
over. Release 1.0's top (clean-2) had no pin over the slew limit at
sign-off. The flow's ECO stage saw these pins (7 before round 2, 6 before
round 3) and its slew repair could not mend them, since no buffer can
stand over a partition; its stage checks do not hold data pins' slew, so
the run went on to GDS.

Not mended in this run. The mend has to give every net that crosses the
partition row after any repair the place stage's treatment, a strong driver
at the near edge kept from later repair, and keep the span on the upper
layers, so that its resistance is that of M5 to M7; it then needs the
top's back end from the stage that it changes, and sign-off again.

Own checks
==========

Run by ``make signoff`` after both sign-offs, from its log::

    egret_lane               PASS
    egret_cdr                FAIL
    floorplan-top            PASS
    xprop                    PASS
    scan-lane                PASS
    scan-top                 PASS
    flat-timing              PASS
    targets                  PASS
    phy-budgets              PASS
    VERDICT FAIL

Flat timing with merged parasitics: setup +21.0 ps at SS (clk_core), rclk
+29.3 ps; hold +0.9 ps at FF (clk_core and scan_clk), rclk +9.1 ps. PHY
budgets at the partitions' registers, worst over the eight lanes: input
setup +176.0 ps (SS), input hold +17.0 ps (FF), output setup +105.8 ps
(SS), output hold +63.4 ps (FF). Targets: rclk insertion 306.1 ps and
skew 44.1 ps at SS (194.9 ps, 28.5 ps at FF), clk_core insertion 484.8 ps
and skew 92.3 ps at SS (79.6 ps at FF), pointer skew at most 23.1 ps (write)
and 17.8 ps (read) bit to bit at SS, read pointer bound 118.7 ps, no SLVT
cell, utilization 62.9% (partition) and 54.1% over the L (top).

Stage times
===========

From scripts/stage_times.py on each level's logs and the make log
(minutes, wall clock)::

    partition  synthesis to views                        42.5  (08:11 to 08:53; detailed routing 1,815.4 s)
    partition  sign-off, 4 threads, beside the top       29    (08:56 to 09:25)
    top        floorplan to tree stage, with reports     15    (08:53 to 09:08)
    top        global routing                            13.4  (802.9 s)
    top        detailed routing                          41.4  (2,485.1 s)
    top        ECO rounds 1 to 3, each repair and route  88.6  (10:03 to 11:34)
    top        final and GDS                              0.8  (11:35:15)
    top        sign-off, 14 threads, with --record       78    (11:41 to 12:59)
    both       flat timing and targets, 3 threads each   20    (12:59 to 13:19)
    whole run                                           309    (08:11 to 13:20)

Pictures
========

Both routed pictures were drawn from clean-5's GDS::

    $PYTHON_EXE scripts/gds_picture.py build/lane/final.gds runs/egret_lane_routed.png --width 400 --top-layer M6
    $PYTHON_EXE scripts/gds_picture.py build/top/final.gds runs/egret_cdr_routed.png --width 1200 --top-layer M7
