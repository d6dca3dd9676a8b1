==========================
Weidenbach-CMP Spare Cells
==========================

1 Spare stage SP1
=================

SP1 is ``make spare``, the stage of flow/spare.tcl on the routed database of
the frozen base (layout R7, build/flow/6_final.odb), with eight threads. It
took the fill out, placed the modules of the plan (Weidenbach-CMP Floorplan,
Section 8) on free sites, routed the tie nets incrementally, filled again and
wrote the base's tapeout database. The router session took 8 s, and the stage
with its GDS merge 37 s. A second run gave the same DEF and database bit for
bit (DEF digest 52973e189f74a4a9, first 16 hex digits of SHA-256). The stage
report gave::

    figure                           before      after
    setup at slow (ps)                 56.4       56.4
    hold at fast (ps)                   5.1        5.1
    hold at slow (ps)                  23.3       23.3
    modules                              57
    spare cells                         570
    tie cells                           114
    rule markers                          0

The slack is the layout timer's at 1.0417 ns on the extracted wires before
and after the stage. The detailed router first found 37 markers on M2 (34
spacing, 3 shorts) where the new cells' pins met existing wires, and cleared
them in its second pass.

All 57 grid points of the plan outside the keep-out, the macros and their
halos got a complete module, each cell within 6 um of its point. The table
gives the count and area by master, from the spare check on the layout.

====================  =====  ==========
Master                Count  Area (um2)
====================  =====  ==========
DFFHQNx1_ASAP7_75t_R  57     16.62
XOR2x1_ASAP7_75t_R    57     9.97
XNOR2x1_ASAP7_75t_R   57     9.97
AOI22x1_ASAP7_75t_R   57     8.31
OAI22x1_ASAP7_75t_R   57     8.31
NAND2x1_ASAP7_75t_R   57     4.99
NOR2x1_ASAP7_75t_R    57     4.99
BUFx2_ASAP7_75t_R     57     4.16
INVx2_ASAP7_75t_R     57     3.32
INVx1_ASAP7_75t_R     57     2.49
Spare cells           570    73.13
TIELOx1_ASAP7_75t_R   114    4.99
====================  =====  ==========

The spare check (``make spare-check``, scripts/check_spares.py) gave the
following figures on the spare layout.

=======================================  ========================  =============
Figure                                   Spare layout              Plan
=======================================  ========================  =============
Spare cells of the logic's 29,490 cells  570, 1.93 %               1 to 2 %
Worst distance to a complete module      14.09 um (u_tint._1214_)  at most 16 um
95th percentile of the distance          10.90 um                  at most 12 um
Routed utilization without the spares    53.54 %                   \-
Routed utilization with the spares       53.87 %                   \-
=======================================  ========================  =============

It also found every spare outside the keep-out, the macros and their halos,
every spare input on a tie net of its own module, every output open, and no
spare on a clock or scan net.

2 Sign-off checks of the spare layout
=====================================

Before the whole run, ``signoff run --only`` took the structure, equiv,
crossings, frozen, constrained, clocks, placement, routing and electrical
checks on the base configuration with the spare layout. All passed with no
entry for the spares, except frozen, which compares the layout with the one
before the stage::

    FAIL  frozen       9 of 11 items passed, 122 s
            fail logic: 57 changes: spare_m00_dff (added), spare_m01_dff (added), ... and 52 more
            fail clock_tree: 57 changes: spare_m00_dff (added), spare_m01_dff (added), ... and 52 more

The logic and clock_tree items count each spare flop as an added register,
though its clock and data are tied low and its output is open. The 513 other
spares and the tie cells passed both items. The configuration therefore
excepts spare_*_dff with that reason, and the next run passed 12 of 12
(cells_added 684, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 148). Placement, pins, pin order, outline, ports and the V7 to
M9 layers were kept without exception. No pending row was needed.

The project's clock report (scripts/clock_report.tcl) also failed on the
spare layout, with "spare_m00_dff/CLK has 0 clocks" and 56 more at every
corner. It now lists the spare flops whose clock is tied low on a line of
their own and still fails on any other clock pin without exactly one clock.

3 The spare check on bad inputs SC1
===================================

``make spare-check-cases`` runs the check on the spare layout and on two
copies of its DEF, one with spare_m00_inv1 moved into the keep-out and one
with the A input of spare_m00_nand taken off its tie net::

    PASS case: spare layout as built: exit 0, found 'PASS spare cells'
    PASS case: spare in the keep-out: exit 1, found 'FAIL spare_m00_inv1: inside the keep-out'
    PASS case: spare input left open: exit 1, found 'FAIL spare_m00_nand/A: input left open'
    PASS spare check cases

The change measure (scripts/eco_change.py) now leaves the spare and tie
cells out of its count and fails if a round changes one of them. It was run
once on a copy of the grade's round 2 with spare_m00_inv1 moved by one site,
and failed with "1 spare entries differ from the frozen database, such as
spare_m00_inv1".

4 Rounds on the spare database
==============================

The ECO revision's round and the grade's rounds were run again from the spare
database, with their scripts unchanged. The table compares them with the
same rounds of release 1.1 on the frozen base. Slack is the layout timer's
at SS after each round.

