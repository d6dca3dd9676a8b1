=====================
Weidenbach-CMP Runs
=====================

1 Runs table
============

Each run that decided something is listed below with the stage it reached.
Setup figures are at SS (0.63 V, 100 C) with 5 % derates and 3 % uncertainty,
hold figures at FF with 10 ps uncertainty. Placement figures use ideal clocks
and placement parasitics, and every figure that includes a macro path rests on
the macros' typical-only Liberty, so it is an estimate. A dash marks a figure
that the stage does not give.

=====  ==========  ===============  ===========  =========  ==========  ========  =====  ===========================
Run    Stage       WNS (ps)         TNS (ps)     Hold (ps)  Overflow    DRC       Util   Area (um2, cells)
=====  ==========  ===============  ===========  =========  ==========  ========  =====  ===========================
S8     synthesis   -136 (ideal)     -10,262      \-         \-          \-        \-     11,806 (26,541 cells)
P1     placement   +82.7 / +42.2    0 / 0        -43.8      \-          \-        47.9   \- (28,414 cells)
P2     placement   +101.9 / +61.4   0 / 0        -43.4      \-          \-        53.0   4,895 + 7,865 macros
R1     routed      +46.9 / +19.3    0 / 0        +4.5       0           443       57.2   39,524 cells
R2     routed      +14.5 / -14.2    0 / -89.4    +6.0       0           0         57.6   40,446 cells
R2b    routed      +49.2 / +7.5     0 / 0        -29.0      0           0         57.6   40,886 cells
R3     routed      +55.1 / +25.0    0 / 0        +5.5       0           0         56.0   5,610 (37,959 cells)
R4     routed      +51.2 / +17.9    0 / 0        +5.5       0           0         56.2   5,649 (37,932 cells)
F1     sign-off    +105.5           0            +10.0      0           0         \-     SIGNOFF FAIL on R3
F2     sign-off    +127.5           0            +10.5      0           0         56.2   SIGNOFF PASS on R4
F2e    slack       +103.5 (1 GHz)   0            +10.5      \-          \-        \-     slack at 1.000 ns on R4
F3     sign-off    +127.5           0            +10.5      0           0         56.2   make signoff, clean clone
R5     routed      +56.3 / +15.9    0 / 0        +7.3       0           0         53.8   30,455 cells
R6     routed      +57.1 / +16.7    0 / 0        +6.2       0           0         53.5   5,015 (29,498 cells)
R7     routed      +56.4 / +16.0    0 / 0        +6.1       0           0         53.5   5,015 (29,499 cells)
F4     sign-off    +62.5            0            +7.1       0           0         \-     SIGNOFF FAIL on R5 (bench)
F5     sign-off    +62.7            0            +5.2       0           0         53.5   SIGNOFF PASS on R7
F5E    sign-off    +22.2 (1 GHz)    0            +5.2       0           0         53.5   ECO revision, round 1 on R7
E1     ECO round   +16.0 (1 GHz)    0            +6.1       \-          0         53.5   nothing to repair, 0 changed
F6     sign-off    +62.7 / +22.2    0            +5.2       0           0         53.5   make signoff, clean clone, both
F7     sign-off    +62.7 / +22.2    0            +5.2       0           0         53.5   release 1.0, clean clone, --release
F8     sign-off    +62.7 / +22.2    0            +5.2       0           0         53.5   bench change (B2), clean clone
F9     sign-off    +62.7 / +22.2    0            +5.2       0           0         53.5   release 1.0.1, clean clone, --release
G1     ECO round   -68.9 (1.1 GHz)  -6,539       +6.1       \-          0         53.6   grade round 1: 35 flops upsized
G2     ECO round   +9.5 (1.1 GHz)   0            +6.1       \-          0         53.6   grade round 2: 661 cells swapped or sized
F10    sign-off    +13.0 (1.1 GHz)  0            +5.4       0           0         53.6   SIGNOFF PASS, 1.1 GHz grade on G2
F11    sign-off    +13.0 (1.1 GHz)  0            +5.2       0           0         53.6   make signoff, clean clone, all three
F12    sign-off    +13.0 (1.1 GHz)  0            +5.2       0           0         53.6   release 1.1, --release, all three
SP1    spare       +56.4 / +16.0    0 / 0        +6.1       \-          0         53.9   57 modules, 570 spares added
E2     ECO round   +16.0 (1 GHz)    0            +6.1       \-          0         53.9   on SP1, nothing to repair
G3     ECO round   -68.9 (1.1 GHz)  \-           +6.1       \-          0         53.9   grade round 1 on SP1, 37 changed
G4     ECO round   +9.3 (1.1 GHz)   0            +6.0       \-          0         53.9   grade round 2, 673 changed
MR1    metal       +16.0 (1 GHz)    0            +6.1       \-          0         53.9   spare inverter pair, 5 nets
F13    sign-off    +62.7 / +22.2    0            +5.2       0           0         53.9   four designs, --record; grade +12.4
F14    sign-off    +62.7 / +22.2    0            +5.2       0           0         53.9   make signoff, clean clone, all four
F15    sign-off    +62.7 / +22.2    0            +5.2       0           0         53.9   release 1.2, --release, all four
RB1    synthesis   \-               \-           \-         \-          \-        \-     revision B netlist, 26,374 cells
MR2    metal       +16.0 (1 GHz)    0            +6.1       \-          0         53.9   revision B patch, 7 spares, 20 nets
F16    sign-off    +22.2 (1 GHz)    0            +5.4       0           0         53.9   revision B, --record
F17    sign-off    +62.7 / +22.2    0            +5.2       0           0         53.9   make signoff, clean clone, all four
F18    sign-off    +62.7 / +22.2    0            +5.2       0           0         53.9   release 1.3, --release, all four
PT1    placement   +53.7 (1 GHz)    0            -7.0       \-          \-        52.9   portrait trial, planes north
PT2    placement   +42.2 (1 GHz)    0            -5.4       \-          \-        52.9   portrait trial, planes south
PR1    routed      +27.3 (1 GHz)    0            +3.8       0           6         53.6   portrait, PT1 arrangement
PR2    routed      +26.8 (1 GHz)    0            +1.0       0           0         53.5   east column 2 sites in
PR4    routed      +22.2 (1 GHz)    0            +4.4       0           0         53.7   rows above the planes cut, repair
PR6    routed      +14.4 (1 GHz)    0            +4.6       0           0         53.7   M7 and M9 pairs half a pitch east
PR7    routed      +20.9 (1 GHz)    0            +4.6       0           0         53.7   repair to 20 ps; portrait final
PS1    sign-off    +26.6 (1 GHz)    0            +4.9       0           0         53.7   SIGNOFF FAIL on PR4 (ir 3.03 %)
PS4    sign-off    +27.6 (1 GHz)    0            +4.3       0           0         53.7   SIGNOFF PASS on PR6
PS5    sign-off    +27.6 (1 GHz)    0            +4.3       0           0         53.7   SIGNOFF PASS on PR7, --record
F19    sign-off    +62.7 / +22.2    0            +5.2       0           0         53.9   make signoff, clean clone; portrait bench copy missing
F20    sign-off    +62.7 / +27.6    0            +4.3       0           0         53.9   make signoff, clean clone, all five
F21    sign-off    +62.7 / +27.6    0            +4.3       0           0         53.9   release 1.4, --release, all five
RC1    routed      +28.9 (1 GHz)    0            +1.9       0           0         54.0   revision C, base's outline, spare stage
RC2    routed      +28.9 (1 GHz)    0            +8.6       0           0         \-     repair to 3 ps hold, 814 cells; not kept
RC3    routed      +28.9 (1 GHz)    0            +4.3       0           0         54.0   4 port buffers resized; revision C final
RS1    sign-off    +33.0 (1 GHz)    0            -0.1       0           \-        54.0   layout groups on RC1, hold at scan_in[3]
RS2    sign-off    +33.0 (1 GHz)    0            +3.1       0           0         54.0   SIGNOFF FAIL on RC3 (design, mutants)
RS5    sign-off    +33.0 (1 GHz)    0            +3.1       0           0         54.0   SIGNOFF PASS on RC3, --record
F22    sign-off    +62.7 / +33.0    0            +3.1       0           0         53.9   make signoff, clean clone, all six
F23    sign-off    +62.7 / +33.0    0            +3.1       0           0         53.9   release 1.5, --release, all six
S6X    synthesis   -170 (ideal)     -13,259      \-         \-          \-        \-     11,214 (22,319 cells), six lanes
SXT1   trial       +46.9 (1 GHz)    0            -3.5       0           \-        53.1   six-lane trial, 306-site channels
SXT2   trial       +38.7 (1 GHz)    0            -2.4       0           \-        53.1   six-lane trial, 300-site channels
SX1    routed      +30.0 (1 GHz)    0            +1.1       0           1,071     53.6   six-lane, base's flush strip
SX2    routed      +24.3 (1 GHz)    0            +6.8       0           0         53.8   plane columns 4 sites west
SX4    clock tree  +20.3 (1 GHz)    0            \-         \-          \-        \-     table lead 10.6 ps late; stage stops
SX5    routed      +27.7 (1 GHz)    0            +6.0       0           0         53.8   feed reach 120 um; spare check fails
SX8    routed      +27.4 (1 GHz)    0            +6.0       0           0         53.8   spare grid 16 x 19 um; six-lane final
SS1    sign-off    +33.7 (1 GHz)    0            +5.8       0           0         53.6   six-lane, FAIL on record alone
SS2    sign-off    +33.7 (1 GHz)    0            +5.8       0           0         53.6   SIGNOFF PASS on SX8, --record
F24    sign-off    +62.7 / +33.7    0            +3.1       0           0         53.9   make -j 2, make signoff, clean clone, seven
F25    sign-off    +62.7 / +33.7    0            +3.1       0           0         53.9   release 1.6, --release, all seven
F26    sign-off    +62.7 / +33.7    0            +3.1       0           0         53.9   release 1.7, make signoff, clean clone, seven
F27    sign-off    +62.7 / +33.7    0            +3.1       0           0         53.9   release 1.7, --release, all seven
F28    sign-off    +62.7 / +33.7    0            +3.1       0           0         53.9   release 1.7.1, make signoff, clean clone, seven
F29    sign-off    +62.7 / +33.7    0            +3.1       0           0         53.9   release 1.7.1, --release, all seven
F30    sign-off    +62.7 / +33.7    0            +3.1       0           0         53.9   document corrections, make signoff, clean clone
=====  ==========  ===============  ===========  =========  ==========  ========  =====  ===========================

