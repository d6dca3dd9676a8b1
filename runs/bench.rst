=======================================
Weidenbach-CMP Testbench Runs B1 to B3
=======================================

Run B1 (sections 1 to 5) swept the two reset tests over seeds. Run B2
(sections 6 to 10) swept all eight tests. Run B3 (sections 11 to 13) ran the
bench with the bound assertion at slower clk_core periods, for the lowest
clk_core frequency.

1 Run
=====

The testbench feeds the pixel port from a queue that a stimulus generator
fills with whole tiles, and drives the register port from a host model that
runs the four-phase protocol on clk_reg. Run B1 is a seed sweep of the two
reset tests, both_resets and reg_reset, over seeds 1 to 20 at the clk_core
periods of 1.0417 ns and 1.000 ns. Every point was run in the simulator of
the make include (four-state, one thread) and in Verilator (``--binary
--timing``, ``--x-initial unique``, ``--x-assign unique``), 80 runs in each.

The sweep found two defects of the testbench itself, and no fault of the
block. The committed bench failed the seeds in the following table before the
fix. The Verilator column matches the failures listed in the coverage record
C1, section 6.

===========  =======  ==============================  ==========================
Test         Period   Simulator, seeds that failed    Verilator, seeds that failed
===========  =======  ==============================  ==========================
both_resets  1.0417   7 of 20: 1 2 4 10 14 19 20      8 of 20: 2 5 6 9 10 14 16 20
both_resets  1.000    8 of 20: 1 2 4 7 10 14 19 20    3 of 20: 6 7 14
reg_reset    1.0417   0 of 20                         1 of 20: 19
reg_reset    1.000    0 of 20                         1 of 20: 7
===========  =======  ==============================  ==========================

Seed 7 of both_resets is the bench's own run, which failed at 1.000 ns in
both simulators and passed at 1.0417 ns.

2 Pixel addresses across a core reset
=====================================

The rasterizer never returns to a tile address within eight accepted pixels
(Weidenbach-CMP Interface Specification, section 7.2). The generator keeps the
last eight addresses that it queued and inserts untouched filler pixels to
keep that distance, and the pixel monitor checks the rule on the accepted
pixels. A core reset drops the pipeline, so both histories are cleared.

At a core reset in mid-traffic, the source dropped its queue at the next
falling clk_core edge, but the generator's history was cleared only one cycle
later. The background traffic refills the queue whenever it holds fewer than
64 pixels, so a tile built in that cycle was queued after the drop with the
old history, and the history was then cleared. The next tile was built with
no record of the queued tile's last addresses. At seed 7 and 1.000 ns in the
simulator, a tile ending on addresses 505 to 511 was queued in that cycle, and
the tile after it took 510 and 511 as its seventh and eighth pixels::

    ERROR at 31098.500 ns, core edge 31099: stimulus returned to address 510 within 8 pixels
    ERROR at 31099.500 ns, core edge 31100: stimulus returned to address 511 within 8 pixels

The fix clears the history before the source is asked to drop the queue. A
tile built in between is dropped with the queue, and the first tile that the
block accepts after the reset is built from an empty history. The monitor and
its check are unchanged.

3 Register host at the clk_reg edge
===================================

The host samples reg_ack and rst_reg_n at the rising clk_reg edge. When it saw
rst_reg_n low there, it abandoned the access and, in the same time step,
lowered reg_req and set reg_addr, reg_wdata and reg_write to random idle
values. The block samples the port at that same edge, so the outcome depended
on the order in which the simulator ran the processes. At seed 7 and 1.000 ns
in Verilator, the host abandoned a TABLE_DATA2 write at 3698.7 ns, and at that
edge the block took a TABLE_SEL write of the new idle word (write, address
0x04, data 0x850C_F3DE). Every later TABLE_SEL read then failed::

    ERROR at 3818.700 ns, core edge 3819: read of address 0x04: expected 000001fa got 000003de (mask 000003ff)

