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
removed, or when it keeps its name and takes another master (Vt swaps
included), location or orientation. Each changed name counts once over all
rounds, also where a later round undoes the change. The SLVT share is taken
over the standard cells of the last round. The script fails where the share
is over 4 % or SLVT over 32 %, or where an input cannot be read.
tests/cases/eco_change.py (``make eco-change-cases``) shows it passing two
good rounds at exactly 4.000 % and failing a round one cell over the limit,
an SLVT share of 32.653 %, a count that disagrees with the DEF's own count,
a missing section, a missing master, an unknown keyword and missing files.
