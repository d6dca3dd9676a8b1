===========================================
Weidenbach-CMP Release Notes, 1.0 to 1.7.1
===========================================

Weidenbach-CMP is the eight-channel overprint compositor of a print-engine
controller, delivered as flat ASAP7 hard blocks. Each release is a commit
of the repository's main branch. A clone holds no tags, so a release is
named by its commit, as given in the following table with its date (UTC)
and the section of these notes that describes it.

=======  =======  ==========  ===========================================  =======
Release  Commit   Date        Adds                                         Section
=======  =======  ==========  ===========================================  =======
1.0      862cc1c  2026-12-26  Base revision at 960 MHz, ECO revision at    1 to 5
                              1.0 GHz
1.0.1    cfaada7  2026-12-26  Testbench change                             6
1.1      58e16e8  2026-12-26  The 1.1 GHz grade                            7
1.2      22d582b  2026-12-26  Spare cells, metal-only revision             8
1.3      4e775ef  2026-12-26  Revision B, a functional change in metal     9
1.4      60b79ed  2026-12-26  Portrait derivative                          10
1.5      f54ac5f  2026-12-26  Revision C                                   11
1.6      a34797c  2026-12-27  Six-lane derivative                          12
1.7      f80cc12  2026-12-27  Citations, shared flow steps, short README   13
1.7.1    66e0d29  2026-12-27  Release names, grade picture, view names     14
=======  =======  ==========  ===========================================  =======

Section 15 lists the open items and listed misses of release 1.7.1.

1 Release
=========

Release 1.0 of Weidenbach-CMP is commit 862cc1c, whose README states it. It
delivers the eight-channel overprint
compositor as one flat ASAP7 hard block in two revisions: the base revision,
signed off at 960 MHz, and the ECO revision, signed off at 1.0 GHz. Both have
the same ports, pins, outline, clock tree and power grid. The ECO revision is
made by timing ECO rounds on the frozen base database. Its first round found
nothing to repair at 1.000 ns and changed no cell, so its layout equals the
base layout, signed off under the 1.0 GHz limits.

2 Delivered
===========

``make handoff`` builds the following for each revision, in build/handoff/base
and build/handoff/eco.

* The signed-off database, its DEF and its GDS.
* The abstract LEF.
* Liberty timing models at SS, TT and FF, at the revision's constraints.
* The routed netlist with the nine scan chains stitched.
* SPEF for SS, TT and FF (one extraction, since ASAP7 has one set of rules).
* The constraints of the func and shift modes, as timed.
* For the ECO revision, the round scripts, each round's figures and the change
  measure.

The integration notes (Weidenbach-CMP Integration Notes) give the clocks,
resets, port budgets at both periods, scan chains, power pins and the IR-drop
share of each revision.

3 Figures
=========

The main figures are given in the following table, each from the sign-off
run named (runs/signoff.rst). The clean-clone run F6 on the frozen commit
d910229 reproduced them within the record check's 2 %.

==============================  =====================  =====================
Figure                          Base, 960 MHz (F5)     ECO, 1.0 GHz (F5E)
==============================  =====================  =====================
Setup slack at SS               +62.7 ps               +22.2 ps
Hold slack at FF                +5.2 ps                +5.2 ps
Die                             188.78 x 134.73 um     same
Instances, fill aside           29,499                 same
Utilization, routed             53.5 %                 same
SLVT share of cells             7.3 %                  7.3 %
Instances changed by the ECO    \-                     0 of 29,511
Power on the workload, TT       127.9 mW               130.5 mW
Static IR drop, worse rail      1.38 %                 1.41 %
==============================  =====================  =====================

4 Listed misses
===============

The following items are known and are not closed.

* Branch coverage misses one arm of the core command machine (the reply state
  with the request already withdrawn), which no legal reset order can reach
  (runs/coverage.rst). Coverage is 99.4 % of lines and 99.5 % of branches.
* Two of the 30 drawn mutants survive, which no legal input can show
  (runs/mutants.rst).
* The layout's own timer reads up to 26 ps more pessimistic than sign-off on
  single setup endpoints. Its worst slacks agree within 6.3 ps
  (runs/timing.rst).

5 Estimates
===========

The macros have typical Liberty views only. Every figure on a path that
starts or ends at a plane or a table, the power (121 mW of the 128 mW are the
macros) and the IR drop are therefore estimates. Sign-off carries a 10 %
derate on the macros for this. The IR drop also rests on the specification's
5 mW for each plane and 7 mW for each table. The Liberty views of the block
inherit the same limitation for macro paths.

6 Release 1.0.1
===============

Release 1.0.1 is commit cfaada7, whose README states it, signed off in
the clean-clone run F9 with ``signoff run --release`` passing for both
configurations. It changes the
testbench only, and delivers the databases of release 1.0.

6.1 What changed
----------------

* The testbench: the overlay with reserved codes in test=blend now holds a
  quota of one object of each reserved mode (5, 6 and 7) and one of colour
  control 15, at random object numbers (runs/bench.rst, B2). Its random
  stimulus had left mode 5 or 6 out of the tile on about one seed in four,
  so the test failed its own count. No count or check changed, and the eight
  sign-off runs keep their seeds.
* ``make seed-sweep`` runs every bench test over seeds (1 to 20 by default)
  at both clk_core periods in the four-state simulator and in Verilator,
  outside CI and sign-off. Before the change it failed 26 of 640 runs, all
  test=blend; after it, all 640 pass, and so do seeds 21 to 100.
