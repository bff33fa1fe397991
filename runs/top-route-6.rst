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
high, thus has a level that fans out along the whole strip. Splitting the
bar's registers along x into four groups with their own roots was tried on
this run's placed database (tree stage in a scratch folder, not committed).
It did not help::

    endpoints below 30 ps of hold at FF after the tree   one bar tree 5,683   four bar sections 5,616
    worst hold at FF after the tree                        11.9 ps              8.6 ps
    clk_core groups at SS after balance                    443.2 to 448.2 ps    433.9 to 458.1 ps

Counted by endpoint, the hold pass's population is the scan chains: of the
5,683 endpoints below 30 ps at FF, 3,965 are scan inputs (2,732 of them on
the read port's registers, 1,233 in u_align, u_apb and u_hist0 to u_hist7),
against 707 data inputs of the read port, 589 SRAM write data and mask pins
and 422 others. A scan hop from one flop's QN to the next one's
SI has little delay, and its wire changes little from global to detailed
routing, so it does not need the 30 ps kept for the functional paths. The
next change is therefore two hold repairs: the functional paths with
scan_enable held at 0 and the 30 ps margin, then the scan hops with
scan_enable free and a small margin.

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
routed database. Its first round then routed clean::

    [WARNING FLW-0866] u_read_port/mc_read_data\[86\]$_DFF_P_/SE had no access point: wire of net30533 removed, routing again
    [INFO FLW-0862] 0 routing violations after the repair
    Before round 2, slow: setup -0.1 hold 30.0 ps, fast: setup 274.0 hold 6.5 ps, 0 pins over the slew limit, clk_core groups 19.7 ps apart

The second round, for the 0.1 ps of setup on u_hist_ram0's read address,
stopped in the setup repair on a net whose global route no longer reached
its pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place15472/Y' and net 'net15471' at grid (149625, 219165): found route to 1 pins, expected 4

The stage saves its database only at its end, so the first round's repair
was lost with it. The cause was not traced in this session.

Not run
=======

The top's ECO did not finish, so its final stage, GDS, sign-off and the own
checks on its final database did not run. The partition's scan shift check
ran again on its final database.
