================================
Weidenbach-CMP Integration Notes
================================

1 Block
=======

Weidenbach-CMP is one flat ASAP7 hard block, top module weidenbach_cmp, that
composites the rasterizer's pixels into 32 x 16 tiles of eight separations and
streams them to the screening block. The pixel input is on the west edge, the
tile output on the east edge, the register port on the north edge, and
clk_core, rst_core_n and the scan ports on the south edge. The ports,
registers and timing of all interfaces are specified in the Weidenbach-CMP
Interface Specification. These notes list what the chip must provide and what
the block delivers.

Three revisions and one speed grade are delivered, which the following table
compares. All four have the same ports, pins, pin order, outline, clock tree,
power grid and spare cells, so any of them fits the same place in the chip.

=============  =====================  ==========================================
Design         clk_core               Use
=============  =====================  ==========================================
Base           960 MHz (1.0417 ns)    Speed grades from 400 MHz to 960 MHz
ECO            1.0 GHz (1.000 ns)     Speed grades from 400 MHz to 1.0 GHz
1.1 GHz grade  1.1 GHz (0.909 ns)     Speed grades from 400 MHz to 1.1 GHz
Metal-only     1.0 GHz (1.000 ns)     Qualification of the metal-change flow
=============  =====================  ==========================================

The portrait derivative of Section 11, weidenbach_cmp_portrait, has the
ports, function and clocks of the 1.0 GHz revision but a cell name, outline,
pins and layout of its own, for a compositor slot that is taller than wide.
Revision C of Section 12 replaces revision B of the 1.0 GHz part in the same
slot. It keeps the ports, pins, pin order, outline and V7 to M9 mesh, but its
cells, clock tree and spare cells are laid out anew.

The base design's tapeout database is the frozen base layout with spare cells
added on free sites (Section 9). The ECO revision is the base design raised
to 1.0 GHz by timing ECO on that database. Its first round found nothing to repair at 1.000 ns,
so its layout equals the base layout, signed off under the 1.0 GHz limits
(runs/eco.rst). The 1.1 GHz grade is built by two timing ECO rounds on the
same database, which upsize 35 lane flops, swap or resize the cells of the
lane arithmetic and add 2 hold cells, with the same function, proved equal
to the netlist of the spare database. The metal-only revision is the 1.0 GHz
revision changed in wires and vias only (Section 9). The chip should take the views of the
design that is signed off at the period it runs clk_core at, because each
set of views is timed at its own period only.

2 Clocks and resets
===================

The chip must provide the clocks in the following table. The two clocks are
asynchronous to each other, and the block needs no phase relation between
them.

========  ==============================================  ==========
Clock     Functional                                      Scan shift
========  ==============================================  ==========
clk_core  400 MHz to the design's frequency (Section 1)   100 MHz
clk_reg   100 MHz                                         100 MHz
========  ==============================================  ==========

The lowest clk_core frequency is derived in the Weidenbach-CMP Block
Implementation Specification, Clock-domain crossing.

rst_core_n and rst_reg_n are asynchronous and active low, and each is
synchronized inside the block in its own domain. rst_core_n must be held low
for at least 64 clk_core cycles and rst_reg_n for at least 4 clk_reg cycles,
with both clocks running. Whenever both domains are reset, power-up included,
rst_core_n must stay low until at least 5 clk_reg cycles after rst_reg_n
falls. Driving both pins from one power-on reset that holds them low for at
least 64 clk_core cycles meets this rule. Either domain may also be reset
alone, with the effects given in the Weidenbach-CMP Interface Specification,
Resets.

3 Register port and start-up
============================

The register port is a four-phase port on clk_reg. The host drives reg_write,
reg_addr (a word index) and reg_wdata, raises reg_req and holds them until
reg_ack is high, then lowers reg_req and waits for reg_ack to fall before the
next access. reg_rdata is valid while reg_ack is high for a read. Accesses to
CTRL and STATUS and writes to TABLE_CMD cross into the clk_core domain and
take longer than the others.

