==================================================================
clean-4: make signoff from an empty build/ for the mended design
==================================================================

The fourth run of ``make signoff`` from an empty build/ (a new folder under
/var/cache), on 15 cores, for the design with the two RTL mends of commits
85fd936 and df30434 (runs/clean-3.rst), started at 03:02 UTC at commit
3ef6c0d::

    make -j5 LANE_THREADS=11 TOP_THREADS=11 LANE_SIGNOFF_THREADS=4 \
      TOP_SIGNOFF_THREADS=14 CHECK_THREADS=3 signoff

The top's global routing stage stopped twice, and each time the stage was
mended and the same command run again in the same folder, so that make
took it on from the top's tree stage database:

- At 04:48 (commit a614b4e), stopped by hand. The router left 227 gcells of
  overflow (M3 in its layer table, one unit each) in one column under an M7
  strap over u_lane2, all on the reset crossing
  u_reset_sync_pclk_lane2/crossing_net_0_30697, and the slew repair on the
  global routes then rerouted each changed net after each move. With
  overflow left, each such route checked every edge of the grid (gdb stack:
  FastRouteCore::check2DEdgesUsage under GlobalRouter::updateDirtyRoutes
  under RepairDesign::makeRepeater): 21,000 of 48,547 drivers in 45 minutes.
  The slew repair now runs inside the incremental route with placement
  estimates for the nets that it changes, as the setup and hold passes
  already did.
- At 05:15 (commit 40b7f7d), stopped by the flow. The slew repair took
  under 2 minutes (828 buffers in 475 nets, 12 pins left over the limit on
  global routes); in the first repair pass the setup repair after the hold
  repair removed 2 buffers, and closing the incremental route stopped with
  GRT-0267 (net16239 has disconnected segments). The repair passes now
  skip buffer removal, as the ECO stage does.

Neither change touches an input of the partition or of the top before
global routing, so the run's results equal those of a run from an empty
build/ at 40b7f7d.

Partition
=========

From the first start (03:02): synthesis to views 36.5 minutes (detailed
routing 1,557.2 s), and the partition's sign-off beside the top's back end
(03:40 to 04:07, 4 threads)::

    SIGNOFF PASS egret_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures are those of clean-3's last partition build (lane4), as the
flow is deterministic at the pinned thread count: 3,435 hold buffers at the
tree stage, global routes +16.3 ps setup at SS and +10.0 ps hold at FF, 0
routing violations, no VT swap, setup +29.6 ps at SS and hold +8.3 ps at FF
in both modes, IR drop 0.52% (3.6 mV), clock-pin slew 29.7 ps, power
22.5 mW, die 9,829.1 um2, wire length 214,547 um, and record passed against
the rows that clean-3 renewed.

Top: back end
=============

Global routing (third start, 05:16), from build/top/logs/9_global_route.log::

    [INFO GRT-0303] Global routing runtime = 00:12:37   (227 gcells of overflow left, as above)
    Before slew repair, 79 pins over the slew limit
    [INFO RSZ-0038] Inserted 828 buffers in 475 nets.
    After slew repair, 12 pins over the slew limit
    Before repair pass 1, slow: setup -38.2 hold 8.9 ps, fast: setup 263.3 hold -22.1 ps
    [INFO RSZ-0032] Inserted 1101 hold buffers.
    [INFO RSZ-0032] Inserted 237 hold buffers.
    Before repair pass 2, slow: setup -29.7 hold 30.0 ps, fast: setup 263.3 hold 14.0 ps
    [INFO RSZ-0032] Inserted 11 hold buffers.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    After repair, slow: setup -27.5 ps hold 30.0 ps, fast: setup 263.3 hold 15.0 ps
    [INFO FLW-0803] 9_global_route written after 1261.6 s

