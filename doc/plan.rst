=================================================
Weidenbach-CMP Block Implementation Specification
=================================================

1 Design
========

Weidenbach-CMP is the separation overprint compositor of an industrial inkjet
print-engine controller. The controller carries four of them, one for each
print-bar group. The block takes source pixels from the rasterizer at one
pixel per cycle, composites them into eight tile planes (one per device
separation) and streams each finished 32 x 16 tile to the screening block, one
pixel per cycle, clearing the planes behind the stream.

Each source pixel carries eight 16-bit device tints, an opacity, a blend mode,
a paint mask, a colour-control code and a tile address. For every channel the
pixel paints, knocks out to zero or leaves the plane untouched, as the
overprint state and the paint mask decide. A spot colorant that the press does
not print directly is converted through one of four tint tables into device
separations. A painted channel is blended with the current value of the plane
in tint space, and the result is mixed with that value by the opacity.

The block is one flat ASAP7 implementation, top module weidenbach_cmp, of
about 50,000 cells and twelve SRAM macros. The datapath runs on clk_core and
the register port on clk_reg at 100 MHz, asynchronous to clk_core. The base
revision closes at 960 MHz. The ECO revision raises clk_core to 1.0 GHz by
timing ECO on the routed base database, and both revisions are delivered. A
1.1 GHz grade is made the same way from the same database.

What is seen at the ports and registers, with the bit-exact arithmetic, is
specified in the Weidenbach-CMP Interface Specification. The figures in this
document are derived from the plan and from the library data of the kit and
the macros. None of them is the result of a run, and run results are kept in
runs/.

2 Targets
=========

The block is held to the following targets. They are the specification's
limits, and none of them is relaxed.

======================================  =============================================================
Target                                  Value
======================================  =============================================================
clk_core, base revision                 960 MHz (1.0417 ns)
clk_core, ECO revision                  1.0 GHz (1.000 ns), every other target unchanged
clk_core, 1.1 GHz grade                 1.1 GHz (0.909 ns), every other target unchanged
clk_reg and scan shift                  100 MHz (10 ns)
Setup corner                            SS, 0.63 V, 100 C, extracted parasitics, 5 % OCV
Hold corners                            SS and FF
Setup and hold uncertainty              3 % of the period, 10 ps
Size                                    about 50,000 cells, 12 SRAM macros
Outline                                 rectangle, 1.4:1 east-west, 53 % utilization
Process-monitor keep-out                12 x 12 um, centred at 60 % of the width and 45 % of the height
Routing layers                          signals M1 to M7, power only on M8 and M9
Static IR drop                          3 % on each rail
SLVT share                              at most 32 % of cells, before and after ECO
ECO disturbance                         at most 4 % of instances added, resized or moved, all rounds
Grade disturbance                       at most 25 % of instances changed, Vt swaps included, all rounds
Gap between tiles (tile_stall_cycles)   at most 512 cycles
Stalls inside a tile                    0 cycles (inner_stall_cycles)
======================================  =============================================================

The port budgets are given in section 8.

3 Units
=======

The block has five units, each one module, plus the register block and
wrappers for the macros, clock gates and synchronizers. The shares in the
following table are estimates of the 50,000 cells, to be checked against the
first synthesis.

================  ===========================  ===============================================================  =====
Unit              Module                       Function                                                         Share
================  ===========================  ===============================================================  =====
Input decoder     cmp_decoder                  Input register, pix_ready, overprint rules, tile end, command    4 %
                                               slot, per-lane copies of the control fields
Tint transform    cmp_tint                     Tint-table address at E0, table select, distribution of s        4 %
Blender lanes     cmp_lane (8)                 Blend and opacity math, paint or knock-out only at or above      76 %
                                               BLEND_CHANNELS
Plane controller  cmp_planes                   Read slot select, write replication and mask, clear after reset  4 %
Flush unit        cmp_flush                    Word reads during the drain, four-word output buffer, clear      6 %
                                               behind the reads
Register block    cmp_regs, cmp_core_cmd       Registers on clk_reg, the crossing, core-side commands           6 %
================  ===========================  ===============================================================  =====

The wrappers are cmp_plane_ram and cmp_table_ram (one macro each),
cmp_clock_gate (one ICGx1_ASAP7_75t_L), cmp_sync (plain flops, STAGES deep)
and cmp_reset_sync (three plain flops with stage-2 and stage-3 outputs). The
behavioural models of both macros written for the project are in rtl/models/,
because the models in the kit are missing or merge writes.

4 Arithmetic and overprint rules
================================

Tints and opacity are unsigned 16-bit fractions of 65535. Each product is
rounded to the nearest value by one exact integer form, so the lanes need no
divider and the reference model fixes all result bits. The blend result B
depends on the mode (Normal, Multiply, Screen, Darken or Lighten) and is mixed
with the plane value d by the opacity, so that the result always lies between
d and B. Channels at or above BLEND_CHANNELS write s without blend or opacity,
at the same latency. The exact formulas, the colour-control codes and the
action table are given in the Weidenbach-CMP Interface Specification,
Compositing. The RTL may restructure the arithmetic only where the reference
model's result is kept for all inputs.

For a converted spot, s of each channel comes from the selected tint table,
and otherwise it is the tint that the pixel carries. The test for s = 0 that
overprint state 2 needs is made in the lane on the s it blends, which is the
table value for a converted spot. The decoder therefore passes the action code
to the lane unresolved (code 3, paint unless s = 0), and the lane applies it
at the result select.

Each lane computes mul(s, d) and mul(a, abs(B - d)) with 16 x 16 multipliers.
Each multiply is split over two stages, with the partial products registered
between them. B and the sign of B - d are formed in one stage between the two
multiplies, and the final stage adds or subtracts the product and selects the
action.

5 Pipeline
==========

The pixel pipeline never stalls, and an empty cycle moves through it like a
pixel. A pixel is accepted at edge E0 and written to its planes at edge E9.
The following table gives the work done up to each edge.

