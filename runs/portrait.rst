===================================
Weidenbach-CMP Portrait Derivative
===================================

1 Sources and netlist
=====================

weidenbach_cmp_portrait is the 1.0 GHz part of revision A laid out anew in an
outline 1.4:1 north-south (Weidenbach-CMP Floorplan, Section 9). ``make
portrait-sources`` copies rtl/ and tb/ to build/portrait with the top module
renamed by scripts/rename_top.py, which then compares each copy with its
source line by line. The step passes only when the copies differ in exactly
the expected lines::

    weidenbach_cmp.sv:5 declaration: module weidenbach_cmp_portrait #(
    PASS rename_top: build/portrait/rtl equals rtl but for weidenbach_cmp renamed to weidenbach_cmp_portrait (1 declarations, 0 instances)
    weidenbach_cmp_tb.sv:66 instance: weidenbach_cmp_portrait dut (
    PASS rename_top: build/portrait/tb equals tb but for weidenbach_cmp renamed to weidenbach_cmp_portrait (0 declarations, 1 instances)

``make portrait-sources-case`` changes the ID value in a copy of
cmp_regs.sv and sees the comparison refuse it (``FAIL rename_top:
cmp_regs.sv line 43 differs beyond the rename``).

The netlist is that RTL through the block's synthesis script and settings,
with SYNTH_TOP naming the new top. It has 26,566 cells and 6,771 registers,
as revision A's frozen synthesized netlist has, and with the top module's
name mapped back the two files are equal line for line. ``make
portrait-proof`` proves it against the frozen netlist register by register,
with the top names mapped (--top2)::

    EQUIVALENT (mode strict)
      golden: weidenbach_cmp with 173 outputs, 6855 stores, 1724 box inputs
      candidate: weidenbach_cmp_portrait with 173 outputs, 6855 stores, 1724 box inputs

``make portrait-proof-case`` turns the first NAND2x1 of a copy into a NOR2x1
and sees the same proof fail (NOT-EQUIVALENT, first difference at
g_lane[7].u_lane.g_blend.scaled_low6[2], the suspect gate named).

The floorplan stage stops on four faults, each seen on a case of
flow/portrait/cases (``make portrait-floorplan-cases``), and on none of them
writes a database::

    PASS portrait floorplan case aspect: floorplan: die 159.35 x 159.30 um is 1.0003:1, off 0.7143:1 by more than 0.5 %
    PASS portrait floorplan case keepout: floorplan: u_planes.g_plane\[4\].u_ram.u_macro or its halo meets the keep-out
    PASS portrait floorplan case tap_rule: floorplan: table channel has 7.84 um of rows, under the tap rule's 14.0 um
    PASS portrait floorplan case row_piece: floorplan: 513 row pieces under the tap rule's 14.0 um

The layout starts from this netlist alone. ``make portrait-start-check``
finds no tap, clock buffer, repair or hold cell, port buffer or spare in it
(``PASS start netlist: 26566 cells of weidenbach_cmp_portrait, none from a
layout``), and ``make portrait-start-case`` sees the same check refuse the
base's spare netlist (8,125 of 34,360 cells from a layout).

2 Arrangement trials
====================

Each trial is ``make portrait-trial-NAME``: the derivative's floorplan and
placement with the overrides of flow/portrait/trials/NAME.tcl, in a folder of
its own, with 7 threads each (two ran side by side). Both placed at 1.000 ns
at SS with scan flops, clock gates, 5 % derates and 3 % uncertainty, and the
outline sized with the base's growth factor (1.065).

=====  ============================  ========  ========  ==========  =====  ===============================
Trial  Arrangement                   WNS (ps)  TNS (ps)  Hold (ps),  Util   Densest band at the first
                                                         ideal              global placement
=====  ============================  ========  ========  ==========  =====  ===============================
PT1    planes north, flush south     +53.7     0         -7.0        52.9   plane channel 45.2 %
PT2    planes south, flush north     +42.2     0         -5.4        52.9   lane band 45.5 %
=====  ============================  ========  ========  ==========  =====  ===============================

The worst paths of both were the lanes' multiplies (difference to scaled
product), which do not depend on the arrangement. Of the budgeted paths
(``make portrait-path-budgets``), PT2 kept 192.6 ps on the flush read
address against 284.1 ps in PT1, and 443.7 to 445.0 ps on the north table
pair's read data against 516.9 to 519.4 ps. PT1 was taken, and its growth
from the scan netlist to the placed design (4,872.0 against 4,594.4 um2,
1.060) sized the outline from then on.

