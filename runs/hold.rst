=====================================================
Weidenbach-CMP Hold Cell Run H1
=====================================================

1 Run
=====

Routed layout R4 carried 8,220 HB cells, 21.7 % of its 37,932 instances, of
which 7,926 were placed by hold repair. Run H1 counts the hold endpoints and
the hold cells by class, traces the cause on typical scan links, and records
the changes that took the count to 489 on layout R7.

The counts come from ``make hold-report`` (scripts/hold_report.tcl) at FF.
The endpoints are counted on the tree checkpoint (4_1_tree.odb), before any
hold repair, on placement parasitics, under the tree stage's margin of 5 ps.
The hold cells are counted on the final layout, each by the endpoint that its
chain of hold cells feeds. A chain that starts at a port's input buffer
counts as a port input.

2 Classes on layout R4
======================

The following table gives the endpoints under 5 ps before repair and the
hold cells of the final layout, with the timing aim that R4 was built with.

===========  =========  ==========  =============  ==========
Class        Endpoints  Under 5 ps  Worst (ps)     Hold cells
===========  =========  ==========  =============  ==========
scan link        6,771       3,531  -49.0               4,350
flop data        6,368       1,223  -20.6               3,128
port input         341         301  -40.2                 387
plane input      1,152         673  -45.0                  25
table input        552         291  -11.8                  17
scan enable      6,668          64  -7.5                   19
output port        173           0  +16.0                   0
===========  =========  ==========  =============  ==========

The tint-table inputs, which runs/routing.rst named as the second source,
took only 17 cells. Flop data pins between registers took the second share.

3 Cause on the scan links
=========================

The links run from QN straight to SI, so the data path is the clock-to-QN
delay alone. Over 6,447 links timed at FF on the R4 tree checkpoint (timing
aim on the tables alone), the terms were as follows.

=================================  ==========  ==============
Term                               Median      90th percentile
=================================  ==========  ==============
Clock-to-QN of SDFHx1              31.1 ps     35.8 ps
Wire from QN to SI                 0.1 ps      0.2 ps
SI hold time                       5.4 ps      6.2 ps
Hold uncertainty                   10.0 ps     10.0 ps
Capture clock after launch clock   25.5 ps     28.1 ps
=================================  ==========  ==============

The capture clock came 23 to 28 ps after the launch clock on nearly every
link, though neighbouring flops sit a few microns apart. The chains had been
stitched by location before the tree was built, so most links joined flops
on different branches of the tree, often behind different clock gates. Their
clock paths then shared only the first two or three buffers, and the 5 %
early and late derates on the rest (about 200 ps of insertion at FF) opened
about 20 ps of skew that CRPR could not remove (6.2 ps of common path). A
link that shares its whole clock path has no such skew. The timing aim's
crosstalk term, which hastened early edges, took a further 4 ps or so, and
pushed 1,100 more links under the margin.

The repair margin added little: the tree stage kept 5 ps, and the routing
stage 5 ps plus the router's own padding of ends that met hold narrowly, for
crosstalk that sign-off does not time.

4 Changes
=========

The following changes were made, each at its cause, and no hold requirement,
uncertainty or limit was eased.

1. Chains are reordered along the clock tree once the tree is built
   (flow/scan_reorder.tcl). Each chain keeps its flops, its ports and its
   first and last flop rules, and takes its flops in tree order, leaf by
   leaf. Of 6,762 links, 6,013 now join flops under one leaf buffer.
2. The timing aim takes the Liberty tables as they are (runs/timing.rst), so
   early edges are no longer hastened by a crosstalk term that sign-off does
   not apply.
3. Routing mends hold misses only (margin -0.1 ps), which also stops the
   router's padding of narrowly met ends. The tree stage keeps its 5 ps, of
   which the routes took about 2 ps on R7.

5 Classes on layout R7
======================

The same counts on layout R7 are given in the following table.

===========  =========  ==========  =============  ==========
Class        Endpoints  Under 5 ps  Worst (ps)     Hold cells
===========  =========  ==========  =============  ==========
scan link        6,771          21  -17.6                  37
flop data        6,381          42  -2.9                  273
port input         328         171  -33.4                 172
plane input      1,152           0  +7.0                    7
table input        552           0  +36.9                   0
scan enable      6,668           0  +22.8                   0
output port        173           0  +38.2                   0
===========  =========  ==========  =============  ==========

The port inputs cannot be reduced at their cause here. The pixel inputs
have a minimum input delay of 0 from the registers' mean clock arrival, as
the interface specification sets, and their input register sits behind the
decoder's input clock gate, whose branch arrives about 28 ps after the mean
at FF. Clocking that register earlier would take the time from its paths to
E1. Two HB cells on each input bit cost 172 cells, 0.6 % of the instances.

The flop data class is mostly hold that setup repair takes away when it
sizes or swaps the Vt of short paths. Those cells are placed by the tree
stage's repair.

6 Figures before and after
==========================

The following table compares the two layouts. Power is the sign-off
command's workload power at TT (F2 for R4, F5 for R7).

==================================  ==============  ==============
Figure                              R4              R7
==================================  ==============  ==============
Hold cells                          7,926           489
Hold cell area                      563.9 um2       35.6 um2
Instances, fill aside               37,932          29,499
Cell area                           5,648.6 um2     5,015.3 um2
Utilization, routed                 56.2 %          53.5 %
Power on the workload, TT           128.2 mW        127.9 mW
SLVT share of cells                 12.5 %          7.3 %
Hold slack at FF, sign-off          +10.5 ps        +5.2 ps
==================================  ==============  ==============

The power hardly moves, because 121 mW of it are the macros. The hold slack
at FF is lower, because the repair no longer pads ends that meet hold.