==========  ==========================================================================================
Edge        Work
==========  ==========================================================================================
E0          Input register. Tint-table read, address and enable taken from the port through one mux
            that also carries the register command
E1          Per-lane copies of action, mode, opacity, own tint, convert flag and slot. Plane read
            address (tile address bits 8:2) sampled by the plane macros. Table data selected and
            registered in cmp_tint
E2          s and d registered at the lane (d is the 16-bit field of the slot in the 64-bit word), with
            the flag s = 0
E2 to E4    mul(s, d), two stages
E4 to E5    B, and B - d with its sign
E5 to E7    mul(a, abs(B - d)), two stages
E7 to E8    d plus or minus the product, action select, result register
E9          Plane write with the 16-bit mask of the slot, captured by the macro from the E8 registers
==========  ==========================================================================================

5.1 The eight-pixel rule
------------------------

The rasterizer never returns to a tile address within eight accepted pixels. A
pixel accepted at E0 writes its address at E9, and the next pixel at that
address is accepted at E9 or later, so it reads the plane at E10 or later and
sees the write. The block has no bypass from the write stage to the read, so
this rule alone keeps the planes coherent. The read at E1 and the write at E9
therefore bound the read-to-write loop to eight cycles, and both multiplies
must fit inside it. Extra pipelining cannot absorb the arithmetic, because
each added stage moves the write past E9.

The rule binds only the same address. Other pixels of the same 64-bit word may
follow back to back. Such a pixel can read the word in the cycle in which a
masked write to another slot of it is captured. The plane model returns
unknown bits in the written slot for such a read and the old value elsewhere,
and the lane uses only its own slot, so no result depends on the unknown bits.

5.2 Stage budget
----------------

Each stage holds one flop-to-flop path at SS. The time left for logic is the
period less the setup uncertainty and the setup of the capture flop, divided
by the 5 % derate, less the clock-to-QN of the launch flop. The flop figures
are those of SDFHx1 in LVT at SS for ordinary slews and loads (clock-to-QN 70
to 87 ps, setup about 30 ps), and the worst clock-to-QN is used. The
derivation is shown in the following table (all values in ps).

===================================================  =========  =========
Term                                                 960 MHz    1.0 GHz
===================================================  =========  =========
Period                                               1041.7     1000.0
Setup uncertainty, 3 %                               31.3       30.0
Setup of SDFHx1, LVT                                 30         30
Left for clock-to-QN and logic                       980.4      940.0
After the 5 % derate (divided by 1.05)               933.7      895.2
Clock-to-QN of SDFHx1, LVT                           87         87
Logic per stage                                      847        808
===================================================  =========  =========

A stage thus has about 850 ps for logic at 960 MHz and about 810 ps at
1.0 GHz. With RVT flops (clock-to-QN 93 to 114 ps and setup about 40 ps) the
same sum gives about 770 ps at 1.0 GHz, which would leave the whole step to
1.0 GHz to the ECO. Flops and clock buffers are therefore LVT (see the
Weidenbach-CMP Design Review, R9).

The stages that start or end at a macro have their own budgets, which the
floorplan must respect. The macros give data 218 ps after the clock, counted
as 240 ps with their 10 % derate, and need 50 ps of setup (55 ps derated).

* From E1 to E2 the plane data leaves 705 ps at 960 MHz and 667 ps at 1.0 GHz
  for the slot select and the wire, so the d register of each lane is placed
  within reach of its plane.
* From E0 the table address comes from the west pins. The port budget leaves
  60 % of the period inside the block, so 513 ps at 960 MHz and 490 ps at
  1.0 GHz remain for the input buffer, the command mux and the wire to the
  table pins.
* From E0 to E1 the table data has the same 705 ps and 667 ps for the table
  select and the register in cmp_tint. The 128-bit selected output fans out to
  eight lanes from that register, so the long wires to the lanes, which detour
  around the keep-out, get the whole E1 to E2 stage.

Opacity and mode feed sixteen multipliers. Each lane therefore keeps its own
register copies from E1, and synthesis must keep equal registers apart.

6 Memories
==========

The block holds twelve macros, none of which is reset. They are listed in the
following table.

==========================================  =====  ==================  =============  =================================
Use                                         Count  Cell                Size (um)      Port
==========================================  =====  ==================  =============  =================================
Tile plane, 512 x 16 bits as 128 x 64       8      fakeregfile_128x64  8.36 x 33.6    1R1W with write mask, rclk and
                                                                                      wclk on clk_core
Tint table, 256 entries of 8 tints          4      fakeram_256x128     16.72 x 84.0   single port
==========================================  =====  ==================  =============  =================================

The eight planes occupy 2,247 um2 and the four tables 5,618 um2, 7,865 um2 in
all. All signal pins are on M4 along the long west edge in R0 (210 pins over
31.8 um on a plane, 267 over 83.5 um on a table), and the macros block M1 to
M4. Read data is valid after the clock edge that samples the address, with the
clock-to-data time given in section 5.2. The Liberty views of both macros are
typical only, so any figure that rests on them, in this plan and in the
sign-off reports, is an estimate.

Because the planes are not reset, the plane controller writes zero to all
words of all planes after a core reset (128 cycles) before pix_ready can rise.
The tint tables keep their contents through all resets and must be loaded
through the register port before CTRL.ENABLE is set.

7 Tile flow and throughput
==========================

pix_ready falls after the pixel with pix_last is accepted, and the flush
starts at once, without waiting for the pipeline to drain. It reads whole
64-bit words, one from each of the eight planes together, in address order 0
to 127 into an output buffer of four words (16 beats) at the east edge, and
streams one pixel per beat. A word is read only when no pixel still in the
pipeline will write it. The flush compares the word with the word addresses of
the stages that have not yet written, which delays at most the first words,
until E10 of the last pixel.

