=====================================================
Weidenbach-CMP Path Group Run W1
=====================================================

1 Run
=====

Run W1 lists the worst setup path of each path group of the block at SS, on
layout R7, at the base period (1.0417 ns) and at the ECO revision's period
(1.000 ns). It was made by ``make path-groups`` (scripts/path_groups.tcl),
which times the final DEF with the slow-corner parasitics of sign-off run F5
and the committed func constraints. This reproduces sign-off's slack: the
worst path at 1.0417 ns reads +62.7 ps, as F5 does. The layout's own timer is
not used here, because it reads some complex gates up to 15 ps slower
(runs/timing.rst, section 4).

Stages count the cells on the data path, the launching flop or macro
included. Start and end are the centres of the first and last instance in
micrometres from the die's south-west corner, and the distance is their
Manhattan distance. The keep-out lies at (107.3, 54.6) to (119.3, 66.6). The
last column tells whether the straight run between start and end crosses it,
in which case the path's wires run over it on M5 to M7 or around it.

2 Path groups
=============

The following table gives each group's worst path.

======================================  ========  ========  ======  =============  =============  ========  ========
Group                                   1.0417    1.000     Stages  Start          End            Distance  Keep-out
======================================  ========  ========  ======  =============  =============  ========  ========
Lane multiply, difference to product    +62.7     +22.2     27      137.7, 123.5   145.7, 132.4   16.9      clear
Opacity fan-out to the multipliers      +69.2     +28.7     24      61.4, 120.6    54.7, 128.7    14.8      clear
Mode fan-out to the blend               +100.0    +59.6     21      132.7, 119.7   135.0, 122.4   5.0       clear
Flush read address to planes            +277.5    +237.1    14      116.9, 97.1    156.8, 79.4    57.5      clear
Tint fan-out to the eight lanes         +387.5    +347.1    11      71.7, 73.8     108.5, 107.9   70.8      clear
Plane read data to lanes                +480.0    +439.6    6       124.5, 44.9    82.8, 84.4     81.2      crossed
Lane result to plane write              +561.6    +521.2    7       105.6, 67.4    124.5, 44.9    41.4      crossed
Plane read data to tile buffer          +705.0    +664.6    2       156.8, 44.9    163.4, 34.4    17.0      clear
Opacity and mode copies to the lanes    +802.7    +762.2    3       46.2, 96.3     46.5, 100.0    4.1       clear
======================================  ========  ========  ======  =============  =============  ========  ========

The endpoints of each worst path are as follows.

* Lane multiply: g_lane[2].u_lane.g_blend.difference5[10] to scaled_high6[22].
* Opacity fan-out: g_lane[0].u_lane.g_blend.opacity5[0] to scaled_low6[23].
* Mode fan-out: g_lane[2].u_lane.g_blend.mode4[1] to difference5[14].
* Flush read address: u_flush.push_count[3] to u_planes.g_plane[4].
* Tint fan-out: u_tint.g_pair[1].pair_tint[13] to g_lane[2].u_lane.tint_zero2.
* Plane read data to lanes: u_planes.g_plane[6] to g_lane[6].u_lane.g_blend.plane2[4].
* Lane result to plane write: g_lane[6].u_lane.e8_data[5] to u_planes.g_plane[6].
* Plane read data to tile buffer: u_planes.g_plane[7] to u_flush.g_entry[2].word[476].
* Opacity and mode copies: u_decoder.g_lane[3].lane_mode[0] to g_lane[3].u_lane.g_blend.mode2[0].

3 Reading
=========

The lanes' own arithmetic binds: the second multiply stage (difference to
scaled product) and the opacity fan-out into it are the only groups under
100 ps at 1.0417 ns, and both stay inside one lane band. The opacity register
of each lane drives both multipliers of its channel, the sixteen multipliers
of the block taken together, and its path is 24 stages long. The buses that
cross the keep-out's line (plane read data to the lanes and the lane result
to the plane write) have over 400 ps in hand at 1.000 ns, because the plan
gives them a whole stage each. The ECO revision therefore gains nothing by
moving wires off the keep-out. Where an ECO round must find slack, it is in
the multiplier stages of the lanes.

4 Run W2: the lane paths at 1.1 GHz
===================================