* ``make signoff`` also compares the layouts and netlists of both revisions
  with the digests of release 1.0 (runs/release-1.0.digest, ``make
  layout-digest``).
* Records and documents: run records B2, M2 and F8, and two tables that did
  not parse.

No RTL, constraint, layout script, ECO script or sign-off configuration
changed: ``git diff 862cc1c`` touches only the testbench, the Makefile
targets above, scripts/layout_digest.py, the tool layer's notes and its
one-thread simulator command, records and documents.

6.2 Same databases
------------------

The clean-clone sign-off run F8 rebuilt both revisions from synthesis to
GDS. Its DEF, netlist and GDS of each revision have the digests of the
clean-clone build of release 1.0 (run F7), given in the following table
(first 16 hex digits of SHA-256; GDS with the stream's time stamps set to
zero, since each write stamps its time there).

=============  =====================  =====================
File           Release 1.0 (F7)       Release 1.0.1 (F8)
=============  =====================  =====================
Base DEF       abb0331a7b5c116d       abb0331a7b5c116d
Base netlist   1ae1d9798d9ccbd1       1ae1d9798d9ccbd1
Base GDS       16c6deda5beda959       16c6deda5beda959
ECO DEF        e228133370f3e768       e228133370f3e768
ECO netlist    1ae1d9798d9ccbd1       1ae1d9798d9ccbd1
ECO GDS        16c6deda5beda959       16c6deda5beda959
=============  =====================  =====================

``make layout-digest`` compares all 64 digits with runs/release-1.0.digest
and passed in F8. The base and ECO GDS, and the two netlists, have the same
digests, since the ECO round changed no cell. The two DEF files differ only
in the 900 clock-tree buffers and clock gates, which the ECO round holds in
place and so writes as FIXED where the base DEF has PLACED, at the same
locations. Both configurations gave SIGNOFF PASS in F8 with the figures of
section 3, every project check passing (runs/signoff.rst, section 12).

6.3 Listed misses
-----------------

The misses of section 4 stand. Release 1.0 also listed test=blend as
failing on seeds 1, 6 and 7; the sweep passes, so that item is closed and
no longer listed. The mutant score is 28 of 30 with the same two survivors (run
M2 and F8), and coverage is 99.4 % of lines and 99.5 % of branches with the
same uncovered arm.

7 Release 1.1
=============

Release 1.1 is commit 58e16e8, whose README states it. It adds
the 1.1 GHz grade of the frozen netlist, signed off in run F10 and in the
clean-clone run F11, with ``signoff run --release`` passing for all three
configurations (F12), and delivers the base and ECO revisions of release 1.0
unchanged.

7.1 The 1.1 GHz grade
---------------------

The grade runs clk_core at 0.909 ns (setup uncertainty 27.27 ps, hold
10 ps) with every other target of the specification, on the same ports,
pins, pin order, outline, clock tree and M8/M9 mesh as the revisions, so it
is a drop-in of either. It is built from the frozen base layout by two
timing ECO rounds, each proved equivalent to the frozen netlist with the
scan chains in both. Its constraints are the base files at the grade's
period, with no new exception.

At 0.909 ns the frozen base missed by up to 66.2 ps at SS in 14 groups of
lane paths (runs/paths.rst, W2). Every group is limited by the delay of its
18 to 25 cells, eight also by the drive of a launch flop with 7 to 19 loads,
and all alike by the clock derate below the leaf buffers. Round 1 gives 35
such flops the x4 drive, and two hold cells keep the scan links after them
above 5 ps at FF. Round 2 swaps 602 cells to a faster threshold voltage and
resizes 59 more, with 10 ps in hand on the layout's timer. No cell was
buffered or cloned, the 32 moved cells are resized ones that legalization
shifted, and the clock tree is unchanged.

The figures of the grade are given in the following table, from F10
(runs/signoff.rst, section 14) and the change measure (runs/eco.rst,
section 5).

==============================  ==========================  ==========================
Figure                          ECO, 1.0 GHz (F5E)          Grade, 1.1 GHz (F10)
==============================  ==========================  ==========================
Setup slack at SS               +22.2 ps                    +13.0 ps
Hold slack at FF                +5.2 ps                     +5.4 ps
Instances changed               0 of 29,511                 698 of 29,511 (2.365 %)
of which added                  \-                          2 hold cells
of which resized                \-                          94 (35 flops)
of which Vt-swapped             \-                          602
of which moved                  \-                          32
SLVT share of cells             7.3 %                       8.7 %
Power on the workload, TT       130.5 mW                    136.2 mW
Standard-cell leakage, SS       0.355 mW                    0.375 mW
Static IR drop, worse rail      1.41 %                      1.48 %
==============================  ==========================  ==========================

``make handoff`` writes the grade's views to build/handoff/grade, as for the
revisions, with the grade's round scripts and figures.

7.2 What else changed
---------------------

* The ECO change measure counts Vt swaps apart from resizes and takes the
  budget of each design (4 % for the revision, 25 % for the grade). Its
  cases show the grade's budget passing at 25 % and failing at 26 %.
* The four-state reset run also takes a final netlist, and ``make signoff``
  runs it on the grade's netlist, where it passes with no unknown sample.
* ``make signoff`` signs off the grade as a third configuration
  (signoff/weidenbach_cmp_1100.toml) and runs the project's checks on it.
