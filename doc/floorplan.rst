========================
Weidenbach-CMP Floorplan
========================

1 Outline
=========

The block is a rectangle, 1.4:1 east-west, sized so that standard cells plus
macros fill 53 % of the core. The figure is taken on the scan-inserted netlist
as it is placed before the clock tree, so the floorplan stage first swaps every
DFFHQN flop for its SDFH twin (0.3645 against 0.2916 um2 for x1) and then
measures the cell area. Taps and setup repair add about 6.5 % more by the end
of placement, and the outline is sized for that. The placed utilization is then
held to 53 % within 1.5 points.

The die height h follows from the core area A and the core margin m on every
side:

    (1.4 h - 2 m) (h - 2 m) = A,  A = (1.065 cells + macros) / 0.53

The margin m is 2.16 um, which is 8 rows, 40 sites and 45 M4 tracks, so a macro
set flush with the core edge lies on the placement grid with its pins on
track. Core width and height are then rounded to whole sites (0.054 um) and
rows (0.270 um).

The table gives the outline at the first estimate of the plan and at the
netlist that the layout was last run on.

==========================  ================  ===================
Figure                      First estimate    Netlist of 26,411
==========================  ================  ===================
Cells after the scan swap   7,000 um2         4,595 um2
Macros                      7,865 um2         7,865 um2
Core                        202.3 x 143.4 um  184.46 x 130.41 um
Die                         206.6 x 147.7 um  188.78 x 134.73 um
Utilization after placing   53 %              53.0 %
==========================  ================  ===================

The placed design holds 4,895 um2 of cells. The macro arrangement of Section 2
fits this outline, so the outline follows the utilization target alone.

2 Macros
========

All signal pins of both macros lie on M4 along the west edge in R0 (268 on a
tint table over 83.5 um, 210 on a plane over 31.8 um), and the macros block M1
to M4. Every macro is unrotated, on the placement grid, and has its pin edge
facing a channel of at least 14 um of rows, since shorter rows beside a macro
can miss their taps. Each macro carries a hard placement halo of 1.08 um to
the sides and 0.54 um above and below.

The four tint tables (16.72 x 84.0 um) stand flush with the south edge from
the west corner, as two face-to-face pairs. The first table of each pair is
mirrored (MY), so both pin edges of the pair face one common channel, and the
pairs stand back to back. A channel carries 2 x 268 = 536 pins. The vertical
layers M3, M5 and M7 give 64 tracks per micron, and half of them are left for
the cells in the channel and for the grid, so the channel is 536 / 32 = 16.8
um, rounded to 17.28 um (320 sites). The obstruction of a table covers M4
over the whole macro and counts as wide metal, which must keep 0.072 um from
other M4. The two pairs therefore stand 0.074 um apart, which is that spacing
rounded up to whole sites. The row of tables ends 103.7 um from the west die
edge.

The eight tile planes (8.36 x 33.6 um, 155 sites wide) stand near the east
edge, east of the keep-out (Section 5). Their arrangement is set by the space
that the keep-out leaves there. On the current die the core ends 67.35 um
east of the keep-out, and 66.27 um remain after the halo of the next column.
Above the keep-out the core is 65.94 um tall. Columns stack on a pitch of
34.56 um, which is 128 rows and 720 M4 tracks, so every plane has its pins on
track, and a column of n planes is (n - 1) x 34.56 + 33.6 um tall. The table
compares the arrangements that were considered, with channels of 16.20 um,
back-to-back columns 2.16 um apart and the flush strip of 15.12 um.

=====================================  ==========  ===========  =====================
Arrangement                            Width (um)  Height (um)  Result
=====================================  ==========  ===========  =====================
Two columns of four, pins west         64.26       137.28       taller than the core
Two face-to-face pairs of columns      83.16       68.16        wider than 66.27 and
of two                                                          taller than 65.94
Three columns of 3, 3 and 2, pins      88.83       102.72       wider than 66.27
west
Face-to-face pair of columns of        58.59       102.72       fits
three, and a column of two facing
the flush strip
=====================================  ==========  ===========  =====================

The last arrangement is used. Row r from the north holds planes 3r, 3r + 1
and 3r + 2 from west to east, so that the planes follow the lane bands in
order and the east column holds planes 2 and 5. The west column is mirrored
(MY) and faces the middle column (R0) across one shared channel, in which the
plane controller muxes the lane and flush accesses of six planes. The east
column is mirrored as well and faces the strip at the east edge, which holds
the flush unit, its output buffer and the tile pins. The middle and east
columns stand back to back, their halos touching. The columns stand flush
with the north edge of the core on the macro step, and the free slot below
plane 5 adds to the room of the flush unit.