Reads run ahead of the stream and are issued against the free entries of the
buffer, counting reads in flight, so tile_ready low never drops a beat. Only
the output stage of the buffer, which drives tile_data, is loaded by
tile_ready, because the tile_ready input has only half a period inside the
block. Each word is cleared by a full-mask write of zero to all planes after
it has been read. A clear that meets a lane write on the write port waits for
the next free write cycle. pix_ready rises once the last word has been
cleared, while the buffer may still be streaming.

7.1 Gap between tiles
---------------------

The gap is counted from the edge at which the tile's last pixel is accepted
(edge L) to the edge at which the next tile's first pixel is accepted, with
pixels offered every cycle and tile_ready always high. The timing of the flush
is as follows. A word read is sampled by the planes at edge R, the data is
registered into a buffer entry at R + 1, and the tile's first beat is loaded
into the output stage at R + 2. The output stage is loaded with beat k + 1 at
the edge that transfers beat k. An entry is freed when its fourth beat is
loaded into the output stage, the free count is registered at that edge, and a
read can be issued against it at the next edge. A clear is written one edge
after the read of the word at the earliest, because a write at the same edge
as a read of the word would make the read data unknown.

When the previous tile has finished streaming, the slowest tile is one whose
last pixels write words 0 and 1, the last pixel on word 0 and the one before
it on word 1. Word 0 is written at L + 9, so its read waits until L + 10, and
word 1, written at L + 8, follows in order at L + 11. The following table
traces the flush from there.

====================================================================  ========
Event                                                                 Edge
====================================================================  ========
Last pixel accepted (its E0)                                          L
Last write to word 0 (its E9)                                         L + 9
Word 0 read                                                           L + 10
Words 1, 2 and 3 read, buffer full                                    L + 11 to L + 13
Beat 0 loaded into the output stage                                   L + 12
Beat k transferred                                                    L + 13 + k
Beat 495, the last of word 123, loaded (at the transfer of beat 494)  L + 507
Word 127 read into the freed entry                                    L + 508
Word 127 cleared                                                      L + 509
pix_ready high, next tile's first pixel accepted                      L + 510
Beat 511 transferred with tile_last                                   L + 524
====================================================================  ========

The gap of that tile is 510 cycles. With a four-word buffer, word 127 waits
only for word 123 to leave. A three-word buffer would make it wait for word
124, four beats later, and give a gap of 514 cycles, over the limit. If the
last two pixels write the two words in the other order, word 0 is read at
L + 9 and the gap is 509 cycles. For any other tile whose predecessor has
finished streaming, the first read comes earlier still, the clears that wait
behind lane writes are done long before word 127, and the gap is smaller.

The largest gap is 512 cycles, which meets the limit with no margin. It is
reached by short tiles back to back. A tile that starts while the previous
tile still streams its last beats waits for that stream, because its reads
need the buffer entries that the previous tile frees, and its own stream then
follows without a gap. One-pixel tiles back to back are therefore accepted
every 512 cycles, the time of one tile's 512 beats at one beat per cycle.

A word that waits for the last pixels' writes is read at L + 10 at the
latest, so the stream may pause between beats only before edge L + 13. Once
those words have been read, one read per cycle refills the buffer four times
faster than the stream drains it, and the output never runs empty inside the
tile.

Inside a tile, pix_ready is low only for a tint-table command or while
CTRL.ENABLE is 0, so with neither during the workload no cycle inside a tile
stalls. The figures of the workload run and how they are counted are given in
the Weidenbach-CMP Interface Specification, Throughput.

8 Clocks, modes and constraints
===============================

The block has two clocks, asynchronous to each other in both modes, with the
periods and uncertainties given in the following table.

=========  ============================================  ============  =======================
Clock      Functional period                             Shift period  Setup, hold uncertainty
=========  ============================================  ============  =======================
clk_core   1.0417 ns (1.000 ns in the ECO revision)      10 ns         3 % of the period, 10 ps
clk_reg    10 ns                                         10 ns         3 % of the period, 10 ps
=========  ============================================  ============  =======================

There are two modes, func and shift. In func, scan_en is 0 by case analysis.
In shift, scan_en is 1 and both clocks run at 100 MHz.

A port budget is the share of the clock period of the port taken outside the
block, counted from the mean clock arrival at the block's registers. The
minimum input and output delay is 0, and each port is driven by
BUFx4_ASAP7_75t_R and loaded with 5 fF, except the tile outputs, which cross a
channel and are loaded with 10 fF. The following table gives the budget of
each edge and the time left inside the block for a registered port, after the
setup uncertainty.

================  ======  ========  ================  ===================  ===================
Interface         Edge    Clock     Outside budget    Inside, 960 MHz      Inside, 1.0 GHz
================  ======  ========  ================  ===================  ===================
Pixel input       west    clk_core  40 % each way     594 ps               570 ps
Tile output       east    clk_core  50 % each way     490 ps               470 ps
Register port     north   clk_reg   40 % each way     5.7 ns               5.7 ns
Scan, shift mode  south   both      40 % each way     5.7 ns               5.7 ns
================  ======  ========  ================  ===================  ===================

Setup is checked at SS and hold at SS and FF, both with a 5 % OCV derate on
cells and wires. The macro arcs carry a further 10 % derate, because their
Liberty is typical only. The reset pins are asynchronous and reach only the
first stage of their synchronizers, so the paths from them are not timed. The
command bundle and reply paths between the clocks are held stable for at least
two edges of the receiving clock before they are copied, and they are
constrained to a maximum delay of one clk_core period.

9 Resets
========

Each reset pin is synchronized, assertion and release alike, by three plain
flops in its own domain (cmp_reset_sync), and no flop in the block has an
asynchronous reset, because ASAP7 has no scan flop with one. Control flops
take the stage-3 output synchronously, so all control flops of a domain enter
and leave reset at the same edge. Datapath flops have no reset and are
qualified by valid bits. The stage-2 output forces the handshake outputs of
the domain low (pix_ready and tile_valid, or reg_ack) from the edge before the
logic enters reset until it has left it, so no transfer is accepted at the
edge of a reset.