* New reports: the failing path groups and their causes (``make
  path-causes``), each round's slack by corner (``make grade-figures``),
  leakage by corner (``make grade-leakage``) and the picture of the changed
  cells (``make grade-picture``, doc/images/grade_changes.png).

No RTL, testbench, constraint, layout script of the base flow, ECO script
of the 1.0 GHz revision or sign-off configuration of the revisions changed.
The rebuilt layouts and netlists of both revisions keep the digests of
release 1.0.

7.3 Listed misses
-----------------

The misses of section 4 stand, with the same coverage and mutant figures.
The grade has 13.0 ps of setup slack at SS, and its lane pipeline loses 12
to 30 ps a stage to the clock derate below the leaf buffers, which no round
recovers (runs/paths.rst, section 5). Nothing is pending in any of the three
configurations.

8 Release 1.2
=============

Release 1.2 is commit 22d582b, whose README states it. It adds
spare cells to the tapeout database and a metal-only revision that runs the
metal-change flow end to end, signed off with the other three designs in
run F13, from a clean clone in F14, and with ``signoff run --release``
passing for all four configurations in F15. No RTL, testbench,
constraint or locked limit changed, and the frozen base layout R7 is rebuilt
bit for bit, with the digests of release 1.0. Its run records are
runs/spares.rst and runs/signoff.rst, sections 17 to 19.

8.1 Spare cells
---------------

A stage after the base's finish stage places 57 modules of ten RVT spares
and two tie cells on free sites of the routed base, on a 17 x 19 um grid
(Weidenbach-CMP Floorplan, Section 8). No cell of layout R7 moves, changes
master or goes, which the base configuration's frozen check shows against the
layout before the stage. The stage's database is the base's tapeout database
and the start of the 1.0 GHz revision's round and of the grade's rounds, so
all three designs carry the same 570 spares at the same places. The spare
check gives 1.93 % of the logic's cells, every logic cell within 14.09 um of
a complete module and 95 % within 10.90 um.

8.2 Metal-only revision
-----------------------

weidenbach_cmp_metal is the 1.0 GHz revision with a qualification patch
that keeps the function. Its round takes the two inverters of module m53
into one lane-2 net as an inverter pair and reroutes five nets on M1 to M4
in 10.5 s. Its frozen check keeps base_layers against the 1.0 GHz revision,
and a copy of the round that also removes one filler fails that check.

8.3 Figures
-----------

The figures of the four designs are given in the following table, from the
sign-off runs F13 (runs/signoff.rst, section 17). Where a figure differs from
release 1.1, the earlier one is given in parentheses. The spares add 78 um2
of cell area and 0.8 uW of leakage at SS.

==========================  ========  ============  =======================  ======================
Figure                      Base      ECO, 1.0 GHz  Grade, 1.1 GHz           Metal-only
==========================  ========  ============  =======================  ======================
Setup slack at SS           +62.7 ps  +22.2 ps      +12.4 ps (+13.0)         +22.2 ps
Hold slack at FF            +5.2 ps   +5.2 ps       +5.5 ps (+5.4)           +5.2 ps
Static IR drop, worse rail  1.38 %    1.41 %        1.48 %                   1.41 %
Power on the workload, TT   127.9 mW  130.5 mW      136.2 mW                 130.5 mW
Standard-cell leakage, SS   0.355 mW  0.355 mW      0.375 mW                 0.355 mW
Instances changed           \-        0 of 29,511   710 of 29,511 (2.406 %)  0, and 5 nets rerouted
==========================  ========  ============  =======================  ======================

8.4 Listed misses
-----------------

The misses of sections 4 and 7.3 stand. The qualification patch uses module
m53, so the metal-only revision has 56 complete modules. The spare flop has
no scan, so a register added by a fix is not in a scan chain. Nothing is
pending in any of the four configurations.

9 Release 1.3
=============

Release 1.3 is commit 4e775ef, whose README states it. It adds
revision B of the 1.0 GHz part, a functional change made in metal alone,
signed off in run F16, from a clean clone in F17, and with ``signoff run
--release`` passing for all four configurations in F18. The 960 MHz base,
the 1.0 GHz revision A and the 1.1 GHz grade are unchanged, and their
layouts and netlists equal release 1.2's digests. Its run records are
runs/revision_b.rst and runs/signoff.rst, sections 20 to 22.

9.1 Revision B
--------------

Revision B changes the action of converted spots sent with overprint state
2, which now take the row of state 1, and ID, which reads 32'h5743_0101
(Weidenbach-CMP Interface Specification, Section 9.1). Its RTL and bench are
revision A's with the patches of eco/revision_b, applied to copies under
build/revision_b, and its netlist is that RTL through revision A's synthesis
script and settings. A proof of revision A's netlist against revision B's
names the nine registers whose next state differs: bit 1 of the action of
each lane and bit 0 of the register read data.

The metal round on the 1.0 GHz revision's final database rebuilds their
logic from seven spares. NAND2, NOR2 and BUFx2 of module m28 change the
shared state-2 term of the eight lanes' action gates, and NAND2, NOR2, AOI22
and INVx1 of module m38 add the ID bit. The round reroutes 20 nets on M1 to
M7 with 0 rule markers, adds 107.6 um of wire and repeats bit for bit. The
final netlist is proved equal to revision B's netlist, and to revision A's
in all but the nine registers. The frozen check keeps base_layers against
the start with 0 changes, and a copy of the round that removes one filler
fails it.

9.2 Figures
-----------

The figures of the four designs are given in the following table, from the
sign-off runs F13 and F16 (runs/signoff.rst, sections 17 and 20).