The west column stands against the halo of the keep-out, and the shared
channel takes the 7.68 um that the arrangement leaves, which makes it 23.87
um wide after rounding to sites. The floorplan stage stops if the channel
would fall under 16.20 um. In one plane row the shared channel carries
2 x 210 = 420 pins, which need 420 / 32 = 13.1 um by the rule of the table
channels. The flush strip carries 210 pins in each row of the east column,
which need 6.6 um. In both the tap rule of 14 um of rows decides.

The table lists the channels and their rows inside the halos.

=========================  ==========  ===========  ============================
Channel                    Width (um)  Rows (um)    Holds
=========================  ==========  ===========  ============================
Table pair                 17.28       15.12        table pins, table read mux
Shared plane channel       23.87       21.71        plane controller
East strip                 15.12       14.04        flush unit, tile pins
=========================  ==========  ===========  ============================

3 Units
=======

The data flows west to east. The units are placed by the timing-driven placer
alone, without regions, since the netlist meets the ECO period at placement
without them. The table gives where the placer put each unit on the last run,
as the range that holds the middle 80 % of its cells.

===================  ===============  ===============
Unit                 x (um)           y (um)
===================  ===============  ===============
Decoder              25 to 108        45 to 106
Tint transform       31 to 72         3 to 87
Lane 0               58 to 75         100 to 127
Lane 1               98 to 139        114 to 128
Lane 2               76 to 94         94 to 125
Lane 3               107 to 120       6 to 36
Lane 4               94 to 114        53 to 97
Lane 5               134 to 151       6 to 36
Lane 6               73 to 83         28 to 65
Lane 7               131 to 147       68 to 93
Plane controller     105 to 130       49 to 113
Flush unit           131 to 178       27 to 109
Register block       39 to 53         90 to 110
===================  ===============  ===============

Lanes 0 to 2 stand in the band above the tables, in front of the top plane
row, and lane 7 stands in the shared channel. The placer moved lanes 3 and 5
into the free band south of the plane columns and lane 6 into the channel of
the second table pair. The flush unit fills the east strip and the east half
of the shared channel. The register block stands above the tables in the
west half, about 25 um below the north edge.

The figures of this document come from the floorplan and place stages on the
netlist of 26,411 cells. The clock tree, hold repair and routing were not run
on this arrangement.

4 Pins
======

The table gives the edge and layer of each group of ports. The pins are
placed by wire length within their edge, two tracks apart at least and clear
of the corners by the core margin.

=================================================  =======  =====  ===========================
Ports                                              Edge     Layer  Span
=================================================  =======  =====  ===========================
pix_valid, pix_data[167:0], pix_last, pix_ready    West     M4     above the tables
tile_valid, tile_data[127:0], tile_last,           East     M4     whole edge
tile_ready
reg_*, clk_reg, rst_reg_n                          North    M5     whole edge
clk_core, rst_core_n, scan_en                      South    M5     whole edge
scan_in[i], scan_out[i]                            South    M5     one pair for each chain
=================================================  =======  =====  ===========================

The pixel pins stay above the tables because the tables' obstruction covers
M4 along the lower 86 um of the west edge. The scan pins stand in pairs 0.96
um apart: pair i (i = 0 to 7) at the centre of the i-th eighth of the south
edge, and pair 8 at a quarter of the first eighth.

5 Process-monitor keep-out
==========================

The keep-out is 12 x 12 um, centred at 60 % of the die width from the west
edge and 45 % of the height from the south edge, (113.27, 60.63) um on the
current die. It holds a hard placement blockage and routing obstructions on
M1 to M4. Its edges lie off the row grid, so a rail along its north edge would
keep its via stack 0.049 um from the M4 obstruction, where 0.072 um are
needed. Every row that the keep-out touches, and the row on either side,
which shares a rail with them, is therefore cut across the width of the
keep-out before the taps go in. A second hard placement blockage covers these
rows (54.27 to 66.96 um on the current die). The rails follow the rows, so no
rail or rail via is left within 0.3 um of the keep-out, and taps and end caps
stand at its sides. A row piece left between the keep-out and a macro halo
that is shorter than 14 um is cut away as well, because it would get no tap.
On the current die this removes the 2.45 um between the last tint table and
the keep-out.

