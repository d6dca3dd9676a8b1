====================================
Weidenbach-CMP Release Notes, 1.0
====================================

1 Release
=========

Release 1.0 of Weidenbach-CMP is the commit whose README states it. It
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
* test=blend fails on seeds 1, 6 and 7, whose stimulus draws too few
  reserved-mode pixels for the test's own count. The sign-off seed passes
  (runs/bench.rst).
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
