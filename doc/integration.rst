===========================
Egret-CDR integration notes
===========================

.. sectnum::

Block
=====

``egret_cdr`` is integrated as one hard block. It takes the eight byte lanes
of the PHY on its south edge, drives the memory controller from the north
edge of its arm and is configured through an APB4 port on the west edge of
the arm. The partition ``egret_lane`` is placed eight times inside it and is
not meant for use outside it.

``make handoff`` writes the views of each level from its final database
into build/handoff/egret_cdr and build/handoff/egret_lane: the GDS (the
top's with the partition's layout merged in), a LEF abstract (the top's with
its L outline, and the L again on OVERLAP), Liberty timing models at SS, TT
and FF, each written in a session of its own from the functional SDC
without its port driver, derates and uncertainty, the final netlist, a
SPEF for each corner, and the SDC of each mode. The SPEFs are those that
sign-off extracted from the same database (the kit's extraction rules hold
one model, so the three files are equal), and each timing model is written
on its corner's SPEF. The SDCs source the sign-off command's
helper /opt/signoff/sdc.tcl for the mean clock arrival. The partition's views
are for use inside the top only. None of these views is committed, and
``make signoff`` followed by ``make handoff`` builds them all from the
repository.

Outline and pins
================

Outline
-------

The outline is an L. Its bar spans the full width and holds the eight
partitions in a row, lane 0 at the west, over a strip of port buffers and
test clock muxes along the south edge. Its arm rises above lanes 0 to 3 and
holds the SRAMs and the core-side logic. The bar is sized by the partitions
and the routing band above them. The arm is sized for 52% utilization over
the L and bounded so that the L's bounding box stays within the outline of
RTL freeze, 202,820 um2. The figures below follow from the floorplan script
at commit e26583f.

==================  ========================
Figure              Value
==================  ========================
Bar                 611.712 x 200.880 um
Arm                 307.584 x 130.680 um
Bounding box        611.712 x 331.560 um
Area of the L       163,076 um2
Notch               304.128 x 130.680 um
Partition           76.000 x 129.330 um
Partition pitch     76.032 um
==================  ========================

The arm is the largest whole number of rows that keeps the bounding box
within the bound, 484 rows of 0.27 um, since (202,820 / 611.712 - 200.880) /
0.27 = 484.0. Run top-route-3 (commit 8534bf5) was built before the bound,
with an arm of 134.460 um.

The north-east notch above lanes 4 to 7 is kept free for the command-address
block. The die is drawn as a polygon and leaves the notch outside the block.
Its west side lies 4.7 um east of clk_core, the last of the controller-side
pins on the arm's north edge, and the command-address block thus stands
beside the controller pins. The notch is the bounding box less the L,
611.712 - 307.584 = 304.128 um wide and 331.560 - 200.880 = 130.680 um tall.

Pins
----

Every signal pin is placed on the die edge as listed below, L being the lane
number. The positions are those that the floorplan script asks for, and each
pin lands on its nearest track.

====================================================  ===========  ======  ============================================
Ports                                                 Edge         Layer   Position
====================================================  ===========  ======  ============================================
phyL_symbols[399:0]                                   south        M3      under partition L, x = 2.1 to 77.3 um
                                                                           + 76.032 L, pin p in slice p from the west
phyL_phase[69:0], phyL_threshold[419:0]               south        M5      as phyL_symbols
rclkL, rst_rclkL_n                                    south        M5      x = 39.66 and 39.85 um + 76.032 L
mc_read_data[1599:0]                                  arm, north   M3, M5  x = 3.82 um + 0.185 um per bit, bit 0 at
                                                                           the west, even bits on M3
mc_read_valid                                         arm, north   M3      x = 299.8 um
rst_core_n, clk_core                                  arm, north   M5      x = 301.9 and 302.9 um
pclk, presetn, apb_*                                  arm, west    M4, M6  y = 328.0 down to 244.0 um, pclk highest
scan_clk, scan_mode, scan_enable, scan_in, scan_out   arm, west    M4, M6  y = 243.0 down to 203.4 um
====================================================  ===========  ======  ============================================

Each PHY pin stands directly under the partition pin that it feeds or that
drives it. The partition is as wide as the PHY's lane pitch, 76 um, but the
partitions stand at 76.032 um so that each origin falls on the 1.728 um grid
of the routing tracks, and lane 7's pins lie 0.224 um further east than a
76 um pitch would put them. The 1,601 controller pins share the arm's north
edge from 3.7 um to 299.9 um, 296.128 / 1,601 = 0.185 um apart, and
alternate between M3 and M5. The 133 west pins are spread evenly from
202.9 um to 328.5 um, 0.944 um apart, and alternate between M4 and M6. The
top's signals use M1 to M7, and M8 and M9 carry only its grid.

Clocks
======

