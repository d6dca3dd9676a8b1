========================================
Weidenbach-CMP Interface Specification
========================================

1 Ports
=======

Weidenbach-CMP (top module weidenbach_cmp, parameter BLEND_CHANNELS from 6 to
8, default 8) takes source pixels from the rasterizer on a 168-bit valid/ready
stream, composites them into eight tile planes and sends each finished 32 x 16
tile to the screening block on a 128-bit valid/ready stream. A register port
on its own clock loads the tint tables and controls the block. All synchronous
ports are sampled or launched on the rising edge of its clock. The six-lane
derivative (top module weidenbach_cmp_six, section 9.3) has the same ports.

The ports are listed in the following table. The budget is the share of the
clock period taken outside the block, counted from the mean clock arrival at
the block's registers. The scan budgets apply in shift mode, where both clocks
run at 100 MHz.

=============  ====  =====  ==========  =====  ================================
Port           Dir   Width  Clock       Edge   Budget
=============  ====  =====  ==========  =====  ================================
clk_core       in    1      -           south  -
rst_core_n     in    1      async       south  asynchronous, active low
clk_reg        in    1      -           north  -
rst_reg_n      in    1      async       north  asynchronous, active low
pix_valid      in    1      clk_core    west   40 %
pix_data       in    168    clk_core    west   40 %
pix_last       in    1      clk_core    west   40 %
pix_ready      out   1      clk_core    west   40 %
tile_valid     out   1      clk_core    east   50 %
tile_data      out   128    clk_core    east   50 %
tile_last      out   1      clk_core    east   50 %
tile_ready     in    1      clk_core    east   50 %
reg_req        in    1      clk_reg     north  40 %
reg_write      in    1      clk_reg     north  40 %
reg_addr       in    6      clk_reg     north  40 %
reg_wdata      in    32     clk_reg     north  40 %
reg_ack        out   1      clk_reg     north  40 %
reg_rdata      out   32     clk_reg     north  40 %
scan_en        in    1      -           south  40 % in shift, 0 in functional mode
scan_in        in    9      see below   south  40 % in shift
scan_out       out   9      see below   south  40 % in shift
=============  ====  =====  ==========  =====  ================================

Scan chains 0 to 7 (scan_in[7:0], scan_out[7:0]) shift on clk_core and chain 8
on clk_reg. Each chain inverts from one flop to the next. scan_out is tied low
in the RTL and is connected when the flow stitches the chains.

2 Pixel input
=============

2.1 Pixel word
--------------

The fields of pix_data are given in the following table.

==========  ============================================================
Bits        Field
==========  ============================================================
127:0       Tint of channel c (0 to 7) in bits 16c+15:16c
143:128     Opacity a
146:144     Blend mode (section 3.3)
154:147     Paint mask, bit 147+c for channel c (section 2.3)
158:155     Colour control cc (section 2.2)
167:159     Tile address y*32 + x, 0 to 511 (x from 0 to 31, y from 0 to 15)
==========  ============================================================

The channels are numbered 0 to 7 in the order of the planes. Channels 6 and 7
carry white and varnish.

2.2 Colour control
------------------

The colour control holds both the spot conversion and the overprint state of
the object, as cc = 3 x conversion + overprint state. Conversion 0 means none,
and conversion 1 to 4 selects tint table 0 to 3. Overprint state 0 is
overprint off, 1 is overprint on with OPM 0, and 2 is overprint on with the
nonzero overprint mode (OPM 1). The 16 codes are listed in the following
table.

====  ==========  =========  ============================
cc    Conversion  Table      Overprint state
====  ==========  =========  ============================
0     0           none       0, off
1     0           none       1, on, OPM 0
2     0           none       2, on, OPM 1
3     1           0          0, off
4     1           0          1, on, OPM 0
5     1           0          2, on, OPM 1
6     2           1          0, off
7     2           1          1, on, OPM 0
8     2           1          2, on, OPM 1
9     3           2          0, off
10    3           2          1, on, OPM 0
11    3           2          2, on, OPM 1
12    4           3          0, off
13    4           3          1, on, OPM 0
14    4           3          2, on, OPM 1
15    reserved    none       0, off
====  ==========  =========  ============================

