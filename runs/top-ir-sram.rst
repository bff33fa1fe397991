=============================================
top-ir-sram: where the drop at the SRAMs arises
=============================================

Sign-off of run top-route-2 read 3.8% of VDD drop at u_hist_ram7 (26.7 mV)
and 3.4% of VSS drop at u_hist_ram0, against 2.4%. This study looked for the
cause on the grid alone. It used OpenROAD's analyze_power_grid (PSM) on the
top's database after the grid stage, built with the placed partition's early
views on commit 25ef552, with M8 and M9 given the resistances of the stage
scripts (flow/top/common.tcl). It is not a sign-off figure: standard cells
are not placed at that stage, so the load was the eight SRAMs at the
specification's 3 mW each, and in a second set of runs a rough 16.7 mW of
standard-cell power (report_power at default activity, no clock tree)
spread over the 9,441 placed tap cells. No DRC, routing or sign-off run was
made on the variants below, and none of them is in flow/top/pdn.tcl.

The load in each run was set by::

    foreach i {0 1 2 3 4 5 6 7} {
      set_pdnsim_inst_power -inst [[find_sram $i] getName] -power 0.003
    }
    analyze_power_grid -net VDD -voltage_file $build/psm_VDD.csv

Cause
=====

u_hist_ram7 stands at x = 293.8 to 302.1 um at the east end of the arm, 22
um east of the last VDD M9 strap (x = 275.9 um). The next VDD M9 column,
at x = 325.9 um, lies outside the arm, so every bump that feeds the SRAM is
to its west or south: in a solve of the grid's resistor network (written by
write_pg_spice, the M1 and M2 rails left out), the bump at (275.9, 225) um
carries 33% of its current, the ones 49 and 60 um away 16% and 11%.
u_hist_ram0 is the same case for VSS at the west end: no VSS column lies
west of x = 50.9 um.

.. list-table:: Drop of u_hist_ram7 by layer, VDD, SRAM load, network solve (mV)
   :header-rows: 1

   * - M9
     - M7
     - M8
     - M6
     - M5
     - M4
     - Vias
     - Total
   * - 3.03
     - 2.47
     - 1.80
     - 1.71
     - 0.79
     - 0.52
     - 0.53
     - 10.86

About three quarters of the drop is on M9 and M8, before the current
reaches the M7 straps over the SRAM. The solve leaves the rails out, and
PSM with them reads 8.27 mV, so the split is a guide only.

Grid variants
=============

.. list-table:: Worst SRAM pin drop, PSM (mV)
   :header-rows: 1

   * - Grid
     - VDD, u_hist_ram7
     - VSS, u_hist_ram0
     - With the standard-cell estimate, VDD / VSS
   * - As built (M8 1.6 um at 25 um, M9 1.6 um at 50 um)
     - 8.27
     - 7.75
     - 10.12 / 9.39
   * - M7 straps 0.544 um at 2.7 um over each SRAM
     - 7.83
     - 8.75
     - not run
   * - M8 1.6 um at 12.5 um
     - 5.88
     - 6.27
     - not run
   * - M8 and M9 2.0 um, pitches as built
     - 7.69
     - 7.18
     - not run
   * - M8 2.0 um at 12.5 um, M9 2.0 um
     - 5.35
     - 5.69
     - 6.25 / 6.72

M7 over the SRAMs does little, and more M8 does most. The last variant
takes about 35% off the VDD drop and 27% off VSS. The sign-off figure is
about 2.6 times these estimates; scaled by that ratio the last variant
would read about 2.4 to 2.5%, at the limit, so it may not be enough alone.

Next run
========

The grid stage is to take M8 at 12.5 um pitch and 2.0 um width and M9 at
2.0 um (the deck's largest width, which asks for two cuts in each via from
1.805 um up). With the denser M8, six more VDD bumps fall on the existing
50 um grid at y = 175 um in the bar, which changes the bump list. M8 at
6.25 um and M7 over the SRAMs for VDD only are the next steps if sign-off
still reads over 2.4%. This change rebuilds the top from its grid stage and
was not made in the run of record.

Applied
=======

The grid stage took M8 and M9 at 2.0 um (commit 8fbbe3f), and the
floorplan now centres each SRAM between a VDD and a VSS strap of M9, so that
the end SRAMs no longer stand 22 um from their nearest strap of one rail.
The top was also bounded by the outline of RTL freeze (commit e26583f), which
lowered the arm by 3.78 um. The same PSM analysis with the standard-cell
estimate, on the grid stage of run top-route-4, then compared two M8
pitches:

.. list-table:: Worst SRAM drop, PSM with the standard-cell estimate (mV)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - As built in run top-route-2
     - 10.12 (u_hist_ram7)
     - 9.39 (u_hist_ram0)
   * - M8 2.0 um at 12.5 um, M9 2.0 um, SRAMs between straps
     - 5.08 (u_hist_ram5)
     - 6.28 (u_hist_ram6)
   * - M8 2.0 um at 6.25 um, M9 2.0 um, SRAMs between straps
     - 4.31 (u_hist_ram5)
     - 4.81 (u_hist_ram6)

Scaled by the ratio of run top-route-2's sign-off to its PSM estimate (2.64
for VDD, 2.57 for VSS), the last row would read about 1.6% and 1.8%. The
grid stage took M8 at 6.25 um (commit dae8b59), and run top-route-4 is built
on it. These are estimates. Sign-off's figure is the judge.
