=====================================
Weidenbach-CMP Six-Lane Derivative
=====================================

weidenbach_cmp_six is revision C built with BLEND_CHANNELS = 6, ID
32'h5736_0200 and its own cell name, laid out anew in its own outline at
1.000 ns (Weidenbach-CMP Block Implementation
Specification, Section 18). The runs below were
made in the checkout with the tools of tools/README.rst. Layout runs SX1
to SX8 give the router's timer at 1.000 ns, and sign-off runs SS1 and SS2
give sign-off's figures. Every figure that includes a macro path or macro
power rests on the macros' typical-only Liberty and is an estimate.

1 Synthesis
===========

``make six-synth`` synthesizes revision C's sources with eco/six/rtl.patch,
with BLEND_CHANNELS = 6 and the top weidenbach_cmp_six passed from make, and
the lane check (scripts/check_lanes.py) reads the register record of the
run. The following lines are from the run.

::

    [FLOW-040] 22319 cells, 6193 of them registers, area 11213.7
    lanes (blend/paint-only registers) 0: 348/0, ... 5: 348/0, 6: 0/80, 7: 0/80; 6235 registers in all
    PASS check_lanes: 6 blending lanes, 6235 registers against 6223

Synthesis counts 22,319 cells against 26,438 for revision C, and sign-off's
size check counts 22,307. ``make six-synth-case`` builds the same RTL with
BLEND_CHANNELS = 8 and sees the step stop::

    FAIL check_lanes: lane 6 holds 348 blend registers
    FAIL check_lanes: 6771 registers, outside 6099 to 6347
    PASS six synthesis case: the step stops on eight blending lanes

2 Outline and table channels
============================

