=====================================================
Weidenbach-CMP Timing Correlation Run T1
=====================================================

1 Run
=====

The ECO rounds choose their repairs on the layout's own timer, so that timer
must read the slack that sign-off reads. Run T1 compares the two on the same
routed database, term by term, and records the changes that brought them
together. It has two parts.

* Before: layout R4 (the base layout signed off by F2). The layout's own
  final report gave +51.2 ps at SS at 1.0417 ns and +17.9 ps at 1.000 ns,
  where sign-off gave +127.5 ps and +103.5 ps (F2, F2e). Each term was
  measured by timing R4 again with one setting changed at a time.
* After: layout R7, timed by ``make timing`` (one session for each mode,
  period and corner) and by the sign-off runs F5 (base) and F5E (ECO
  revision at 1.000 ns). ``make correlate`` compares the worst 50 endpoints of
  each timer at SS setup and at FF hold.

2 Terms on layout R4
====================

Each term was taken out or swapped on its own. The figures are the worst
setup slack at SS, func mode, at 1.0417 ns, and the worst hold slack at FF, as
the layout's timer read them. Sign-off read +127.5 ps and +10.5 ps.

The terms and their sizes are given in the following table.

===========================================  ==============  ===========  ====================================
Term                                         Setup at SS     Hold at FF   Sign-off
===========================================  ==============  ===========  ====================================
Layout report as it was                      +51.2 ps        +5.5 ps      \-
Constraints read twice in the report         -15.4 ps        \-           reads each mode once
scan_en free in the layout constraints       -3.8 ps         \-           holds scan_en per mode
Late-data factor of the timing aim (1.15)    -13.5 ps        \-           none
Crosstalk on late and early edges            -66.9 ps        -4.4 ps      none
Input stacking                               -6.6 ps         \-           none
All aim terms together                       -53.6 ps        -4.4 ps      \-
Router's extraction against sign-off's       -4.9 ps         -0.3 ps      its own extraction
Two corners in one session                   +1.3 ps         \-           one corner a session
Library corner, derates, uncertainty         0               0            same files
Clock latency and CRPR                       0               0            propagated, CRPR on
===========================================  ==============  ===========  ====================================

The aim terms overlap, so the sum of the single terms is larger than the
three together. The library corner, the 5 % derates (10 % on the macros),
the uncertainty and the clock handling are the same in both timers, since
both read the same Liberty files and constraints with propagated clocks. With
the aim on the tables alone and sign-off's parasitics, the layout's timer
read +130.5 ps and +10.4 ps on R4, against sign-off's +127.5 ps and +10.5 ps.

3 Changes
=========

The following changes are in the flow since layout R5.

1. The timing aim takes the Liberty tables as they are: no late-data factor,
   no crosstalk and no input stacking, because sign-off times by the tables on
   one extraction. No term that sign-off applies was dropped.
2. Stage reports read the constraints once. The final layout is timed by
   flow/timing.tcl, one session for each mode, period and corner, with the
   mode's own constraints (func.sdc, shift.sdc), as sign-off does.
3. Parasitics are read before the constraints and again after them. The port
   budgets count from the registers' mean clock arrival, which the
   constraints compute as they are read. Without wires the reference pin and
   its arrival came out different from sign-off's, up to 10 ps on port hold
   paths.

4 Result on layout R7
=====================

The worst slacks of both timers on layout R7, and the worst gap over the
union of both timers' worst 50 endpoints, are given in the following table.
Delta is the layout's timer minus sign-off, so a negative value is the
layout's pessimism.

=========  ======  =====  ==============  ===========  ========  ===========  =========
Mode       Corner  Check  Period          Sign-off     Layout    Delta        Worst gap
=========  ======  =====  ==============  ===========  ========  ===========  =========
func       SS      setup  1.0417 ns (F5)  +62.7 ps     +56.4     -6.3 ps      26.1 ps
func       FF      hold   1.0417 ns (F5)  +5.2 ps      +6.1      +0.9 ps      7.3 ps
func       SS      setup  1.000 ns (F5E)  +22.2 ps     +16.0     -6.2 ps      26.1 ps
func       FF      hold   1.000 ns (F5E)  +5.2 ps      +6.1      +0.9 ps      7.3 ps
shift      SS      setup  10 ns (F5)      +4,324.7 ps  +4,323.5  -1.2 ps      35.7 ps
shift      FF      hold   10 ns (F5)      +5.2 ps      +6.1      +0.9 ps      7.3 ps
=========  ======  =====  ==============  ===========  ========  ===========  =========

Both worst slacks agree within 10 ps in every mode, at both periods, at SS
and FF. Over all 15,503 setup endpoints the median gap is -1.0 ps, with 1 %
of the endpoints more than 21.6 ps pessimistic and 1 % more than 2.5 ps
optimistic. Over the hold endpoints at FF the median is +0.3 ps, and 1 % lie
more than 2.7 ps optimistic.

The two remaining differences are known and are not margins by intent.

* The router's extraction gives about 9 % more wire capacitance in total than
  sign-off's extraction, which costs about 5 ps on the worst setup path.
* The router's timer reads some complex gates slower than sign-off's timer.
  On one path of run F5's layout an OA332x1 stage took 88.3 ps in the
  router's timer and 73.6 ps in sign-off's, with equal slews and parasitics.
  This gives the pessimistic tail of up to 26 ps on single endpoints. It errs
  on the safe side for setup.

On hold the layout's timer can read up to 2.8 ps kinder than sign-off at the
worst endpoints (scan_in[2] into its first flop: +8.1 against +5.3 ps),
through the reference pin of the port budget. The routing stage's hold margin
covers no such amount any more (section 5 of runs/hold.rst), and the sign-off
hold slack of +5.2 ps is the margin that is left.

5 One endpoint in both reports
==============================

The worst setup endpoint at SS is the same in both timers. Sign-off (F5,
timing/func/SS/setup.rpt)::

    ^ g_lane[2].u_lane.g_blend.scaled_high6[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.2381   data arrival time
    ^ g_lane[2].u_lane.g_blend.scaled_high6[22]$_DFF_P_/CLK (SDFHx1
                             -0.0313    1.2940   clock uncertainty
                              0.0296    1.3236   clock reconvergence pessimism
                             -0.0228    1.3008   library setup time
                                        0.0627   slack (MET)

The layout's timer (R7, build/flow/timing/func_base_SS_setup.rpt)::

    ^ g_lane[2].u_lane.g_blend.scaled_high6[22]$_DFF_P_/D (SDFHx1_ASAP7_75t
                               1243.14   data arrival time
    ^ g_lane[2].u_lane.g_blend.scaled_high6[22]$_DFF_P_/CLK (SDFHx1_ASAP7_7
                        -31.25 1292.91   clock uncertainty
                         29.48 1322.38   clock reconvergence pessimism
                        -22.81 1299.57   library setup time
                                 56.43   slack (MET)

The clock paths and the uncertainty agree. The data arrives 5.0 ps later in
the layout's timer, from its extraction, and the capture clock 1.1 ps
earlier.

6 The check
===========

``make correlate`` runs scripts/correlate.py on each revision's layout
timing and its last sign-off run, and fails where a worst slack lies more
than 10 ps from sign-off's. It was seen to fail once on a bad input, the base
layout timed at 1.000 ns against the base sign-off at 1.0417 ns::

    correlate: func_eco SS setup: worst slack 16.0 ps against sign-off's 62.7 ps, over 10 ps apart

It exited 1. The same script passes on the pairs that belong together.
