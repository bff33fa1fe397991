==============================================
lane-signoff: the partition passes sign-off
==============================================

The partition was built from synthesis to GDS and views by
``make lane-gds lane-views LANE_THREADS=8`` (about 50 minutes) and judged by
``signoff run signoff/egret_lane.toml -j 6 --record``. The first full run, on
commit 439a0fe, ended SIGNOFF OPEN with two shift-mode hold items. The run on
commit ba31830 ended SIGNOFF PASS, and gave exactly the same figures as an
earlier run of the same flow and constraints on commit 8f875cf.

First run
=========

The tool's lines, from the pending rows of that run:

::

    egret_lane:slack:hold/shift/*         -115 ps at SS, -102 ps at TT and -96 ps at FF on 4 of 10,525 endpoints
    egret_lane:slack:output_hold/shift/*  -54 ps at SS, -57 ps at TT and -59 ps at FF on all 221 core outputs

In shift mode scan_clk drives both trees. The clk_core tree (83 ps at SS)
launched the four read-pointer and advance-request synchronizers' first
stages about 170 ps before the rclk tree (250 ps) captured them. The SDFH
Liberty keeps its D hold check although D is not selected while scan_enable
is 1. The core outputs were held to a minimum delay of 0 at the scan_clk
mean arrival, which the 5,026 rclk registers set 160 ps after the clk_core
registers that launch them.

Fix
===

The shift constraints (sdc/egret_lane_shift.sdc) now cut the hold check to
the D pins of the four synchronizer first stages and of the entry-slot
captures, with the reason written above each exception. In shift mode a scan
flop takes SI, and the scan shift simulation (scripts/check_scan.py) flushes
every chain through SI. The core outputs and scan_out[1] get a minimum delay
of 250 ps and phy_symbols 50 ps, inside the shift budgets of the
specification's limits (output 0.25 to 2.0 ns, input 0.05 to 2.0 ns).
Functional mode is unchanged.

Result
======

The figures below are from report.json of the run on ba31830. The first
run's other figures were not kept, so they are left blank.

=============================  ===============  ===============
Item                           First run        This run
=============================  ===============  ===============
Verdict                        SIGNOFF OPEN     SIGNOFF PASS
Setup, func SS                 -                +24.7 ps
Hold, func FF                  -                +6.9 ps
Hold, shift SS                 -115 ps          +35.0 ps
Hold, shift FF                 -96 ps           +9.2 ps
Output hold, shift FF          -59 ps           met
IR drop                        -                0.53% (limit 0.6%)
DRC, LVS, routing              -                pass
Power, workload                -                22.4 mW
=============================  ===============  ===============

The rclk tree arrives at 250 ps mean at SS and clk_core at 83 ps. 43,046
cells are placed, 39,647 synthesized. The drc check ran its deck on 36 of
the die's 104 windows, and 15,678 markers lie in 17 rules that stock blocks
break too, which the tool does not judge. The tool notes that the two
shift-mode exceptions at sdc/egret_lane_shift.sdc lines 127 and 128 need the
project's proof, which is the scan shift simulation.

Mutant survivors in this run's draw: a constant bit of the span table's
write address, integral_sum bit 16 stuck at 1 in one pin, the core reset
term of the read reset, the core reset synchronizer's second stage left
unreset, the buffer's busy flag stuck at 0 and one span_met term stuck at
0. Both bars were met.

runs/egret_lane_routed.png is drawn from the partition's GDS (M3 to M6) by
``scripts/gds_picture.py build/lane/final.gds runs/egret_lane_routed.png
--width 400 --top-layer M6``.
