=====================================
Weidenbach-CMP Coverage Run C1
=====================================

1 Run
=====

Run C1 is the sign-off command's coverage check on the RTL with the eight
testbench runs, made with ``make coverage``. It passed in 38 s. The exclusion
for the unused state code 7 of cmp_core_cmd matched its one point. The
figures are given in the following table.

==========  ===========  ===========  ==========
Measure     Covered      Share        Bar
==========  ===========  ===========  ==========
Lines       355 of 357   99.44 %      90 %
Branches    187 of 188   99.47 %      90 %
==========  ===========  ===========  ==========

The report names one branch and the two lines under it::

    lines     99.44 % (at least 90), 355 of 357 covered; not rtl/cmp_core_cmd.sv:142, rtl/cmp_core_cmd.sv:143
    branches  99.468 % (at least 90), 187 of 188 covered; not rtl/cmp_core_cmd.sv:139 (else)

2 The uncovered arm
===================

In the reply state (STATE_REPLY) the core raises the acknowledge when the
synchronized request (request_seen) is still high, and otherwise returns to
idle without one. The else arm is meant for a request that the register side
has withdrawn. The register side lowers its request flop in two ways only: on
the synchronized acknowledge, which the core raises only in the other arm, or
by the synchronous clear of its third reset stage. The arm is therefore
reached only if a register reset withdraws the request between the sample
that takes the core out of idle and the sample that the reply state uses.
Section 3 shows that a register reset alone can't do that, at either
clk_core period.

3 Cycle count
=============

Let c1 be the first clk_core edge at which the first request flop holds the
high request. request_seen rises at c2, and the core leaves idle at c3. The
tint-table slot always follows table_request by one cycle, because
cmp_decoder grants it whatever the pixel traffic, so no state waits longer
than the table lists. A
decision at edge ck uses request_seen from c(k-1), which is the first flop's
sample at c(k-2). The counts for every command kind are given in the
following table.

====================  ==============================  ========  ========  =================
Command               States after idle               Decision  Sample    Longest request
                                                      edge      used      that reaches it
====================  ==============================  ========  ========  =================
CTRL, STATUS          execute, reply                  c5        c3        3.13 ns, 3.00 ns
TABLE_CMD write (1)   execute, table (two cycles),    c7        c5        5.21 ns, 5.00 ns
                      reply
TABLE_CMD read (2)    execute, table (two cycles),    c9        c7        7.29 ns, 7.00 ns
                      capture, load, reply
====================  ==============================  ========  ========  =================

c1 comes at most one clk_core period after the request rises. For the arm,
the request must be sampled low at c3, c5 or c7, so it must fall within
3, 5 or 7 clk_core periods of its rise. The last column gives these times at
1.0417 ns and at 1.000 ns.

On the register side the request rises at a clk_reg edge only while both the
second and the third reset stage are low. The third stage copies the second
one edge later, so it is still low through the next edge, and its clear can
act at the second clk_reg edge after the rise at the earliest. A request
therefore stays high for at least 20 ns, whatever the length and phase of
rst_reg_n. Against the 7.29 ns of a table read this leaves 12.7 ns, or
13.0 ns at 1.000 ns. A synchronizer flop that resolves one edge late takes
one clk_core period off this margin.

The core is idle whenever the request rises. After a withdrawn request the
register side starts the next command only when its synchronized
acknowledge is low. The core had reached the acknowledge state within nine
clk_core periods of the earlier rise, before the withdrawal, and it drops the
acknowledge and returns to idle only once it sees the request low. So the
count above holds for every command.

A late sample is possible only while the core is held in reset with a
request pending, and the core leaves reset shortly before the request falls.
The ordering rule of the Weidenbach-CMP Interface Specification, Resets,
keeps rst_core_n low until 5 clk_reg cycles after rst_reg_n falls, so the
request is low about 10 ns before the core logic runs (Weidenbach-CMP Block
Implementation Specification, Resets). The arm is unreachable by any input
that the specification allows, and the comment on it in cmp_core_cmd, which
names a register reset, describes a case that can't arise.

4 Bound assertion
=================

