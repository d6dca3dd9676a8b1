===========================================
Weidenbach-CMP Placement Runs P1 and P2
===========================================

1 Run P1: outline raised to fit the planes
==========================================

P1 placed the netlist of run S8 (26,444 cells at the time, 4,595 um2 after the
scan swap) with the planes in two columns of four, as in the first cut of the
plan. At 53 % utilization the core of that netlist is 184 x 130 um, but a
column of four planes with its halos is 137.3 um tall. The floorplan stage
therefore raised the outline to 198.5 x 141.8 um, and the floorplan check
failed on utilization. These lines are from the check and the router:

::

    outline: raised to fit the plane columns, utilization 46.7 % before repair
    FAIL  utilization  47.9 % ... against 53.0 +- 1.5 %

P1 also showed 4 to 7 cells in the row below the process-monitor keep-out
whose M1 VSS rail was cut from the grid, so the placed-design check failed its
VSS connectivity item. Setup was met: +82.7 ps at 1.0417 ns and +42.2 ps at
1.000 ns, with 15.7 % SLVT.

2 Diagnosis and fix
===================

The netlist is smaller than the plan's estimate of 7,000 um2 of cells, so the
core is too short for columns of four planes. The keep-out, at 60 % of the
width and 45 % of the height, leaves 67 um of core to its east and 66 um above
it. Columns of three planes fit that space, so the planes were rearranged as a
face-to-face pair of columns of three, sharing one pin channel that holds the
plane controller, and a mirrored column of two that faces the flush strip on
the east edge. The keep-out is now built before the macros, and the plane
columns are placed from it and from the core edges. Row pieces under 14 um
between the keep-out and a macro halo are removed. The tint tables are
unchanged. The arithmetic is in the Weidenbach-CMP Floorplan, Section 2.

3 Run P2
========

P2 is the same netlist flow (S8 at 26,541 cells, after the command word was
narrowed to the one bit it carries) on the new arrangement. It passes the
floorplan check and the placed-design check, including both supply nets.

======================================  =============  =============
Figure                                  P1             P2
======================================  =============  =============
Die (um)                                198.5 x 141.8  188.8 x 134.7
Utilization after placement             47.9 %         53.0 %
Setup WNS at 1.0417 ns                  +82.7 ps       +101.9 ps
Setup WNS at 1.000 ns                   +42.2 ps       +61.4 ps
Setup TNS at either period              0              0
Hold WNS at FF, ideal clocks            -43.8 ps       -43.4 ps
SLVT share of cells                     15.7 %         17.1 %
Placed cells                            28,414         28,493
Floorplan check                         fails          passes
VSS grid                                open           connected
======================================  =============  =============

The worst hold path of P2 runs from pix_data through one AO32 cell to the
address pins of tint table 0, whose Liberty asks for 50 ps of hold. It is left
to hold repair after the clock tree. Log lines of P2 are in tools/logs/.

4 Not run
=========

Neither run built a clock tree, routed or extracted parasitics, so the setup
figures are placement estimates, and hold was not repaired.