The outline rule of the Weidenbach-CMP Floorplan, Section 1, on the
scan-inserted netlist (3,959.9 um2 of cells, 7,865.1 um2 of macros, the
base's growth of 1.065) gives a core of 179.50 x 126.90 um and a die of
183.816 x 131.220 um (24,120.3 um2). The first floorplan with the base's
settings stopped::

    floorplan: tables and halo end at 104.79 um, east of the keep-out at 104.29 um

Two trials narrowed the table channels (flow/six/trials) and ran floorplan,
placement and a global route with the flow's layer adjustments
(scripts/trial_route.tcl). Both passed the floorplan stops and routed
globally without overflow. The table gives their figures.

==============================  ===================  ===================
Figure                          channel_306          channel_300
==============================  ===================  ===================
Table channel                   16.524 um            16.200 um
Rows inside the halos           14.384 um            14.060 um
Table halo west of keep-out     1.008 um             1.656 um
Setup at placement, 1.000 ns    +46.9 ps             +38.7 ps
First global route overflow     6,962 tracks         7,608 tracks
Final overflow                  0                    0
Global route wire               244,279 um           246,510 um
==============================  ===================  ===================

306 sites were kept. The trials also showed the strip between the table
row's halo and the west plane column, 13.0 um beside the keep-out, under
the tap rule in 181 rows, which flow/six/trim_rows.tcl now removes.
``make six-floorplan-cases`` sees the four stops (aspect 1.45, 312 and 280
sites, trimming off), and the placed design passes
``make six-check-floorplan`` at 53.1 % utilization.

3 Layout runs
=============

The table gives each layout run at the stage it reached. Setup and hold are
the router's timer at SS and FF with 1.000 ns constraints.

=====  =============  =========  =========  =======  ========  =====================================
Run    Stage          Setup      Hold       Markers  Util      Result
=====  =============  =========  =========  =======  ========  =====================================
SX1    routed         +30.0 ps   +1.1 ps    1,071    53.6 %    markers at two plane columns' pins
SX2    routed         +24.3 ps   +6.8 ps    0        53.8 %    spare grid point without rows
SX3    spare check    \-         \-         \-       \-        worst distance 19.37 um
SX4    tree stage     +20.3 ps   \-         \-       \-        table lead 10.6 ps late, stopped
SX5    spare check    +27.7 ps   +6.0 ps    0        53.8 %    worst distance 19.42 um
SX6    spare check    \-         \-         \-       \-        worst distance 16.35 um
SX7    spare check    \-         \-         \-       \-        worst distance 18.21 um
SX8    final          +27.4 ps   +6.0 ps    0        53.8 %    spare check passes; signed off
=====  =============  =========  =========  =======  ========  =====================================

On SX8's own stages the layout's timer read, at 1.000 ns, +40.8 ps of
setup at placement (24,101 cells, 53.1 %, hold -5.8 ps with ideal clocks),
+20.3 ps of setup and +6.5 ps of hold at FF after the tree and lead steps,
+19.2 ps and +6.2 ps at global route, and +27.7 ps and +6.0 ps on the
detailed route, with no overflow and no marker.

SX1 routed with the base's flush strip of 15.12 um. The router stopped
after seven rounds with 1,071 markers, all at x 140 to 170 um, mostly on
M4 against the plane macros' supply pins::

    Violations left: 361 Metal Spacing on M4, 314 Lef58SpacingEndOfLine on M4,
    145 Lef58EolKeepOut on M4, 107 Corner Spacing on M4, 71 Short on M4, ...

The middle column's pin edge stood at 147.636 um and the east column's at
166.526 um, half an M5 track (0.024 um) off the phase that the base's
columns have on the 0.048 um grid. A flush strip of 15.336 um moves both
columns 0.216 um west (four sites), which restores the base's phase, and
SX2 routed with no marker.

SX2's spare stage stopped at a grid point in the strip whose rows were
removed (``spare: no free site for dff of module m09 within 6.0 um of
(110000, 31660)``). An 18 um grid kept out of the strip, but cells at the
south-east corner of the tables then stood 19.37 um from a module (SX3).
The removed pieces became placement blockages, so that the spare stage
skips them, and the grid took a column in the strip again.

SX4 stopped in the new lead step with table 1's clock 10.6 ps late, since
no tree net within 60 um of its gate arrived earlier. The reach of 120 um
takes in the trunk, and SX5 ended every lead within 10 ps. SX5 to SX8 tried
spare grids on the same routed layout (``make six-spare-grid`` gives the
distances of each on it). 16 x 19 um from (9.0, 12.66) um passed, with
1.79 % spares, a worst distance of 15.46 um and a 95th percentile of
11.56 um. The repair round on SX8's spare database changed no cell.

4 Clock leads
=============

The tree stage ends with the lead report, which the following table
summarizes for SX8 at SS (register mean 356.5 ps, placement parasitics).

=========================  =====  ====================  ==================
Sinks                      Pins   Lead on the mean      Off the aim
=========================  =====  ====================  ==================
Plane rclk and wclk        16     8.2 to 18.0 ps        -3.0 to +6.8 ps
Tint table clk             4      90.6 to 101.7 ps      -1.7 to +9.4 ps
=========================  =====  ====================  ==================

On SX8 the feeds and the leaf buffers' sizes brought every pin within
10 ps, and no delay cell was needed. Revision C's tree stage alone left its
plane leads from 9.7 to 63.5 ps. The leads at sign-off are in Section 6.2.

5 Sign-off
==========

SS1 ran ``signoff run signoff/weidenbach_cmp_six.toml`` on SX8. Every check
passed but the record, which needs a first run with ``--record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for weidenbach_cmp_six: run once with --record, and commit it

SS2 ran it with ``--record`` and wrote the derivative's rows of
runs/signoff.csv.

::

    PASS  mutants      2 of 2 items passed, 283 s
    PASS  ir           2 of 2 items passed, 399 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_tile_stall_cycles=512 bench_inner_stall_cycles=0 synth_cells=22307 die_area_um2=24120
      core_area_um2=22778 cell_area_um2=4351.1 wire_length_um=2.0351e+05 power_mw=96.093 period_ns=1
      setup_slack_ns=0.033684 hold_slack_ns=0.005813 ...
    SIGNOFF PASS weidenbach_cmp_six: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop is 1.13 % on VDD (7.9 mV at plane 4) and 1.05 % on VSS. The
mutant run leaves three survivors, the same three as revision C's: lane 2's
action7[1] stuck at 1 in the knock-out compare, lane 5's stage_valid reset
stuck at 1, and cmp_flush.sv:96 (head == read_entry stuck at 1 in
entry_free). The invariant behind the last is now proved (Section 7).

6 Derivative beside revision C
==============================

The following table sets the derivative's sign-off figures (SS2) beside
revision C's (RS5, runs/revision_c.rst), both at 1.000 ns on the same
workload. Cells by unit are counted on the final DEFs by
scripts/cells_by_unit.py, fillers left out.

============================  ==================  ==================
Figure                        Revision C (RS5)    Derivative (SS2)
============================  ==================  ==================
Die                           188.78 x 134.73 um  183.82 x 131.22 um
Die area                      25,434.9 um2        24,120.3 um2
Core area                     24,056 um2          22,778 um2
Cell area, sign-off           5,008.6 um2         4,351.1 um2
Utilization at placement      53.0 %              53.1 %
Cells, synthesis              26,438              22,307
Setup slack at SS             +33.0 ps            +33.7 ps
Hold slack at FF              +3.1 ps             +5.8 ps
Static IR drop, worse rail    1.02 %              1.13 %
Power on the workload, TT     96.85 mW            96.09 mW
  Internal group              24.48 mW            24.02 mW
  Switching group             2.78 mW             2.48 mW
  Leakage group               1.59 mW             1.59 mW
  Clock group                 2.23 mW             2.05 mW
  Sequential group            2.74 mW             2.43 mW
  Combinational group         2.07 mW             1.80 mW
  Macro group                 89.81 mW            89.81 mW
Wire length, M2 to M7         229,593 um          203,514 um
clk_core skew at SS           30.1 ps             30.8 ps
Mean clk_core arrival at SS   288.7 ps            314.0 ps
Register insertion at SS      295.7 to 331.8 ps   322.3 to 355.0 ps
Plane leads at SS             9.7 to 63.5 ps      11.6 to 27.7 ps
Table leads at SS             98.3 to 103.7 ps    86.3 to 99.6 ps
============================  ==================  ==================

The die is 5.17 % below the eight-lane die, within the goal of 24,400 um2,
and power is 0.76 mW lower, the two lanes' share of the standard cells.

6.1 Cells by unit
-----------------

The following table gives the cells and their area on the final layouts,
counted by the unit that names them (``scripts/cells_by_unit.py`` with the
platform's cell and macro LEFs). The tint transform and the plane
controller include their macros.

=========================  ==============  ==============  ==============  ==============
Unit                       Revision C      um2             Derivative      um2
=========================  ==============  ==============  ==============  ==============
Blending lanes             18,961          2,950.3         14,200          2,200.5
Paint-only lanes           \-              \-              616             123.2
Flush unit                 4,013           1,049.4         4,029           1,047.7
Input decoder              1,047           212.1           958             194.2
Register block             1,279           230.2           1,289           230.2
Tint transform             562             5,709.8         569             5,711.1
Tile plane controller      410             2,305.8         399             2,304.9
Spare modules              684             78.1            552             63.0
Taps and end caps          4,165           121.5           3,724           108.6
Clock tree                 901             137.5           791             122.4
Hold cells                 816             56.9            900             57.7
Repair and port buffers    1,928           140.8           1,953           158.3
Other layout cells         20              2.8             20              2.8
Total                      34,786          12,995.1        30,000          12,324.7
=========================  ==============  ==============  ==============  ==============

A blending lane takes about 2,370 cells and 367 um2, and a paint-only lane
308 cells and 62 um2, so the lanes take 4,145 cells and 627 um2 less, of
the 657 um2 by which sign-off's cell area falls.

6.2 Clock report
----------------

``make six-clock-report`` lists every macro clock pin and macro gate beside
the register sinks at the three corners in both modes, on the final layout
with its extraction. The following table gives the functional mode at SS
(register mean 336.7 ps).

===================  =====  ==============  =====================  ===============
Sinks                Pins   Insertion (ps)  Lead on the mean (ps)  Worst slew (ps)
===================  =====  ==============  =====================  ===============
Registers, clk_core  6,012  322.3 to 355.0  \-                     39.4
Tint table clk       4      237.1 to 250.4  86.3 to 99.6           36.4
Plane rclk           8      309.0 to 325.1  11.6 to 27.7           27.4
Plane wclk           8      317.1 to 322.9  13.9 to 19.6           44.6
Macro gates' CLK     20     140.8 to 255.4  81.3 to 196.0          41.8
Registers, clk_reg   181    166.2 to 184.1  \-                     30.0
===================  =====  ==============  =====================  ===============

Eighteen of the twenty macro pins lie within 10 ps of their aim on the
final layout. Plane 1's rclk (27.7 ps) and table 1's clk (86.3 ps) drift
past it between the tree stage's placement parasitics and the final
extraction, by 11 and 5 ps. Both keep their hold and setup: sign-off's
worst hold at FF is +5.8 ps and its worst setup at SS +33.7 ps. In shift
mode all twenty macro pins are stopped by their gates. The register skew is
32.7 ps at SS by the report, and sign-off gives 30.8 ps.

7 Proofs and cases
==================

The following table gives the derivative's proofs and cases, each run by
``make six-checks`` on the synthesized netlist unless the target names the
final or placed one.

=============================  ======================================================================
Target                         Result
=============================  ======================================================================
six-difference                 PASS, 37 differing, 738 only in revision C, 160 only in the derivative
six-difference-cases           each list with one entry left off fails, and bits 8 and 9 listed fail
                               as listed but equal
six-gate-proof-final           PASS, 20 of 20 gates on the final netlist
six-gate-proof-case            FAIL for table 1's gate alone, closed in shift refuted
six-equivalence-placed         EQUIVALENT, placed netlist against the RTL at six lanes
six-equivalence-case           INCONCLUSIVE, an eight-lane reference does not prove equal
six-flush-invariant            PASS, proved from reset
six-flush-invariant-case       FAIL at step 8 on a copy that releases the entry after the head
six-paint-case                 52 of 59 paint_only cases fail with eight blending lanes, none on
                               lanes 0 to 5
six-xprop, six-xprop-netlist   PASS, ID 32'h5736_0200 read back, no unknown at a gate output
six-xprop-case                 both cases fail (revision C's ID, an unknown gate enable)
six-scan-shift                 PASS, 9 chains, 1,088 shift cycles, no macro clock edge in shift
six-scan-shift-case            FAIL on edges at a macro clock pin in shift
=============================  ======================================================================

The first case of the proof's lists printed::

    FAIL revision proof: differing points do not match the list:
      not listed ['g_lane[7].u_lane.e8_data[15]$_DFF_P_'], listed but equal []

The flush invariant holds that the reserved entries of the output buffer
form one unbroken run in ring order, from the head to the entry just
before the next read's. It was proved with abc pdr in about a second, with
two input constraints (the unit starts in reset, and a clear is accepted
only while it is requested). Without either the proof fails, at step 1
and at step 129. From the invariant, entry_free takes the same value with
the head compare removed in every reachable state, so the surviving mutant
cmp_flush.sv:96 is equivalent under every legal input sequence.

The bench on the RTL and the final netlist passed every run of the list
(10 runs, 20 macro clock pins checked in each), and ``make seed-sweep-six``
passed 400 of 400 runs (10 tests, seeds 1 to 20, both simulators, at
1.000 ns) on the RTL.

8 Open items
============

* Two of the twenty macro leads drift past 10 ps of their aim after
  routing and extraction (Section 6.2), although the tree stage checks them
  within 10 ps on placement parasitics.
* The outline was sized with the base's growth of 1.065, and the placed
  design sits at 53.1 % with its own growth of 1.071.
* Two mutant survivors (lane 2's action7 compare, lane 5's stage_valid
  reset) rest on the reasoning of runs/mutants.rst, as in revision C.
* The strip between the table row and the plane columns holds no cells. It
  is 13.0 um wide from 25.4 to 86.9 um high, the keep-out's cleared rows
  included.
* The sign-off run was made in the checkout. The clean-clone runs of the
  release are in runs/signoff.rst.