A count of host output changes on the committed bench found the same hazard
in two more places. After an access held through a register reset had
completed, the next access was launched at the edge where the host saw
reg_ack low. In both_resets at 1.000 ns, rst_core_n is released 0.2 clk_core
periods after a clk_core edge. For one clk_core edge in ten that instant is a
rising clk_reg edge, and the first access after the reset was launched there.
The idle values after a completed access also changed at the edge where the
host saw reg_ack low, although reg_req was low by then.

The host now lowers reg_req at the falling clk_reg edge after it abandons an
access, as it already did after a completed one, and sets its idle values
there. A launch or idle change that would fall on a rising clk_reg edge waits
0.4 ns, the offset that the bench already uses to release the resets. The
block can therefore still see the abandoned request at the edge where the
host gives it up, as it would see a real host's output. The bench already
treats an abandoned access as possibly executed, so the registers that it
writes are unknown until the test restarts it. In 112 runs after the fix (the
eight tests, seeds 1 to 7, both periods, in the simulator) no host output
changed at a rising clk_reg edge.

Each fix was also applied alone. The results, in failing seeds out of 20 per
test and period, are given in the following table.

==================  ================================  ================================
Bench               both_resets (1.0417, 1.000 ns)    reg_reset (1.0417, 1.000 ns)
==================  ================================  ================================
Address fix alone   Simulator 0, 0. Verilator 0, 0    Simulator 0, 0. Verilator 1, 1
Host fix alone      Simulator 7, 8. Verilator 6, 8    Simulator 0, 0. Verilator 0, 0
==================  ================================  ================================

4 Results after the fix
=======================

All 80 runs passed in each simulator. The eight runs of the sign-off bench,
in the simulator at both periods, gave the same counts of pixels, tiles,
beats, register reads and resets as before the fix, except both_resets, whose
stimulus changed. The sign-off runs and the bound assertion run gave the
results in the following table.

============================  ======  ===============================================
Run                           Result  Figures
============================  ======  ===============================================
``make bench``                pass    lock 2 of 2, design 14 of 14, bench 12 of 12,
                                      tile_stall_cycles 512, inner_stall_cycles 0
``make coverage``             pass    lines 355 of 357 (99.44 %), branches 187 of
                                      188 (99.47 %), as in run C1
tb/run_bound_checks.sh        pass    8 runs at 1.0417 ns
============================  ======  ===============================================

The bound assertion judged the reply decisions given in the following table.
Only reg_reset changed (70 before the fix). The same runs built in Verilator
with the assertion also passed at both periods. The two simulators draw
different random streams, so their counts are not compared.

============================  =========
Run                           Decisions
============================  =========
test=workload                 13
test=backpressure,seed=2      9
test=blend,seed=3             29
test=convert,seed=4           61
test=core_reset,seed=5        216
test=reg_reset,seed=6         74
test=both_resets,seed=7       125
test=registers                55
============================  =========

5 Not run, and faults seen
==========================

The mutant check and the gate-level runs were not run after this change. The
other six tests were not swept over 20 seeds. In the 112 runs of section 3,
blend failed on seeds 1, 6 and 7 at both periods with a count of its own
stimulus, for example::

    ERROR at 15139.100 ns, core edge 14529: pixels of reserved mode 6: 0, expected at least 1

The committed bench fails these seeds in the same way. On them the random
overlay draws too few pixels of a reserved mode, so the test's stimulus falls
short of what it demands. That is not fixed here. The bench's own seed 3
passes.

6 Run B2
========

Run B2 is ``make seed-sweep`` (tb/run_seed_sweep.sh), which runs each of the
eight tests of the sign-off bench list (workload, backpressure, blend,
convert, core_reset, reg_reset, both_resets and registers) at seeds 1 to 20
and at clk_core periods of 1.0417 ns and 1.000 ns, in two simulators:

* the four-state simulator of the make include, one thread a run, build
  included;