clk_core comes from the memory PLL and rclk0 to rclk7 from the PHY
deserializers, all at 1.125 GHz. pclk runs at 200 MHz and is asynchronous to
every other clock. scan_clk runs at up to 250 MHz in shift mode only. Each
functional clock passes a test clock mux (``egret_clock_mux``) beside its
entry point, which selects scan_clk when scan_mode is 1. The entry points
are listed below.

==========  ======================================  ========================================
Clock       Entry                                   Test clock mux
==========  ======================================  ========================================
clk_core    arm's north edge, 4.7 um from the       u_clock_mux_core, at the arm's north-east
            notch                                   end
rclkL       south edge, under partition L's rclk    u_clock_mux_rclkL, in the strip under the
            pin                                     partition's rclk pin
pclk        arm's west edge, highest pin            u_clock_mux_pclk, beside the pin
scan_clk    arm's west edge                         the ten muxes above
==========  ======================================  ========================================

The recovered clocks may drift in phase against clk_core without bound. Each
elastic buffer lets its lane be moved EB_DEPTH/2 - 1 cycles either way from
centered fill, so at EB_DEPTH 6 the lanes' cycle offsets must lie within
2 x 2 = 4 cycles of one another for an alignment to succeed. A lane that
drifts out of its window raises its flag and is brought back by realignment.

Insertion delay is counted from the clock port to the register clock pins of
both levels, the partitions' registers through the clock tree paths of their
views. The figures at SS are listed below with the run that made them. Figures
from a stage report are on extracted parasitics after the ECO stage, and
are not sign-off figures.

==========  ================================  ===============  =========  ====================================
Clock       Sinks                             Insertion (ps)   Skew (ps)  Source
==========  ================================  ===============  =========  ====================================
clk_core    top registers                     380.9 to 470.1   89.2       stage report, top-route-7
clk_core    partition registers               410.5 to 432.3   21.9       stage report, top-route-7
clk_core    SRAM clock pins                   436.5 to 467.1   30.6       stage report, top-route-7
clk_core    both levels                       latest 481.7     92.4       targets check, top-route-7
rclkL       partition pin                     42.1 to 43.6     -          stage report, top-route-7
rclkL       partition registers               240.2 to 293.7   52.0       stage report, top-route-7
rclkL       partition registers               latest 302.7     42.4       targets check, top-route-7
pclk        top registers                     318.1 to 404.5   86.3       stage report, top-route-7
scan_clk    top registers, shift mode         435.8 to 846.9   411.1      stage report, top-route-7
==========  ================================  ===============  =========  ====================================

The specification's limits are 595 ps of insertion and 100 ps of skew over
both levels for clk_core, and 350 ps and 80 ps for each rclk; the targets
check measured 92.4 ps (SS) and 81.5 ps (FF) of clk_core skew over both
levels with the SRAM clock pins in run top-route-7. The worst clock-pin slew
read 42.5 ps at TT in the top's sign-off of run top-route-7, within the
specification's 60 ps.

Resets
======

Every reset is active low, may be asserted at any time and is released
without reference to any clock, because each domain releases it through a
two-stage synchronizer. A raw reset must stay asserted for at least four
cycles of every clock that synchronizes it. The slowest of them is pclk,
which synchronizes the lane and core resets as well as presetn. Each reset
is therefore held for at least 4 x 5 ns = 20 ns. rst_rclkL_n enters beside
rclkL on the south edge, rst_core_n beside clk_core and presetn beside pclk.

A lane whose rclk stops must be held in reset, because the top waits for its
configuration acknowledge. The effect of each reset alone is given in the
specification, section Resets. An APB access that needs a domain in reset
completes with PSLVERR.

Bring-up
========

A typical start is as follows.

1. Release presetn, rst_core_n and the lane resets, in any order.
2. Write CONFIG if the defaults do not suit the channel, and wait until
   CONFIG_PENDING reads 0.
3. Start training traffic on the memory devices, which sends the training
   word every 32 cycles.
4. Write ALIGN_CONTROL with train and start set, and poll ALIGN_STATUS until
   aligned is 1. mc_read_valid then rises.
5. Enable the histograms with HIST_CONTROL when wanted.

With train set, the block realigns by itself after a lane reset or a drift
flag, and mc_read_valid is low while it does. The controller must send
training traffic again whenever ALIGN_STATUS shows that alignment is
running.

Port timing
===========

The functional budgets left outside the block are listed below. Each is
counted from the mean arrival of its clock at the registers that launch or
take the data, with 0 ps of hold on both sides.

==============================================  ===========  ==========  =====================================
Ports                                           Clock        Outside     Registers counted
==============================================  ===========  ==========  =====================================
phyL_symbols                                    rclkL        360 ps      input registers of partition L
phyL_phase, phyL_threshold                      rclkL        360 ps      output registers of partition L
mc_read_data, mc_read_valid                     clk_core     445 ps      top registers
apb_* inputs and outputs                        pclk         2.5 ns      top registers
==============================================  ===========  ==========  =====================================

Every input is taken to be driven by a BUFx2 and every output loaded with
5 fF. The scan ports have no functional budget, and the raw resets are
asynchronous.