Placement and routing WNS is given at the base period of 1.0417 ns and then
at the ECO period of 1.000 ns, from the layout's own timer after extraction.
The grade's rounds G1 and G2 give the layout's timer at 0.909 ns on their own
parasitics, and F10 times the grade at 0.909 ns. F11 gives the grade's setup
slack and the worst hold slack of the three designs, whose other figures
equal those of F9 and F10, and so does F12.
SP1 gives the layout's timer at both periods on the base's spare layout
(``make timing``), E2, G4 and MR1 their rounds' own figures, and F13 the
base and the 1.0 GHz revision, with the grade's setup slack in the note.
MR2 gives the layout's timer at 1.000 ns on revision B's final layout
(``make metal-timing``), and F16 revision B's sign-off. The portrait's runs
PT1 to PR7 give the layout's timer at 1.000 ns, the placed ones before the
clock tree and the routed ones on the final layout after the repair round
(PR1 at global and detailed route, since its extraction stopped), and PS1
to PS5 its sign-off at 1.000 ns. The utilization of PR1 and PR2 is the
flow's before the spare stage, and from PR4 on it counts the spares (53.4 %
without them on PR7). F19 to F21 give the base's and the portrait's setup
slack and the worst hold slack of the five designs; the other designs'
figures equal those of F13 and F16. Revision C's runs RC1 to RC3 give the
layout's timer at 1.000 ns on the routed layout (RC1 after finishing, RC2
and RC3 after the repair round), and RS1 to RS5 its sign-off at 1.000 ns;
RS3 and RS4, runs of single groups, are in runs/revision_c.rst. Its
utilization counts the spares (53.7 % without them). F22 and F23 give the
base's and revision C's setup slack and the worst hold slack of the six
designs (revision C's); the other designs' figures equal those of F13, F16
and PS5. The six-lane derivative's trials SXT1 and SXT2 give the layout's
timer at placement and the overflow of a trial global route, SX1 to SX8 the
layout's timer at 1.000 ns on the routed layout (SX4 at the tree stage,
which it stopped; SX3, SX6 and SX7 changed only the spare grid and are in
runs/six.rst), and SS1 and SS2 its sign-off at 1.000 ns, whose utilization
counts the spares. F24 and F25 give the base's and the derivative's setup
slack and the worst hold slack of the seven designs (revision C's).
Utilization from SP1 on counts the spares; without them it is 53.5 %.
The sign-off runs F1 to F5 time the base period, at every corner in both
modes, and give the worst setup slack at SS and hold slack at FF; F5E times
the ECO revision at 1.000 ns. From R5 on, the layout's timer aims at the
Liberty tables as sign-off does, and its figures for R7 come from ``make
timing``, one session for each mode and corner (runs/timing.rst). The hold
figure of R5 to R7 is at FF in func mode. Synthesis reports its own ideal-clock slack before any
repair. The hold figure of the placed runs is before the clock tree and hold
repair, which come after placement.

2 Records
=========

The records of the runs are:

=================  ==========================================================
Record             Runs
=================  ==========================================================
synthesis.rst      S6, S7, S8: cells by unit and the choice of BLEND_CHANNELS
placement.rst      P1, P2: the outline at 53 % and the plane arrangement
routing.rst        R1 to R4: rule markers, scan_en bound, hold at the tables
signoff.rst        F1 to F29, PS5 and RS5: the whole sign-off runs, their fixes, freeze, releases
mutants.rst        M1, M2: the mutant check and its two survivors, before and after B2;
                   the flush-unit survivor and its proof
timing.rst         T1: the layout's timer against sign-off, term by term
hold.rst           H1: hold endpoints and hold cells by class, R4 against R7
paths.rst          W1: the worst path of each path group at SS, both periods;
                   W2: the failing groups at 1.1 GHz and their causes
eco.rst            E1: the ECO procedure and round 1, the repair path at 960 ps;
                   G1, G2: the 1.1 GHz grade's rounds, its sign-off and paths
coverage.rst       C1: the uncovered reply arm and its bound assertion
bench.rst          B1: seed sweep of the reset tests, two testbench defects fixed;
                   B2: sweep of all eight tests, the blend stimulus fixed; B3:
                   the bench and bound assertion at slower clk_core periods
spares.rst         SP1: the spare stage and its check; SC1: the check's failing
                   cases; E2, G3, G4: the rounds on the spare database; MR1:
                   the metal round; MC1: the frozen check's failing case
revision_b.rst     RB1: revision B's netlist; RD1: the difference proof; MR2:
                   the patch round; MP1, MD1: its proofs and their failing
                   case; BF1: the bench on revision A; MC2: the frozen case
portrait.rst       PT1, PT2: the portrait's arrangement trials; PR1 to PR7: its
                   layout runs and repair round; PS1 to PS5: its sign-off runs;
                   its proofs, own checks, hand-off and merge check; the table
                   beside revision A
revision_c.rst     Revision C: the power reason; RC1 to RC3: its layout runs
                   and repair round; RS1 to RS5: its sign-off runs; the table
                   beside revisions A and B, the clock report, gate timing,
                   proofs, bench and own checks
six.rst            S6X: the six-lane derivative's synthesis; SXT1, SXT2: its
                   channel trials; SX1 to SX8: its layout runs; SS1, SS2: its
                   sign-off runs; the table beside revision C, cells by unit,
                   clock report, proofs and cases
maintenance.rst    Release 1.7: the citation check and its cases, the shared
                   flow steps, the duplicate-code scan before and after, the
                   layouts rebuilt equal, the six-lane bench patch read;
                   release 1.7.1: the release names, GP1: the grade's
                   picture, VN1: the view name check and its case, D1: the
                   dry run of CI; the document corrections after 1.7.1
=================  ==========================================================

3 Utilization
=============

Utilization is defined on the scan-inserted design placed before the clock
tree, where it was 53.0 % when the outline was set (P2) and is 52.9 % on
layout R7. The clock tree and 489 hold cells bring the routed design to
53.5 % (R4 had 7,926 hold cells and 56.2 %, runs/hold.rst). The spare
modules bring it to 53.9 % (SP1), and they are counted apart from the 53 %
(53.5 % without them). The grade's two rounds add 0.01 points. The cell
count is about half the plan's estimate with all eight channels blending
(BLEND_CHANNELS = 8), and nothing was added to reach it.