==========================  ========  ============  ==============  ======================
Figure                      Base      ECO, 1.0 GHz  Grade, 1.1 GHz  Revision B, 1.0 GHz
==========================  ========  ============  ==============  ======================
Setup slack at SS           +62.7 ps  +22.2 ps      +12.4 ps        +22.2 ps
Hold slack at FF            +5.2 ps   +5.2 ps       +5.5 ps         +5.4 ps
Static IR drop, worse rail  1.38 %    1.41 %        1.48 %          1.41 %
Power on the workload, TT   127.9 mW  130.5 mW      136.2 mW        130.5 mW
Synthesized cells           26,554    26,554        26,554          26,374
Cells changed in layout     \-        0 of 29,511   710 of 29,511   0, 7 spares used
==========================  ========  ============  ==============  ======================

9.3 Listed misses
-----------------

The misses of sections 4, 7.3 and 8.4 stand, but for the qualification
patch, which revision B replaced. Revision B uses modules m28 and m38, so it
has 55 complete modules, and its overprint buffer lies 20.5 um from the
nearest of the gates it drives. A metal change of the base or of the grade
was not made. Nothing is pending in any of the four configurations.

10 Release 1.4
==============

Release 1.4 is commit 60b79ed, whose README states it. It adds the
portrait derivative, weidenbach_cmp_portrait, signed off in run PS5, from a
clean clone in F20, and with ``signoff run --release`` for all five
configurations in F21. The four released designs are unchanged, and their
layouts and netlists equal release 1.2's and revision B's digests. Its run
records are runs/portrait.rst and runs/signoff.rst, sections 23 to 26.

10.1 Portrait derivative
------------------------

The derivative is the 1.0 GHz part of revision A laid out anew in an outline
1.4:1 north-south at 53.0 % utilization, for a compositor slot that is
taller than wide (Weidenbach-CMP Floorplan, Section 9). Its RTL and bench
are copies of revision A's with the top module renamed, which make writes
and checks line by line, and its netlist, from the block's synthesis script
and settings, is proved equal to revision A's frozen synthesized netlist
with the top names mapped. The tables stand as two stacked pairs on the west
edge, the planes as a pair of columns of four on the east edge, north, and
the flush unit in the band south of them. Two arrangements were placed, and
both met 1.000 ns at placement (+53.7 and +42.2 ps). The layout keeps the
base's stage scripts, with its own floorplan, M7 and M9 strap offsets,
spare grid (52 modules) and a repair round on the spare database, which
added one hold cell and resized one gate. Its cell name is its own in every
view, and its GDS gives the via cells that the DEF reader makes names of its
own as well, since a via cell of the same name had another M6 pad in the
landscape designs.

10.2 Figures
------------

The figures of the 1.0 GHz parts are given in the following table, from the
sign-off runs F13, F16 and PS5, with the wire length of F18 for revision A.

==========================  ==================  ===================  ==================
Figure                      ECO, 1.0 GHz        Revision B, 1.0 GHz  Portrait, 1.0 GHz
==========================  ==================  ===================  ==================
Outline                     188.78 x 134.73 um  188.78 x 134.73 um   134.73 x 188.73 um
Setup slack at SS           +22.2 ps            +22.2 ps             +27.6 ps
Hold slack at FF            +5.2 ps             +5.4 ps              +4.3 ps
Static IR drop, worse rail  1.41 %              1.41 %               1.33 %
Power on the workload, TT   130.5 mW            130.5 mW             130.3 mW
Wire length                 222,105 um          222,212 um           230,620 um
Spare cells                 570 (1.93 %)        570, 7 used          520 (1.79 %)
==========================  ==================  ===================  ==================

10.3 Listed misses
------------------

The misses of sections 4, 7.3, 8.4 and 9.3 stand. On the portrait the
layout's timer reads the lanes' multiplies up to 17 ps more pessimistic than
sign-off, which its repair round answers with a setup margin of 20 ps, and
its clock skew at SS is 39.9 ps against revision A's 26.2 ps. Its pixel
pins stand one M4 track apart, and its register block settles 20 to 40 um
west of the register pins. The merge check reads LEF and GDS only. The
derivative has no metal revision. Nothing is pending in any of the five
configurations.

11 Release 1.5
==============

Release 1.5 is commit f54ac5f. It adds revision C,
weidenbach_cmp_revc, the next tapeout of the 1.0 GHz part, signed off in
run RS5. Its release runs are F22, ``make signoff`` in a clean clone of
that commit (SIGNOFF PASS for all six configurations, every
own check passing, 1 h 37 min 11 s), and F23, ``signoff run --release`` of
all six in the checkout (SIGNOFF PASS for each with nothing pending, 49 min
52 s), recorded in runs/signoff.rst, sections 28 and 29. The five released designs are unchanged, and their
layouts and netlists equal release 1.2's, revision B's and the portrait's
digests. Its run records are runs/revision_c.rst.

11.1 Revision C
---------------

Revision C has revision B's function and reads ID 32'h5743_0200. Each of
the twenty macro clock pins runs behind a library clock gate opened by that
port's own enable and closed in scan shift (Weidenbach-CMP Block
Implementation Specification, Section 17), which the chip cannot see at the
ports (Weidenbach-CMP Interface Specification, Section 9.2). Its sources and
bench are revision B's with revision C's patches applied, and its netlist is
its own synthesis with revision A's script. A proof against revision B's
netlist finds exactly the ID's three read data bits and the twenty clock
pins different, and a proof of each gate shows its enable held by the
macro's and closed with scan_en high. The bench checks every edge at the
twenty pins, on the RTL and the final netlist, and each proof and check was
seen to fail on its case.

