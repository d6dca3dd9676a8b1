=====================================================
Weidenbach-CMP ECO Rounds
=====================================================

1 Procedure
===========

The ECO revision is built from the frozen base layout by ``make eco``. Each
round is a script of its own under eco/ and runs as a stage on the routed
database of the round before it, round 1 on the frozen base layout. A round
takes these steps.

1. It reads the database with the SS, TT and FF libraries, the layout
   constraints (scan_en free, so that the chains keep their hold checks) at
   the revision's period of 1.000 ns, and the parasitics of the start.
2. It holds the clock tree (every cell from the clock ports to the sinks and
   its nets), the macros and the taps with dont_touch and FIRM placement.
3. It records the worst setup and hold slack at each corner and the slew,
   capacitance and fanout violations.
4. Only where one of these fails, it repairs: electrical repair, setup repair
   by sizing, Vt swap and buffering with 5 ps in hand and without rebuilding
   logic, and hold repair of misses only. New and resized cells are
   legalized with all other cells locked, the wires of every net whose pins
   changed or moved are taken up, and the router routes them again.
5. It writes the round's database, DEF, netlist and SPEF in a folder of its
   own, build/eco/roundN.

Each round is then proved equal to the frozen netlist (``make
eco-equivalence``, register by register, scan chains included), measured
against the frozen layout (``make eco-change``), and the last round is signed
off with the ECO configuration, signoff/weidenbach_cmp_eco.toml.

2 Round 1
=========

Round 1 ran on layout R7 at 1.000 ns and found nothing to repair. The layout's
timer read the following before the round (build/eco/round1/before.rpt).

======  ============  ===========
Corner  Setup (ps)    Hold (ps)
======  ============  ===========
SS      +16.0         +23.3
TT      +208.7        +11.7
FF      +272.2        +6.1
======  ============  ===========

No slew, capacitance or fanout limit was broken. The round therefore changed
no cell, wrote the database as it found it, and its record shows 0 cells
added, removed, resized or moved, and 0 router markers. The round is proved
equivalent to the frozen netlist (1,724 macro input pins and 6,855 registers
compared, all equal). Its sign-off is run F5E (runs/signoff.rst): setup
+22.2 ps at SS and hold +5.2 ps at FF, at 1.000 ns.

The change measure for all rounds together is given in the following table.

=====================================  =========================  =======
Figure                                 Measured                   Limit
=====================================  =========================  =======
Instances added, resized or moved      0 of 29,511 (0.000 %)      4 %
SLVT share of cells, last round        7.3 % (2,165 of 29,499)    32 %
=====================================  =========================  =======

3 The repair path, tried at 960 ps
==================================

Because round 1 changes nothing, its repair steps were tried once in a
scratch run: a copy of eco/round1.tcl at a clk_core period of 960 ps, on the
same start, written to a folder outside the repository. The layout's timer
then read -22.8 ps at SS. The copy resized 132 cells (121 of them Vt swaps),
moved 4, added none, and ended at +4.8 ps with 0 router markers in 17 s. The
result was proved equivalent to the frozen netlist, and the change measure
gave 0.447 % of the instances and an SLVT share of 7.6 %. This run is no part
of the revision. It shows that the steps work on this database.

A first try of that scratch run used a hold margin of 2 ps. The router then
padded 421 ends that met hold narrowly, none of which missed it, so the
rounds now repair hold misses only (eco/settings.tcl).

4 The change measure
====================

scripts/eco_change.py counts every component of the frozen database except
fill, tap and decap cells, so the 12 macros count and the frozen layout R7
holds 29,511 counted instances. An instance is changed when it is added or
removed, or when it keeps its name and takes another master, location or
orientation. A new master that keeps the cell and its drive in another
threshold voltage counts as a Vt swap, and any other new master as a resize,
and the two are counted apart. Each changed name counts once over all
rounds, also where a later round undoes the change. The SLVT share is taken
over the standard cells of the last round. The script fails where the share
is over the budget that it is given (4 % for the 1.0 GHz revision, 25 % for
the 1.1 GHz grade) or SLVT over 32 %, or where an input cannot be read.
tests/cases/eco_change.py (``make eco-change-cases``) shows it passing two
good rounds at exactly 4.000 % and failing a round one cell over that limit,
passing 25 Vt swaps in 100 instances at the grade's budget and failing one
more moved cell (26.000 %), and failing an SLVT share of 32.653 %, a count
that disagrees with the DEF's own count, a missing section, a missing
master, an unknown keyword and missing files.

5 The 1.1 GHz grade
===================

