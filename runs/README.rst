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
=====  ==========  ===============  ===========  =========  ==========  ========  =====  ===========================

Placement WNS is given at the base period of 1.0417 ns and then at the ECO
period of 1.000 ns. Synthesis reports its own ideal-clock slack before any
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
=================  ==========================================================