The tint tables and their halo end at 104.79 um, west of the keep-out at
107.27 um, and the floorplan stage stops if they would reach it. The straps
on M5 to M9 pass over the keep-out, and so may signals on M5 to M7.

6 Power grid
============

The grid runs from the M1 and M2 rails to straps on M5 to M7, over the macros
too, and to an M8 and M9 mesh that holds the VDD and VSS pins on M9. The
macros' M4 supply pins run across each macro, so every macro has M5 straps
of its own at a 1.08 um pitch, joined to its M4 pins below and to the M6
straps above. The table gives the straps, each a pair of VDD and VSS.

========  ==========  ============  ==========  ==============================
Layer     Width (um)  Spacing (um)  Pitch (um)  Vias to the layer below
========  ==========  ============  ==========  ==============================
M1, M2    0.018       rails         0.54        M1 to M2
M5        0.120       0.072         5.40        M2 to M5
M5 macro  0.120       0.072         1.08        M4 to M5, and M6 above
M6        0.288       0.096         5.40        M5 to M6
M7        0.544       0.544         10.80       M6 to M7, cut pitch 0.34 x 0.08
M8        1.600       1.600         10.80       M7 to M8
M9        1.600       1.600         10.80       M8 to M9, cut pitch 0.114
========  ==========  ============  ==========  ==============================

The explicit cut pitches keep the V6 and V8 cuts at the spacing of the rules.
The macro straps and the 10.8 um mesh pitch come from the first whole
sign-off run, in which the core straps alone crossed each plane only once or
twice and the static drop at plane 2 was 3.70 % on VDD (runs/signoff.rst).
Taps (TAPCELL_ASAP7_75t_R) stand every 25 um in a checkerboard and at both
ends of every row piece, so no site lies more than 25 um from a tap in its
own row. Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry
power only.

7 Scan chains
=============

After the first global placement nine chains are stitched by location: eight
on clk_core, of equal length within one flop, and one on clk_reg. A flop
belongs to the clock that its clock pin reaches through buffers and clock
gates. Each chain takes one vertical slice of its flops and runs through it
in four columns, up and down, so that it starts and ends near the south edge.
A synchronizer's first stage (a flop whose D comes from a reset pin or from a
flop on the other clock) never ends a chain. scan_in[i] drives the first SI
and the last QN drives scan_out[i]. scan_en reaches every SE pin through a
buffer tree built by the repair steps.

8 Spare cells
=============

The tapeout database carries spare cells, so that a fix found after the base
layers are released can be made in the metal and via layers alone. The spares
are placed by a stage of their own on the routed base, on free sites only, and
no cell of the signed-off layout moves, changes master or goes. The 1.0 GHz
revision and the 1.1 GHz grade start from that database, so all three designs
carry the same spares at the same places.

A module is a fixed mix of the small cells that a fix in this block would
need, in RVT, the flavour of most of the logic. The table gives the cells of
one module and the fix that each would serve.

========  ====================  =====  ==========================================================
Kind      Master                Count  Fix it serves
========  ====================  =====  ==========================================================
Inverter  INVx1_ASAP7_75t_R     1      polarity of a decoder rule or a status bit
Inverter  INVx2_ASAP7_75t_R     1      polarity on a net with a wider fan-out
Buffer    BUFx2_ASAP7_75t_R     1      a delay or a split load on a mended net
NAND2     NAND2x1_ASAP7_75t_R   1      an extra condition on a flush unit control term
NOR2      NOR2x1_ASAP7_75t_R    1      an extra condition on a stall or ready term
AOI22     AOI22x1_ASAP7_75t_R   1      a two-way select in a lane's action select
OAI22     OAI22x1_ASAP7_75t_R   1      a masked term in an overprint rule of the decoder
XOR2      XOR2x1_ASAP7_75t_R    1      a compare or a conditional inversion in the register block
XNOR2     XNOR2x1_ASAP7_75t_R   1      an equality term in the flush unit's tile counter
Flop      DFFHQNx1_ASAP7_75t_R  1      a state bit of the flush unit or a register bit
Tie       TIELOx1_ASAP7_75t_R   2      the tie-off of the module's own inputs
========  ====================  =====  ==========================================================

The modules lie on a regular grid of 17 um east-west and 19 um north-south,
whose first point is at (12.66, 12.66) um. A point inside the keep-out, a
macro or its halo, or within 1.5 um of them, gets no module. On the routed
base this gives 57 modules, so 570 spare cells against the 29,490 standard
cells of the logic (fill, taps and tie cells left out), or 1.93 %. Spares are
counted apart from the 53 % utilization, as the hold cells are. The pitches
and the origin were chosen on the routed base so that grid columns fall into
both table channels, the shared plane channel and the east strip.