A pixel with cc 15 or with a reserved blend mode (5 to 7) is processed as
Normal, with no conversion and overprint state 0, even when only one of the
two fields is reserved. Its own tints, opacity and paint mask are used as
sent. Each such accepted pixel sets STATUS.CODE_ERROR.

2.3 Paint mask
--------------

Bit c of the paint mask names channel c. For an object without conversion
(conversion 0), bit c is set when the object names channel c. For a converted
spot (conversion 1 to 4), bit c is set for each device channel that the spot's
conversion paints, that is for each separation that the rasterizer takes from
the tint table for that spot. A converted spot sent with mask 0 names no
channel and is knocked out or left untouched everywhere.

2.4 Handshake and tiles
-----------------------

A pixel is transferred at a rising clk_core edge at which pix_valid and
pix_ready are both high, and pix_data and pix_last are sampled at that edge.
pix_ready comes from a register and does not depend on pix_valid in the same
cycle. The block places no rule on pix_valid or pix_data in cycles without a
transfer.

pix_ready is high except in the following cases, in which it is low.

* From the cycle after a pixel with pix_last is accepted until the tile's last
  plane word has been cleared (section 4)
* While the planes are cleared after a core reset (the 128 cycles that follow
  the third clk_core edge after rst_core_n rises, with STATUS.CLEARING high)
* While CTRL.ENABLE is 0
* During a core reset
* For exactly one cycle for each tint-table command (section 5.4)

A tile is the sequence of pixels accepted from the first pixel after the end
of the previous tile (or after a core reset) up to and including the pixel
with pix_last. It holds at least one pixel, its pixels may come in any address
order, and an address may occur many times within the rule of section 7.2.
Each tile starts from planes that hold zero in all channels. A tile with
nothing painted is sent as one pixel with pix_last whose action is untouched
in all channels (overprint state 1 or 2 with paint mask 0), and it is sent out
as 512 beats of zero.

3 Compositing
=============

3.1 Source tint
---------------

For each channel c, the source tint s of the pixel is combined with the
current value d of the plane at the tile address of the pixel. d is the value
left by the latest earlier pixel of the tile that wrote the address, or 0.
For an object without conversion, s is the tint that the pixel carries for
channel c. For a converted spot, s of channel c is bits 16c+15:16c of the
128-bit entry of the selected table at address pix_data[15:8] (bits 15:8 of
the tint of channel 0). The other tint bits are then unused.

3.2 Action
----------

Each channel is painted, knocked out (written with 0) or left untouched (not
written), as the overprint state and the paint mask bit of the channel decide.
The rule is given in the following table, where s is the source tint of
section 3.1 (the converted one for a converted spot).

===============  =========  ========================================
Overprint state  Mask bit   Action
===============  =========  ========================================
0                1          paint
0                0          knock out
1                1          paint
1                0          untouched
2                1          paint, or untouched where s = 0
2                0          untouched
===============  =========  ========================================

Painting writes the result r of section 3.3 to the plane of the channel at the
address of the pixel. The table is that of revision A. Revision B changes the
row of overprint state 2 for converted spots, and revision C keeps that change
(section 9). On revision A a converted spot with overprint on gets PDF's
result, in which every separation of the conversion is painted, a zero tint
included, only when it is sent with overprint state 1.

3.3 Arithmetic
--------------

Tints and opacity are unsigned 16-bit fractions of 65535. The product of two
fractions is rounded to the nearest value and is computed exactly as follows.

.. code-block:: text

   t         = x * y + 32768
   mul(x, y) = (t + (t >> 16)) >> 16

t fits in 32 bits, and mul(x, y) equals round(x * y / 65535) for all pairs of
16-bit values. The blend result B of a channel depends on the blend mode, as
given in the following table.

====  ========  =========================
Mode  Name      B
====  ========  =========================
0     Normal    s
1     Multiply  s + d - mul(s, d)
2     Screen    mul(s, d)
3     Darken    max(s, d)
4     Lighten   min(s, d)
5-7   reserved  processed as Normal
====  ========  =========================

The result of a channel below BLEND_CHANNELS applies the opacity a to B.
BLEND_CHANNELS is 8 in revisions A to C, so every channel blends there. It is
6 in the six-lane derivative (section 9.3), whose channels 6 and 7 are paint
only.

