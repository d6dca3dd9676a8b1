======================
Revision C run records
======================

1 Power reason
==============

Revision C gates each of the twenty macro clock pins by its port's enable
(Weidenbach-CMP Block Implementation
Specification, Section 17). Its power goal is at most
110 mW at TT on the workload. This section derives that figure from the
last sign-off of revision A's 1.0 GHz part and from enabled cycles counted
on revision A's RTL.

1.1 Revision A at 1.000 ns
--------------------------

The figures come from run F21, ``signoff run --release`` on
weidenbach_cmp_eco at commit 60b79ed (release 1.4). They equal those of
F13, which recorded them (power_mw 130.488 in runs/signoff.csv). The power
check's total item and its note in F21's report.json read::

    total: 130.5 mW on the run test=workload +period_ns=1.000, mode func, corner TT
    note: the power of fakeregfile_128x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The workload runs 24,785.5 ns. Of sign-off's groups the first three split
the power by kind, and the next four by class of instance. The 68.00 mW assumed for the arrays (5.0 mW a plane, 7.0 mW a
table, from the limits) stands in the macro group and the total only, so
the kinds add up to 62.49 mW.

The groups of F21 at TT on the workload are:

=============  ==========  =========
Group          Power (mW)  Share (%)
=============  ==========  =========
Internal            58.04       44.5
Switching            2.85        2.2
Leakage              1.59        1.2
Clock                2.26        1.7
Sequential           2.72        2.1
Combinational        2.08        1.6
Macro              123.42       94.6
Total              130.49      100.0
=============  ==========  =========

1.2 Macro power split
---------------------

``make revision-c-macro-power`` runs scripts/macro_power.py on the sign-off
folder. For each macro instance of the instance report it takes the
assumed array power from the limits, the clock-pin power as the views'
energy per edge on each clock pin (1.345 pJ on clk, rclk and wclk) times
the edge rate at that pin in the activity file (2e9 per second on every
pin of revision A), and the rest of the instance's internal and switching
power as data-pin power. The split is an estimate on the macros'
typical-only Liberty views, as sign-off's own power figure is. The script
stops with exit 1 on a missing file, a macro without a view, a clock pin
without activity, a clock-pin figure above the instance's internal power,
or a sum more than 0.5 % from sign-off's macro group. On F21's folder the
sum is 123.424 mW against sign-off's 123.424 mW.

The split per macro is given below. The eight planes differ only in their
data pins (0.009 to 0.010 mW each) and the four tables likewise (0.000 to
0.001 mW).

=================  ===========  ===============  ==============  ============  ==========
Macros             Arrays (mW)  Clock pins (mW)  Data pins (mW)  Leakage (mW)  Total (mW)
=================  ===========  ===============  ==============  ============  ==========
Each plane (of 8)         5.00             5.38            0.01          0.13       10.52
Each table (of 4)         7.00             2.69            0.00          0.13        9.82
Eight planes             40.00            43.04            0.07          1.03       84.15
Four tables              28.00            10.76            0.00          0.52       39.28
Twelve macros            68.00            53.80            0.08          1.55      123.42
=================  ===========  ===============  ==============  ============  ==========

The clock pins take 53.80 mW, 41 % of the block, in every cycle whatever
the enables. ``make revision-c-macro-power-case`` runs the script on four
copies of the folder, each with one bad input, and every one is refused::

    PASS macro power case missing: FAIL macro power of case missing: missing file build/revision_c/power/macro_case/missing/report.json
    PASS macro power case view: FAIL macro power of case view: u_tint.g_table[0].u_ram.u_macro: macro fakeram_256x128 has no view in the power folder
    PASS macro power case activity: FAIL macro power of case activity: no activity entry for 1 macro clock pins, first u_tint.g_table[2].u_ram.u_macro.clk
    PASS macro power case sum: FAIL macro power of case sum: the split gives 123.424 mW against sign-off's macro power of 124.658 mW, more than 0.5 % apart

1.3 Enabled cycles on the workload
----------------------------------