Each cell of a module is placed on the free site nearest to its grid point,
the largest cells first, and no farther than 6 um from it. A module counts as
complete when all its cells are placed. The plan holds every standard cell of
the logic within 16 um of the centre of the nearest complete module, and 95 %
of them within 12 um. The grid points alone give 14.05 um and 10.88 um on the
routed base. The two bounds hold the spare stage's database as placed. A fix
that uses spares leaves the regions around them farther from a complete
module, so a layout with used spares records the distance to the remaining
complete modules, and to the nearest unused spare of each kind, as figures
without a bound.

Every input of a spare is tied low through one of the two tie cells of its
module, and every output is left open. The flop's clock and data are tied
low as well, so no free spare is part of a scan chain or a clock net. Spares and
their tie cells are named spare_*, are fixed in place and are marked
dont_touch, so that the timing rounds neither move nor size them. A fix
disconnects a spare's inputs from its tie net and joins them to the logic. A
used spare may then sit on any functional net, a scan link included, but on
no clock, scan enable or tie net.

9 Portrait derivative
=====================

weidenbach_cmp_portrait is the 1.0 GHz part of revision A laid out anew for
a compositor slot that is taller than wide. Its logic, ports, register map
and clocks are the block's. The outline, the macro and pin placement, the
grid's M9 offset and the spare grid are its own, and its floorplan stage is
flow/portrait/floorplan.tcl, which finds every macro by its master and
places it from the core edges, the keep-out and the settings of
flow/portrait/settings.tcl. The stage stops on an outline more than 0.5 %
off the slot's 1.4:1 north-south, a macro or halo that meets the keep-out, a
table channel, plane channel or lane band with less than 14 um of rows, and
any row piece under 14 um after the taps. ``make portrait-floorplan-cases``
runs one case of each.

9.1 Outline
-----------

The die is 1.4 times as tall as it is wide. The core area follows the rule of
Section 1 with the derivative's own growth from the scan netlist to the
placed design, 4,872.0 um2 against 4,594.4 um2 (1.060) in trial T1:

    (h / 1.4 - 2 m) (h - 2 m) = A,  A = (1.060 cells + macros) / 0.53

The table gives the result beside the base's.

==========================  ==================  ==================
Figure                      Base                Portrait
==========================  ==================  ==================
Core                        184.46 x 130.41 um  130.41 x 184.41 um
Sites x rows                3,416 x 483         2,415 x 683
Die                         188.78 x 134.73 um  134.73 x 188.73 um
Die area                    25,435 um2          25,428 um2
Utilization after placing   53.0 %              53.0 %
==========================  ==================  ==================

The keep-out keeps its shares of the die, so it stands at x 74.84 to 86.84
um and y 78.93 to 90.93 um, centred at (80.84, 84.93) um, and the rows from
78.57 to 91.26 um are cleared over its width as in Section 5.

9.2 Arrangements
----------------

The data flows west to east, across the short axis. The pixel pins stay on
the west edge, the tile pins on the east edge, the register port on the
north edge and clk_core, rst_core_n, scan_en and the scan pairs on the south
edge, since the neighbours stand where they stand for the base. The table
compares the arrangements that were considered, with their widths and
heights against the core of 130.41 x 184.41 um.

===========================================  ===============  ===============  ===========================================
Arrangement                                  Width (um)       Height (um)      Result
===========================================  ===============  ===============  ===========================================
Across the width: input strip, table pair,   15.08 + 50.72 +  168.24           6.74 um of rows between tables and planes,
plane pair of columns, flush strip           40.59 + 15.12                     under the tap rule (review finding P1)
Tables as two stacked pairs on the west      50.72; 40.61     168.24; 137.28   T1: placed at +53.7 ps, chosen
edge, planes as a pair of columns of four
on the east edge, north; flush band south
The same with the planes south and the       50.72; 40.61     168.24; 137.28   T2: placed at +42.2 ps
flush band north
===========================================  ===============  ===============  ===========================================

The pair of columns of four is 40.61 um wide with the base's shared channel
of 23.87 um and 42.77 um with its outer halos. It fits the 45.73 um of core
east of the keep-out alone, with 4.0 um of halo-free rows west of it, which
the stage cuts away as too short for a tap. With the flush strip beside it
(56.79 um) it does not fit, so the flush unit takes the band above or below
the columns, 44.82 um tall.