.. code-block:: text

   r = d + mul(a, B - d)    when B >= d
   r = d - mul(a, d - B)    when B < d

A channel at or above BLEND_CHANNELS is paint only. Where it is painted, its
result is r = s for every blend mode, the reserved ones included, and for
every opacity from 0 to 65535, whatever the value of d. Its action follows
section 3.2 like any other channel, so it is knocked out or left untouched
exactly where a blending channel would be, and it is written in the same
cycle. All values written are 16 bits wide. The Multiply result never
exceeds 65535, and the r of a blending channel always lies between d and B.

4 Tile output
=============

After the pixel with pix_last is accepted, the block sends the tile as 512
beats, one pixel per beat, in tile address order 0 to 511. Beat n carries the
pixel at address n (x = n mod 32, y = n div 32), with channel c in
tile_data[16c+15:16c], and tile_last is high on beat 511 only. A channel that
no pixel of the tile wrote reads 0. Each plane word is cleared after it has
been read for the stream, and pix_ready rises once the last word is cleared,
possibly while beats of the tile are still being sent.

A beat is transferred at a rising clk_core edge at which tile_valid and
tile_ready are both high. tile_valid does not depend on tile_ready in the same
cycle. Once tile_valid is high, tile_valid, tile_data and tile_last hold their
values until the beat is transferred, unless a core reset drops the tile
(section 6). Between beats of a tile, tile_valid may be low only before edge
L + 13, where L is the edge that accepts the tile's last pixel, or when a core
reset drops the tile. tile_ready may be low for any number of cycles, and no
beat is lost. Tiles leave in the order in which their pix_last pixels were
accepted, and the beats of two tiles never interleave. tile_data and tile_last
have no meaning while tile_valid is low.

5 Register port
===============

5.1 Protocol
------------

The register port is a four-phase request and acknowledge port on clk_reg.
reg_addr is a word index. The phases of an access are the following.

1. With reg_ack low, the host drives reg_write, reg_addr and reg_wdata and
   raises reg_req. It keeps all four stable until it sees reg_ack high.
2. The block raises reg_ack when the access is complete. For a read, reg_rdata
   is valid while reg_ack is high.
3. The host lowers reg_req.
4. The block lowers reg_ack at the first clk_reg edge that samples reg_req
   low. The host may start the next access once it sees reg_ack low.

The block runs one access at a time, in the order the host issues them. An
access to a reg-side register completes in clk_reg alone, within 8 clk_reg
cycles of the edge that samples reg_req high. An access to a core-side
register is executed as a command in the clk_core domain and completes within
32 clk_reg cycles while the core is out of reset. An access that waits through
a core reset completes within 32 clk_reg cycles after rst_core_n rises. When
reg_ack rises for a core-side write, the command has taken effect in the core.
reg_rdata has no meaning while reg_ack is low or after a write.

5.2 Register map
----------------

The registers are listed in the following table. Core-side registers are
accessed through a command to the clk_core domain. Addresses not listed read
0, ignore writes and are acknowledged normally, in clk_reg alone.

======  ============  ================  =====  ==================================
Addr    Name          Access            Side   Reset
======  ============  ================  =====  ==================================
0x00    ID            RO                reg    constant 32'h5743_0100
0x01    CTRL          RW                core   0 after a core reset
0x02    STATUS        RO, bit 0 W1C     core   0 after a core reset
0x04    TABLE_SEL     RW                reg    not reset
0x08    TABLE_DATA0   RW                reg    not reset
0x09    TABLE_DATA1   RW                reg    not reset
0x0A    TABLE_DATA2   RW                reg    not reset
0x0B    TABLE_DATA3   RW                reg    not reset
0x0C    TABLE_CMD     WO, reads 0       core   -
======  ============  ================  =====  ==================================

A read of TABLE_CMD returns 0 and completes in clk_reg alone. Writes to ID are
ignored. The reset value of ID is that of revision A. The values of the later
revisions and of the six-lane derivative are given in section 9.

5.3 Fields
----------

The fields of each register are given in the following table. Bits not listed
read 0 and ignore writes.