The tint tables are not reset and must be loaded before CTRL.ENABLE is set.
After power-up the block is started in the following order.

1. Reset both domains as section 2 requires.
2. Load each tint entry that the job uses by writing TABLE_SEL, then
   TABLE_DATA0 to TABLE_DATA3, then 1 to TABLE_CMD.
3. Write 1 to CTRL. pix_ready rises once the planes have been cleared after
   the core reset (STATUS.CLEARING low).

After a core reset alone the tables keep their contents, and only CTRL must be
written again.

4 Rasterizer obligations
========================

The rasterizer must keep the following rules, which the block does not check.

* It never returns to a tile address within eight accepted pixels. Pixels of
  other addresses in the same plane word may follow back to back.
* It marks the last pixel of each tile with pix_last. A tile with nothing
  painted is sent as one pixel with pix_last whose action is untouched in all
  channels.
* For a converted spot it sets the paint mask bit of each device channel that
  the spot's conversion paints. For an object without conversion it sets the
  bit of each channel that the object names.
* After a core reset it sends again, from its start, every tile whose last
  beat had not been transferred. These can be two tiles, the one being sent
  and the open one, since pix_ready rises while the last beats of a tile are
  still sent.
* It sends no reserved blend mode or colour-control code. Such a pixel is
  processed as Normal without conversion and sets STATUS.CODE_ERROR.

5 Screening block and test
==========================

Each tile leaves as 512 beats in address order, with tile_last on the last
beat. A core reset drops a tile that is being sent, so tile_valid can fall
before tile_last has been seen. The screening block must then discard the
partial tile.

scan_en must be 0 in functional mode. The block holds nine scan chains, chains
0 to 7 on clk_core and chain 8 on clk_reg, on scan_in[8:0] and scan_out[8:0].
Each chain inverts from one flop to the next, which the test patterns must
allow for. Shift runs at 100 MHz on both clocks. The chains are ordered along
the clock tree, and their lengths and inversions are traced from the final
netlist by the scan shift test (``make scan-shift``), which the test
patterns should take as the reference.

6 Port budgets
==============

The port budgets are shares of the clock period, counted from the mean clock
arrival at the registers, as the Weidenbach-CMP Interface Specification,
Ports, sets them. The following table gives them at the three periods, for
the time that the chip may spend outside the block.

===========================  =====  =============  =============  ==============  ==============
Ports                        Share  Clock          Base, 960 MHz  ECO, 1.0 GHz    Grade, 1.1 GHz
===========================  =====  =============  =============  ==============  ==============
pix_valid, pix_data,         40 %   clk_core       416.7 ps       400.0 ps        363.6 ps
pix_last, pix_ready
tile_valid, tile_data,       50 %   clk_core       520.8 ps       500.0 ps        454.5 ps
tile_last, tile_ready
reg_*                        40 %   clk_reg        4.0 ns         4.0 ns          4.0 ns
scan_en, scan_in[7:0],       40 %   clk_core       416.7 ps       400.0 ps        363.6 ps
scan_out[7:0]                       (10 ns shift)
scan_in[8], scan_out[8]      40 %   clk_reg        4.0 ns         4.0 ns          4.0 ns
===========================  =====  =============  =============  ==============  ==============

Every minimum delay is 0, so the chip must not make an input arrive earlier
than the mean clock arrival. Inputs are timed with a BUFx4 driver and
outputs with a 5 fF load, 10 fF on the tile port.

7 Hand-off views
================

``make handoff`` builds the views in the following table for each design,
from its signed-off database: the base revision's in build/handoff/base, the
ECO revision's in build/handoff/eco, the 1.1 GHz grade's in
build/handoff/grade and the metal-only revision's in build/handoff/metal. Each set is timed at its own design's period, and its
files carry no grade in their names, so a set must be taken from its folder
as a whole.

==========  ====================================================================
View        Content
==========  ====================================================================
Database    The signed-off database and its DEF
GDS         Layout of the block
LEF         Abstract of the block with its pins and obstructions
Liberty     Timing model at SS, TT and FF at the design's constraints, each
            written in its own session