The setup repair of each pass reached +9.7 and +9.3 ps on its own
estimates, and the routes of the changed nets then took it back: the worst
path after the stage, u_apb/u_core_registers/hist_read_word[2] to
u_hist5/read_stage_word[0], spends 210 ps on the net from the APB corner of
the band (x = 23 um) to a placement buffer at x = 173 um. On the extracted
wires after detailed routing the same design read +25.0 ps at SS, so the
global routes' figure for this net is pessimistic here.

Detailed routing took 51 minutes (3,080.7 s; 6,314 violations after the
first pass, 0 after the sixth), against 23.5 in clean-2; the machine showed
10 to 20% of its CPU time stolen by its host while it ran (vmstat). The ECO
stage, from its round logs::

    Before round 1, slow: setup 25.0 hold 29.4 ps, fast: setup 267.0 hold 2.3 ps, 54 pins over the slew limit, clk_core groups 16.5 ps apart
    [INFO RSZ-0038] Inserted 197 buffers in 156 nets.
    [INFO FLW-0862] 0 routing violations after the repair            (route step, 26 minutes)
    Before round 2, slow: setup 24.5 hold 29.4 ps, fast: setup 267.0 hold 6.2 ps, 8 pins over the slew limit, clk_core groups 17.2 ps apart
    [INFO RSZ-0038] Inserted 17 buffers in 22 nets.
    [INFO FLW-0862] 0 routing violations after the repair            (21.5 minutes)
    Before round 3, slow: setup 24.5 hold 29.4 ps, fast: setup 267.0 hold 6.3 ps, 7 pins over the slew limit, clk_core groups 16.1 ps apart
    [INFO RSZ-0038] Inserted 4 buffers in 11 nets.
    [INFO FLW-0862] 0 routing violations after the repair            (21.9 minutes)
    ECO round 3 repaired: 11_eco_round3

The ECO stage runs three rounds at most, so round 3's database stands,
judged by the stage reports and sign-off. The final stage report
(build/top/reports/final.func.rpt): setup +24.5 ps at SS, hold +6.5 ps at
FF, worst clock-pin slew 55.1 ps (clk_core) and 59.3 ps (pclk) at SS; each
stage's reports passed their checks.

Stage times
===========

From scripts/stage_times.py on each level's logs (minutes, wall clock)::

    partition  synthesis to views                        36.5  (03:02 to 03:38; detailed routing 1,557.2 s)
    partition  sign-off, 4 threads, beside the top       27    (03:40 to 04:07)
    top        floorplan to tree stage, with reports      13    (03:38 to 03:51)
    top        global routing, first start               57    (stopped by hand at 04:48, above)
    top        global routing, second start              27    (stopped by GRT-0267 at 05:15)
    top        global routing, third start               21.0  (1,261.6 s, 05:16 to 05:37)
    top        detailed routing                          47.6  (3,080.7 s)
    top        ECO rounds 1 to 3, each repair and route  79.3  (06:28 to 07:48)
    top        final and GDS                              0.8  (07:48:48)
    top        sign-off, 14 threads, with --record        -    (07:49, cut off at about 08:10)

Top sign-off
============

The top's sign-off started at 07:49 with ``--record`` (make's
TOP_SIGNOFF_ARGS), since the mended top moves the figures of the egret_cdr
rows in runs/signoff.csv, which are release 1.0's. At about 08:10 the
machine was stopped, and with it the run; its build folder under /var/cache
did not survive, so the top of clean-4 has no sign-off verdict and no own
check ran on it. Run clean-5 (runs/clean-5.rst) repeats the whole run from
an empty build/ at commit 7d94d5c, which changes only the Makefile (the
LANE_SIGNOFF_ARGS and TOP_SIGNOFF_ARGS variables) against 40b7f7d.

Pictures
========

Both routed pictures were drawn from clean-4's GDS before the machine
stopped::

    $PYTHON_EXE scripts/gds_picture.py build/lane/final.gds runs/egret_lane_routed.png --width 400 --top-layer M6
    $PYTHON_EXE scripts/gds_picture.py build/top/final.gds runs/egret_cdr_routed.png --width 1200 --top-layer M7

The partition's picture came out byte for byte equal to clean-3's; the
top's is new.