The minimum lengths, and what each reset does, are given in the Weidenbach-CMP
Interface Specification, Resets. They are derived here.

* rst_reg_n, 4 clk_reg cycles. A low pulse of four periods spans four rising
  edges of clk_reg. If the first and the last of them are marginal, the first
  stage still samples a clean low at two, so the logic is held for at least
  two edges, one more than the synchronous clear of the request and access
  state needs.
* Ordering when both domains are reset, 5 clk_reg cycles. Let rst_reg_n fall
  at time 0. The synchronized reset reaches the request flop of the register
  side at the third clk_reg edge, or the fourth if the first stage resolves
  late, so the request is low between 30 and 40 ns. The two-flop synchronizer
  in the core passes the low request within three clk_core periods (3.1 ns at
  960 MHz). The core logic runs at the earliest three clk_core periods after
  rst_core_n rises. With rst_core_n low until 50 ns, the first active edge of
  the core comes after 53 ns, while the request is seen low by 43 ns, which
  leaves about one clk_reg period of margin. With four clk_reg cycles both
  times fall near 43 ns, and the core could execute a stale or random command.
* rst_core_n, 64 clk_core cycles. The core itself needs little. Its
  synchronizer takes three edges, and the pipeline, flush and command state
  are cleared at one edge by their valid and state bits. The length is set by
  the ordering rule instead. Sixty-four cycles last 66.7 ns at 960 MHz and
  64 ns at 1.0 GHz, both over 50 ns, so when both pins fall together (as they
  usually do at power-up) the core minimum alone meets the ordering rule. An
  earlier minimum of 16 cycles let the core leave reset at about 21 ns (see
  the Weidenbach-CMP Design Review, S1).

10 Clock-domain crossing
========================

All traffic between the domains uses one four-phase request and acknowledge
pair, each through a two-flop synchronizer (cmp_sync). The register side
places a core-side access in a command bundle (operation, table, entry, 32-bit
word and 128-bit data), held in clk_reg registers that are not reset, and then
raises the request. The core copies the bundle only after the synchronized
request, executes the command and returns the reply (32-bit word and 128-bit
table data) with the acknowledge. The register side completes the access on
the port when it sees the synchronized acknowledge, lowers the request, and
starts no new command until the synchronized acknowledge is low again. After a
register reset it therefore waits for the core to finish the handshake of an
abandoned command before it starts the next one.

Each command is idempotent, so a command executed again after a reset of
either side is harmless. Configuration (CTRL.ENABLE) lives in core registers
written by command, so no static signal crosses between the domains. A
tint-table command takes one cycle of the pixel input, in which the table port
serves the command.

A register reset withdraws a command request two clk_reg cycles (20 ns) after
it rises at the earliest. The core's longest command, a table read, samples
the synchronized request for its reply six clk_core cycles after the sample
that first saw it, and the bound check of the testbench asserts that the
request is still seen there. That first sample comes at most one clk_core
period after the rise, so seven clk_core periods must be shorter than 20 ns,
which holds above 350 MHz. The lowest clk_core is set at 400 MHz, where seven
periods take 17.5 ns. Where the rule does not hold, the core can reach the
reply state with the request withdrawn. It then returns to idle without an
acknowledge and the next access runs, but that sequence is outside the checked
behaviour.

11 Scan and clock gating
========================

Scan is full. Placement stitches nine chains, eight on clk_core and one on
clk_reg, so no chain mixes clocks. Chains 0 to 7 are on clk_core and chain 8
is on clk_reg. Once the clock tree is built, each chain is reordered along
the tree, leaf by leaf, so that most links join flops under one leaf buffer
and need no hold cell (runs/hold.rst). The scan flops are SDFH, whose QN output makes each chain
invert from flop to flop. The reset synchronizers are ordinary scan flops, and
no chain ends on the first stage of a synchronizer, because that flop samples
an asynchronous input.

Register clock gates are ICG cells behind cmp_clock_gate, with the SE pin of
the cell on scan_en. The data registers of each lane stage are gated by its
valid bit, and so are the flush buffer, the command bundle and the register
bundle. The macro clock gates of revision C (section 17.2) tie SE low and take
their enable with scan_en low, so that no macro is clocked in shift.

12 Floorplan
============

The outline is a rectangle, 1.4:1 east-west, at 53 % utilization, where
utilization is standard cells plus macros over the core area. It is defined on
the scan-inserted netlist placed before the clock tree, at the chosen
BLEND_CHANNELS. The first estimate of 7,000 um2 of cells and 7,865 um2 of
macros gives a core area near 28,000 um2 (198 x 142 um) and a die near
200 x 143 um. The outline is fixed from the scan-inserted netlist and frozen
at RTL freeze. The detailed derivation, pin pitches and channel widths are in
the Weidenbach-CMP Floorplan.

The data flows west to east, and the macros are placed by that flow.

* The input register and decoder sit in a strip on the west edge against the
  pixel pins.
* The four tint tables form a row along the south-west, as two face-to-face
  pairs that each share one pin channel.
* The eight lanes lie in bands across the middle in the order of the planes.
* The planes stand east of the keep-out as a face-to-face pair of columns of
  three, sharing one pin channel that holds the plane controller, and a
  mirrored column of two that faces the flush strip. Two columns of four,
  the first cut, are taller than the core of the 53 % outline
  (runs/placement.rst).
* The flush unit and its output buffer are on the east edge against the tile
  pins.
* The register block is under the north pins, away from the lanes.

The pins are placed by edge. The pixel input is on the west edge, the tile
output on the east, the register port with clk_reg and rst_reg_n on the north,
and clk_core, rst_core_n and the scan ports on the south.

The process-monitor keep-out is 12 x 12 um, centred at 60 % of the die width
from the west edge and 45 % of the height from the south edge. It is a hard
placement blockage and a routing blockage on M1 to M4, power rails included,
so nothing is placed or routed below M5 there. The buses between the lanes and
the planes pass over it on M5 to M7 or route around it. Macros stay unrotated
(R0, MY, MX or R180), on the placement grid, with halos, and each pin edge
faces a channel.