It is laid out anew in revision A's slot: the die, core and pins are read
from the released base database, and the floorplan stage stops where they,
the rows or the M7 to M9 grid differ. The clock tree keeps revision A's
leads at the macro pins, with gate and leaf buffer ahead of them, and a
repair round on the spare database keeps 4 ps of hold on the input ports'
paths. Its hand-off is build/handoff/revision_c, under the cell name
weidenbach_cmp.

11.2 Figures
------------

The figures of the 1.0 GHz revisions are given in the following table, from
the release runs F21 for revisions A and B and from RS5 for revision C.

==========================  ==================  ===================  ===================
Figure                      ECO, 1.0 GHz        Revision B, 1.0 GHz  Revision C, 1.0 GHz
==========================  ==================  ===================  ===================
Setup slack at SS           +22.2 ps            +22.2 ps             +33.0 ps
Hold slack at FF            +5.2 ps             +5.4 ps              +3.1 ps
Static IR drop, worse rail  1.41 %              1.41 %               1.02 %
Power on the workload, TT   130.5 mW            130.5 mW             96.9 mW
Macro clock pins, estimate  53.8 mW             53.8 mW              20.2 mW
Wire length                 222,105 um          222,212 um           229,593 um
Spare cells                 570 (1.93 %)        570, 7 used          570 (1.91 %)
==========================  ==================  ===================  ===================

11.3 Listed misses
------------------

The misses of sections 4, 7.3, 8.4, 9.3 and 10.3 stand. Revision C's
mutant run leaves three survivors that no legal input can show, its plane
clock leads spread from 9.7 to 63.5 ps against the 15 ps aimed at, and its
hold slack at FF is 3.1 ps. The hold of its port-fed table pins and the
setup of its gate enables are read by the router's timer, not by sign-off.
It has no metal revision. Nothing is pending in any of the six
configurations.

12 Release 1.6
==============

Release 1.6 is commit a34797c. It adds the six-lane derivative,
weidenbach_cmp_six, signed off in run SS2. Its release runs are F24, a
parallel build of every layout and ``make signoff`` in a clean clone of
that commit (SIGNOFF PASS for all seven configurations, every own
check passing, 1 h 26 min 33 s), and F25, ``signoff run --release`` of all
seven in the checkout (SIGNOFF PASS for each with nothing pending,
1 h 4 min 54 s), recorded in runs/signoff.rst, sections 30 and 31. Its run
records are runs/six.rst. The
six released designs are unchanged, and their layouts and netlists equal
the digests of release 1.2, revision B, the portrait and revision C.

12.1 Six-lane derivative
------------------------

The derivative is revision C with BLEND_CHANNELS = 6, so that channels 6
(white) and 7 (varnish) write the source tint wherever they paint, and it
reads ID 32'h5736_0200, whose upper half names the six-lane block and whose
lower half names revision C's function (Weidenbach-CMP Interface
Specification, Section 9.3). Its ports, register map, timing and throughput
are revision C's, and it carries its own cell name, weidenbach_cmp_six, in
every view. Its sources and bench are revision C's with the derivative's
patches, and its synthesis takes the lane count and top from make and
stops on a netlist with eight blending lanes. A proof against revision C's
netlist keeps three lists of registers (37 differing, 738 only in
revision C, 160 only in the derivative), and a proof by induction from
reset closes the argument behind revision C's flush-unit survivor. Each
check was seen to fail on its case.

It is laid out anew in its own outline of 183.82 x 131.22 um, 1.4:1 at 53 %
by the rule of the Weidenbach-CMP Floorplan, Section 1, with table channels
of 306 sites so that the table row clears the keep-out by 1.0 um, and with
its own spare grid (Weidenbach-CMP Floorplan, Section 10). A lead step
after the clock tree brings each gated macro branch to its lead and stops
the stage where one is more than 10 ps off. Its hand-off is
build/handoff/six.

The flow's rules also changed. The ECO and grade rounds' DEF, netlist and
SPEF have rules of their own, and the views and clock reports depend on the
SPEF they read, so that a parallel make builds the layouts.

12.2 Figures
------------

The figures of the derivative beside revision C's are given in the
following table, from sign-off runs SS2 and RS5.

==========================  ===================  ===================
Figure                      Revision C, 1.0 GHz  Six-lane, 1.0 GHz
==========================  ===================  ===================
Die area                    25,435 um2           24,120 um2
Setup slack at SS           +33.0 ps             +33.7 ps
Hold slack at FF            +3.1 ps              +5.8 ps
Static IR drop, worse rail  1.02 %               1.13 %
Power on the workload, TT   96.9 mW              96.1 mW
Wire length                 229,593 um           203,514 um
Cells, synthesis            26,438               22,307
Spare cells                 570 (1.91 %)         460 (1.79 %)
==========================  ===================  ===================

12.3 Listed misses
------------------

The misses of sections 4, 7.3, 8.4, 9.3, 10.3 and 11.3 stand, with revision
C's flush-unit survivor now proved equivalent under every legal input
sequence. Two of the derivative's twenty macro leads drift past 10 ps of
their aim on the final extraction, though the tree stage holds all twenty
within it, and the derivative has no metal revision. Nothing is pending in
any of the seven configurations.