* Verilator, built once with ``--binary --timing --x-initial unique
  --x-assign unique`` and run with ``+verilator+rand+reset+2`` and
  ``+verilator+seed+N``, where N is the test's seed, so that initial and X
  values are drawn at random per seed. B1 ran Verilator without
  ``+verilator+rand+reset+2``, which leaves the unique initial values at
  zero.

That is 640 runs, twelve at a time, one thread each. A run passes only with
exit status 0, a BENCH PASS line and no ERROR line, and the target fails if
any run fails or gives no result within 300 s. The sweep took 1 min 29 s,
of which about one minute is the Verilator build. It is not part of CI or
of ``make signoff``.

7 Before the fix
================

On the committed bench (commit e678bd7, release 1.0 plus records) the sweep
failed 26 of 640 runs, all of them test=blend. The failing seeds, out of 20,
are given in the following table. Every other test passed all 20 seeds at
both periods in both simulators.

=====  =======  ====================================  ==============================
Test   Period   Four-state simulator, failing seeds   Verilator, failing seeds
=====  =======  ====================================  ==============================
blend  1.0417   8 of 20: 1 6 7 11 12 13 17 18         6 of 20: 2 7 11 14 17 20
blend  1.000    8 of 20: 1 6 7 11 12 13 17 18         4 of 20: 13 15 17 20
=====  =======  ====================================  ==============================

The two simulators draw different random streams, so their failing seeds
differ. The runs gave two distinct error lines, at the test's final counts.
Seventeen runs failed on mode 6 and ten on mode 5 (Verilator seed 15 at
1.000 ns on both)::

    ERROR at 15139.100 ns, core edge 14529: pixels of reserved mode 6: 0, expected at least 1
    ERROR at 14969.100 ns, core edge 14366: pixels of reserved mode 5: 0, expected at least 1

The first line is the four-state run at seed 1 and 1.0417 ns; the target
printed it as::

    fourstate blend 1.0417 1 FAIL no BENCH PASS: ERROR at 15139.100 ns, core edge 14529: pixels of reserved mode 6: 0, expected at least 1
    FAIL seed sweep: 2 of 4 runs failed

in a first run limited to test=blend at seed 1 (``make seed-sweep SEEDS=1
SWEEP_TESTS=blend``), and ``FAIL seed sweep: 26 of 640 runs failed`` on the
full sweep.

8 Cause and fix
===============

All 26 failures are in the testbench's stimulus. The second tile of
test=blend is an overlay with reserved codes (put_overlay with 8 %
reserved): each object is reserved with a chance of 8 %, half of those by a
mode drawn from 5 to 7 and half by colour control 15. A tile of 512 pixels
in runs of one to six pixels holds about 146 objects, so it draws about 5.8
objects of a reserved mode, about two of each. By that estimate a given
reserved mode is missing from the tile on about one seed in seven, and mode
5 or mode 6 on about one in four; 26 of the 80 blend runs failed. Mode 7
also comes from the single reserved pixel at the end of the fourth part of
the test, so only modes 5 and 6 can end at zero. The test then demands at
least one pixel of each reserved mode, and fails its own count. In these
runs the bench's checks of the output beats, tiles and registers printed no
error, so no fault of the block was seen.

The fix is in the stimulus alone. An overlay with reserved codes now holds a
quota of four objects: one of each of the modes 5, 6 and 7 and one of colour
control 15, at four different object numbers drawn at random among the
first 85 objects (TILE_PIXELS / 6), which every tile holds since a run is at
most six pixels. The random draw of reserved objects is kept as it was. No
count was lowered, no check changed, and the eight sign-off runs keep their
seeds. The extra draws shift the random stream of test=blend, so its
sign-off run (seed 3) now sees different pixels.

9 After the fix
===============

The sweep passed all 640 runs::

    PASS seed sweep: 640 runs, seeds 1-20, periods 1.0417 1.000, simulators fourstate verilator

A further sweep of seeds 21 to 100 (``make seed-sweep SEEDS=21-100
SWEEP_JOBS=8``, 2,560 runs) also passed, with no failing run.