``make revision-c-enable-count`` compiles revision A's RTL and bench,
both unchanged, with tests/revision_c/enable_count.sv. That file binds a
counter to each clock pin of the two macro models and one to clk_core of
the top. A counter counts the rising edges at its pin and the edges at
which the port's enable (ce_in, ren_in or wen_in) is high, as the macro
samples it. The workload runs at 1.000 ns in the four-state simulator and
in Verilator at sign-off's seed. Only the Verilator run repeats the
stimulus of sign-off's activity run (9,261 pixels against 8,107 in the
four-state simulator, whose random stream differs), so it is the one
checked against the activity and used below. Each of its twenty counts
lies within 1.0 cycle of the enable's duty in F21's activity file times
the cycle count, against an allowed 2 cycles::

    PASS enable count on revision A RTL: 20 ports over 24786 clk_core cycles, each within 2 cycles of the activity's duty

The table lists the enabled cycles of each port. The eight planes share one
read enable. Every clock pin had 24,786 edges in the Verilator run and
23,631 in the four-state run, and the four-state run read an unknown enable
in 4 cycles at each port, which count as not enabled.

========================  =========  ==============  =========  =================  =================  ====================
Port                      Enable     Enabled cycles  Share (%)  Activity duty (%)  Four-state cycles  Four-state share (%)
========================  =========  ==============  =========  =================  =================  ====================
u_tint.g_table[0] clk     ce_in                  85       0.34               0.34                245                  1.04
u_tint.g_table[1] clk     ce_in                 466       1.88               1.88                362                  1.53
u_tint.g_table[2] clk     ce_in                 380       1.53               1.54                 93                  0.39
u_tint.g_table[3] clk     ce_in                 636       2.57               2.56                159                  0.67
u_planes.g_plane[0] rclk  ren_in             12,333      49.76              49.76             11,179                 47.31
u_planes.g_plane[0] wclk  wen_in             10,987      44.33              44.33              9,858                 41.72
u_planes.g_plane[1] rclk  ren_in             12,333      49.76              49.76             11,179                 47.31
u_planes.g_plane[1] wclk  wen_in             10,368      41.83              41.83              9,265                 39.21
u_planes.g_plane[2] rclk  ren_in             12,333      49.76              49.76             11,179                 47.31
u_planes.g_plane[2] wclk  wen_in             11,255      45.41              45.41              9,937                 42.05
u_planes.g_plane[3] rclk  ren_in             12,333      49.76              49.76             11,179                 47.31
u_planes.g_plane[3] wclk  wen_in             10,477      42.27              42.27              9,810                 41.51
u_planes.g_plane[4] rclk  ren_in             12,333      49.76              49.76             11,179                 47.31
u_planes.g_plane[4] wclk  wen_in             10,707      43.20              43.20              9,840                 41.64
u_planes.g_plane[5] rclk  ren_in             12,333      49.76              49.76             11,179                 47.31
u_planes.g_plane[5] wclk  wen_in             10,286      41.50              41.50              9,427                 39.89
u_planes.g_plane[6] rclk  ren_in             12,333      49.76              49.76             11,179                 47.31
u_planes.g_plane[6] wclk  wen_in             10,355      41.78              41.78             10,101                 42.74
u_planes.g_plane[7] rclk  ren_in             12,333      49.76              49.76             11,179                 47.31
u_planes.g_plane[7] wclk  wen_in             10,750      43.37              43.37             10,055                 42.55
clk_core cycles           \-                 24,786     100.00                 \-             23,631                100.00
pixel port                pix_valid          20,877      84.23              84.23             19,723                 83.46
========================  =========  ==============  =========  =================  =================  ====================

``make revision-c-enable-count-case`` feeds the cross-check two bad inputs
and both are refused::

    PASS enable count case missing: 19 ports counted, 20 expected
    PASS enable count case duty: u_planes.g_plane[3].u_ram.u_macro.wen_in: 10477 enabled cycles against 9418.7 from the duty