13 Release 1.7
==============

Release 1.7 is commit f80cc12, whose README states it. It is a maintenance
release of the seven designs of release 1.6 and changes no design. Its
release runs check the layouts and netlists of all seven against the digest
files.

13.1 What changed
-----------------

* Citations name the repository's own documents, among them those of the
  portrait's outline (Weidenbach-CMP Floorplan, Section 9), of revision C
  (Weidenbach-CMP Block Implementation Specification, Section 17) and of
  the six-lane derivative (Weidenbach-CMP Block Implementation
  Specification, Section 18). A citation check in CI fails on any citation
  whose title is not that of a document in doc/ or whose section number is
  not a heading of that document, also where a citation runs across a line
  break.
* The README is short. It gives the design, its configurations, the targets
  against the measured figures, the commands and the status. The portrait's
  table beside revision A moved to runs/portrait.rst, section 7, and the
  derivation of the utilization to runs/README.rst, section 3. Revision C's
  table beside revisions A and B is that of runs/revision_c.rst, section 4.
* These notes cover releases 1.0 to 1.7, and a last section lists the
  open items with the status of each.
* Work that several places repeated is done by one shared piece: the
  opening of the layout stages and of the ECO rounds, the floorplan steps
  of the base and the portrait, the clock-tree helpers, the path tables,
  one make pattern for the three derivatives, and the runners and block
  instance of the benches. The duplicate-code scan fell from 149 pairs to
  86, and the forty largest remaining rows are given with their reasons in
  runs/maintenance.rst, section 3. Every layout and netlist rebuilt equal
  to its digest (section 4 of that record).
* The six-lane derivative's bench patch (eco/six/tb.patch) and make rules
  (tests/six/bench.mk, flow/six/proofs.mk, tools/derivative.mk and
  tools/derivative_job.py) were read in full against the project's style,
  tool and registry rules. Comments were cut to labels, the checker's
  messages moved to the tool layer, and no check of the bench changed
  (runs/maintenance.rst, section 5).

13.2 Release runs
-----------------

Release 1.7 is commit f80cc12. Its release runs are given in
the following table (runs/signoff.rst, sections 32 and 33).

======  ==========================================  ==================  ================
Run     What ran                                    Time                Result
======  ==========================================  ==================  ================
F26     Fresh clone of f80cc12, empty HOME:         7 min 52 s,         SIGNOFF PASS for
        parallel build of every layout, then        1 h 28 min 10 s     all seven; every
        ``make signoff``                                                own check passes;
                                                                        digests 12/4/4/4/4
                                                                        equal
F27     ``signoff run --release`` of the seven in   1 h 3 min 41 s      SIGNOFF PASS for
        the checkout at f80cc12                                         each; lock 3/3,
                                                                        record 17/17,
                                                                        nothing pending
CI      ``.ci/run`` in a clean clone of f80cc12,    18 min 46 s         passed
        empty HOME, beside F27
======  ==========================================  ==================  ================

14 Release 1.7.1
================

Release 1.7.1 corrects three statements of the hand-off that did not hold
for a fresh clone, and changes no design. No RTL, constraint, floorplan,
layout stage, ECO round, sign-off configuration or locked file changed, and
its release runs compare every layout and netlist with the digest files.

14.1 What changed
-----------------

* Releases are named by commit. A fresh clone holds no tags, so the table
  at the head of these notes gives each release with its commit, date and
  section, and the README, these notes, runs/signoff.rst and the Makefile
  name commits where they named tags. Each hash was checked against the
  log of the main branch (runs/maintenance.rst, section 6).
* The grade's picture of its changed cells (doc/images/grade_changes.png)
  is that of the signed-off grade, round G4, with 710 changed instances. It
  was drawn by ``make grade-picture`` in a clean clone (run GP1,
  runs/maintenance.rst, section 7).
* ``make view-names`` reads every view that the hand-off targets write for
  the seven configurations: the DEF's design, the GDS top cell, the LEF
  macro, the netlist's module, the database's block, the Liberty library
  and cell at SS, TT and FF, the SPEF's design at each corner and the
  current design of both constraint files. It fails where a view names
  another cell or design, where an expected view or its name line is
  missing or cannot be read, or where the folder holds a view of another
  name. ``make signoff`` runs it after the hand-off targets, with its case
  ``make view-names-case``: the portrait's views with their Liberty and
  SPEF copied so that they still name weidenbach_cmp, on which the check
  must fail on exactly those nine names (runs/maintenance.rst, section 8).
* ``make -n ci`` lists every step of CI and writes nothing under build/. A
  stop case's recursive make runs as a dry run of its own and ends the
  line, so that no log is written and no verdict read, and the six-lane
  placed netlist has a rule beside its DEF (runs/maintenance.rst,
  section 9).

14.2 Closed items
-----------------

Three items of release 1.7 are closed, as given in the following table.

=====================================  ============================================  ========
Item of release 1.7                    Closed by                                     Run
=====================================  ============================================  ========
8, the portrait's views other than     ``make view-names`` on every view of the      VN1
LEF and GDS checked by no target       seven configurations, and its case
26, the grade's picture of round G2    The picture of round G4, from a clean build   GP1
``make -n ci`` stopped at the          The dry run lists every step and writes       D1
portrait's proof case                  nothing
=====================================  ============================================  ========

14.3 Release runs
-----------------

Release 1.7.1 is commit 66e0d29. Its release runs are given in the
following table (runs/signoff.rst, sections 34 and 35).

