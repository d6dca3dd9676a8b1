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

Two revisions are delivered. The base revision signs off at 960 MHz. The ECO
revision is the same design raised to 1.0 GHz by timing ECO on the routed base
database, with all other targets unchanged.

2 Clocks and resets
===================

The chip must provide the clocks in the following table. The two clocks are
asynchronous to each other, and the block needs no phase relation between
them.

========  ============================================  ===================
Clock     Functional                                    Scan shift
========  ============================================  ===================
clk_core  960 MHz (base revision), 1.0 GHz (ECO)        100 MHz
clk_reg   100 MHz                                       100 MHz
========  ============================================  ===================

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
* After a core reset it sends the interrupted tile again from its start.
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
allow for.

6 Hand-off views
================

``make handoff`` builds the views in the following table from the signed-off
database and gathers them in build/handoff. The base revision's views exist
now, and the ECO revision's follow it.

==========  ====================================================================
View        Content
==========  ====================================================================
GDS         Layout of the block
LEF         Abstract of the block with its pins and obstructions
Liberty     Timing model at SS, TT and FF, each written in its own session
Netlist     Routed Verilog netlist with the scan chains stitched
SPEF        Extracted parasitics of the routed block
SDC         Constraints for the func and shift modes, with the port budgets of
            the Weidenbach-CMP Interface Specification, Ports
==========  ====================================================================

The Liberty views of the macros are typical only, so the timing of the paths
that start or end at a macro is an estimate.

7 Power
=======

The supply pins of the block are the full-length M9 straps of the mesh. For IR-drop analysis
the macros are counted at 5 mW for each of the eight planes and 7 mW for each
of the four tables, 68 mW in all, and the cells' power comes from the activity
of the workload run, recorded in runs/. The static IR drop inside the block is
at most 3 % on each rail. The drop in the chip grid down to the supply pins of
the block adds to it, so the chip budget must leave that share to the block.