3 Layout runs
=============

Each run is ``make portrait`` with 8 threads, from the floorplan to the
final layout: placement, clock tree, routing, fill, the spare stage and the
repair round. A run takes 2 to 2.5 minutes. The table gives the layout's
timer at 1.000 ns (setup at SS, hold at FF, func constraints with scan_en
free).

===  ==========================  ===============  ================  ===============  =========================================================================
Run  Change                      Placed WNS (ps)  Final setup (ps)  Final hold (ps)  Result
===  ==========================  ===============  ================  ===============  =========================================================================
PR1  PT1 at growth 1.060         +40.7            +27.3 at route    \-               6 router markers at the east column's pins, extraction stopped (RCX-0577)
PR2  east column 2 sites in      +40.7            +26.8             +1.0             0 markers; spare check failed (20.12 um)
PR3  spare rows moved            \-               \-                \-               spare check failed (20.59 um, then 18.06 um)
PR4  rows above the planes cut   +55.4            +22.2             +4.4             spare check passed; one hold cell repaired
PR5  M9 pairs half a pitch east  +55.4            +21.9             +4.8             drop 3.29 % on VSS (PS2)
PR6  M7 pairs half a pitch east  +55.4            +14.4             +4.6             drop 1.33 % (PS3); PS4 passed, correlation 13.2 ps off
PR7  repair setup margin 20 ps   +55.4            +20.9             +4.6             the final layout (PS5)
===  ==========================  ===============  ================  ===============  =========================================================================

PR1. Flush with the core's east edge, the east column's pin edge lay a
quarter of an M5 track off the grid (124.200 um, against tracks at 12 + 48 k
nm). The router's access vias on two pins of planes 1 and 3 then stood 84 nm
inside the macro, past the start of its M4 ground pin, and left six markers
(end-of-line spacing, spacing and a short to VSS on M4), which stopped the
extraction. The base's R0 column has its pin edge on a track. Two sites in
(124.092 um) the edge is on a track, and PR2 routed clean.

PR2 and PR3. The spare grid of 17 x 19 um from (10.5, 12.66) um put a row
through the keep-out, so lane cells at its north-east corner were 20.1 um from
the nearest module. Rows 17 um apart from 7.6 um were still blocked by the
rows cleared around the keep-out (78.57 to 91.26 um with 1.5 um of
clearance); from 8.9 um they stand at 76.9 and 93.9 um, just clear of it.
The worst cell was then a clock gate at (95.5, 185.5) um, in the four rows
that the plane columns leave above them (their top is 1.77 um below the core
edge, on the macro step).

PR4. The four rows above the plane columns now end at the west column's
halo, so no cell stands above the planes. Placement moved, and the worst
path at placement became +55.4 ps. The final layout had one hold miss at
FF, g_lane[6].u_lane.g_blend.blend_high3[11]/SI at -2.4 ps, which the repair
round mended with one hold cell. Its sign-off run PS1 passed every check but
the static drop (Section 4).

PR5 and PR6. The grid's straps keep the base's widths and pitches. On the
base's offsets the last M7 and M9 pairs stood 1 to 9 um west of the east
plane column, so its planes fed their current along the M6 straps to the M7
pair west of them. Moving the M9 pairs alone (PR5) made the M8 run longer
and the drop larger. With the M7 and M9 pairs half a pitch east (offsets
6.4 and 7.4 um), a pair of each crosses every plane column and every table.
The new M7 straps changed the routing, and the worst setup path (a lane
multiply, with 45 ps of clock skew between its registers) lost 7 ps.