======  ==========================================  ==================  ================
Run     What ran                                    Time                Result
======  ==========================================  ==================  ================
F28     Fresh clone of 66e0d29, empty HOME:         7 min 0 s,          SIGNOFF PASS for
        parallel build of every layout, then        1 h 36 min 3 s      all seven; every
        ``make signoff``                                                own check passes,
                                                                        the view names
                                                                        among them;
                                                                        digests 12/4/4/4/4
                                                                        equal
F29     ``signoff run --release`` of the seven in   1 h 8 min 57 s      SIGNOFF PASS for
        the checkout at 66e0d29                                         each; lock 3/3,
                                                                        record 17/17,
                                                                        nothing pending
CI      ``.ci/run`` in a clean clone of 66e0d29,    20 min 40 s         passed
        empty HOME, beside F28
======  ==========================================  ==================  ================

15 Open items and listed misses
===============================

Nothing is pending in any of the seven configurations. The following table
lists the open items and listed misses of release 1.7.1, each with its figure,
the run that gave it and its status. A proved item rests on a proof or a
check seen to fail on its case in the run records, an argued item on
reasoning written down there, and an accepted item is a known limit that
the release takes as it is. The misses of the earlier sections that still
stand are among them. Items 8 and 26 were closed by release 1.7.1
(section 14.2), the other items keep their numbers, and item 27 is new.
Item 28 and the lowest clk_core in item 1 come from the document
corrections after release 1.7.1 (runs/maintenance.rst, section 10).

===  ==================================================  ======================  ================  ================
No.  Item                                                Figure                  Run               Status
===  ==================================================  ======================  ================  ================
1    Branch coverage misses the reply state's else arm   1 of 188 branches       C1, B3            argued
     in rtl/cmp_core_cmd.sv (line 139), which only a     uncovered; 99.4 % of
     reset order that the specification forbids, or a    lines, 99.5 % of
     clk_core below its lowest frequency, can reach,     branches
     because a command request stays high at least
     20 ns and the core samples it for its decision
     within seven clk_core periods of its rise, 7.3 ns
     at 960 MHz and 17.5 ns at the lowest clk_core of
     400 MHz. A bound assertion checks it in every run
     (runs/coverage.rst), and fails at 5.0 ns
     (runs/bench.rst, section 12).
2    Two mutants survive, which no legal input can       28 of 30 caught         M2, RS5, SS2      argued
     show: lane 2's action7[1] stuck at 1 in the
     knock-out compare (cmp_lane.sv:309) and lane 5's
     stage_valid reset (cmp_lane.sv:51). Revision C's
     and the six-lane derivative's runs leave them too
     (runs/mutants.rst, section 2).
3    The layout's own timer reads up to 26 ps more       26 ps on single         T1 on R7, F5      accepted
     pessimistic than sign-off on single setup           endpoints, 6.3 ps on
     endpoints, from its extraction and its delays of    the worst slack
     some complex gates. The worst slacks agree within
     6.3 ps (runs/timing.rst).
4    172 hold cells serve the pixel inputs, whose        172 hold cells, 28 ps   H1 on R7          accepted
     register is clocked about 28 ps after the mean
     clock arrival at FF (runs/hold.rst).
5    On the portrait derivative the layout's timer       13.2 ps apart before,   PS4 on PR6, PS5   accepted
     reads the lanes' multiplies up to 17 ps more        6.7 ps after            on PR7
     pessimistic than sign-off. With the block's setup
     margin its worst slack was 13.2 ps under
     sign-off's, outside the 10 ps bar of ``make
     portrait-correlate``, so the portrait's repair
     round repairs setup up to 20 ps by that timer. It
     resized one gate, and the worst slacks now agree
     within 6.7 ps (runs/portrait.rst, section 3).
6    The portrait's clk_core skew at SS is 39.9 ps       39.9 against 26.2 ps;   PS5; F13 and F18  accepted
     against revision A's 26.2 ps, and its hold slack    +4.3 against +5.2 ps    for revision A
     at FF is 4.3 ps against 5.2 ps (runs/portrait.rst,
     section 7).