=============  =====  ==========  ===========================================================
Register       Bits   Name        Function
=============  =====  ==========  ===========================================================
CTRL           0      ENABLE      1 lets pix_ready rise, 0 holds it low
STATUS         0      CODE_ERROR  Sticky, set by an accepted pixel with a reserved mode or
                                  cc 15, cleared by writing 1
STATUS         1      CLEARING    Read only, high while the planes are cleared after a core
                                  reset
TABLE_SEL      9:8    TABLE       Tint table 0 to 3
TABLE_SEL      7:0    ENTRY       Entry 0 to 255
TABLE_DATAk    31:0   DATA        Entry bits 32k+31:32k, that is channel 2k in bits 15:0 and
                                  channel 2k+1 in bits 31:16
TABLE_CMD      31:0   CMD         1 writes the entry, 2 reads the entry (section 5.4)
=============  =====  ==========  ===========================================================

5.4 Commands
------------

A write of CTRL sets ENABLE from reg_wdata[0]. A read of CTRL or STATUS
returns the values at the time the core executes the read. A write of STATUS
with bit 0 set clears CODE_ERROR, and bit 1 is ignored.

A write of 1 to TABLE_CMD writes the 128 bits held in TABLE_DATA3 to
TABLE_DATA0 into the entry of the table that TABLE_SEL names. A write of 2
reads that entry into TABLE_DATA0 to TABLE_DATA3, which hold it when reg_ack
rises. Each of these two commands takes exactly one pixel cycle, in which
pix_ready is low and the table port serves the command. A write of any other
value to TABLE_CMD has no effect and takes no pixel cycle. Each command can be
repeated with the same result.

The tint tables are not reset. They must be loaded through these commands
before CTRL.ENABLE is set, and they keep their contents through all resets.

6 Resets
========

Each reset pin is asynchronous and active low. The minimum low times are given
in the following table.

==========  =========================  ============================================================
Pin         Minimum low time           Additional rule
==========  =========================  ============================================================
rst_core_n  64 clk_core cycles         When both domains are reset (power-up included), rst_core_n
                                       stays low until at least 5 clk_reg cycles after rst_reg_n
                                       falls
rst_reg_n   4 clk_reg cycles           -
==========  =========================  ============================================================

pix_ready and tile_valid are low from the third clk_core edge after rst_core_n
falls at the latest, and reg_ack from the third clk_reg edge after rst_reg_n
falls. They stay low until the logic behind them has left reset, so no
transfer is accepted while that logic is in reset. The first transfer may be
offered in the first cycle after a reset ends. A pixel waits for pix_ready,
and a register access is accepted once the synchronized reset has released the
logic.

The effect of a reset of one domain alone is given in the following table.

=================================  =============================================  ======================================
Item                               Core reset alone                               Register reset alone
=================================  =============================================  ======================================
Pixel pipeline and open tile       Dropped, the rasterizer resends the tile       Unaffected
Tile being sent                    Dropped, tile_valid low, the rasterizer        Unaffected
                                   resends the tile
Planes                             Cleared (128 cycles), then pix_ready follows   Unaffected
                                   CTRL.ENABLE
CTRL.ENABLE, STATUS.CODE_ERROR     0                                              Unaffected
Tint tables                        Keep their contents                            Keep their contents
TABLE_SEL, TABLE_DATA0 to 3        Keep their values                              Keep their values
Reg-side access in progress        Completes normally                             Abandoned, the host restarts it
Core-side access in progress       Waits and completes after the reset, with the  Abandoned, the host restarts it
                                   exception of section 7.7
=================================  =============================================  ======================================

A core-side command that the core had executed, but whose acknowledge had not
yet reached the register side, is executed again after a core reset. A
core-side access abandoned by a register reset may or may not have been
executed. Both cases are harmless because each command is idempotent, and the
register side starts no new command until the core has finished the abandoned
handshake. An access counts as abandoned when the host has not seen its
reg_ack high.

When both domains are reset, the effects of both columns apply, and the
ordering rule makes sure that no command from before the reset is executed.
After power-up the tint tables, TABLE_SEL and TABLE_DATA0 to 3 hold unknown
values until they are written.

7 Ordering rules
================

7.1 Tint-table command and pixels
---------------------------------