The sign-off bench (``make bench``) passed 12 of 12 items with the same
figures as before (tile_stall_cycles 512, inner_stall_cycles 0); the eight
runs took 1.84 s of simulation together, against the bench's limit of 40 s.
The bound assertion run (``make bound-checks``) passed with the same reply
decisions per run as in section 4, test=blend at seed 3 included (29).

10 Not run
==========

The sweep runs the RTL only; the gate-level runs and the mutant check use
the sign-off runs and seeds, and were run again in the sign-off run that
follows this change (runs/signoff.rst). Seeds above 100 were not run.

11 Run B3
=========

Run B3 checks the lowest clk_core frequency of the Weidenbach-CMP Integration
Notes, Section 2, which the Weidenbach-CMP Block Implementation
Specification, Section 10, derives from the bound assertion on the reply
state of the core command sequence (tb/cmp_core_cmd_checks.sv). It was run
by hand from a shell loop on commit 458646f, not by a make target. Each run
of a design's bench list was compiled as ``make bound-checks`` compiles it:
the cell models, the design's RTL, its bench and the assertion module. For
revisions B and C and the six-lane derivative the RTL and bench are the
patched copies that ``make`` writes under build/, and revision C and the
derivative use the bench's own macro models, as their bench targets do.
Each run was started in the simulator of the make include with
``+period_ns`` set to the period and the seed of its list, clk_reg staying at
10 ns.

12 Results
==========

The results are given in the following table. A decision is a cycle in which
the core command sequence is in its reply state after a reset, and the
assertion fails a decision whose request has been withdrawn.

=================  ===========  =========================  ===========  ==========  ==========================================
RTL                clk_core     Runs with BENCH PASS       Decisions    Withdrawn   Other errors
=================  ===========  =========================  ===========  ==========  ==========================================
Revision A         1.000 ns     8 of 8                     589          0           none
Revision B         1.000 ns     9 of 9                     601          0           none
Revision C         1.000 ns     9 of 9                     601          0           none
Six-lane           1.000 ns     10 of 10                   617          0           none
Revision A         2.5 ns       7 of 8                     537          0           reg_reset: 19 tiles during register resets,
                                                                                    at least 20 asked
Revision B         2.5 ns       8 of 9                     549          0           the same
Revision C         2.5 ns       8 of 9                     549          0           the same
Six-lane           2.5 ns       9 of 10                    565          0           the same
Revision A         4.3 ns       4 of 8                     \-           0           watchdogs in 3 runs, reg_reset 12 tiles
Revision A         5.0 ns       4 of 8                     \-           1           watchdogs in 3 runs, reg_reset 12 tiles
Revision A         10.0 ns      0 of 8                     \-           6           watchdogs, tile quota, STATUS read early
=================  ===========  =========================  ===========  ==========  ==========================================

At 2.5 ns (400 MHz) no decision of any design met a withdrawn request, and
the one error of each list is the tile quota of the register reset test: its
pixel traffic runs beside register accesses paced on clk_reg, and at 2.5 ns
19 tiles finish in that time, where the test asks for at least 20. That run
lost no tile and every checked beat matched the model. The withdrawn
requests at 5.0 and 10.0 ns are all in the register reset run (97 and 116
decisions there). That run lets a register reset fall 0.3 ns after reg_req
rises, so its shortest request lasts three clk_reg cycles, and the assertion
held there up to 4.3 ns. The plan's bound rests on the shortest request of
two cycles, when the reset falls in the cycle before the request is sampled,
which the bench does not make. Decisions are not given for the runs at 4.3 ns
and above, most of which stopped early.

13 Not run
==========

The bench is paced for the design periods. Its watchdogs are in ns and the
register reset test's tile quota counts tiles finished during accesses timed
on clk_reg, so below the design periods runs fail on these counts without a
fault of the block, and at 2.5 ns the register reset run fails on its quota.
This is listed in the Weidenbach-CMP Release Notes, Section 15. No gate-level
run, no other seed and no period between 1.000 and 2.5 ns, or between 2.5
and 4.3 ns, was run.
