======================
Revision C run records
======================

1 Power reason
==============

Revision C gates each of the twenty macro clock pins by its port's enable
(Weidenbach-CMP Architecture, Section 16). Its power goal is at most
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
about as wide as pix_valid, and the extra edges of the superset that is
built are to be counted in revision C's power table.

Not run for this section: no sign-off of revision C exists yet, so the
gates' and buffers' power is an estimate from revision A's cells and not a
figure of revision C's layout. The Verilator counts are checked against
the activity of revision A's final netlist, and the four-state counts are
listed only. The split rests on the macros' typical-only views and on the
assumed array figures of the limits.