Run W2 reads every failing path of the frozen base layout R7 at the 1.1 GHz
grade's period of 0.909 ns, before the grade's first round. It was made by
``make path-causes`` (scripts/path_causes.tcl), which times the base database
in the layout tool with sign-off's slow-corner parasitics of the base layout
and the func constraints. Its worst path reads -66.2 ps, which is the 1.000 ns
figure of W1 (+22.2 ps) less 91 ps of period and plus 2.7 ps of smaller
uncertainty. 283 endpoints fail, all inside the lanes, in the 14 groups below.
A group joins the paths between the same two lane registers, with lane and
bit numbers left out.

The following table gives each group's worst path at SS. Cells counts the
cells after the launching flop, clock-to-output is the flop's own delay with
its load count, and L, R and SL count the cells by threshold voltage.

===============================  ====  =======  =====  ===========  ======  ====  ========
Group (lane registers)           Ends  Worst    Cells  Clk-Q/loads  Cells   Wire  L/R/SL
===============================  ====  =======  =====  ===========  ======  ====  ========
difference5 to scaled_high6      52    -66.2    25     116.9 / 14   789.4   3.0   9/7/9
difference5 to scaled_low6       52    -63.4    25     76.4 / 4     825.3   3.0   22/0/3
opacity5 to scaled_low6          8     -59.9    22     109.7 / 10   786.1   3.1   14/4/4
tint4 to difference5             2     -56.5    18     69.2 / 3     838.3   2.2   4/13/1
tint2 to blend_high3             38    -53.1    24     106.2 / 10   791.9   4.3   12/4/8
tint2 to blend_low3              33    -48.6    21     90.7 / 8     797.3   5.2   12/0/9
opacity5 to scaled_high6         1     -46.4    24     94.8 / 7     777.6   3.4   10/8/6
blend_high3 to product4          22    -40.6    25     72.6 / 3     805.8   2.4   10/9/6
mode4 to difference5             6     -29.3    19     106.5 / 19   759.3   6.1   13/4/2
scaled_high6 to scaled7          35    -28.7    23     73.7 / 3     796.4   2.3   11/4/8
plane2 to blend_high3            1     -27.3    25     98.9 / 8     757.0   6.3   15/2/8
blend_low3 to product4           13    -24.9    23     70.5 / 3     793.1   2.1   9/10/4
scaled_low6 to scaled7           17    -24.2    21     78.1 / 3     788.1   2.5   13/4/4
negative7 to e8_data             3     -22.1    19     105.5 / 9    739.3   2.8   17/1/1
===============================  ====  =======  =====  ===========  ======  ====  ========

5 Causes at 1.1 GHz
===================

Each group was read for four causes, and three of them bind.

Cell delay limits every group. The worst paths run through 18 to 25 cells of
the carry-save trees and final adders, with 739 to 838 ps in the cells and at
most 6.3 ps in wires, and many of their full adders are RVT. Moving cells or
rebuffering wires cannot recover this, while a faster flavour or a larger
size of the cells on the path can. The grade's second round swaps and sizes
them.

Launch fan-out adds to eight groups. Their worst paths start at a lane flop
with 7 to 19 loads, which takes 91 to 117 ps from clock to output, against 69
to 78 ps for the flops with 3 or 4 loads. The loads are the partial-product
gates of both multipliers of a lane or the blend's mode decode, and nearly all
of them lie on failing paths, so a buffer in front of some loads slows the
rest and no flop may be copied. A flop of larger drive recovers up to 53 ps
on such a path, and the grade's first round takes it.

Clock arrival costs every group the same. The launching bank's clock arrives
324 to 340 ps after the edge at the late derate, and the capturing bank's
282 to 294 ps at the early derate, and reconvergence gives back 12 to 31 ps.
The difference lies below the leaf buffer that feeds both stages' clock
gates, in the gate and the two buffer levels of each bank. Useful skew could
move a bank later, but every stage pair of the lane pipeline from E2 to E8
misses (the table holds all six), so a later bank gives the stage before it
what it takes from the stage after it. Only the ends hold slack (the E8
registers to the plane write keep about +430 ps, and the lane inputs about
+250 ps), and reaching them would shift the banks of a lane by the pipeline's
summed deficit of over 250 ps, with hold cells on every copy register of each
stage. The grade therefore keeps the clock tree as built.

Wire and placement do not limit any group, since the worst paths stay within
one lane band and no wire on them takes over 6.3 ps.