Both arrangements met 1.000 ns at placement, and in both the worst paths
were the lanes' multiplies, which do not depend on the arrangement. T1 keeps
the flush band at the south edge, next to the clock and scan pins, and the
lanes for planes 0 and 1 in the north, beside the pixel pins and the
decoder. In T2 the flush read address to the far planes kept 192.6 ps
against 284.1 ps in T1, and the north table pair's read data about 75 ps
less. T1 is used.

9.3 Macros
----------

The four tint tables stand against the west core edge as two face-to-face
pairs, the first of each pair mirrored (MY), so both pin edges of a pair
face its channel of 17.28 um. The south pair stands on the core's bottom
edge and the north pair one macro step above it, 84.24 um higher, so that
the two are 0.24 um apart, over the 0.072 um that the tables' M4
obstruction needs. The table column is 50.72 x 168.24 um and ends 52.90 um
from the west die edge.

The eight tile planes stand as one face-to-face pair of columns of four
against the east core edge, on a pitch of 34.56 um, with the base's shared
channel of 23.87 um (442 sites) between them. The west column is mirrored
(MY) and the east column unmirrored (R0), so both pin edges face the channel.
Row r from the north holds planes 2r (west) and 2r + 1 (east). The columns
stand on the macro step as high as the core allows, from 47.52 to 184.80 um,
and the four rows that this leaves above them end at the west column's halo.

The east column stands two sites in from the core edge, at 124.09 um, so
that its pin edge lies on an M5 track as the pin edge of the base's R0 column
does. Flush with the core edge its pin edge lay a quarter track off, and the
router's access vias on two pins stood past the start of the macro's M4
ground pin (layout run PR1, six router markers).

9.4 Bands
---------

The table gives every band of rows between the macros with its size, its row
area, its cells by unit and its density (cell area over row area), on the
first global placement and on the placed design (``make portrait-bands``, on
the placement that layout runs PR4 to PR7 share). Cells count by the centre of
the cell. The lane band's rows exclude the keep-out and the rows cleared
around it, and its part south of the plane columns is counted in the flush
band.

===================  ===========  ===========  =========  ==========  ==========  ================================================
Band                 Width (um)   Height (um)  Rows       Global      Placed      Cells at the first global placement
                                               (um2)      placement
===================  ===========  ===========  =========  ==========  ==========  ================================================
Table channel south  15.14        85.08        1,278      5.8 %       5.9 %       tint 287, register block 27, command 34
Table channel north  15.14        85.08        1,286      27.0 %      27.2 %      decoder 478, register block 514, command 526,
                                                                                  tint 286, lanes 131
Pixel band           51.82        15.63        801        8.6 %       10.6 %      decoder 158, register block 152, command 30
Lane band            36.79        139.59       4,931      45.5 %      45.7 %      lanes 12,823, decoder 392, planes 314, flush 205
Plane channel        21.72        139.59       3,007      42.3 %      42.4 %      lanes 3,128, flush 2,843, planes 18
Flush band           78.59        44.82        3,522      20.5 %      20.8 %      lanes 3,053, flush 989
===================  ===========  ===========  =========  ==========  ==========  ================================================

The lanes fill the lane band to 45.5 % and spill into the plane channel and
the west half of the flush band, so the densest band stays under the
placement density of 60 %. The register block and the command unit settle
in the north table channel and the pixel band, 20 to 40 um west of the
register pins over the lane band, where they meet the tables' write port
and the decoder. The south table channel holds little beside the tables'
own read logic.

9.5 Path budgets
----------------

Three kinds of path grow against the base. The table gives the worst setup
slack of each at placement, at SS and 1.000 ns with ideal clocks, on the base
and on the derivative (``make portrait-path-budgets``, PR4 to PR7), with the
distance between the start and the end cell.

=====================================  ===============  ===============  ====================================================
Path                                   Base             Portrait         Budget
=====================================  ===============  ===============  ====================================================
Flush read address to the planes       +112.8 ps,       +209.2 ps,       address of the far planes, up to 137 um: repeaters
                                       66.6 um          93.4 um          in the plane channel
Plane read data to the tile buffer     +695.9 ps        +691.5 ps        the buffer's capture registers stand in the plane
                                                                         channel beside each plane (32 to 60 um)
Table read data                        +388.5 ps        +410.1 ps        the four sources of a bit stand 84 um apart
                                                                         north-south; the mux stands between the pairs