Signals use M1 to M7, and M8 and M9 carry only power. The grid runs from the
M1 and M2 rails through straps on M5 to M7, over the macros too, to an M8 and
M9 mesh that holds the supply pins of the block. The static IR drop is at most
3 % on each rail. The analysis adds 5 mW for each plane and 7 mW for each
table (68 mW for the twelve macros) to the cells' power from the workload
activity.

13 Timing closure and the ECO revision
======================================

Paths are met at SS (0.63 V, 100 C) with extracted parasitics and 5 % OCV, and
hold is met at FF as well. Synthesis maps to RVT and LVT, and SLVT enters only
through repair, so that the base revision keeps its SLVT share well under
24 %, against the limit of 32 %. The layout flow repairs setup against a
1.0 GHz target while the base sign-off stays at 960 MHz, so that the ECO
revision has little left to change. The layout's own timer reads the Liberty
tables as sign-off does, and its worst slacks lie within 10 ps of sign-off's
(runs/timing.rst).

13.1 ECO rules
--------------

After netlist freeze the RTL, the netlist function, the floorplan, the macros,
the pins, the power grid and the clock tree are frozen. Each ECO round is a
script under eco/ that runs as a stage on the routed database of the round
before it, round 1 on the frozen base database, and follows these rules.

* It may resize cells, swap their Vt, and insert or move cells.
* It adds no flops, and touches no clock-tree cell, macro, pin or supply wire.
* It legalizes only new and resized cells and routes only the nets that
  changed.
* It is proved equivalent to the frozen netlist, register by register.
* It is signed off again with the ECO revision's configuration
  (weidenbach_cmp_eco), whose limits differ from the base only in the
  clk_core period of 1.000 ns and its 30 ps setup uncertainty, and whose
  frozen items the sign-off command checks against the frozen base layout.

All rounds together add, resize or move at most 4 % of the counted
instances, and the SLVT share stays at or below 32 %. The counted instances
are all components of the frozen database except fill, tap and decap cells,
so the 12 macros count. An instance is changed when it is added or removed,
or when it keeps its name and takes another master (Vt swaps included),
location or orientation. Each changed instance counts once over all rounds,
also where a later round undoes the change. The SLVT share is taken over the
standard cells of the last round. ``make eco-change`` measures both and fails
over either limit.

13.2 ECO results
----------------

Round 1 timed the frozen layout R7 at 1.000 ns and found no setup, hold or
electrical violation, so it changed no cell (runs/eco.rst). The ECO revision
is therefore the frozen layout, signed off at 1.000 ns. The following table
gives its measured change against the limits.

======================================  ======================  ========
Figure                                  Measured                Limit
======================================  ======================  ========
Instances changed, all rounds           0 of 29,511 (0.0 %)     4 %
SLVT share of cells                     7.3 %                   32 %
Setup slack at SS, 1.000 ns (sign-off)  +22.2 ps                >= 0
Hold slack at FF (sign-off)             +5.2 ps                 >= 0
======================================  ======================  ========

The block is flat, so its own sign-off run gives the flat timing of the whole
design, and no separate check across a hierarchy is needed.

13.3 The 1.1 GHz grade
----------------------

The grade follows the rules of section 13.1 with its own configuration
(weidenbach_cmp_1100), whose limits differ from the base only in the
clk_core period of 0.909 ns and its 27.27 ps setup uncertainty. Its rounds
may also tune the clock tree, by useful skew on the lane register banks where
the next stage has the slack and hold at FF allows it, and clone gates that
drive wide fan-outs. They add no flops and no timing exception, and leave
the ports, pins, pin order, outline and the V7 to M9 mesh as they are. All
rounds together change at most 25 % of the counted instances, counted as in
section 13.1 with Vt swaps, resizes, additions and moves given apart, and
the SLVT share stays at or below 32 %.

By the path-group run at 1.000 ns (runs/paths.rst, W1), the lane multiply
stage and the opacity and mode fan-outs into it miss by about 30 to 70 ps at
0.909 ns, and every other group of that run keeps over 140 ps. Timed at
0.909 ns itself (W2), 14 groups fail, all between lane registers of stages E2
to E8. The rounds, their causes and their results are recorded in
runs/paths.rst and runs/eco.rst.

13.4 Spare cells and the metal-only revision
--------------------------------------------

After release 1.1 the tapeout database gains spare cells, placed by a stage
of their own on free sites of the routed base, so that a fix found after the
base layers are released can be made in the metal and via layers alone. The
stage moves, resizes and removes no cell of the signed-off layout, and the
1.0 GHz revision and the grade start from its database with their rounds
unchanged. The modules, their grid and their tie-off are given in the
Weidenbach-CMP Floorplan, Section 8, and the spares are counted apart from
the 53 % utilization.

The metal-only revision (weidenbach_cmp_metal) is the 1.0 GHz revision
changed in metal and via layers up to M7. Every cell of its start database
keeps its master and place, fill included (base_layers), and ports, pins,
outline and the M8/M9 mesh stay. Its first round is a qualification patch
that keeps the function, a spare inverter pair taken into one net, signed off
in full. The steps of a real fix are given in the Weidenbach-CMP Integration
Notes, Section 9.

14 Sizing
=========

BLEND_CHANNELS sets how many lanes have full blend math. It takes the values 6
to 8, with 8 as the default. The channels at or above it (white is channel 6,
varnish channel 7) only paint or knock out, at the same latency and
throughput. The value is set after the first synthesis to come nearest 50,000
cells, before the outline is fixed, because a change of one blend lane moves
utilization by more than two points (see the Weidenbach-CMP Design Review,
R7). The first synthesis gave 22,364, 24,290 and 26,444 cells at 6, 7 and 8,
so BLEND_CHANNELS is 8, with every channel blending (runs/synthesis.rst).
The six-lane derivative of section 18 is built with 6.

