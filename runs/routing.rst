============================================
Weidenbach-CMP Routing Runs R1 to R4
============================================

1 Runs
======

Each run takes the placed design through the clock tree, hold and setup
repair, global and detailed routing, fill and extraction, and streams the GDS
(``make cts route final gds clock-report``). Figures are from the stage
summaries in build/flow/reports/ after extraction, setup at SS and hold at FF.
Paths through the macros rest on their typical-only Liberty and are estimates.

=====  ==========================================  =============  =============  ========  =======  ======  =====  =====
Run    Change                                      WNS 1.0417 ns  WNS 1.000 ns   Hold FF   Markers  Cells   Util   SLVT
=====  ==========================================  =============  =============  ========  =======  ======  =====  =====
R1     first pass                                  +46.9 ps       +19.3 ps       +4.5 ps   443      39,524  57.2   19.5
R2     table gap, rows cleared at the keep-out     +14.5 ps       -14.2 ps       +6.0 ps   0        40,446  57.6   19.5
R2b    R2 scripts, current netlist, scan_en bound  +49.2 ps       +7.5 ps        -29.0 ps  0        40,886  57.6   12.7
R3     hold buffers freed, tables clocked early    +55.1 ps       +25.0 ps       +5.5 ps   0        37,959  56.0   13.1
R4     port buffers, macro straps, 10.8 um mesh    +51.2 ps       +17.9 ps       +5.5 ps   0        37,932  56.2   12.5
=====  ==========================================  =============  =============  ========  =======  ======  =====  =====

2 R1: rule markers
==================

The router's checker found 443 markers on the final database and the router
left one violation. Tint tables 1 and 2 stood 20 nm apart, because the
floorplan advanced by the table width alone between the two face-to-face
pairs. Each table's obstruction covers M4 over the whole macro, which the
technology LEF's spacing table treats as wide metal needing 0.072 um, so 441
markers came from that gap. The other two were rail via stacks of VDD within
M4 spacing of the keep-out's routing blockage, whose top edge at 66.629 um is
off the row grid.

The pairs now stand 0.072 um apart. The rows that the keep-out touches, and
one row on each side, lose their rails across its width and take a placement
blockage, so no rail via lies near the blockage and no cell sits on a cut
rail. The 12 x 12 um blockages themselves are unchanged.

3 R2: setup at 1.000 ns on scan_en
==================================

R2 was clean but read -14.2 ps at 1.000 ns. The path ran from scan_en to the
scan-enable pins of the clk_reg flops, which the layout constraints timed as
a clock crossing bounded by one core period, with the launch counted from
the register mean of clk_core. Sign-off holds scan_en by case analysis in
both modes and never times it. The layout constraints now give scan_en into
the clk_reg domain one clk_reg period, as in shift mode.

4 R2b: hold at the tint tables
==============================

On the netlist with the handshake masking fix, the same scripts left hold at
FF 29 ps short on the pix_data inputs of tint tables 0 and 1::

    177.0  clock network delay (propagated)      launch, register mean
    239.4  data arrival time                     five buffers and one AO32
    204.4  clock network delay (propagated)      table 0 clock pin
     54.0  library hold time
    -29.0  slack (VIOLATED)

Repair had inserted 10,512 hold buffers after the tree and stopped at its cap
(RSZ-0064). The tables were clocked after the register mean, and the plain
buffers give little delay per cell, so the scan links alone took most of the
cap.

5 R3: fix
=========

Two changes followed. The macro clock hook-up now lands the tint tables 60 ps
ahead of the register mean (the planes stay at 15 ps), since the tables take
pix_data straight from the port with no minimum input delay, and their read
data still has the cycle less 240 ps to the E1 register. Hold repair may now
use the RVT and LVT hold buffers (HB1xp67 to HB4xp67), which the pattern
against fractional drives had barred. Hold cells fell to 8,220 in all
(6,851 after the tree and 1,403 at global route), and every corner met.

The clock report of R3 (scripts/clock_report.tcl, func mode, shift is the
same) gives these clk_core figures at the register and macro clock pins:

======  =======================  =========  ==================  ======================
Corner  Register insertion (ps)  Skew (ps)  Worst slew (ps)     Macro insertion (ps)
======  =======================  =========  ==================  ======================
SS      339.4 to 376.0           36.6       37.5                303.3 to 359.4
TT      246.8 to 272.7           25.9       26.1                221.1 to 261.4
FF      194.6 to 214.5           19.8       20.7                174.5 to 205.9
======  =======================  =========  ==================  ======================

The worst clock-pin slew at TT is 37.6 ps at a plane's read clock, against
the 60 ps limit. The spread at the clock gates themselves (96 ps at TT) is
the depth between gates early in the tree and those near the leaves, and it
is not skew between registers.

6 R4
====

R4 follows the first whole sign-off run F1 (runs/signoff.rst): every port now
has a buffer, each macro has M5 straps of its own, the M8 and M9 mesh pitch is
10.8 um, and the tint tables are clocked 100 ps ahead of the register mean at
SS. Setup at 1.000 ns fell from +25.0 to +17.9 ps, the cost of the port
buffers on the pixel inputs.

7 R5 to R7
==========

R5 took the timing aim on the Liberty tables and the scan chains in tree
order, R6 repaired only hold misses while routing, and R7 read the parasitics
before the constraints, so that the port budgets count from the mean clock
arrival on real wires. R7 routed with 0 router violations and 0 rule
markers, 29,499 cells and 489 hold cells, at 53.5 % utilization. The hold
cells of R4 and R7 are counted and traced by class in runs/hold.rst, and the
timer terms in runs/timing.rst.

8 Not run
=========

Static IR drop, power and the deck checks are judged only by the whole
sign-off run, recorded in runs/signoff.rst.