Netlist     Routed Verilog netlist with the scan chains stitched
SPEF        Extracted parasitics for SS, TT and FF. ASAP7 has one set of
            extraction rules, so the three files hold one extraction.
SDC         Constraints of the func and shift modes as timed, every value
            resolved
Rounds      ECO revision, grade and metal-only revision: the round scripts,
            each round's figures, and the change measure or the wire changes
Spares      The spare list (instance, master, module, place, and whether it
            is free or used) and the spare check's report
==========  ====================================================================

The Liberty views of the macros are typical only, so the timing of the paths
that start or end at a macro is an estimate at SS and FF, as are the power
and the IR drop.

8 Power
=======

The supply pins of the block, VDD and VSS, are the full-length M9 straps of
the mesh, 17 for each net. For IR-drop analysis
the macros are counted at 5 mW for each of the eight planes and 7 mW for each
of the four tables, 68 mW in all, and the cells' power comes from the activity
of the workload run, recorded in runs/. The static IR drop inside the block is
at most 3 % on each rail. The drop in the chip grid down to the supply pins of
the block adds to it, so the chip budget must leave that share to the block.

The figures of the four designs are given in the following table, each
from its sign-off run (runs/signoff.rst). Power is the workload's at TT.

==========================  ==============  =============  ===============  ====================
Figure                      Base (960 MHz)  ECO (1.0 GHz)  Grade (1.1 GHz)  Metal-only (1.0 GHz)
==========================  ==============  =============  ===============  ====================
Power on the workload       127.9 mW        130.5 mW       136.2 mW         130.5 mW
of which in the macros      121.3 mW        123.4 mW       128.8 mW         123.4 mW
Static IR drop, worse rail  1.38 %          1.41 %         1.48 %           1.41 %
==========================  ==============  =============  ===============  ====================

The chip grid must keep its own drop to the supply pins within the share of
the 3 % budget that the block leaves, about 1.6 % of the supply.

9 Metal-only changes
====================

The tapeout database of the base carries 57 spare modules of ten RVT cells
each (570 spare cells and 114 tie cells), placed on a 17 x 19 um grid over
the standard-cell area (Weidenbach-CMP Floorplan, Section 8). The 1.0 GHz
revision and the 1.1 GHz grade are built from that database, so all three
designs carry the same spares at the same places, and the spare list of each
design is part of its hand-off. A functional fix found after the base layers
are released is made in the metal and via layers alone, as follows.

1. The RTL is changed, and the changed module is synthesized again with the
   same script and settings. The registers keep their names, so the changed
   cone of logic can be found by comparing the new netlist with the frozen
   one register by register.
2. The spares nearest to the changed cone are chosen from the design's spare
   list. Every cell of a fix must map onto a free spare of the same function,
   or onto a few spares that together give it, since no cell may be added,
   moved or resized.
3. A metal round under eco/ disconnects the chosen spares from their tie
   nets, makes the new connections and removes the wires of every net whose
   pins change. Incremental global and detailed routing then route those
   nets on M2 to M7. Fill, taps and every other cell stay as they are.
4. The round's netlist is proved equal to the resynthesized RTL's netlist,
   and the testbench runs on it. The whole sign-off run follows, with the
   frozen check keeping base_layers against the start database, so that a
   moved, added, resized or removed cell or filler fails it.

Release 1.2 ran these steps once with a qualification patch, an inverter
pair that kept the function. Revision B replaces it with a functional change
(section 10).

10 Revision B
=============

Revision B, weidenbach_cmp_metal, is the 1.0 GHz part after a late change of
the overprint rule and of the ID register (Weidenbach-CMP Interface
Specification, Section 9.1). It is built in the metal and via layers alone on
the base layers of revision A's 1.0 GHz database, from spare cells, so the
masks of the base layers are those of revision A. The table lists what
changes between the revisions.

