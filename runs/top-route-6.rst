=================================================================
top-route-6: one make signoff from an empty build/
=================================================================

Both levels were built by one ``make -j5 signoff`` from an empty build/
(partition and top at 11 threads, the partition's sign-off at 4 beside the
top's back end, the top's sign-off at 12), at commit 4df8ba5 for the
partition and the top through detailed routing. The top's changes against
run top-route-5 are the late register step of the tree stage (commit
a0eaf97) and the scan controls freed for the slew repairs (fc5a2a5). The
ECO stage stopped (below) and was started again at commit 9f50bac.

Partition
=========

Synthesis to views took about 47 minutes. Its final database came out
byte-identical to run top-route-5's (same MD5 for 9_global_route.odb and
final.odb), although this run used 11 threads against 13 and the flow
scripts had moved to flow/common in between. Its sign-off passed::

    SIGNOFF PASS egret_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top: placement and tree
=======================

Floorplan to placement took 13 minutes and the tree stage 2. The tree
stage balanced the four clk_core groups to 443.2 to 448.2 ps at SS and then
moved the late registers::

    [INFO FLW-0957] 2 late clock pins moved to a nearer leaf, 3 idle buffers removed
    After repair, slow: setup 1.1 hold 20.6 ps, fast: setup 272.3 hold 11.9 ps

Top: global routing
===================

::

    Before slew repair, 106 pins over the slew limit
    [INFO RSZ-0038] Inserted 699 buffers in 470 nets.
    After slew repair, 3 pins over the slew limit
    Before repair pass 1, slow: setup -54.6 hold 14.0 ps, fast: setup 270.7 hold -25.0 ps
    [INFO RSZ-0046] Found 5444 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2771 hold buffers.
    Before repair pass 2, slow: setup -1.6 hold 30.2 ps, fast: setup 270.7 hold 29.2 ps
    After repair, slow: setup -1.6 hold 30.2 ps, fast: setup 270.7 hold 28.8 ps
    [INFO FLW-0803] 9_global_route written after 6614.8 s

The stage took 1 h 50 again. The first hold pass walked 5,444 endpoints
below the 30 ps margin at about 0.8 s each, while u_hist5/sample_half (SI)
stayed at -5.0 ps. The late register step did not reach that register, so
the cause was looked for in the band's tree on the tree stage's database:

- clkbuf_3_3_1_clk_core_bar_net, at x 214.7 um, drives 20 leaf buffers
  spread from x 157 to 275 um along the band (75 fF). Its far leaf
  clkbuf_leaf_64 delays 120 ps at FF with the platform's clock wire model,
  and clocks u_hist5/sample_half about 130 ps after the leaf of the
  register that feeds its scan input (u_hist5/sample_word[4]).
- That register's QN drives 19 fF at 101 ps of slew at FF, which leaves a
  hold buffer on the scan input no room under the slew limit.

The builder's tree for the bar group, a strip about 400 um long and 60 um
high, thus has a level that fans out along the whole strip. Thousands of
band endpoints sit within 30 ps of hold because of it, which is what the
hold pass walks. Splitting the bar group along x into sections with their
own roots on a balanced trunk is the fix that this points to; it was not
made in this run.

Top: detailed routing and ECO
=============================

Detailed routing took 30 minutes and left no violation. On the extracted
wires the ECO stage then read::

    Before round 1, slow: setup -9.5 hold 29.1 ps, fast: setup 274.0 hold -2.0 ps, 33 pins over the slew limit, clk_core groups 19.9 ps apart
    After repair on global routes, slow: setup 11.4 hold 30.0 ps, fast: setup 274.0 hold 30.0 ps

Its detailed routing stopped ten minutes in on a pin that the repair had
not touched::

    [ERROR DRT-1231] Pin u_read_port/mc_read_data\[86\]$_DFF_P_/SE does not have access point

The ECO stage now removes the wire of the net of such a pin and routes
again, up to four times (commit 9f50bac), and was started again from the
routed database.

Not run
=======

The top's ECO, final stage, GDS, sign-off and the own checks on its final
database had not ended when this record was written.