7    The portrait's pixel pins stand one M4 track apart  1 track; 20 to 40 um    PR7               accepted
     (the base's two), because 13.5 um of the west edge
     stand free above the tables. Its register block
     settles in the north table channel and the pixel
     band, 20 to 40 um west of the register pins,
     rather than under them.
9    The portrait derivative has no metal revision, so   \-                      PS5               accepted
     it is revision A.
10   Revision B uses modules m28 and m38, so it has 55   55 of 57 modules; 16    MR2               accepted
     complete spare modules, and a further fix beside    to 17 um; 20.5 um
     the decoder or the register block has the next
     modules 16 to 17 um away. Its overprint buffer
     lies 20.5 um from the nearest of the eight gates
     it drives (runs/revision_b.rst, section 8).
11   A metal change of the 960 MHz base or of the 1.1    \-                      F13               accepted
     GHz grade was not made, so both stay revision A.
12   Revision C's mutant run leaves three survivors,     28 of 30 caught, 19 of  RS5               proved for
     the two of item 2 and cmp_flush.sv:96 stuck at 1    20 in control logic                       cmp_flush.sv:96,
     in entry_free, which the flush's entries, used in                                             argued for the
     order, cannot show (runs/revision_c.rst, section                                              other two
     6). The invariant behind the third is proved by
     induction from reset on the six-lane derivative's
     flush unit, which is revision C's (item 19).
13   Revision C's plane clock leads spread from 9.7 to   9.7 to 63.5 ps against  RC3, RS5          accepted
     63.5 ps at SS against the 15 ps aimed at, and its   15 ps; +3.1 ps
     hold slack at FF is 3.1 ps. Its repair round keeps
     4 ps of hold on the input ports' paths, because
     the router's timer reads them about 2 ps above
     sign-off (runs/revision_c.rst, section 2.3).
14   The hold of revision C's port-fed table pins        +37.2 ps; +87.9 ps      RC3               accepted
     (+37.2 ps and more) and the setup of its gate
     enables (+87.9 ps and more) are the router's
     timer's figures on the final extraction, not
     sign-off's.
15   Revision C has no metal revision. It shares the     \-                      RS5               accepted
     cell name weidenbach_cmp with revisions A and B,
     so a chip library holds one of them.
16   Until release 1.6 ``make -j`` stopped at the ECO    6 min 5 s for the       F24               accepted
     revision's final copies, whose sources (the         parallel build, 28
     round's DEF, netlist and SPEF) had no rule of       files equal to their
     their own. They and the grade rounds' have rules    digests
     now, and the views and clock reports depend on the
     SPEF that they read. ``make signoff`` itself runs
     serially, since it runs the sign-off command one
     design at a time, and its layouts were built
     beforehand with ``make -j 2`` in run F24.
17   The six-lane derivative's tree stage holds every    27.7 against 15 ps;     SX8, SS2          accepted
     macro lead within 10 ps of its aim on placement     86.3 against 100 ps
     parasitics (SX8). On the routed and extracted
     layout at SS two pins drift past that window:
     plane 1's rclk leads the register mean by 27.7 ps
     against 15 ps, and table 1's clk by 86.3 ps
     against 100 ps (``make six-clock-report``). The
     other plane leads lie between 11.6 and 19.8 ps,
     against revision C's 9.7 to 63.5 ps.
18   The derivative's outline was sized with the base's  1.071 against 1.065;    SX8               accepted
     growth of 1.065 from the scan netlist to the        53.1 %
     placed design. Its own placement grew the cells by
     1.071, so it is placed at 53.1 %, inside the band
     of 1.5 points.
19   The derivative's mutant run leaves revision C's     3 survivors; the proof  SS2, F24          proved for
     three survivors. The invariant behind               fails at step 8 on its                    cmp_flush.sv:96,
     cmp_flush.sv:96 is now proved by induction from     case                                      argued for the
     reset (``make six-flush-invariant``), so that                                                 other two
     survivor is shown equivalent under every legal
     input sequence, and the proof fails on a copy that
     breaks it. The other two rest on reasoning
     (runs/mutants.rst, section 5).
20   Against revision C, the derivative's ID changes     5 bits differ           F24 (six-checks)  proved
     read data bits 16, 18, 20, 21 and 22 only. Bits 8
     and 9 changed between revisions B and C and are
     equal here, so the proof's list leaves them out,
     and a case sees the proof fail with them listed
     (runs/six.rst, section 7).
21   The derivative has no metal revision, and its seed  400 of 400 runs         make              accepted
     sweep (seeds 1 to 20 in both simulators, 400 runs                           seed-sweep-six
     passing) runs as ``make seed-sweep-six``, outside
     ``make seed-sweep``.
22   The duplicate-code scan lists 88 pairs of places    88 pairs, from 149      scan of release   accepted
     that share six or more identical or same-shape                              1.7.1
     lines, down from 149 at release 1.6. The forty
     largest stand within the frozen RTL, with the
     locked bench, between round scripts kept whole and
     the stages that they repeat, or between a
     testbench or proof harness and the RTL
     (runs/maintenance.rst, section 3). The two rows
     that release 1.7.1 adds share only the shape of
     the view name check's patterns and argument
     parsing with the cell-name check and the scan
     chain reader (section 8 of that record).
23   The spare flop has no scan, so a register that a    1 flop of 10 spares a   SP1               accepted
     fix adds is in no scan chain, and the mix has no    module
     AND, OR or mux, which take two spares each
     (runs/spares.rst, section 7).
24   Sign-off's logic and clock_tree items count each    57 spare flops          F13               accepted
     spare flop as an added register. The base
     configuration excepts spare_*_dff with that
     reason.
25   The grade holds 12.4 ps of setup slack at SS. Its   +12.4 ps; 12 to 30 ps   F13, W2           accepted
     lane pipeline loses 12 to 30 ps a stage to the      a stage
     clock derate below the leaf buffers, which skew
     between the banks cannot recover while every stage
     is tight (runs/paths.rst, section 5).
27   A dry run of ``make signoff`` stops at the          stops after 1,581       D1                accepted
     portrait's merge check, whose hand-off views the    lines
     hand-off target of the same make call writes, so
     no rule names them. CI's dry run is complete
     (runs/maintenance.rst, section 9).
28   The bench is paced for the design periods: its      19 of 20 tiles at       B3                accepted
     watchdogs are in ns and the register reset test's   2.5 ns
     tile quota counts tiles finished during accesses
     timed on clk_reg. At the lowest clk_core of 2.5 ns
     (400 MHz) that run fails its quota with 19 tiles
     and no other error, and the other runs pass, the
     bound assertion included (runs/bench.rst, sections
     11 to 13). The sign-off bench runs at the design
     periods only.
===  ==================================================  ======================  ================  ================