15 RTL freeze
=============

The RTL is frozen at commit d6a077e, the last commit that changed rtl/, after
the whole sign-off run F2 passed on the routed design (runs/signoff.rst). The
die is then 188.78 x 134.73 um and the core 184.46 x 130.41 um. A later change
of the RTL needs a reason from a sign-off report, a review or a failing test,
and the ECO revision changes no RTL.

16 Netlist freeze
=================

The base netlist is frozen at commit d910229, from which ``make`` builds the
frozen base database (layout R7) bit for bit (runs/signoff.rst, run F6). From
then on the RTL, the netlist function, the floorplan, the macros, the pins,
the power grid and the clock tree of the base stay as they are, and the
1.0 GHz revision is made only by ECO rounds on that database.

17 Revision C
=============

Revision C (configuration weidenbach_cmp_revc, cell weidenbach_cmp) is the
next tapeout of the 1.0 GHz part, an all-layer revision that replaces
revision B in revision A's slot. It has the function of revision B, drives
each of the twenty macro clock pins through a clock gate opened by that
port's enable, and reads ID 32'h5743_0200 (Weidenbach-CMP Interface
Specification, Section 9.2). Ports, register map, pipeline, latency,
throughput, timing targets and revision B's overprint rule are unchanged.
It is synthesized and laid out anew rather than made by ECO rounds on the
frozen database, which fixes only the slot that it must fit (section 17.5).

17.1 Power goal
---------------

Revision A's 1.0 GHz part takes 130.49 mW at TT on the workload (runs F13
and F21), of which 123.42 mW is in the twelve macros. The macro views charge
1.345 pJ on every edge of every clock pin (the table's clk and the plane's
rclk and wclk) whatever the enables, so the clock pins take 53.80 mW beside
the 68.00 mW assumed for the arrays. On the workload a tint table is enabled
in 0.34 to 2.57 % of the cycles, the planes' shared read port in 49.76 % and
a plane's write port in 41.50 to 45.41 % (Verilator count on revision A's
RTL, runs/revision_c.rst, section 1.3). The following table derives the
power of a block whose macro clocks run only in enabled cycles (section 1.4
of the same record).

====================================  ==========
Item                                  Power (mW)
====================================  ==========
Revision A at 1.000 ns, F21               130.49
Clock-pin power removed by the gates      -33.68
Twenty gates                               +0.02
Twenty buffers behind them                 +0.13
Revision C, predicted                      96.97
====================================  ==========

The goal is at most 110 mW at TT on the workload, 15.7 % below revision A.
Revision C's sign-off run RS5 gives 96.85 mW, with 20.19 mW on the macro
clock pins. The power table of runs/revision_c.rst (section 4) sets
revision C beside revisions A and B by sign-off's groups (internal,
switching, leakage, clock, sequential, combinational, macro). The split of
the macro group into arrays, clock pins and data pins is computed from
sign-off's instance report (``make revision-c-macro-power-c``) and is an
estimate on the typical-only views.

17.2 Macro clock gates
----------------------

Each macro clock pin is driven by one ICGx1_ASAP7_75t_L behind
cmp_macro_clock_gate, inside cmp_table_ram or cmp_plane_ram. The gates and
their enables are given in the following table.

==============  =====  ======================================================
Pin             Gates  Enable
==============  =====  ======================================================
Tint table clk  4      The table's enable (ce_in), a pixel's read or a
                       command's read or write
Plane rclk      8      The read enable (ren_in), which the eight planes share
Plane wclk      8      The plane's write enable (wen_in)
==============  =====  ======================================================

Each gate's enable is the enable that its macro samples, so no read or
write loses its edge and no cycle without one gets an edge. The eight planes
share one read enable but keep one read gate each, twenty gates in all. A
gate may open on a superset formed from earlier terms where a table enable
comes too late for it, but none
was needed. At placement every macro gate's enable met 1.000 ns with 227 to
387 ps of slack under ideal clocks (the table gates 229 to 252 ps), more
than the lead of the gate's clock in section 17.4.

Revision C's synthesis, with revision A's script and settings, gives 26,450
cells, 6,771 registers and 104 clock gates (84 register gates and 20 macro
gates).

17.3 Scan and resets
--------------------

ENA of each macro gate is the macro's enable AND NOT scan_en, and SE is
tied low. In shift every macro gate stays closed, so the macros take no
clock edge and the shifted values at their inputs write no array. In
capture scan_en is low and the functional enables clock the macros as in
functional mode. The register clock gates keep the form of section 11,
with SE on scan_en. After either reset every gate output is known.

17.4 Clock tree
---------------

Revision A clocks the tint tables about 100 ps and the planes about 15 ps
ahead of the register mean at SS. The tables take the pixel port's data and
enable with an input delay of 0, and hold at FF on those inputs needs the
lead. Revision C keeps both leads.

While the tree is built, the clock pin of each macro gate is held off it, so
that the tree builder neither balances the gate with the registers nor
builds below it. The base's hook-up of macro clock pins, which feeds them
from ungated nets only, gets a branch for gated pins. A leaf buffer
(BUFx8 or BUFx12) is placed beside the macro pin, behind the gate, because a
gate alone cannot drive a macro clock pin within the 60 ps slew limit. The
gate's clock pin is fed from the ungated tree net that brings the macro pin
nearest to the register mean less the lead, and a net is taken only if it
arrives at least a buffer stage and a gate stage (30 ps) before that
target. Gate and buffer therefore stand ahead of the lead, and the gate's
clock arrives about 180 ps before the register mean on the tables at SS.

``make revision-c-clock-report`` lists every macro clock pin and macro gate
with its lead beside the register sinks, at each corner and in both modes.

17.5 Outline
------------