The 1.1 GHz grade is built from the frozen base layout by ``make grade``, at
a clk_core period of 0.909 ns with the base constraints, in rounds that run
as the revision's do. Each round is a script of its own (eco/grade_round1.tcl
and eco/grade_round2.tcl) between a common start (eco/grade_open.tcl) and
finish (eco/grade_close.tcl), writes its database, DEF, netlist and SPEF to
build/grade/roundN, and starts from the round before it. The grade's limits
leave the clock tree free, but the rounds hold it as the revision does,
because skew between the lane banks gains nothing while every stage of the
lane pipeline misses (runs/paths.rst, section 5). The margins are in
eco/grade_settings.tcl.

Run W2 (runs/paths.rst) found three causes in the 14 failing groups: cell
delay in every group, the drive of heavily loaded launch flops in eight, and
the clock derate below the shared leaf buffer in all of them alike. Round 1
takes the second and round 2 the first.

5.1 Round 1: launch flops
-------------------------

Round 1 collects every flop that launches a path under the 10 ps margin at
SS, and tries each one with five or more loads at the x2, x3 and x4 drives
of its own threshold voltage (the scan flop's larger sizes), keeping the
best if it gains at least 5 ps. Of the 59 flops that launch such paths, 35
took the x4 drive, which gained 18 to 75 ps on the layout's timer (for example
g_lane[2].u_lane.g_blend.difference5[10], 14 loads, from -72.3 to -19.0 ps).
Two scan links that follow an upsized flop directly fell under 5 ps of hold
at FF (1.4 and 3.0 ps), and each got a hold cell before its scan input, so
that the worst hold end stays at the frozen base's 6.1 ps. The worst setup
end moves only from -72.3 to -68.9 ps, because the groups' other paths start
at flops of three or four loads, but the failing ends fall from 324 to 289
and their total from -8,400 to -6,539 ps. A first version of the round
repaired hold with a 5 ps margin instead and inserted 820 hold cells for two
ends, and was not kept.

5.2 Round 2: cells of the lane arithmetic
-----------------------------------------

Round 2 repairs setup with 10 ps in hand (sizing, Vt swap, buffering and
gate cloning allowed, no logic rebuilt) and then hold misses only. It
changed 661 cells, 602 of them by a Vt swap and 59 by a new size, moved 4,
and added no buffer or clone, since a swap gained more on these chains of
fully loaded adders. It ended at +9.5 ps on the layout's timer, just short of
its 10 ps aim, where the repair judged that further steps cost more than they
gained. Without round 1 the same step needed 782 changes for +9.0 ps.

The following table gives the layout's timer on each round's own
parasitics at 0.909 ns, from ``make grade-figures``: worst slack and total
negative slack in ps, then the count of failing endpoints. Hold failed
nowhere.

================  ==================  ============  ============  ===========  ===========  ==========
Database          SS setup            TT setup      FF setup      SS hold      TT hold      FF hold
================  ==================  ============  ============  ===========  ===========  ==========
Frozen base (R7)  -72.3, -8,400, 324  +165.9, 0, 0  +229.5, 0, 0  +23.3, 0, 0  +11.7, 0, 0  +6.1, 0, 0
Round 1 (G1)      -68.9, -6,539, 289  +165.9, 0, 0  +229.4, 0, 0  +23.2, 0, 0  +11.7, 0, 0  +6.1, 0, 0
Round 2 (G2)      +9.5, 0, 0          +166.0, 0, 0  +229.5, 0, 0  +23.2, 0, 0  +11.7, 0, 0  +6.1, 0, 0
================  ==================  ============  ============  ===========  ===========  ==========

Each round is proved equivalent to the frozen netlist (``make
grade-equivalence``, 6,855 registers and 1,724 macro input pins compared, all
equal), and the routed database of each has 0 router markers.

5.3 Changed cells
-----------------

The change measure (``make grade-change``) gives the following counts
against the frozen layout R7.

=====  =======  =====  =======  =======  ==========  =====  =======  =========
Round  Against  Added  Removed  Resized  Vt-swapped  Moved  Changed  Share (%)
=====  =======  =====  =======  =======  ==========  =====  =======  =========
1      frozen       2        0       35           0     28       37      0.125
2      round 1      0        0       59         602      4      661      2.240
all    frozen       2        0       94         602     32      698      2.365
=====  =======  =====  =======  =======  ==========  =====  =======  =========

The 698 changed instances are 2.365 % of 29,511, against the grade's budget
of 25 %. The SLVT share of the last round is 8.708 % (2,569 of 29,501
standard cells), against 7.339 % frozen and the limit of 32 %. The changed
cells lie in the eight lane bands (``make grade-picture``: swaps orange,
resizes red, added cells blue, moves green). The committed picture,
doc/images/grade_changes.png, is that of the present grade, round G4 with
710 changed instances, since release 1.7.1 (runs/maintenance.rst, section 7).

5.4 Sign-off of the grade
-------------------------

Run F10 signed the grade off (``signoff run signoff/weidenbach_cmp_1100.toml
--record``): SIGNOFF PASS, 29 checks passed. Its slack in ps is given in the
following table.