tb/cmp_core_cmd_checks.sv binds to cmp_core_cmd and asserts that
request_seen is high at every decision in the reply state, from the first
core reset on. The sign-off command fails a bench that looks inside the
design. With the bind included in the bench (then as tb/cmp_tb_checks.svh),
its design check reported::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/cmp_tb_checks.svh:31 bind cmp_core_cmd

The assertion is therefore compiled with the unchanged bench in a run of its
own. tb/run_bound_checks.sh runs every entry of the bench in design.json at
the first clock's period with the simulator of the make include, and fails
when a run fails or when the assertion judged no decision (not bound). No
make target calls it yet. It was run with the make include's simulator
command set by hand and gave the results in the following table.

============================  ===========  ======
Run                           Decisions    Result
============================  ===========  ======
test=workload                 13           pass
test=backpressure,seed=2      9            pass
test=blend,seed=3             29           pass
test=convert,seed=4           61           pass
test=core_reset,seed=5        216          pass
test=reg_reset,seed=6         70           pass
test=both_resets,seed=7       125          pass
test=registers                55           pass
============================  ===========  ======

The same eight runs, built with the bench's Verilator options, passed at
1.0417 ns and 1.000 ns, except both_resets at 1.000 ns (section 6).

The assertion was seen to fail on an input that breaks the ordering rule. A
scratch copy of the testbench, not kept, held the core in reset with a
core-side command pending, pulled rst_reg_n low for 40.5 ns and released
rst_core_n 15 to 45 ns after rst_reg_n fell, in 120 steps of 0.25 ns. The
script stopped with::

    ERROR: .../tb/cmp_core_cmd_checks.sv:27: core command reached the reply state with its request withdrawn
    FAIL bound checks: test=order_violation,kind=read: simulator exit status 1

The release times that reached the arm are given in the following table. All
of them lie between 32.25 and 38.5 ns after rst_reg_n falls, against the
50 ns that the rule requires. At 1.000 ns they span 2, 4 and 6 clk_core
periods, the distances between the two samples of section 3. Both
simulators gave the same counts.

===================  ============  ============
Command              At 1.0417 ns  At 1.000 ns
===================  ============  ============
CTRL write           9 of 120      8 of 120
TABLE_CMD write (1)  18 of 120     16 of 120
TABLE_CMD read (2)   25 of 120     24 of 120
===================  ============  ============

A second scratch test pulsed rst_reg_n alone for 4 clk_reg cycles at 0.1 ns
steps over the 60 ns after reg_req rose, 600 times each for a CTRL write, a
STATUS read, a table write and a table read. Of the 2,400 accesses 1,652
were abandoned, and the assertion never fired, at either period and in
either simulator.

5 Listed miss
=============

The branch stays uncovered. It is listed in the following table.

=============================  ==========================  ===============================
Item                           Figure                      Reason
=============================  ==========================  ===============================
cmp_core_cmd.sv:139, else arm  1 of 188 branches, 2 of     Unreachable with the resets
of the reply state             357 lines (142, 143)        that the specification allows
                                                           (section 3). The bound assertion
                                                           fails if it is ever taken.
=============================  ==========================  ===============================

6 Not run, and faults seen
==========================

The mutant and gate-level checks were not run after this change. The bound
assertion is absent from flat netlists, and the sign-off bench itself is
unchanged. ``make bench`` passed (lock, design and all eight runs).

Runs on seeds other than the bench's own showed two testbench faults, which
are not fixed here. both_resets failed on 8 of 20 seeds at 1.0417 ns and on
3 of 20 at 1.000 ns, among them the bench's seed 7, with "stimulus returned
to address N within 8 pixels". reg_reset failed on seed 19 at 1.0417 ns and
seed 7 at 1.000 ns with a wrong TABLE_SEL read. There the host drops reg_req
and changes reg_addr and reg_wdata at the very clk_reg edge at which it
abandons an access, so the block can take a TABLE_SEL write from the new
random word. The two simulators can resolve that race differently, which
would also explain why their decision counts in reg_reset differ (74 in
Verilator, 70 in section 4's table).