Revision C is laid out anew from its own synthesis, with no cell of an
earlier layout. The base's rule sizes the die from the netlist's cell area
and rounds it to sites and rows. The die stays 188.784 x 134.73 um only
while that area lies in a window of about 7 um2, and the macro gates and
their scan_en terms alone add more than 3.4 um2. A die sized again would
move by a site or a row, and with it the keep-out, macros, pins and straps.

The die, the core (184.464 x 130.41 um) and the pin shapes are therefore
read from the released base database, the base's spare-stage database. The
floorplan stage compares the die, the core, the 1,834 rows, the 432 pin
shapes and the 908 grid shapes on M7, V7, M8, V8 and M9 with the base's and
stops on any difference. ``make revision-c-floorplan-case`` widens the core
by one site and sees the stage stop with "floorplan: die differs from the
slot's". The macros stand where the base's floorplan script puts them in
that core. Utilization is then a measured figure, 53.0 % at placement.
Spares are placed by the spare stage with the bars of the Weidenbach-CMP
Floorplan, Section 8.

17.6 Timing closure
-------------------

clk_core is 1.000 ns from the first placement on. There is no 960 MHz
database and no timing ECO, so no change budget applies. Every other target
is that of the 1.0 GHz revision in section 2. After the spare stage a repair
round, as on the portrait derivative, writes the final layout. It keeps
4 ps of hold at FF on the paths from the input ports, because the router's
timer and sign-off count the port budgets from different reference
registers, about 2 ps apart. On layout run RC1 the router read hold at FF
1.9 ps above zero where sign-off found a path from scan_in[3] 0.1 ps short.

17.7 Checks
-----------

The checks of revision C hold it to revision B and to the gates' rules as
follows.

* A register-by-register proof of revision C's synthesized netlist against
  revision B's, with the macros compared at their pins, passes only when
  exactly the 23 listed points differ. These are read data bits 0, 8 and 9
  of the ID and the twenty macro clock pins.
* A proof for each of the 20 macro gates shows that, with scan_en low, the
  macro's enable implies the gate's, and that with scan_en high the gate's
  enable is low. Both enables are formed in the same cycle, so no induction
  from reset is needed, and the proof fails if a gate's enable reads a
  register that the macro's enable does not.
* The bench is revision B's with the ID changed and a check of every macro
  clock pin, made in the bench's own models of the two macros. It fails on
  a cycle with the macro's enable high (scan_en low) and no rising edge at
  the pin, and on a cycle with that enable low and an edge. It runs on the
  RTL and on the final netlist.
* The scan shift test on the final netlist fails on any rising edge at a
  macro clock pin during shift.

The runs and their failing cases are listed in the Weidenbach-CMP Design
Review, Section 2.

18 Six-lane derivative
======================

The six-lane derivative (configuration weidenbach_cmp_six, cell
weidenbach_cmp_six in every view) is the 1.0 GHz part of revision C built
with BLEND_CHANNELS 6. Channels 6 (white) and 7 (varnish) only paint or knock
out, and its ID names the six-lane block with revision C's function
(Weidenbach-CMP Interface Specification, Section 9.3). Ports, pins by edge,
register map, timing targets, latency and throughput are those of
revision C. The derivative is synthesized and laid out anew, in an outline
of its own that is smaller than the base's.

18.1 Sources and netlist
------------------------

The sources are revision C's RTL with the derivative's RTL patch
(eco/six/rtl.patch), which renames the top module weidenbach_cmp_six, sets
the default of BLEND_CHANNELS to 6 and changes the ID. A paint-only lane
keeps no multiplier. It carries s from its E2 register through five delay
registers (tint3 to tint7) to the result register at E8, so it writes at E9
as a blending lane does. The decoder drops the E1 copies of mode, opacity and
slot for lanes 6 and 7, which only the blend stages read.

The base's make rules pass BLEND_CHANNELS = 8 to synthesis, which would
override the new default. The derivative's rules pass BLEND_CHANNELS = 6 and
the top module to synthesis and to the equivalence reference, and the
synthesis step then runs a lane check (scripts/check_lanes.py). The check
stops on a netlist in which lane 6 or 7 holds blend registers, or whose
register count lies more than 2 % from the 6,223 registers of trial
synthesis S6. The derivative's netlist has 6,235 registers and 22,319
cells, against 26,438 cells for revision C.

18.2 Outline
------------

The outline follows the 53 % rule of the Weidenbach-CMP Floorplan,
Section 1, on the derivative's own scan-inserted netlist. The keep-out keeps
its shares of the die and so moves west with the die's width. The following
table sets the result beside the base's.

===============================  ==================  ====================
Figure                           Base                Six-lane derivative
===============================  ==================  ====================
Die                              188.78 x 134.73 um  183.816 x 131.220 um
Die area                         25,435 um2          24,120.3 um2
Aspect, east-west                1.4012:1            1.4008:1
Keep-out, west edge              107.27 um           104.29 um
Table channel                    17.28 um, 320       16.524 um, 306 sites
                                 sites
Table row's halo ends at         104.79 um           103.28 um
Utilization at placement         53.0 %              53.1 %
===============================  ==================  ====================

With the base's channels of 17.28 um the table row's halo would end at
104.79 um, 0.50 um inside the keep-out. The two table channels are therefore
narrowed, each by the same number of sites, to 306 sites (16.524 um). They
keep 14.38 um of rows inside the halos, above the tap rule, and end the
halo 1.008 um west of the keep-out, above the clearance of 1 um that the
floorplan stage holds. The widths that were considered and the trials that
decided between them are given in the Weidenbach-CMP Floorplan, Section 10.
The die did not grow for the macros, and utilization stays that of the
53 % rule.

18.3 Floorplan
--------------

The arrangement is the base's (Weidenbach-CMP Floorplan, Section 2). The
tint tables stand along the south-west as two face-to-face pairs. The planes
stand east of the keep-out as a face-to-face pair of columns of three, which
share the channel of the plane controller, and a column of two that faces
the flush strip. Lanes 0 to 5 lie in bands north of the tables, and the
paint-only lanes 6 and 7, which are small, are placed by the placer beside
the plane controller.