==========================  ==========================  ==========================
Item                        Revision A                  Revision B
==========================  ==========================  ==========================
cc 5, 8, 11, 14, state 2    paint, or untouched where   paint where the mask bit
                            the converted tint is 0     is set, a zero tint
                                                        included
ID                          32'h5743_0100               32'h5743_0101
Ports, pins, outline        as released                 unchanged
Timing views, constraints   as released                 new views, same limits
==========================  ==========================  ==========================

Software tells the revisions apart by bits 15:0 of ID, whose low byte counts
metal revisions (Weidenbach-CMP Interface Specification, Section 9). A driver
that relies on a converted spot of state 2 leaving channels with a zero tint
untouched must send such an object with overprint state 1 and a mask that
names only the painted separations, which both revisions treat alike. A
driver that needs PDF's result for a converted spot on revision A sends it as
the Weidenbach-CMP Interface Specification, Section 3.2, gives.

The integrator takes revision B's hand-off (build/handoff/metal) in place of
the 1.0 GHz revision's. Its abstract, pins and power grid are those of
revision A. Its Liberty views are written again from the patched layout,
since the ID patch lies on the paths from reg_addr. The 960 MHz base and the 1.1 GHz grade stay
revision A. A metal change of either was not made, so both read ID
32'h5743_0100 and keep revision A's overprint rule.

11 Portrait derivative
======================