1.4 Predicted power of revision C
---------------------------------

With each pin clocked only in its port's enabled cycles, the clock pins
take 20.12 mW and 33.68 mW is removed (the per-pin figures are in
build/revision_c/power/macro_power_a.rst). The gates and the buffers that
drive the macro pins behind them add their own power. The prediction rests
on these assumptions:

- Each gate takes 1.21 uW, the largest figure of the 84 ICGx1 register
  gates in F21's instance report, since its clock input toggles in every
  cycle.
- Each buffer takes 18.0 uW at the full clock rate, as the BUFx12 that
  drives one table pin in revision A does, scaled by its pin's enabled
  share.
- The twelve buffers that drive the macro pins in revision A (0.31 mW)
  stay as the drivers of the gates, which is the pessimistic case.
- The standard cells, the data pins, the leakage and the arrays stay as in
  revision A. The portrait derivative, the same RTL laid out anew, came
  out 0.23 mW below revision A, so a new layout can move the figure by a
  few tenths of a milliwatt.
- The enables and the workload are those of revision A, since revision C
  keeps revision B's function and revision B's figures equal revision A's.

The table gives the prediction with each gate opened by its macro's own
enable. The second column opens each table gate in every cycle of
pix_valid (84.23 % of the cycles), a wide superset formed from the pixel
port, and keeps the other gates as they are. The cycles of commands to the
tables would add to it.

====================================  ==================  =============================
Item                                  Exact enables (mW)  Table gates on pix_valid (mW)
====================================  ==================  =============================
Revision A, F21                                   130.49                         130.49
Clock-pin power removed by the gates              -33.68                         -24.78
Twenty gates                                       +0.02                          +0.02
Twenty buffers behind them                         +0.13                          +0.19
Revision C, predicted                              96.97                         105.92
Goal                                              110.00                         110.00
Below revision A (%)                                25.7                           18.8
====================================  ==================  =============================

With exact enables revision C is predicted at 97.0 mW, 13.0 mW under the
goal. With the table gates opened on pix_valid alone it is 105.9 mW, still
4.1 mW under it. The goal therefore leaves room for a table-gate enable
about as wide as pix_valid. The layout met timing with each gate on its
macro's own enable (Section 2.1), so no superset was formed and no extra
edges are counted.

Not run for this section: no sign-off of revision C exists yet, so the
gates' and buffers' power is an estimate from revision A's cells and not a
figure of revision C's layout. The Verilator counts are checked against
the activity of revision A's final netlist, and the four-state counts are
listed only. The split rests on the macros' typical-only views and on the
assumed array figures of the limits.

2 Layout runs
=============

Revision C is laid out from its own synthesis (26,450 cells, 6,771
registers, 104 clock gates) with the base's stages and revision C's
settings (flow/revision_c/settings.tcl), at 1.000 ns from the first
placement on. The floorplan stage takes the die, core and pin shapes of
the base's spare-stage database (scripts/base_outline.tcl) and compares its
own with them before it writes a database::

    outline: cells 4598.3 um2, macros 7865.1 um2, core 184.46 x 130.41 um, die 188.78 x 134.73 um
    floorplan: die, core, 1834 rows, 432 pin shapes and 908 grid shapes on M7 V7 M8 V8 M9 equal the slot's

``make revision-c-floorplan-case`` widens the core by one site, and the
stage stops without a database::

    PASS revision C floorplan case: floorplan: die differs from the slot's (1 here only, first 188838; 1 there only, first 188784)

2.1 Placement
-------------

Placement gave +35.8 ps of setup at SS with ideal clocks, scan flops, clock
gates, 5 % derates and 3 % uncertainty, 53.0 % utilization by the
floorplan document's definition and 8.7 % SLVT cells. Each macro gate's
enable was read at this stage, since the gate's clock will arrive some
150 ps before the register mean, which ideal clocks do not show. The
following table gives the worst slack into each kind of gate enable.