======  ==========================  ============================  ==========================
Round   Release 1.1                 Release 1.2                   Changes, release 1.2
======  ==========================  ============================  ==========================
E2      +16.0 ps at 1.0 GHz         +16.0 ps at 1.0 GHz           none
G3      -68.9 ps at 1.1 GHz         -68.9 ps at 1.1 GHz           35 resized, 2 added, 28 moved
G4      +9.5 ps at 1.1 GHz          +9.3 ps at 1.1 GHz            55 resized, 618 Vt-swapped, 7 moved
======  ==========================  ============================  ==========================

Round 1 of the grade is the same as in release 1.1 in every change. Round 2
reached the same slack with 673 changes against 661. Its repair picks cells
in slack order, and the tie nets of the spares change the coupling of some
lane wires, so a few different cells came first. The change measure against
the spare database is 710 of 29,511 instances (2.406 %) against the 25 %
budget, and SLVT 8.684 % (2,562 of 29,501), against 698 (2.365 %) and
8.708 % in release 1.1. Each round was proved equal to the netlist of the
spare database, and that netlist to the frozen base's netlist, with the 57
spare flops as extra registers that reach no output (``make
spare-equivalence eco-equivalence grade-equivalence``).

5 Metal round MR1
=================

MR1 is ``make metal``, the round of eco/metal_round1.tcl on the 1.0 GHz
revision's final database. It takes spare_m53_inv1 and spare_m53_inv2 off
their tie nets and puts them, as an inverter pair, between the INVx1 that
drives g_lane[2].u_lane._1216_ and its one load, the D pin of
g_lane[2].u_lane.g_blend.opacity3[0]. No cell is added, moved or resized,
and fill stays in place.

The net was chosen by its slack and its place. Its path has about 800 ps of
setup slack at 1.0 GHz and more in shift mode, and 28 ps of hold slack, which
the pair can only raise. It lies within 8 um of module m53. The module was
chosen because the distance figures stay within the plan without it: module
m53 taken away leaves a worst distance of 15.77 um. The modules beside the
register block (m28, m29, m38, m39) would have left 16.8 to 17.0 um, and a
first try with m38 on the read-data net of reg_rdata[2] failed the spare
check with 16.84 um. A second try with m48 on net2282 (reg_rdata[14]) read
16.00 um, over the limit in the third decimal, and was dropped too.

The round report gave::

    figure                                 before      after
    setup slack of the net (ps)             799.8      758.5
    hold slack of the net (ps)               27.8       43.5
    setup WNS at slow (ps)                   16.0       16.0
    hold WNS at fast (ps)                     6.1        6.1
    nets patched                                5
    rule markers                                0
    run time (s)                             10.5

``make metal-wires`` (scripts/wire_changes.py) compares the wiring of the
start and final DEF, segment by segment. Five nets were rerouted and no
special net changed, on these layers (counts of changed segments):

===============================  =======  ================
Net                              State    Segments by layer
===============================  =======  ================
g_lane[2].u_lane._1216_          changed  M1 1, M2 7, M3 2
metal1_pair_middle               new      M1 2, M2 4, M3 1
metal1_pair_output               new      M1 1, M2 4, M3 4, M4 1
spare_m53_tie0_net               changed  M1 3, M2 5
spare_m53_tie1_net               changed  M1 5, M2 10, M3 7
===============================  =======  ================

The M1 segments are the vias and patches of pin access. The router changed
no other net, so nothing moved on M5 to M9. The round's netlist was proved
equal to the 1.0 GHz revision's and to the frozen base's (``make
metal-equivalence``), and the spare
check with the two inverters listed as used passed with 56 complete modules,
a worst distance of 15.77 um and a 95th percentile of 11.04 um.

6 Frozen check on a base-layer change MC1
=========================================

``make metal-frozen-case`` runs eco/metal_case.tcl, the metal round with one
more step that removes the first filler, and then ``signoff run
signoff/weidenbach_cmp_metal.toml -D metal_dir=build/metal_case --only
frozen --out build/signoff/metal_case``. The check failed, as it must::

    FAIL  frozen       8 of 9 items passed, 100 s
            fail base_layers: 1 changes: FILLER_0_337 (FILLERxp5_ASAP7_75t_R gone from 20.358 2.16 R0)

A first version of the target read the exit code after the shell had
stopped on it, and make reported an error although the check had failed as
expected. The target now records the code and passes only when the run fails
on base_layers.

7 Open
======

- Module m53 is used by the qualification patch, so the metal-only revision
  has 56 complete modules. Most other modules would have left a region over
  the plan's 16 um if a fix used them.
- The spare mix has one flop a module, without scan. A fix that adds a
  register leaves that register out of the scan chains.
- The mix has no multiplexer and no AND or OR gate. A two-way select takes
  an AOI22 and an inverter, and an AND or OR term a NAND2 or NOR2 and an
  inverter, so such a fix uses two spares of a module for one gate.
- Sign-off's logic and clock_tree items take a spare flop as an added
  register; the base configuration excepts spare_*_dff for that.