Tint and decoder across the tables     +344.2 ps        +404.7 ps        up to 149 um, of which 18 um over the R0 table and
(decoder to table address)                                               its halo on M5 to M7 without a repeater
Tint fan-out to the eight lanes        +390.2 ps        +413.4 ps        125 um from the table channel to the north lanes
=====================================  ===============  ===============  ====================================================

Every budgeted path keeps more than 200 ps, against about 30 ps that the
clock tree, extraction and routing took from the worst path between
placement and sign-off. The lanes' multiplies (+55.4 ps) stay the
limit, as in the base.

10 Six-lane derivative
======================

weidenbach_cmp_six takes the base's arrangement and floorplan stage
(flow/floorplan.tcl) with the settings of flow/six/settings.tcl, in an
outline sized by the rule of Section 1 on its own scan-inserted netlist
with the base's growth of 1.065. Placement grew the cells by 1.071, so the
placed design sits at 53.1 %, inside the band of Section 1. Two steps
follow the stage: flow/six/trim_rows.tcl cuts the row pieces under the tap
rule, and flow/six/floorplan_check.tcl stops on an outline off 1.4:1 by
more than 0.5 %, a macro or halo that meets the keep-out, a table row whose
halo ends less than 1 um west of the keep-out, a table or plane channel
under the tap rule, and any row piece under it.

10.1 Table channels
-------------------

The keep-out keeps its shares of the die, so its west edge moves to
104.29 um, while the table row, which starts at the core's west edge, ends
its halo at 104.79 um with the base's channels. The channels were therefore
narrowed between the tap rule (14 um of rows inside the halos) and the pin
rule of Section 2 (16.8 um). The following table gives the widths that were
considered. Trials channel_306 and channel_300 (flow/six/trials) were
placed and routed globally with the flow's layer adjustments; the other
rows are the floorplan stop cases or the first run.

========  ==========  ==========  ==============  =========================================
Sites     Width (um)  Rows (um)   Halo west of    Result
                                  keep-out (um)
========  ==========  ==========  ==============  =========================================
320       17.280      15.12       -0.50           halo inside the keep-out, stage stops
312       16.848      14.69       0.360           under the clearance of 1 um, stage stops
306       16.524      14.38       1.008           routes, 6,962 first overflow, 244,279 um
300       16.200      14.06       1.656           routes, 7,608 first overflow, 246,510 um
280       15.120      12.98       3.816           under the tap rule, stage stops
========  ==========  ==========  ==============  =========================================

306 sites are used, since they route with less overflow and wire and lie
nearer the pin rule. No arrangement needed a larger die.

10.2 Strip beside the keep-out
------------------------------

Between the table row's halo (103.28 um) and the west plane column's halo
(116.29 um) the rows are 13.0 um long wherever both the tables and the
planes stand beside them, under the tap rule. flow/six/trim_rows.tcl
removes these 181 pieces with their taps and puts placement blockages over
them, so that the placer and the spare stage treat the strip as closed.
The strip stays free for the buses that pass the keep-out on M5 to M7.

10.3 Plane columns
------------------

The columns stand on the placement grid, but their pins are reached from
M5 tracks on a grid of 0.048 um. The base's flush strip of 15.12 um put the
middle and east columns' pin edges 0.024 um off the phase that the base's
columns have, and the router left 1,071 markers at those edges (layout run
SX1). A flush strip of 15.336 um moves both columns four sites west, which
restores the phase, and the layout routed with no marker. The shared plane
channel keeps 19.50 um of rows.

10.4 Spare grid
---------------

The derivative's spare grid is its own (flow/six/spare_settings.tcl). The
following table gives the grids that were tried on its routed layout, with
the distances of ``make six-spare-grid``, which places grid points as the
spare stage does, and the spare check's on the spare stage's layout.

===================  ======  ==========  =================  =================
Grid (um)            Share   Worst (um)  95th pct. (um)     Spare check
===================  ======  ==========  =================  =================
17 x 19 from 8.0     1.87 %  19.31       13.12              fails (SX5)
16 x 19 from 10.5    1.79 %  16.19       11.51              fails, 16.35 um
16 x 18 from 10.5    1.59 %  18.23       12.26              fails, 18.21 um
16 x 19 from 9.0     1.79 %  15.44       11.58              passes, 15.46 um
===================  ======  ==========  =================  =================

The grid used puts a column into each table channel, into the strip of
Section 10.2 south and north of its blockages, into the shared plane
channel and into the flush strip.