A tint-table command takes one cycle of the pixel input, the command's cycle,
in which pix_ready is low and the table port serves the command. A pixel
accepted at an edge before the command's cycle uses the old table entry, and a
pixel accepted after it uses the new one. The command's cycle is seen at the
port as a single cycle with pix_ready low, unless pix_ready is low for another
reason. Any pixel accepted after reg_ack rises for the TABLE_CMD write uses
the new entry.

7.2 Pixels at one address
-------------------------

The rasterizer never returns to a tile address within eight accepted pixels,
so the next pixel at an address is at least the ninth accepted pixel after the
previous one. Only the same address is bound by this rule. Other pixels of the
same 64-bit plane word (addresses 4w to 4w+3) may follow back to back, and all
pixels are processed in the order in which they were accepted. Inside the
block such a pixel may read the word in the cycle in which a masked write to
another slot of it is captured, and it uses only its own slot, so its result
is unaffected. The rule holds within a tile, and a new tile always finds its
planes cleared.

The block does not check the rule. If the rasterizer breaks it, the later
pixel is composited with a d that misses the write of the earlier pixel, or
with an unknown d when its read meets that write, and its write replaces the
result of the earlier pixel. The value of that address in that tile is then
undefined. Other addresses, other tiles and the control state are not
affected.

7.3 Flush and pipeline
----------------------

A plane word is read for the stream only after the last write to it by a pixel
still in the pipeline, and it is cleared only after it has been read. The
first pixel of the next tile is accepted only after the last word has been
cleared. These orderings are internal and are seen only in the tile data and
the gap of section 8.

7.4 Register accesses
---------------------

Register accesses are executed one at a time, in the order the host issues
them, because the host starts an access only after the previous one has
completed. A TABLE_CMD write can therefore never meet another pending command,
and TABLE_SEL and TABLE_DATA0 to 3 cannot change while a command that uses
them is in flight. A read of TABLE_DATA0 to 3 issued after a TABLE_CMD read
has completed returns the entry that was read.

7.5 CTRL.ENABLE during a tile
-----------------------------

A write of CTRL that clears ENABLE in the middle of a tile stops acceptance at
a pixel boundary. Pixels accepted before it are composited as usual, the tile
stays open, and acceptance resumes with the next pixel of the same tile when
ENABLE is set again. A flush that is under way is not affected by ENABLE. A
write that sets ENABLE during the clear after a core reset sets it at once,
and pix_ready rises when the clear is done.

7.6 STATUS clear and code errors
--------------------------------

A pixel with a reserved code sets CODE_ERROR in the cycle after it is
accepted. When a set and a clear meet in one cycle, the set wins, so no error
is lost. A pixel accepted after the STATUS write has completed sets the bit
anew.

7.7 Register accesses and resets
--------------------------------

A core-side access waits while the core is in reset and completes after the
reset ends, except that an access whose command the core executed before the
reset may complete within 3 clk_reg cycles after rst_core_n falls. A reg-side
access is not affected by a core reset. Any access in progress during a
register reset is abandoned. A core reset that arrives during a tint-table
write leaves the entry either written in full or unchanged, and a command
still pending is then executed after the reset. After a core reset ENABLE is 0
unless a pending write of CTRL sets it again, so the host reads or writes CTRL
before it resumes the pixel stream.

8 Throughput
============

The self-checking workload run of the testbench measures two figures and
prints each as a line ``FIGURE name N``. Both are counted with CTRL.ENABLE set
before the first tile, no TABLE_CMD write during the measurement, pixels
offered every cycle and tile_ready always high. The figures are defined in the
following table.

====================  =====  ================================================================
Figure                Limit  Counted as
====================  =====  ================================================================
tile_stall_cycles     512    The largest difference, over all tile boundaries of the run, 
                             between the clock-edge index at which the next tile's first
                             pixel is accepted and that at which the tile's last pixel is
                             accepted. The wait before the first tile after a reset
                             is not counted.
inner_stall_cycles    0      The number of cycles, between the first and the last accepted
                             pixel of each tile and summed over the run, in which pix_valid
                             is high and pix_ready is low
====================  =====  ================================================================

