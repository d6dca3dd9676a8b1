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
=====  ==========  ===============  ===========  =========  ==========  ========  =====  ===========================

Placement and routing WNS is given at the base period of 1.0417 ns and then
at the ECO period of 1.000 ns, from the layout's own timer after extraction.
The sign-off runs F1 and F2 time the base period only, at every corner in
both modes, and give the worst setup slack at SS and hold slack at FF. Synthesis reports its own ideal-clock slack before any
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
signoff.rst        F1, F2: the whole sign-off runs and their fixes
mutants.rst        M1: the mutant check and its two survivors
=================  ==========================================================