======  ==========  =========  ===========  ==========
Corner  Func setup  Func hold  Shift setup  Shift hold
======  ==========  =========  ===========  ==========
SS      +13.0       +23.0      +4324.7      +23.0
TT      +166.6      +11.3      +4439.3      +11.3
FF      +229.8      +5.4       +4502.6      +5.4
======  ==========  =========  ===========  ==========

The worst setup path is g_lane[6].u_lane.g_blend.blend_low3[8] to
product4[15], and the worst hold end the scan input of
u_tint.g_pair[0].pair_tint[28], as on the base. The layout's timer reads
+9.5 ps at SS and +6.2 ps of hold at FF on the same layout, within 3.5 ps
(``make correlate``).

The following table compares the grade's power and drop with the 1.0 GHz
revision's. Workload power and IR drop come from sign-off at TT (F10 and
F5E). Leakage comes from ``make grade-leakage`` on the final databases,
standard cells only, because the macros' typical-only views give the same
1.547 mW at every corner.

=================================  ===============  ==============  ========
Figure                             1.0 GHz (F5E)    1.1 GHz (F10)   Change
=================================  ===============  ==============  ========
Workload power, TT                 130.5 mW         136.2 mW        +4.4 %
of which in the macros             123.4 mW         128.8 mW        +4.4 %
of which in the standard cells     7.1 mW           7.5 mW          +5.9 %
Standard-cell leakage, SS          0.355 mW         0.375 mW        +5.7 %
Standard-cell leakage, TT          0.042 mW         0.045 mW        +7.9 %
IR drop, VDD and VSS               1.40, 1.41 %     1.47, 1.48 %    \-
=================================  ===============  ==============  ========

The macro figure holds the 68 mW assumed for the arrays, which does not
follow the clock, so the workload power grows by less than the frequency.

5.5 Paths after the last round
------------------------------

``make path-causes`` times the grade's final layout with F10's SS
parasitics. 328 endpoints lie under +40 ps, and the following table gives
the worst path of each group among them.

===================================  ====  =====  =====  ===========  ======  ========
Group                                Ends  Worst  Cells  Clk-Q/loads  Cells   L/R/SL
===================================  ====  =====  =====  ===========  ======  ========
blend_low3 to product4               39    +12.8  27     73.4 / 3     756.3   15/3/9
scaled_high6 to scaled7              58    +13.9  27     72.5 / 3     754.3   13/2/12
scaled_low6 to scaled7               46    +15.2  25     74.2 / 3     746.7   16/3/6
tint4 to difference5                 8     +15.3  25     74.1 / 3     747.5   12/3/10
blend_high3 to product4              24    +15.7  25     71.6 / 3     755.7   10/2/13
tint2 to blend_high3                 28    +16.1  26     88.5 / 3     719.2   11/1/14
tint2 to blend_low3                  27    +16.1  25     101.7 / 8    702.3   8/0/17
difference5 to scaled_low6           25    +16.2  26     64.9 / 1     753.4   6/0/20
difference5 to scaled_high6          17    +16.2  23     79.1 / 5     733.0   6/3/14
opacity5 to scaled_low6              12    +17.8  18     131.8 / 19   675.4   10/4/4
opacity5 to scaled_high6             19    +18.5  21     113.0 / 12   704.9   9/1/11
plane2 to blend_low3                 3     +20.8  22     96.9 / 5     716.8   6/2/14
plane2 to blend_high3                4     +21.7  23     110.8 / 7    685.1   7/0/16
scaled7 to e8_data                   1     +22.3  19     71.6 / 2     723.1   17/1/1
plane4 to difference5                12    +22.4  22     75.7 / 3     743.2   14/2/6
mode4 to difference5                 1     +27.8  19     75.3 / 19    733.1   14/3/2
Flush read count to plane write      3     +32.7  15     69.9 / 2     672.5   1/14/0
negative7 to e8_data                 1     +39.6  21     69.6 / 9     730.5   16/1/4
===================================  ====  =====  =====  ===========  ======  ========

Every group now ends within 3 to 27 ps of the others, and the lane
arithmetic still sets the clock. A faster grade would need the clock
derate below the leaf buffers or the pipeline itself, which the frozen
netlist does not allow.

5.6 The rounds on the spare database
------------------------------------

In release 1.2 the grade's rounds start from the base's spare database in
place of the frozen base layout, with the same scripts. Round 1 made the
same 37 changes, and round 2 made 673 changes (55 resized, 618 Vt-swapped)
for +9.3 ps on the layout's timer, against 661 for +9.5 ps here. The whole
run then read +12.4 ps at SS against +13.0 ps, with the worst path from
g_lane[7].u_lane.g_blend.scaled_low6[8] to scaled7[3], a group of the table
above. The ECO revision's round again found nothing to repair. The records
are runs/spares.rst, section 4, and runs/signoff.rst, section 17.
