==================================
Weidenbach-CMP First Synthesis
==================================

1 Design and run
================

The block was synthesized at the specification's clock (clk_core 1041.7 ps,
clk_reg 10 ns) with the functional constraints, to RVT and LVT cells of the
ASAP7 slow corner (SS, 0.63 V, 100 C). Flops and clock gates are LVT. The
twelve macros are counted as cells. Synthesis keeps the seven unit modules
apart, so every cell is counted by its unit, and writes one flat netlist.
The tools and their versions are listed in tools/README.rst.

Each run is made from the project root by::

    make synth BLEND_CHANNELS=N

with N = 8 for run S8 (the default, build/synth) and N = 6 and 7 for runs S6
and S7, whose netlists were not kept.

2 Cells by unit
===============

The table gives the cells of each unit in the three runs. The planes and the
tint transform include their eight and four macros.

=====================  ==========  ==========  ==========  ==========
Unit                   S6          S7          S8          Plan share
=====================  ==========  ==========  ==========  ==========
Blender lanes (8)      15,003      16,914      19,012      76 %
Flush unit             4,065       4,057       4,064       6 %
Input decoder          968         1,007       1,053       4 %
Register block         1,361       1,344       1,348       6 %
Tint transform         565         564         565         4 %
Tile plane controller  379         381         379         4 %
Top (synchronizers)    23          23          23
**Total**              **22,364**  **24,290**  **26,444**
Registers              6,223       6,512       6,801
Area (um2)             11,222.6    11,509.0    11,810.4
=====================  ==========  ==========  ==========  ==========

A lane with blend and opacity math takes about 2,375 cells, and a paint-only
lane 312. The register block is cmp_regs and cmp_core_cmd together.

3 Choice of BLEND_CHANNELS
==========================

Every setting lies well below the planned 50,000 cells, so the nearest is
BLEND_CHANNELS = 8, at 26,444 cells, with all eight channels blending. The
plan's estimate of the cell count was high by a factor of about 1.9. Against
the plan's shares, the lanes take 72 % and the flush unit 15 %, because its
output buffer and word reads are register-heavy.

4 Timing
========

Synthesis reports the clock as met with 10 ps to spare in S8, by its own
estimate of wires and clock tree. Its timing with ideal clocks and wires by
fan-out alone gives a worst setup slack of -102 ps (report results.txt), so
the lanes' opacity multiply, the latest path, is the first target of
placement repair. These figures rest on the macros' typical-only Liberty and
are estimates.

5 Later synthesis of the frozen RTL
===================================

Three RTL changes followed S8: the command word narrowed to the one bit it
carries, reserved codes handled as one case, and the handshake outputs masked
by the second reset stage. The frozen RTL (commit d6a077e) synthesizes to
26,554 cells with 6,771 registers at BLEND_CHANNELS = 8, as the size check of
sign-off run F2 counts them.