===================  ============================  ========================  ========================
Gates                Enable                        Slack (ps), ideal clocks  Worst start
===================  ============================  ========================  ========================
Tint tables 0 to 3   table enable and not scan_en  +228.9 to +251.7          pix_valid, pix_data[156]
Plane reads 0 to 7   read enable and not scan_en   +272.0 to +303.5          u_flush.push_count[3]
Plane writes 0 to 7  write enable and not scan_en  +226.8 to +386.9          u_flush.read_count[2]
===================  ============================  ========================  ========================

The table gates' enables start at the pixel port (input delay 40 % of the
period) and pass the colour decode, accept and the slot select. With about
100 ps of lead at the pin and 50 ps for gate and buffer they keep some
80 ps at placement, so each gate opens on its macro's own enable and no
superset of it was formed.

2.2 Clock tree and routing
--------------------------

The tree stage held the twenty gates' clock pins off the tree, built it,
put a leaf buffer beside each macro pin behind its gate and fed each gate
from the ungated tree net that best met the base's leads (tables 100 ps,
planes 15 ps before the register mean at SS)::

    clock tree: 0 macro clock pins held off the tree
    clock tree: 20 macro clock gates held off the tree
    clock tree: u_tint.g_table\[0\].u_ram.u_gate.u_icg on clknet_3_1_0_clk_core through BUFx12_ASAP7_75t_L, 225.6 ps against 225.1 ps, slew 27.0 ps
    clock tree: u_planes.g_plane\[3\].u_ram.u_write_gate.u_icg on clknet_leaf_7_clk_core through BUFx8_ASAP7_75t_L, 262.8 ps against 310.2 ps, slew 35.1 ps

At the tree stage eight of the sixteen plane pins came within 10 ps of
their target. Seven arrive 10 to 47 ps early, the pins of planes 3 and 4
most (24 to 47 ps), since no feed near them arrived later and still a gate
and a buffer stage before the target, and plane 0's write pin 14 ps late.
An early plane clock gives its write inputs less setup and more hold, and
none of them is among the worst paths at sign-off. The stages' own figures
are given in the following table.

=====================  ================  ===============  ======  ===========
Stage                  Setup at SS (ps)  Hold at FF (ps)  Cells   Utilization
=====================  ================  ===============  ======  ===========
Placement              +35.8             -3.5, ideal      28,265  53.0 %
Clock tree and repair  +23.0             +6.8             29,924  53.7 %
Detailed routing       +28.9             -1.3             \-      \-
Finishing (RC1)        +28.9             +2.1             \-      \-
=====================  ================  ===============  ======  ===========

2.3 Repair round
----------------

RC1 is the spare stage's database taken as the final layout. Sign-off's
layout groups on it (RS1) failed hold at FF by 0.13 ps on one path::

    fail hold/func/FF: -0.000132 ns (at least 0), scan_in[3] to g_lane[7].u_lane.g_blend.scaled7[14]$_DFF_P_/SI; 1 of 15204 endpoints miss

