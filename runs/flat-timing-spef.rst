=================================================
Flat timing: parasitics across the partition pins
=================================================

Run on the levels of run top-route-5 (partition from the inputs of commit
6036fab, top from 3673da0), with the check of commit c1760b3.

1. Symptom
==========

Flat timing of top-route-5 failed hold at FF by 30.0 ps in both modes, on
the paths from the partitions' elastic-buffer read registers to the top's
band registers. The top's sign-off, which reads the partition through its
Liberty view, read the same paths as met (hold +12.0 ps at FF).

2. Diagnosis
============

The worst path was timed a third time, with the sign-off's own top
parasitics and the partition's fast view (OpenROAD, one session)::

   flat (old check)   u_lane4/output2456/Y  cap 0.6 fF  slew 5.0   wire 0.0   arrival 316.7   slack -30.0
   view               u_lane4/core_symbols[173]  cap 22.9 fF  slew 70.1  wire 33.3  arrival 374.1  slack +32.3

The top net from the partition's pin to u_read_port/band_symbols[973] holds
22.9 fF. The old check read the partition's SPEF under each instance and the
top's SPEF on its own. A net that crosses a partition pin then has two
parasitic networks, and OpenSTA used neither for the partition's output
buffer: the driver saw only the partition's short stub to its pin and none
of the top's wire. The check was optimistic for setup and pessimistic for
hold on every partition output, and left out the partition's wire behind
every partition input (the clock pins among them).

Probes with small SPEF files showed that OpenSTA takes a driver's network
from the top net in both directions, also where the driver sits inside the
partition.

3. Fix
======

scripts/merge_spef.py writes one SPEF for the flat design per corner. Each
partition net is copied under its instance, and each top net that reaches a
partition pin is joined with the partition net behind that pin, at the pin's
node, under the top net's name. Coupling capacitance is grounded at its own
node, as OpenSTA does by default. The flat timing and targets checks read
only the merged file, and a partially annotated driver now fails them.

.. list-table:: Flat timing of top-route-5 before and after the fix (ps)
   :header-rows: 1

   * - Figure
     - Old check
     - Merged parasitics
   * - clk_core hold at FF, func
     - -30.0
     - +9.3
   * - rclk0 to rclk7 hold at FF, func
     - +8.7
     - +8.7
   * - scan_clk hold at FF, shift
     - -30.0
     - +8.7
   * - clk_core setup at SS, func
     - +22.1
     - +22.1
   * - clk_core hold at SS, func
     - +21.8
     - +33.4
   * - Partially annotated drivers
     - 9,287
     - 0
   * - Verdict
     - FAIL
     - PASS (phy-budgets PASS)

The band_symbols[973] path now reads 367.2 ps of arrival at FF against
374.1 ps with the partition's view, and +25.3 ps of hold slack. The targets
check gives the same figures as before, except rclk insertion, which is 1.6
ps (FF) and 3.2 ps (SS) longer with the partition's clock wire counted.

4. Bad inputs
=============

The merge was run on six damaged inputs, and each stopped with exit 1 and
no output: a partition SPEF without the net of one output port (``net *2144
reaches u_lane5|core_symbols[173], which no net of the partition holds``), a
file cut inside a net, a line with an extra field, a capacitance unit of FF
against PF, an instance list with a ninth partition and one without the
eighth. The whole check given the first of these ends ``FLAT TIMING FAIL:
merging the parasitics at FF``.

5. Open
=======

- A SPEF cut exactly between two nets cannot be told from a whole one by the
  merge, because SPEF has no end marker. The annotation count of the check
  then fails it.
- Sixteen partition outputs that the top leaves open (core_status[0] and [4]
  of each lane) keep their partition net and count as unannotated drivers
  without loads.