weidenbach_cmp_portrait is the 1.0 GHz part of revision A laid out anew for a
compositor slot that is taller than wide. Its function, ports, register map,
ID (32'h5743_0100), clocks, resets, scan chains and port budgets are those of
the 1.0 GHz revision, and it is a hard block of its own, so the chip can hold
it beside any landscape design. Its cell name is weidenbach_cmp_portrait in
every view (netlist, DEF, LEF, Liberty, GDS, SPEF and SDC), and its GDS gives
its via cells names that begin with that name too, so that no cell of it
shares a name with a cell of a landscape design that has other content. The
hand-off step ``make portrait-merge-check`` reads its LEF and GDS with those
of each landscape design and fails on any name that two of them define
differently. Its views are in build/handoff/portrait, with the files of
Section 7 under the derivative's name, and the repair round's script and
figures in place of the ECO rounds.

The outline is 134.73 x 188.73 um (core 130.41 x 184.41 um, 2.16 um of
margin on every side), 1.4:1 north-south, with the process-monitor keep-out
of 12 x 12 um centred at (80.84, 84.93) um. The pins stand on the same edges
as the landscape block's, at the places that the following table gives.

=================================================  =======  =====  ======================================
Ports                                              Edge     Layer  Span (um from the die's south-west)
=================================================  =======  =====  ======================================
pix_valid, pix_data[167:0], pix_last, pix_ready    West     M4     y 173.1 to 183.4, one track apart
tile_valid, tile_data[127:0], tile_last,           East     M4     y 37.6 to 47.0
tile_ready
reg_*, clk_reg, rst_reg_n                          North    M5     x 54.0 to 58.2
clk_core, rst_core_n, scan_en                      South    M5     x 34.1 to 83.4
scan_in[i], scan_out[i]                            South    M5     pair i at 0.96 um, at the centre of the
                                                                   i-th eighth (pair 8 at a quarter of the
                                                                   first eighth)
=================================================  =======  =====  ======================================

The port budgets are those of the 1.0 GHz revision in Section 6, at 1.000
ns. The supply pins VDD and VSS are the full-length M9 straps of the mesh, 12
for each net, on the pitch of 10.8 um, with the first VSS strap 7.4 um from
the core's west edge. The macros are counted as in Section 8. The static
drop inside the block is 1.33 % (VDD) and 1.29 % (VSS), so the chip grid may
take up to 1.6 % of the supply down to the block's pins within the 3 %
budget. The nine scan chains are those of Section 5: eight on clk_core of
823 or 824 flops and one on clk_reg of 181 flops, each inverting from one
flop to the next. Their order follows the derivative's own placement, so
its test patterns come from its own netlist (``make portrait-scan-shift``).

The figures below are from the derivative's sign-off run beside those of
revision A at 1.0 GHz (runs/portrait.rst, runs/signoff.rst).

===========================  ===================  ==================
Figure                       Revision A, 1.0 GHz  Portrait, 1.0 GHz
===========================  ===================  ==================
Outline                      188.78 x 134.73 um   134.73 x 188.73 um
Setup slack at SS            +22.2 ps             +27.6 ps
Hold slack at FF             +5.2 ps              +4.3 ps
Power on the workload, TT    130.5 mW             130.3 mW
of which in the macros       123.4 mW             123.4 mW
Static IR drop, worse rail   1.41 %               1.33 %
Mean clk_core arrival at SS  310.5 ps             321.4 ps
===========================  ===================  ==================

12 Revision C
=============

Revision C, configuration weidenbach_cmp_revc, is the 1.0 GHz part as an
all-layer revision with the function of revision B and with each macro
clock gated by its port's enable (Weidenbach-CMP Interface Specification,
Section 9.2). It replaces revision B in the same slot and keeps the cell
name weidenbach_cmp in every view. For the chip only the ID and the power
change. The following table compares the two revisions.

=============================  =====================  ===========================
Item                           Revision B             Revision C
=============================  =====================  ===========================
ID                             32'h5743_0101          32'h5743_0200
Overprint rule                 revision B's           unchanged
Ports, pins, pin order         as released            unchanged
Outline, V7 to M9 mesh         as released            unchanged
Port budgets, clk_core         Section 6, 1.000 ns    unchanged
Layers                         metal and vias on      all layers, laid out anew
                               revision A's base
Power on the workload, TT      130.5 mW               96.85 mW (RS5)
=============================  =====================  ===========================

Sign-off's frozen check holds the ports, pins, pin order, outline and the
V7, M8, V8 and M9 mesh equal to the released base database. The chip's
floorplan, pin connections and supply straps therefore stay as they are.
The cells, clock tree and spare places inside the block are new, and
revision C must be used with its own views only. Because it shares the cell
name with revisions A and B, a chip library holds the views of one of them
only.

Bits 15:8 of ID count all-layer revisions, and the low byte of revision C
(0x00) equals that of revision A. A driver must therefore compare bits 15:0
to tell the revisions apart. Revision C treats converted spots of
overprint state 2 as revision B does (Section 10).

The nine scan chains are those of Section 5, but their order follows
revision C's own layout, and its test patterns come from its own netlist
(``make revision-c-scan-shift``). No macro clock runs while scan_en is
high, which means that a shift leaves the tint tables and planes as they
were. In a capture cycle a macro is clocked where its functional enable is
high.

12.1 Power
----------

The chip should budget revision C with the figures of the following table,
sign-off's groups at TT on the workload beside those of revision A at
1.0 GHz (run F21). They are those of revision C's sign-off run RS5.

===========================  ===================  ==================
Figure                       Revision A, 1.0 GHz  Revision C, RS5
===========================  ===================  ==================
Internal                     58.04 mW             24.48 mW
Switching                    2.85 mW              2.78 mW
Leakage                      1.59 mW              1.59 mW
Clock                        2.26 mW              2.23 mW
Sequential                   2.72 mW              2.74 mW
Combinational                2.08 mW              2.07 mW
Macro                        123.42 mW            89.81 mW
Power on the workload        130.49 mW            96.85 mW
Setup slack at SS            +22.2 ps             +33.0 ps
Hold slack at FF             +5.2 ps              +3.1 ps
Static IR drop, worse rail   1.41 %               1.02 %
===========================  ===================  ==================

Revision C takes 25.8 % less than revision A against a goal of at most
110 mW. The saving is in the macro clock pins, which take 53.80 mW in
revision A. Gated by the enabled cycles counted on revision A's RTL, they
take 20.19 mW in the project's split of RS5's macro group, against the
20.12 mW estimated from the enabled cycles counted on revision A's RTL
(Revision C run records, Sections 1.4 and 4). All macro figures rest on
the typical-only views. The block's own static drop is lower than that of the
earlier revisions, so the chip grid's share of about 1.6 % in Section 8
still holds.

12.2 Hand-off
-------------

``make handoff-revision-c`` writes revision C's hand-off to
build/handoff/revision_c, from its final layout after the spare stage and
the repair round. It contains the files in the following table under the
cell name weidenbach_cmp, timed at 1.000 ns only.

==========  ====================================================================
View        Content
==========  ====================================================================
Database    The final database and its DEF
GDS         Layout of the block
LEF         Abstract of the block with its pins and obstructions
Liberty     Timing model at SS, TT and FF, each written in its own session
Netlist     Routed Verilog netlist with the scan chains stitched
SPEF        Extracted parasitics for SS, TT and FF, one extraction as in
            Section 7
SDC         Constraints of the func and shift modes as timed
Repair      The repair round's scripts and settings and its before, after and
            change reports
Spares      The spare list and the spare check's report
Sources     Revision C's RTL and macro models as plain files
==========  ====================================================================

13 Six-lane derivative
======================

weidenbach_cmp_six is revision C with six blending lanes (Weidenbach-CMP
Interface Specification, Section 9.3). Channels 6 (white) and 7 (varnish)
write the source tint wherever they paint, whatever the blend mode and
opacity, and knock out or stay untouched as in every other channel. Ports,
register map, port budgets, clocks, resets, scan chains and throughput are
those of revision C. It is a block of its own, for a compositor slot of its
own, and carries the cell name weidenbach_cmp_six in every view, so that
its views and the eight-lane block's can stand in one chip library. Its GDS
names its generated via cells with the prefix weidenbach_cmp_six\_, and
``make six-merge-check`` reads its LEF and GDS beside those of each
landscape design and of the portrait and finds no cell name defined
differently. The following table gives what the chip sees.

=============================  ===========================================
Item                           Six-lane derivative
=============================  ===========================================
Cell name                      weidenbach_cmp_six
Outline                        183.816 x 131.220 um (24,120.3 um2)
Pixel pins                     west edge
Tile pins                      east edge
Register port                  north edge
clk_core, resets, scan         south edge
Supply pins                    VDD and VSS, 17 straps each on M9, 1.6 um
                               wide at a pitch of 10.8 um
Signal layers                  M1 to M7, M8 and M9 for the grid only
Keep-out                       12 x 12 um at (104.29, 53.05) um, no cells
                               and no metal below M5
ID                             32'h5736_0200
=============================  ===========================================

Bits 31:16 of ID name the block and its lane count (16'h5743 for the
eight-lane block, 16'h5736 for the derivative), and bits 15:0 name the
function revision as in the eight-lane block. A driver that tells the
overprint rule by bits 15:0 therefore treats the derivative as revision C,
and one that needs the lane count reads bits 31:16.

13.1 Power
----------

The chip should budget the derivative with the figures of its sign-off
run SS2, given in the following table beside revision C's (RS5), at TT on
the same workload at 1.000 ns.

===========================  ==================  ==================
Figure                       Revision C, RS5     Derivative, SS2
===========================  ==================  ==================
Internal                     24.48 mW            24.02 mW
Switching                    2.78 mW             2.48 mW
Leakage                      1.59 mW             1.59 mW
Clock                        2.23 mW             2.05 mW
Sequential                   2.74 mW             2.43 mW
Combinational                2.07 mW             1.80 mW
Macro                        89.81 mW            89.81 mW
Power on the workload        96.85 mW            96.09 mW
Setup slack at SS            +33.0 ps            +33.7 ps
Hold slack at FF             +3.1 ps             +5.8 ps
Static IR drop, worse rail   1.02 %              1.13 %
===========================  ==================  ==================

The macro figures rest on the typical-only views and are estimates. The
block's own static drop stays well under the chip grid's share of about
1.6 % in Section 8.

13.2 Hand-off
-------------

``make handoff-six`` writes the derivative's hand-off to build/handoff/six,
with the views of Section 12.2 under the cell name weidenbach_cmp_six and
the derivative's RTL and macro models as plain files.