PR7. PS4 passed every check on PR6 with +27.6 ps of setup at SS, but the
router's timer read the worst path at +14.4 ps, 13.2 ps under sign-off,
outside the 10 ps bar of ``make portrait-correlate``. The two timers
disagree on one path of lane 3's multiply: the router's worst runs through
an INVx1 that drives 19 loads (12 fF, 129 ps of slew, 63 ps), where
sign-off reads the same endpoint at +31.4 ps through another branch, and
the gap is the block's known pessimistic tail of the router's timer
(runs/timing.rst). The portrait's repair round therefore repairs setup up to
20 ps by the router's timer, in place of the block's 5 ps. It resized one
gate of that path (AO32x1 from LVT to SLVT) and left the layout unchanged
otherwise.

The repair round of PR7 (flow/repair.tcl, then in flow/portrait, with the
block's ECO procedures and hold margin) timed the spare database at SS, TT
and FF::

    setup_slow        14.4 ps    hold_fast  -1.1 ps   before
    setup_slow        20.9 ps    hold_fast  +4.6 ps   after
    added 1 (hold3638), removed 0, resized 1 (g_lane[3].u_lane._2958_), moved 0, markers 0

A second ``make portrait`` from the floorplan on gave the same DEF, GDS and
netlists bit for bit (``make portrait-digest`` against runs/portrait.digest).

4 Sign-off runs
===============

=====  ===========  ======  ========  ========  =========  =========  ================================
Run    On           Setup   Hold      IR drop   Power      Verdict    Note
                    SS      FF
=====  ===========  ======  ========  ========  =========  =========  ================================
PS1    PR4          +26.6   +4.9      3.03 %    130.3 mW   FAIL       27 passed; ir failed
PS2    PR5          \-      \-        3.29 %    \-         FAIL       --only ir
PS3    PR6          \-      \-        1.33 %    \-         PARTIAL    --only ir, both rails pass
PS4    PR6          +27.6   +4.3      1.33 %    130.3 mW   PASS       28 passed, --record
PS5    PR7          +27.6   +4.3      1.33 %    130.3 mW   PASS       28 passed, --record; the record
=====  ===========  ======  ========  ========  =========  =========  ================================

Every run is ``signoff run signoff/weidenbach_cmp_portrait.toml`` in the
checkout, PS2 and PS3 with ``--only ir --out build/signoff/portrait_ir``.
PS1 read 3.0293 % on VSS at plane 1 (21.2 mV) and 2.67 % on VDD at plane 5.
All four planes of the east column dropped 20.9 to 21.2 mV on VSS against
9.2 to 9.4 mV in the west column and 2.4 to 2.6 mV at the tables. PS3 reads
1.3271 % on VDD (9.29 mV) and 1.29 % on VSS (9.03 mV), both at plane 1.

PS5 took 8 min 21 s. Its items, with the frozen, antenna, rebuilt, levels,
faults and record items not applicable (no frozen start, no antenna rules in
the kit, no rebuilt view, no hardened block, no fault listed, figures
written to runs/signoff.csv)::

    PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
          structure, crossings, placement, macros, grid, routing, power, drc,
          lvs, corners, parasitics, slack, clocks, electrical, sdc,
          constrained, exceptions, ir, goals
    func/SS +27.6/+15.1  func/TT +224.9/+10.0  func/FF +280.9/+4.3 (setup/hold, ps)
    drop/VDD: 1.3271 % (at most 3), 9.29 mV at u_planes.g_plane[1].u_ram.u_macro
    figures: die_area_um2=25428 wire_length_um=2.3062e+05 power_mw=130.26
    SIGNOFF PASS weidenbach_cmp_portrait: 28 passed

The bench and the gate simulation ran on both netlists, coverage and the
mutants on the renamed RTL, and the equivalence and rtl items against it.

5 Own checks
============

``make portrait-checks`` runs the project's checks on the final layout. The
figures below are from PR7, with PS5 for the correlation.

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
Floorplan, placed      0 of 13 checks missed; die 134.73 x 188.73 um, 0.714:1,
                       utilization 53.0 %, 398 signal pins on their edges
Floorplan, final       0 of 12 checks missed (utilization not judged after the
                       clock tree, 53.8 %)
Scan chains            9 chains: 823 or 824 flops on each of the eight clk_core
                       chains, 181 on clk_reg; 1,160 shift cycles flushed
Four-state reset       ID 32'h5743_0100 read, 2,267 clk_core and 231 clk_reg
                       samples with no unknown
Spare check            52 of 52 modules complete, 520 spares, 1.79 % of 29,127
                       logic cells; worst 14.54 um, 95th percentile 10.82 um
Clock report           clk_core registers at SS: 321.7 to 363.8 ps, skew 42.1 ps,
                       worst clock-pin slew 64.8 ps at a clock gate
Timer correlation      setup at SS +20.9 ps against sign-off's +27.6 ps (6.7 ps),
                       hold at FF +4.6 against +4.3 ps; on PR6 +14.4 ps, failed
Layout digest          4 files equal to runs/portrait.digest on a second build
=====================  ===========================================================

6 Hand-off and merge check
==========================

``make handoff-portrait`` writes build/handoff/portrait: the database, DEF,
GDS and netlist, the abstract LEF, Liberty at SS, TT and FF (one session a
corner), SPEF per corner, the constraints of the func and shift modes as
timed, the spare list and check, and the repair round's scripts and
figures. Every view names weidenbach_cmp_portrait (LEF macro, Liberty
library and cell, SDC current_design, SPEF design, DEF design, netlist
module), and none holds the word weidenbach_cmp alone, which was read with
grep on the hand-off of PR7.

``make portrait-merge-check`` reads the derivative's LEF and GDS with those
of each landscape design (scripts/check_cell_names.py) and fails on any name
that two of them define differently::

    PASS cell names: 178 names shared by base, portrait, all defined alike
    PASS cell names: 178 names shared by eco, portrait, all defined alike
    PASS cell names: 180 names shared by grade, portrait, all defined alike
    PASS cell names: 178 names shared by metal, portrait, all defined alike

The shared names are the standard cells, the two macro stubs, the kit's
fixed vias and the LEF's layers, sites and vias. ``make
portrait-merge-case`` renames the derivative's top cell and LEF macro back
to weidenbach_cmp and sees the check fail against eco on both. The first
run of the check, on the GDS of PR4, failed on a via cell that the DEF
reader makes, VIA_VIA56_1_2_66_58, whose M6 pad is 104 x 98 nm in the
landscape designs and 104 x 86 nm in the derivative. The GDS merge now gives
the derivative's via cells its name as a prefix (--via-prefix), and ``make
portrait-merge-via-case`` merges the derivative's DEF without it and sees
the check fail on that cell again. The landscape designs' GDS are unchanged.

7 Portrait beside revision A
============================

The following table sets the portrait derivative beside revision A at
1.0 GHz. Revision A's timing, drop and power are from F13 and its wire, cell
and clock figures from F18 on the same layout, and the portrait's are from
PS5. The arrival and skew are sign-off's figures, and the register insertion
is the clock report's (``make portrait-clock-report``, and for revision A
``make metal-clock-report`` on revision B, whose clock tree is revision A's).

===========================  ===================  =================
Figure                       Revision A, 1.0 GHz  Portrait, 1.0 GHz
===========================  ===================  =================
Setup slack at SS            +22.2 ps             +27.6 ps
Hold slack at FF             +5.2 ps              +4.3 ps
Static IR drop, worse rail   1.41 %               1.33 %
Power on the workload, TT    130.5 mW             130.3 mW
Wire length, M2 to M7        222,105 um           230,620 um
Vias                         292,604              291,642
Placed cells                 30,183               29,760
Mean clk_core arrival at SS  310.5 ps             321.4 ps
clk_core skew at SS          26.2 ps              39.9 ps
Register insertion at SS     321.2 to 347.1 ps    321.7 to 363.8 ps
===========================  ===================  =================