The PHY budgets count at the partitions' registers, whose clock arrives
about 280 ps after the rclkL port at SS. The partition's constraints hold
360 ps in and out against the mean arrival at its registers, with the top's
port buffer as the driving cell of each pin and the top's wire as its 5 fF
load, so the partition's check covers the top's port buffer and wire. The
top's constraints move each lane's budgets by that arrival, taken as the
arrival at the partition's rclk pin plus the midpoint of its view's clock
tree paths (42.4 + 237.8 = 280.2 ps for lane 0 at SS in the top-route-3
stage report). At SS phyL_symbols may therefore change only between about
280 and 640 ps after the rclkL edge at the port. Flat timing reads both
netlists with their parasitics, counts the partitions' registers in the mean
arrival directly and checks the budgets across both levels. The top's
sign-off limits leave these budgets out, because the sign-off tool counts a
block's own registers only.

Power
=====

M8 and M9 carry only power. The block's grid is fed from bumps on M9 at a
pitch of about 50 um for each rail, each on a 16 um pad of its rail's M9
strap, with each VSS bump halfway between two VDD bumps. The grid stage lays
the M9 straps 2.0 um wide, a VDD and a VSS strap every 50 um, and the M8
straps 2.0 um wide at 6.25 um, an eighth of the bump pitch. The top's M7
straps run over the partitions and join their M6 straps, which are the
partitions' supply pins.

The drop is counted from the bumps. The specification allows 2.4% of each
rail in the top's grid, with the partitions as loads and 3 mW for each SRAM,
plus 0.6% inside a partition. A cell in a partition may therefore lose up to
3.0% of the supply on each rail. In the sign-off of run top-route-7 the
partition read 0.53% (top-route-6), and the top 2.09% on VDD (14.6 mV) and 1.89% on VSS
(13.2 mV), within the limits.

Test mode and scan
==================

scan_mode is static. It is 0 in functional operation with scan_enable at 0.
At 1 it makes all ten test clock muxes pass scan_clk and holds every
synchronized reset inactive. The muxes are AND-OR cells that are glitch free
only because their select does not change while clocks run, so scan_mode is
changed only while the clocks are stopped. Shift runs with scan_mode and
scan_enable at 1 and scan_clk at a period of at least 4 ns. While shifting,
no functional input is captured and the functional outputs toggle with the
chains. Only shift is constrained. A capture cycle with scan_enable at 0
under scan_clk has no constraints of its own and has not been timed.

There are 20 chains, each on one clock tree. Their lengths are listed below,
the partition's from its build in run top-route-3 (commit 7061957) and the
top's from the top's build in the same run (commit 8534bf5).

============  ==========================  =========  =====================
Chain         Tree                        Flops      Bit leaves
============  ==========================  =========  =====================
2L            rclk of partition L         5,024      as it entered
2L + 1        clk_core of partition L     245        inverted
16, 17, 18    clk_core of the top         1,488      as it entered
19            pclk of the top             139        inverted
============  ==========================  =========  =====================

Chain n runs from scan_in[n] to scan_out[n]. The ASAP7 scan flops have only
an inverting output, so each bit is inverted at every flop it passes, and a
chain with an odd number of flops returns it inverted. The longest chain
sets the load time, 5,024 cycles or 20.1 us at 4 ns. The reset synchronizer
flops have no scan twin and stand on no chain, six in each partition and 22
at the top.

Each chain takes its falling-edge flops first, so that a falling-edge flop
never follows a rising-edge one. Chain 2L begins with the three falling-edge
flops of the elastic buffer's write pointer. The rest follow in a serpentine
of columns from west to east, the first running downward from the north. A
flop that takes its data from outside its tree, such as the first stage of a
synchronizer or an input register, is never the last of a chain.

Estimates
=========

Some figures rest on estimates rather than on full views.

- The histogram SRAM, fakeregfile_128x64, has a typical Liberty view only.
  Its delays at SS and FF are the typical ones, derated by 10% instead of
  5%, and its power for the drop analysis is the specification's 3 mW. The kit ships no layout for it, and its cell in the GDS is empty.
- The top sees each partition through its abstract views. Timing at the top
  uses the partition's Liberty views, in which the clock tree is a range of
  paths, and the PHY budgets at the top count from the midpoint of that
  range. The top's LVS traces metal to the partition pins only, and its drop
  analysis treats each partition as a load.
- Flat timing is the only check that times both levels as one netlist. A
  net that crosses into a partition carries the top's parasitics and the
  partition's separately, and the wire inside the partition is left out. It
  last ran on the levels of run top-route-1, where it failed, and has not
  run on the present ones.

The block is not signed off. Its sign-off of record (run top-route-2) missed
hold at FF, slew at SS and the drop at the SRAMs. Run top-route-3 reached
detailed routing with a setup miss of -60.6 ps at SS and a hold miss of
-14.4 ps at FF in its stage report, before the ECO stage.