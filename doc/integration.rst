===========================
Egret-CDR integration notes
===========================

.. sectnum::

Hand-off views
==============

Each level is handed off as GDS, a LEF abstract, Liberty views at the slow,
typical and fast corners, the final netlist, SPEF for each corner and the
SDC of each mode. The views are built by ``make signoff`` from the
repository; none is committed.

The partition ``egret_lane`` is placed eight times inside ``egret_cdr`` and
is not meant for use outside it. The top is the unit of integration.

Clocks and resets
=================

clk_core comes from the memory PLL and rclk0 to rclk7 from the PHY
deserializers, all at 1.125 GHz. The recovered clocks may drift in phase
against clk_core without bound; the elastic buffers take up to EB_DEPTH/2 - 1
cycles of skew each way, and the loss of a lane's window is reported and
repaired by realignment. pclk runs at 200 MHz and is asynchronous to all
other clocks.

Every reset is active low, may be asserted at any time and is released
without reference to any clock. A reset must be held for at least 20 ns. A
lane whose rclk stops must be held in reset, because the top waits for its
configuration acknowledge.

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

Scan
====

In shift mode scan_mode and scan_enable are 1 and scan_clk drives every
register through the test clock muxes. Each partition has two chains (its
rclk tree and its clk_core tree), brought out on scan_in and scan_out
[2L+1:2L]; the top's own chains are scan_in and scan_out [19:16]. The
ASAP7 scan flops have only an inverting output, so each bit is inverted at
every flop it passes; the shift test allows for it.

Floorplan interface
===================

The outline is an L whose north-east notch is left for the command-address
block. PHY pins lie on the south edge under each partition in pin slices,
controller pins on the north edge of the left arm, APB and scan pins on the
west edge. Signals use M1 to M7; M8 and M9 carry power, fed from bumps at a
pitch of about 50 um.