The largest gap is 512 cycles, which meets the limit with no margin. It is
reached by short tiles back to back, since a tile that starts while the
previous tile still streams its last beats waits for that stream. A tile whose
predecessor has finished streaming waits at most 510 cycles (Weidenbach-CMP
Block Implementation Specification, Tile flow and throughput).

9 Revisions
===========

Revision A is the released block. Revision B is a metal-only change of
revision A, and revision C is an all-layer revision with the function of
revision B. The six-lane derivative is revision C built with six blending
lanes, as a block of its own. The differences seen at the ports and registers
are listed in the following table.

==============================  ===============  ===============  ===============  ==================
Item                            Revision A       Revision B       Revision C       Six-lane
                                                                                   derivative
==============================  ===============  ===============  ===============  ==================
Top module and cell             weidenbach_cmp   weidenbach_cmp   weidenbach_cmp   weidenbach_cmp_six
BLEND_CHANNELS                  8                8                8                6
Channels 6 and 7 (section 3.3)  blend            blend            blend            paint only
cc 5, 8, 11 and 14, mask bit 1  paint, or        paint, s = 0     paint, s = 0     paint, s = 0
                                untouched where  included         included         included
                                s = 0
cc 5, 8, 11 and 14, mask bit 0  untouched        untouched        untouched        untouched
ID                              32'h5743_0100    32'h5743_0101    32'h5743_0200    32'h5736_0200
==============================  ===============  ===============  ===============  ==================

ID has two halves, which software reads apart. Bits 31:16 name the block, and
with it the number of blending lanes: 16'h5743 is the eight-lane block
weidenbach_cmp and 16'h5736 the six-lane derivative. Bits 15:0 name the
function revision and mean the same in both blocks. Bits 15:8 count
all-layer revisions, 1 for revision A and 2 for revision C, and bits 7:0
count the metal revisions made on that all-layer revision, from 0. The
derivative carries 16'h0200, the function of revision C with the overprint
rule of revision B, and a later all-layer or metal revision of it counts on
from 16'h0200.

A driver therefore takes the overprint rule from bits 15:0 alone, in either
block (16'h0100 has revision A's rule, 16'h0101 and 16'h0200 have revision
B's), and the number of blending lanes from bits 31:16. The low byte alone
does not tell revision C from revision A.

9.1 Revision B
--------------

Revision B is a metal-only change of revision A. It changes the action of a
converted spot with overprint state 2 and the value of the ID register, and
nothing else. Ports, the rest of the register map, timing, throughput and
resets are those of revision A.

In revision B the nonzero overprint mode applies to objects without
conversion only. A converted spot sent with overprint state 2 takes the row of
overprint state 1 in the table of section 3.2, so a channel whose mask bit is
set is painted even where its converted tint is 0. cc 2 keeps the row of
overprint state 2, and cc 15 and the reserved blend modes are processed as in
section 2.2.

9.2 Revision C
--------------

Revision C is an all-layer revision of the 1.0 GHz part. Its function is that
of revision B, including the overprint rule of section 9.1, and only the value
of the ID register differs from revision B. Inside the block each macro clock
runs only in the cycles in which its port is enabled (Weidenbach-CMP Block
Implementation Specification, Section 17). The gating cannot be seen at the
ports, because every read and write of the tint tables and the planes takes
place in the same cycle as in revision B.

Ports, the rest of the register map, the commands, the pipeline latency,
throughput, timing, resets and scan ports are those of revision B.

9.3 Six-lane derivative
-----------------------

The six-lane derivative (top module and cell weidenbach_cmp_six) is the
1.0 GHz part of revision C built with BLEND_CHANNELS 6. Channels 0 to 5 blend
as in revision C. Channels 6 (white) and 7 (varnish) are paint only and
write the source tint as section 3.3 gives, whatever the blend mode and the
opacity. The action of every channel, including revision B's rule for
converted spots in overprint state 2, is that of revision C, and so is the
cycle in which each channel is written. Only these results and the value of
the ID register differ from revision C.

Ports, the pins on each edge, the register map, the commands, resets, scan
ports, timing targets, pipeline latency and throughput are those of
revision C. The derivative is a hard block of its own with a smaller outline
(Weidenbach-CMP Block Implementation Specification, Section 18), and every
view carries the cell name weidenbach_cmp_six, so it can stand in one chip
library beside weidenbach_cmp.
