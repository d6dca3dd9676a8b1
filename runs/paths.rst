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