The router's timer read the same path at +1.9 ps. Both time an input port
against the clock arrival of a reference register, and they take different
registers (sign-off u_tint.g_pair[3].pair_tint[11] at 157.1 ps, the router
u_flush.g_entry[1].word[97] at 157.4 ps at FF), so port paths read about
2 ps apart. A repair round on the spare database (flow/repair.tcl, the
portrait's round moved to a shared file) therefore writes the final layout.

RC2 repaired hold to 3 ps on every endpoint. It added 814 hold cells
and resized 12 port buffers, and raised the router's hold at FF from +1.9
to +8.6 ps. It was not kept, since 814 cells to mend one port path only
spend area and power. RC3 keeps 4 ps on the paths from the input ports
alone (repair_port_hold_margin): each port buffer short of it is swapped
for the next larger hold cell::

    repair round: pix_data[161] buffer input2281 now HB2xp67_ASAP7_75t_R, hold 12.5 ps
    repair round: pix_data[162] buffer input2282 now HB2xp67_ASAP7_75t_R, hold 13.7 ps
    repair round: scan_in[3] buffer input2429 now HB2xp67_ASAP7_75t_R, hold 12.0 ps
    repair round: scan_in[7] buffer input2433 now HB3xp67_ASAP7_75t_R, hold 14.4 ps

The round resized those four cells and changed nothing else (no marker
after detailed routing). RC3 is revision C's final layout. A rebuild from
the committed files repeats it bit for bit against runs/revision-c.digest
(the release runs in runs/signoff.rst).

3 Sign-off runs
===============

The runs are listed in the following table.

===  ======  ==================================  =======  ===================================
Run  Layout  Groups                              Verdict  Cause
===  ======  ==================================  =======  ===================================
RS1  RC1     layout and timing, --only           FAIL     hold -0.13 ps at scan_in[3] at FF
RS2  RC3     whole run                           FAIL     design, mutants, record (see below)
RS3  RC3     design, bench, macros, --only       PARTIAL  all three pass
RS4  RC3     mutants, gatesim, coverage, --only  PARTIAL  all three pass
RS5  RC3     whole run, --record                 PASS     29 passed
===  ======  ==================================  =======  ===================================

RS2 passed every layout, timing and power check, with the figures of RS5.
It failed the design check, since the first form of the macro clock check
was bound into the design's macro models from the bench, and sign-off's
bench may not reach inside the design::

    fail bench/inside: 3 places where the bench reaches inside the design: .../cmp_macro_clock_check.svh:114 bind fakeram_256x128, ...

Its mutant run failed too, since that run flattens the design with its
macro models, so the bound checks had no module to attach to (``MACRO
CLOCK: 0 macro clock pins checked, not 20``), and the record check had no
row yet. The check now lives in the bench's own models of the two macros
(tb/cmp_macro_models.sv from revision C's bench patch). The bench drives
clk_core, scan_en and its start into their package and reads their counts
from it, so the models name nothing outside themselves. The design file
leaves the block's models out, and the configuration names the bench's
models for both macros. RS3 and RS4 passed those groups, and RS5
(``signoff run signoff/weidenbach_cmp_revc.toml --record``) passed
everything::

    PASS  frozen       8 of 8 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 316 s
    PASS  power        4 of 4 items passed, 467 s
    SIGNOFF PASS weidenbach_cmp_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In RS5 the bench passed 13 of 13 items with 20 macro clock pins checked in
every run, gatesim 18 of 18 on both netlists, and the mutant run caught
28 of 30 mutants and 19 of 20 in control logic (93.3 % and 95.0 %). Its
three survivors are listed in Section 6.


4 Revision C beside revisions A and B
=====================================

The following table sets revision C's sign-off figures beside those of the
1.0 GHz revisions A (weidenbach_cmp_eco) and B (weidenbach_cmp_metal), all
at 1.000 ns on the same workload. Revisions A and B are from their release
runs F21 (``signoff run --release`` at 60b79ed), whose figures equal F13's
and F16's. The macro clock-pin figures are the project's split of the macro
group (``make revision-c-macro-power-c``, scripts/macro_power.py), an
estimate on the macros' typical-only views.

===========================  ================  ================  ================
Figure                       Revision A (F21)  Revision B (F21)  Revision C (RS5)
===========================  ================  ================  ================
Setup slack at SS            +22.2 ps          +22.2 ps          +33.0 ps
Hold slack at FF             +5.2 ps           +5.4 ps           +3.1 ps
Static IR drop, worse rail   1.41 %            1.41 %            1.02 %
Power on the workload, TT    130.49 mW         130.49 mW         96.85 mW
  Internal group             58.04 mW          58.04 mW          24.48 mW
  Switching group            2.85 mW           2.85 mW           2.78 mW
  Leakage group              1.59 mW           1.59 mW           1.59 mW
  Clock group                2.26 mW           2.26 mW           2.23 mW
  Sequential group           2.72 mW           2.72 mW           2.74 mW
  Combinational group        2.08 mW           2.08 mW           2.07 mW
  Macro group                123.42 mW         123.42 mW         89.81 mW
Macro clock pins, estimate   53.80 mW          53.80 mW          20.19 mW
Wire length, M2 to M7        222,105 um        222,212 um        229,593 um
Vias                         292,604           292,688           300,049
Cells, synthesis             26,554            26,374            26,438
Cells, placed                30,183            30,183            30,609
clk_core skew at SS          26.2 ps           26.2 ps           30.1 ps
Mean clk_core arrival at SS  310.5 ps          310.5 ps          288.7 ps
Utilization, sign-off        53.9 %            53.9 %            54.0 %
===========================  ================  ================  ================

The gates take the macro clock pins from 53.80 to 20.19 mW, against the
20.12 mW predicted in Section 1.4, and the block from 130.49 to 96.85 mW,
25.8 % below revision A and 13.15 mW under the goal of 110 mW. The arrays'
68.00 mW are assumed by the limits and do not change. The other groups
move by less than 0.1 mW. Sign-off's utilization counts the spare modules
(53.70 % without them by the spare check), and the floorplan document's
figure at placement is 53.0 %.

5 Clock report and gate timing
==============================

``make revision-c-clock-report`` lists each macro clock pin and macro gate
beside the register sinks at the three corners in both modes, with the
slew at every pin. The summary at SS in functional mode is given in the
following table (run on RC3, the register mean being 311.3 ps).

===================  =====  ==============  =====================  ===============
Sinks                Pins   Insertion (ps)  Lead on the mean (ps)  Worst slew (ps)
===================  =====  ==============  =====================  ===============
Registers, clk_core  6,590  295.7 to 331.8  \-                     37.6
Tint table clk       4      207.6 to 213.0  98.3 to 103.7          37.0
Plane rclk           8      257.1 to 293.7  17.6 to 54.1           37.8
Plane wclk           8      247.8 to 301.6  9.7 to 63.5            37.0
Table gates' CLK     4      130.2 to 133.4  177.9 to 181.0         32.9
Plane gates' CLK     16     132.8 to 229.9  81.4 to 178.5          66.8
===================  =====  ==============  =====================  ===============

In shift mode the report finds all twenty macro clock pins stopped by
their gates, whose enables the mode's case analysis holds low. The plane
leads spread from 9.7 to 63.5 ps against the 15 ps aimed at, as in the
other 1.0 GHz layouts, whose plane clocks the tree stage also sets on
placement estimates.

``make revision-c-gate-timing`` (scripts/gate_timing.tcl) reads the final
layout with its extraction in the router's timer, one corner a session, as
the following table gives.

==================================  ======  ====  ================  ======================
Check                               Corner  Pins  Slack (ps)        Worst start
==================================  ======  ====  ================  ======================
Table gate enables, setup           SS      4     +87.9 to +107.1   pix_valid
Plane read gate enables, setup      SS      8     +106.3 to +176.7  u_flush.read_count[0]
Plane write gate enables, setup     SS      8     +126.4 to +250.0  u_flush.read_count[3]
Table pins fed from pix_data, hold  FF      36    +37.2 to +66.4    pix_data[158] to ce_in
==================================  ======  ====  ================  ======================

The table pins fed from the pixel port keep at least 37.2 ps of hold at FF
with the 100 ps lead, against the 29.0 ps miss that revision A's records
show with the table clock 27 ps late.

6 Own checks
============

Every own check of revision C is ``make revision-c-checks``, run after
RS5. Each passed, and each case failed as it must.

- Revision proof (``make revision-c-difference``): revision C's synthesized
  netlist against revision B's, register by register with the macros at
  their pins. Exactly the 23 points of eco/revision_c/differences.txt
  differ, the ID's read data bits 0, 8 and 9 and the twenty macro clock
  pins, and the twenty gates are the only registers without a partner::

      diagnosis: points that differ, with registers paired by name or behaviour (23): u_planes.g_plane[7].u_ram.u_macro.rclk, ...

  With table 3's clk left off the list the proof fails
  (``revision-c-difference-case``)::

      FAIL revision proof: differing points do not match the list: not listed ['u_tint.g_table[3].u_ram.u_macro:clk'], listed but equal []

- Gate proofs (``make revision-c-gate-proof``, on the synthesized and on
  the final netlist): with scan_en low each macro's enable implies its
  gate's, and with scan_en high each gate's enable is low, 20 of 20 (the
  line names the equivalence checker, written here as [checker]; the tool
  layer's notes name it)::

      PASS gate proof: 20 of 20 gates proved, [checker] exit 0 EQUIVALENT in 1.3 s

  ``revision-c-gate-proof-case`` moves table 1's gate enable onto the
  macro's own enable (no scan_en term) and plane 3's write gate onto plane
  4's enable. Each fails for that gate alone ("closed in shift refuted",
  "enable implied refuted").
- Bench (``make revision-c-bench``, ``revision-c-bench-netlist``): the nine
  runs of the bench list pass on the RTL and on the final netlist at
  1.000 ns, 20 macro clock pins checked in each. On the workload every pin
  has as many edges as enabled cycles. ``revision-c-clock-check-cases``
  ties the table gates' enable high (40 messages of edges in disabled
  cycles) and the plane write gates' low (80 missing edges), on the RTL and
  on netlist copies of one gate each (10 and 10).
- Seed sweep (``make seed-sweep-revision-c``): every run of the bench list
  over seeds 1 to 20 at 1.000 ns in both simulators, 360 of 360 passed.
- Four-state reset (``make revision-c-xprop``, ``-netlist``, ``-case``): ID
  reads 32'h5743_0200 and the 20 gate outputs stay known after each reset
  on the RTL and the final netlist. An ID of 0101 and a gate enable of X
  each fail the run.
- Scan shift (``make revision-c-scan-shift``): the 9 chains of the final
  netlist flush (823 and 824 flops on clk_core, 181 on clk_reg), with no
  rising edge at the 20 macro clock pins in 1,160 shift cycles. The same
  count on revision A's netlist fails with 23,200 edges.
- Floorplan targets (``make revision-c-check-floorplan``, ``-check-final``):
  0 of the checks missed on the placed and the final layout.
- Spare check (``make revision-c-spare-check``): 57 modules, 570 spares,
  1.91 %, worst distance 14.13 um, 95th percentile 10.84 um, against the
  plan's bars of 2 %, 16 um and 12 um.
- Timer correlation (``make revision-c-correlate``): the router's timer
  reads setup at SS 4.1 ps under sign-off and hold at FF 1.4 ps over it.
- Layout digest (``make revision-c-digest``): the final DEF, GDS and
  netlist and the synthesized netlist against runs/revision-c.digest.

The mutant run of RS5 left three survivors. The first two are those of
revision A's mutant runs, which no input that the specification allows can
show (runs/mutants.rst, section 2). The third was not drawn there:

- cmp_lane.sv:309, action7[1] stuck at 1 in the knock-out compare of lane 2;
- cmp_lane.sv:51, the core reset's third stage stuck at 1 as the condition
  of lane 5's stage_valid reset;
- cmp_flush.sv:96, head == read_entry stuck at 1 in entry_free (control).
  The flush's four entries are reserved and released in order, and a read
  goes to the entry after the last one read. That entry is reserved only
  when all four are, and then it is the head, so the compare is true in
  every cycle in which entry_free reads it.

No test was added for them, and the design was not changed for them.

7 Not run, and open
===================

- Gate and buffer power is sign-off's on the final layout; the split of the
  macro group is the project's estimate on typical-only views.
- The table pins' hold and the gate enables' setup are the router's
  timer's on the final extraction, not sign-off's, whose timing check
  judges the worst path of each mode and corner (+3.1 ps hold and
  +33.0 ps setup in RS5).
- The plane clock leads spread from 9.7 to 63.5 ps against the 15 ps aimed
  at.
- The three mutants of Section 6 survive.
- Revision C has no metal revision and no derivative.