Between the end of the table row's halo and the west plane column, a strip
13.0 um wide is left beside the keep-out. It is under the tap rule, so its
181 row pieces are removed with their taps (flow/six/trim_rows.tcl), as the
base removes the pieces beside the keep-out, and placement blockages take
their place. The strip stays free for the buses that pass the keep-out.

The middle and east plane columns stand 0.216 um west of where the base's
flush strip of 15.12 um would put them, so that their pin edges keep the
base's phase on the M5 track grid (Weidenbach-CMP Floorplan, Section 10).

The floorplan stage stops on any of the following.

* An outline off 1.4:1 by more than 0.5 %
* A macro or halo that meets the keep-out
* A table row whose halo ends less than 1 um west of the keep-out
* A table or plane channel with less than 14 um of rows
* A row piece under 14 um after the trimming

``make six-floorplan-cases`` runs four of these stops, on an aspect of
1.45, on channels of 312 and of 280 sites and with the trimming off
(Weidenbach-CMP Design Review, Section 3, L2). Utilization is held at 53 %
within 1.5 points by the derivative's own floorplan check on the placed
design (``make six-check-floorplan``).

18.4 Clock leads
----------------

The derivative keeps revision C's macro clock gates and leaf buffers
(section 17.2) and revision A's leads: the tint tables 100 ps and the planes
15 ps ahead of the register mean at SS (section 17.4). Revision C's tree
stage alone left its plane leads between 9.7 and 63.5 ps.

A lead step (flow/six/leads.tcl) therefore follows the tree stage. For each
macro gate it chooses the feed by arrival among the tree nets within 120 um,
with the leaf buffer in several sizes. A gate that still arrives early gets
a delay cell ahead of it. One delay stage adds 23 ps or more at SS, more
than the window of 10 ps, so each number of stages is tried with every
buffer size. The step then repairs the design, and it stops before routing
if any of the 20 macro clock pins is more than 10 ps off its lead. The
tree stage writes a lead report (build/six/flow/reports/4_cts_leads.rpt),
and ``make six-clock-report`` lists every macro clock pin and macro gate
with its lead at sign-off.

18.5 Spare cells
----------------

The spare stage places the base's module (Weidenbach-CMP Floorplan,
Section 8) on a grid of the derivative's own, 16 um by 19 um from
(9.0, 12.66) um, chosen on its routed layout as the base's was. The grid
puts a column into each table channel, into the strip beside the keep-out
(south and north of its blockages), into the shared plane channel and into
the flush strip. The spare plan's bars apply, every standard cell of the
logic within 16 um of the nearest complete module and 95 % of them within
12 um, on the spare stage's database (``make six-spare-check``). Spares are
counted apart from the 53 % utilization.

18.6 Checks
-----------

The bench is revision C's with the derivative's bench patch
(eco/six/tb.patch). The patch renames the module under test, gives the
bench's model a lane count of its own (6), which it does not take from the
design, and sets the ID. It adds the directed test paint_only, in which
channels 6 and 7 are painted in every blend mode 0 to 4 with the opacities
0, 1, 32768, 65534 and 65535 over a nonzero d, and must write s, while lanes
0 to 5 blend as before. The checks are given in the following table.

=====================================  ============================  ===========================================
Check                                  Run                           Fails on
=====================================  ============================  ===========================================
Lane count of the netlist              lane check of six-synth;      blend registers in lane 6 or 7, registers
                                       six-synth-case                more than 2 % from 6,223
Paint-only result                      test=paint_only;              a paint-only channel that blends, a
                                       six-paint-case                blending lane whose result changes
ID and reset                           the bench's ID check;         an ID other than the derivative's, an
                                       six-xprop, six-xprop-netlist  unknown read-back after the four-state
                                                                     reset
Proof against revision C               six-difference;               a register outside the three lists that
                                       six-difference-cases          differs, a listed register that is equal
Flush buffer invariant                 six-flush-invariant;          reserved entries that do not form one run
                                       six-flush-invariant-case      from the head
Floorplan                              six-floorplan-cases           the stops of section 18.3
Clock leads                            tree stage; six-clock-report  a macro clock pin more than 10 ps off its
                                                                     lead
=====================================  ============================  ===========================================

The proof compares the derivative's synthesized netlist with revision C's,
register by register, with the macros compared at their pins. It passes
only when exactly the registers of three lists (eco/six) differ. The first
holds the 37 registers of both sides whose next state differs, the 32
result registers of lanes 6 and 7 and read data bits 16, 18, 20, 21 and 22,
since the two IDs differ by 32'h0075_0000. The second holds the 738
registers only in revision C, the 696 blend registers of lanes 6 and 7 and
the 42 decoder registers of section 18.1. The third holds the 160 delay
registers only in the derivative. Every other register and every macro pin
must prove equal. Read data bits 8 and 9, which differed between revisions
B and C, are equal here and must not be listed.

The flush invariant holds that the reserved entries of the output buffer
always form one unbroken run in ring order, from the head to the entry just
before that of the next read. It is proved by induction from reset, and the
proof must fail on a copy that releases the entry after the head. The
findings behind these checks and their failing cases are listed in the
Weidenbach-CMP Design Review, Section 3.

18.7 Targets
------------

The derivative is held to revision C's targets except for its outline and
slot. The following table gives the targets that are its own.

======================================  =============================================================
Target                                  Value
======================================  =============================================================
Outline                                 rectangle, 1.4:1 east-west within 0.5 %, by the 53 % rule
Die area                                at most 24,400 um2
Utilization                             53 % within 1.5 points at placement, by its own floorplan check
Power on the workload, TT               at most 110 mW
Frozen items, change budget             none, the layout is its own
======================================  =============================================================

clk_core is 1.000 ns from the first placement on, and every other target is
revision C's (section 17.6). The measured power and timing are kept in the
derivative's run records.
