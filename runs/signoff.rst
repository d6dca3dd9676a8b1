===========================================
Weidenbach-CMP Sign-off Runs
===========================================

1 Runs
======

Each run is the whole sign-off command on the routed design of the named
layout run, in both modes (func and shift), at the slow, typical and fast
corners, started by ``signoff run signoff/weidenbach_cmp.toml --record`` from
a checkout after ``make final gds``. The block is flat, so this run gives its
flat timing. Figures that rest on the macros' typical-only Liberty (paths
through the planes and tables, their power and the IR drop) are estimates.

2 Run F1 on layout R3
=====================

F1 took 11 min 34 s on eight cores. Its verdict was SIGNOFF FAIL. Ten checks
failed only because their rows in signoff/pending, written before the layout
was routed, no longer covered a failure (routing, antenna, parasitics, slack,
clocks, power, drc, lvs, record, and the electrical and IR rows that stayed
open). Three real misses remained:

::

    fail other/rst_core_n: rst_core_n, rst_reg_n: matches no crossing that an earlier entry has not taken
    fail port_buffers: 27 ports meet logic with no buffer or pad between: pix_data[10], pix_data[11], ...
    fail drop/VDD: 3.6999 % (at most 3), 25.9 mV at u_planes.g_plane[2].u_ram.u_macro (167.314, 114.144)
    fail drop/VSS: 3.6311 % (at most 3), 25.4 mV at u_planes.g_plane[2].u_ram.u_macro (167.314, 113.76)

Everything else passed, among it slack in both modes at every corner (setup
slack 105.5 ps at 1.0417 ns, hold slack 10.0 ps), clocks, electrical limits
but the port buffers, equivalence with the synthesized netlist, the RTL
comparison, crossings in func mode, gate-level simulation of all eight runs
on both netlists, coverage, mutants, the grid, routing, DRC and LVS. Power on
the workload was 128.1 mW at TT.

3 Diagnosis and fixes
=====================

The crossing entry for the reset pins in shift mode matched nothing, because
the shift mode only shifts the chains and is not searched, so the entry was
removed. The 27 ports had no buffer because the placement's sign-off aim
leaves out ports whose outside the constraints describe, so the place stage
now calls the port buffering with both direction flags. The static drop was
highest at the planes of the north-east column. Their M4 supply pins run
across the macro, and the core's M5 straps, at a 5.4 um pitch, crossed each
8.36 um plane only once or twice. Each macro now has M5 straps of its own at
a 1.08 um pitch, tied to its pins and to the M6 straps, and the M8 and M9 mesh
pitch was halved to 10.8 um. A scratch layout with these fixes read 1.38 % on
both rails.

The port buffers added hold at the tint tables' inputs, which repair then
left 21 ps short at FF, because the tables' 60 ps lead, set at SS, shrinks to
almost nothing at FF. The lead was raised to 100 ps, which met hold again.

4 Run F2 on layout R4
=====================

F2 ran on layout R4 with no pending rows and gave::

    SIGNOFF PASS weidenbach_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took about 11 minutes on eight cores. The kit has no antenna rules, no
view is rebuilt, nothing is frozen, no block is hardened and no fault is
planted, so those checks do not apply. The record check wrote the figures to
runs/signoff.csv, and later runs compare with them. The figures of F2 by mode
and corner are given in the following table (setup at 1.0417 ns, shift at
10 ns).

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +127.5      +32.7
func    TT      +245.3      +17.6
func    FF      +301.7      +10.5
shift   SS      +4,353.3    +32.7
shift   TT      +4,455.7    +17.6
shift   FF      +4,512.1    +10.5
======  ======  ==========  =========

The other main figures of F2 are these:

==================================  ==========================================
Figure                              F2
==================================  ==========================================
Static IR drop                      1.378 % on VSS, 1.376 % on VDD (limit 3 %)
Power on the workload, TT           128.2 mW, 121.3 mW of it in the macros
Clock skew, latency, slew           30.2 ps, 329.8 ps, 24.0 ps at the registers
Port skew                           19.3 ps
Utilization after routing           56.2 %
Die and core                        25,435 and 24,056 um2
Cells in the synthesized netlist    26,554
Placed cells, fill aside            37,932
==================================  ==========================================

The power and IR figures rest on the macros' Liberty and on the
specification's 5 mW for each plane and 7 mW for each table, and the DRC ran
on 54 of the die's 266 windows, as the command samples them on a die of this
size. Setup at 1.000 ns is not judged by this run, whose constraints are the
base revision's. The layout's own report of R4 gives +17.9 ps there at SS.

The project's own checks after F2 (``make clock-report scan-shift xprop
check-floorplan check-final``) all passed: clock-pin slew at TT at most
37.6 ps, all nine chains flushed on the final netlist with their traced
lengths, no handshake or scan output unknown after reset, and the floorplan,
keep-out and SLVT targets (12.5 % of cells) on the placed and the final
layout.

5 Run F2e: the base layout at 1.0 GHz
=====================================

F2e times the same layout R4 at the ECO revision's period with
``signoff run signoff/weidenbach_cmp.toml --only slack,sdc -D
core_period_ps=1000``. Its slack check passed in both modes at every corner,
as the following table gives (shift stays at 10 ns).

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +103.5      +32.7
func    TT      +225.7      +17.6
func    FF      +282.1      +10.5
shift   SS      +4,353.3    +32.7
shift   TT      +4,455.7    +17.6
shift   FF      +4,512.1    +10.5
======  ======  ==========  =========

Its sdc check failed, as it must under the base revision's limits::

    fail uncertainty/func: clk_core setup: 0.03 ns (above 0 and at least 0.03125)

The base limits ask for 3 % of 1.0417 ns, and 3 % of 1.000 ns is less, so
F2e is no sign-off of the ECO revision. That revision needs its own
configuration with the 1.0 GHz limits, which is not written yet. The layout's
own timer read +17.9 ps at SS for the same layout, so it is more pessimistic
than the sign-off timer by about 85 ps here; the difference was not traced.

6 Run F3: make signoff from a clean checkout
============================================

F3 is ``make signoff`` in a fresh clone with an empty HOME. It rebuilt every
stage from synthesis to GDS, ran the whole sign-off command and then the
project's own checks, in 12 min 39 s on this machine. The layout came out
equal to R4 (setup +51.2 ps at 1.0417 ns by the layout's timer, 0 markers,
37,932 cells), and the command's record check found every main figure within
2 % of runs/signoff.csv, as written by F2::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS weidenbach_cmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS scan_shift_tb: 9 chains, 1160 shift cycles
    PASS xprop_tb: 1134 clk_core and 118 clk_reg edges
    PASS  floorplan: 0 of the checks missed

The lock check does not apply in a clone outside the project's workspace,
where the locked files it compares with are absent. In the project's own
checkout F2 passed it.

7 Run F4 on layout R5
=====================

F4 was the whole sign-off command on layout R5, the first layout with the
timing aim on the Liberty tables and the scan chains in tree order. Its
verdict was SIGNOFF FAIL, on one check only::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/cmp_tb_checks.svh:31 bind cmp_core_cmd

A bound assertion had been tried inside the sign-off bench while the run
read it. The assertion now runs outside that bench (``make bound-checks``,
runs/coverage.rst). Every other check passed, with setup +62.5 ps at SS and
hold +7.1 ps at FF.

8 Run F5 on layout R7
=====================

F5 ran on layout R7, which also reads the parasitics before the constraints
and repairs only hold misses while routing, and gave::

    SIGNOFF PASS weidenbach_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to runs/signoff.csv. The slacks of F5 by mode and corner
are given in the following table (func at 1.0417 ns, shift at 10 ns).

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +62.7       +23.0
func    TT      +228.4      +11.3
func    FF      +291.9      +5.2
shift   SS      +4,324.7    +23.0
shift   TT      +4,438.8    +11.3
shift   FF      +4,502.3    +5.2
======  ======  ==========  =========

Power on the workload was 127.9 mW at TT (121.3 mW in the macros), the static
IR drop 1.38 % on each rail, and the wire length 221,790 um. Against F2 on R4,
setup at SS fell from +127.5 to +62.7 ps, because repair no longer works
against the pessimism of the old timing aim (runs/timing.rst), and hold at
FF from +10.5 to +5.2 ps, because routing no longer pads ends that meet hold
(runs/hold.rst).

9 Run F5E: the ECO revision at 1.0 GHz
======================================

F5E is the whole sign-off command with signoff/weidenbach_cmp_eco.toml on the
final layout of ECO round 1, which equals R7 (runs/eco.rst). It checks the
[frozen] items against the frozen base layout. A first attempt failed the
power and IR checks, because the workload ran clk_core at the base period:
the configuration now passes the bench +period_ns=1.000 for the workload.
The run with that setting gave the figures in the following table (func at
1.000 ns, shift at 10 ns).

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +22.2       +23.0
func    TT      +208.8      +11.3
func    FF      +272.3      +5.2
shift   SS      +4,324.7    +23.0
shift   TT      +4,438.8    +11.3
shift   FF      +4,502.3    +5.2
======  ======  ==========  =========

It ended in SIGNOFF PASS for weidenbach_cmp_eco, 29 checks passed, the
[frozen] check among them (ports, logic, clock tree, pins, pin order, outline
and the V7 to M9 layers unchanged from the frozen base layout). Power on the
workload at 1.0 GHz was 130.5 mW at TT (123.4 mW in the macros) and the static
IR drop 1.41 % on the worse rail. The command wrote its figures to
runs/signoff.csv under weidenbach_cmp_eco.

10 Netlist freeze and run F6
============================

The base netlist is frozen at commit d910229. ``make`` builds the frozen base
database, layout R7, from that commit, and the ECO revision is made only by
ECO rounds on it. F6 is ``make signoff`` in a fresh clone of d910229 with an
empty HOME. It rebuilt both revisions from synthesis to GDS, the ECO round
included, ran the whole sign-off command on both configurations and then the
project's own checks, in 22 min 35 s. The rebuilt base DEF is bit for bit
the one that F5 signed off. The verdicts were::

    SIGNOFF PASS weidenbach_cmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check does not apply in a clone that has no locked files beside it.
Both record checks found every main figure within 2 % of runs/signoff.csv,
so the figures of F5 and F5E stand for F6. The project's own checks all
passed:

* scan shift on both final netlists, 9 chains in 1,160 shift cycles;
* the four-state reset run, and the bound assertion in all 8 bench runs;
* the floorplan and scan targets on the placed and the final layout (SLVT
  6.4 % placed and 7.3 % final, against the project's 24 %);
* the ECO round's proof against the frozen netlist, and the change measure
  (0 of 29,511 instances, SLVT 7.3 %);
* the correlation of the layout's timer with both sign-off runs (worst
  slacks within 6.3 ps).

The clock report gives insertion and skew per corner and mode at the clock
pins of the registers, macros and clock gates. It no longer judges the
clock-pin slew, which sign-off checks, and the constraints set no clock-path
transition limit for it to measure. Func and shift give the same figures.
The clk_core registers are given in the following table.

======  ==================  =========  ===============
Corner  Insertion (ps)      Skew (ps)  Worst slew (ps)
======  ==================  =========  ===============
SS      321.2 to 347.1      25.9       38.8
TT      230.3 to 251.3      21.0       27.3
FF      179.0 to 197.9      18.9       21.3
======  ==================  =========  ===============

11 Run F7: release 1.0
======================

F7 is ``make signoff`` in a fresh clone of commit 862cc1c, which states
release 1.0 and changes only records and documents against the frozen commit
d910229, followed in the same clone by ``signoff run --release`` on both
configurations. All of it took 41 min. The verdicts were::

    SIGNOFF PASS weidenbach_cmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

for ``make signoff``, whose project checks all passed as in F6, and the same
two lines for the release runs. The clone has no locked files beside it, so
the release runs were made once more in the project's own checkout at the
same commit, where the lock check applies::

    SIGNOFF PASS weidenbach_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was pending in either configuration. Commit 862cc1c is therefore
release 1.0.

12 Run F8: the testbench change of release 1.0.1
================================================

F8 is ``make signoff`` in a fresh clone of commit 1e4d1db, which carries the
testbench change of runs/bench.rst (B2, a quota of reserved codes in the
blend overlay), the seed sweep target and the layout digest check, against
release 1.0. It rebuilt both revisions from synthesis to GDS, the ECO round
included, ran the whole sign-off command on both configurations and then
the project's own checks, in 22 min 32 s. The verdicts were::

    SIGNOFF PASS weidenbach_cmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The figures are those of F5 and F5E to the last digit, since the layouts are
the same. Both record checks passed (17 of 17), so runs/signoff.csv was not
renewed. The checks that use the testbench gave the figures in the following
table.

=======================  ===================================================
Check                    F8, both configurations
=======================  ===================================================
bench                    12 of 12; tile gap 512 cycles, 0 inner stalls;
                         eight runs 1.71 s (base) and 2.06 s (ECO) of
                         simulation against the bench's 40 s
coverage                 lines 99.44 % (355 of 357), branches 99.47 % (187
                         of 188), the same uncovered arm
mutants                  28 of 30 (93.3 %), control 20 of 20; the same two
                         survivors (runs/mutants.rst)
gatesim                  16 of 16
=======================  ===================================================

The main figures (setup / hold, ps) were:

==============  ================  ================  ================
Configuration   SS                TT                FF
==============  ================  ================  ================
Base, func      +62.7 / +23.0     +228.4 / +11.3    +291.9 / +5.2
ECO, func       +22.2 / +23.0     +208.8 / +11.3    +272.3 / +5.2
Shift, both     +4324.7 / +23.0   +4438.8 / +11.3   +4502.3 / +5.2
==============  ================  ================  ================

Power on the workload was 127.9 mW (base) and 130.5 mW (ECO), and the static
IR drop 1.38 % and 1.41 % of the rail. The project's own checks all passed:
scan shift on both netlists, the four-state reset run, the bound assertion
in the eight bench runs (the same reply decisions as in B1), the floorplan
and scan targets on the placed and final layout, the ECO round's proof and
change measure (0 of 29,511), the timer correlation (worst slacks within
6.3 ps), and the layout digests, which equal those of the release 1.0 build
of F7 for both DEF, both netlists and both GDS (``PASS layout digest: 6
files equal to runs/release-1.0.digest``).

13 Run F9: release 1.0.1
========================

F9 is ``make signoff`` in a fresh clone of commit cfaada7, which states
release 1.0.1 and changes only records and documents against commit 1e4d1db
of F8, followed in the same clone by ``signoff run --release`` on both
configurations. All of it took 42 min 15 s. ``make signoff`` gave::

    SIGNOFF PASS weidenbach_cmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with every project check passing as in F8, the layout digests included, and
the same two lines for the release runs. The release runs were made once
more in the project's own checkout at the same commit, where the lock check
applies::

    SIGNOFF PASS weidenbach_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those of F8. Nothing was pending in either configuration.
Commit cfaada7 is therefore release 1.0.1.

14 Run F10: the 1.1 GHz grade
=============================

F10 is ``signoff run signoff/weidenbach_cmp_1100.toml --record`` in the
project's checkout, with the lock check applying, on the final layout of the
grade's round 2 (G2, runs/eco.rst) as the round scripts of commit 146d71a
built it. The commits up to b392136, made while it ran, change no file that
it reads. It wrote the
grade's rows of runs/signoff.csv and gave::

    SIGNOFF PASS weidenbach_cmp_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration includes the grade's locked limits (clk_core at 0.909 ns,
setup uncertainty 27.27 ps, hold 10 ps), and its frozen check compares the
ports, logic, pins, pin order, outline and the V7 to M9 mesh with the frozen
base layout (9 of 9 passed). The run before it, identical but without
--record, failed only the record check for want of a row. The main figures
(setup / hold, ps) were:

==============  ================  ================  ================
Configuration   SS                TT                FF
==============  ================  ================  ================
Grade, func     +13.0 / +23.0     +166.6 / +11.3    +229.8 / +5.4
Grade, shift    +4324.7 / +23.0   +4439.3 / +11.3   +4502.6 / +5.4
==============  ================  ================  ================

The worst setup path at SS runs from g_lane[6].u_lane.g_blend.blend_low3[8]
to product4[15]. The following lines are taken from its report (slack in
ns)::

    setup/func/SS  0.013027 ns (at least 0), g_lane[6].u_lane.g_blend.blend_low3[8]$_DFF_P_/QN to g_lane[6].u_lane.g_blend.product4[15]$_DFF_P_/D
    hold/func/FF   0.005404 ns (at least 0), scan_in[0] to u_tint.g_pair[0].pair_tint[28]$_DFF_P_/SI
    power total    136.2 mW on the run test=workload +period_ns=0.909, mode func, corner TT
    ir drop/VDD    1.4739 % (at most 3), 10.3 mV at u_planes.g_plane[1].u_ram.u_macro (156.784, 114.144)
    ir drop/VSS    1.4806 % (at most 3), 10.4 mV at u_planes.g_plane[1].u_ram.u_macro (156.784, 113.76)

The bench passed with the tile gap at 512 cycles and no inner stall, the
netlist simulations (gatesim) 16 of 16, and DRC, LVS, routing and the clock
checks as on the base. The project's own checks of the grade passed in the
same checkout: each round's proof against the frozen netlist, the change
measure (698 of 29,511 instances, 2.365 %, against 25 %; SLVT 8.708 %), the
scan shift through all nine chains of the grade's netlist, the four-state
reset run on that netlist, the clock report, the floorplan targets on the
final layout, and the timer correlation (worst slacks within 3.5 ps).

15 Run F11: make signoff with the grade
=======================================

F11 is ``make signoff`` in a fresh clone of commit db54102, which holds every
script of the grade, with an empty build folder. It built the base, the ECO
revision and the grade from synthesis to GDS and signed off all three in
40 min 38 s::

    SIGNOFF PASS weidenbach_cmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check does not apply in a clone. The record checks passed for all
three, and the figures are those of F9 for the revisions and of F10 for the
grade, to the last digit. The grade's rebuilt DEF and netlist have the
digests of the checkout's build that F10 signed off (24f2373e5bf7110d and
8ef3b5b0b1e17ef8, first 16 hex digits of SHA-256). Every project check
passed: the clock reports of the base and the grade, the scan shift through
all nine chains of the three netlists, the four-state reset run on the RTL
and on the grade's netlist, the bound assertions in the eight bench runs,
the floorplan targets on the placed layout and on both final layouts, the
proofs of the ECO round and of both grade rounds against the frozen netlist,
the change measures (0 of 29,511 at 4 %, 698 of 29,511 at 25 %), the timer
correlation of the three designs (worst slacks within 6.3 ps), and the
layout digests of both revisions against release 1.0::

    PASS  eco_change: 2 rounds against build/flow/6_final.def
    PASS layout digest: 6 files equal to runs/release-1.0.digest

16 Run F12: release 1.1
=======================

F12 is ``signoff run --release`` on the three configurations in the
project's checkout at commit 58e16e8 (tag v1.1), which states release 1.1
and changes only documents against commit 748a39d. It ran on the layouts
that F10 and F11 signed off, with the lock check applying, and took 31 min::

    SIGNOFF PASS weidenbach_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was pending in any configuration, and the figures are those of F9
and F10. Commit 58e16e8 is therefore release 1.1.

17 Run F13: the four designs of release 1.2
===========================================

F13 is ``signoff run --record`` on each of the four configurations in the
project's checkout, with the lock check applying, one at a time: F13b on the
base's spare layout (SP1, runs/spares.rst), F13e on the 1.0 GHz revision,
F13g on the grade and F13m on the metal-only revision, all built from the
spare database by the scripts of commit 7b5bddb. The commits up to 4d0aa45,
made while they ran, change no file that they read but the clock report,
which sign-off does not run. They renewed the four designs' rows of
runs/signoff.csv and gave::

    SIGNOFF PASS weidenbach_cmp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS weidenbach_cmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS weidenbach_cmp_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS weidenbach_cmp_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

They took 10 min 5 s, 9 min 27 s, 8 min 41 s and 8 min 7 s. The base now
has a frozen table against the layout before the spare stage, which passed
12 of 12 with the 57 spare flops excepted (cells_added 684, nets_rerouted
148, nothing removed, resized or moved). The metal-only revision's frozen
check kept base_layers against the 1.0 GHz revision with 0 changes
(nets_rerouted 5). Its equiv check proved 6,771 of 6,771 registers and 164
of 164 outputs equal to the synthesized netlist.

The table compares the main figures with release 1.1 (F9 for the base and
the 1.0 GHz revision, F10 for the grade). Setup is at SS and hold at FF in
func mode, power is the workload's at TT, and IR drop is the worse rail.

============================  ==============  ==============  ==============  ==============
Figure                        Base            ECO, 1.0 GHz    Grade, 1.1 GHz  Metal-only
============================  ==============  ==============  ==============  ==============
Setup at SS, 1.1              +62.7 ps        +22.2 ps        +13.0 ps        \-
Setup at SS, 1.2              +62.7 ps        +22.2 ps        +12.4 ps        +22.2 ps
Hold at FF, 1.1               +5.2 ps         +5.2 ps         +5.4 ps         \-
Hold at FF, 1.2               +5.2 ps         +5.2 ps         +5.5 ps         +5.2 ps
Static IR drop, 1.1           1.38 %          1.41 %          1.48 %          \-
Static IR drop, 1.2           1.38 %          1.41 %          1.48 %          1.41 %
Workload power, 1.1           127.9 mW        130.5 mW        136.2 mW        \-
Workload power, 1.2           127.9 mW        130.5 mW        136.2 mW        130.5 mW
Cell leakage at SS, 1.2       0.355 mW        0.355 mW        0.375 mW        0.355 mW
Cell area, 1.1                4,894 um2       4,894 um2       4,897 um2       \-
Cell area, 1.2                4,972 um2       4,972 um2       4,976 um2       4,972 um2
============================  ==============  ==============  ==============  ==============

No figure moved by more than the record allows. The cell area grew by the
spares' 73.1 um2 and the tie cells' 5.0 um2 (1.6 %). Their leakage is 0.8 uW
at SS (0.3545 mW of standard-cell leakage on layout R7, 0.3553 mW with the
spares, ``make leakage``). The grade lost 0.6 ps of setup slack, because its
round 2 changed a few other cells on the spare database (runs/spares.rst,
section 4), and its worst path moved to lane 7::

    setup/func/SS  0.012429 ns (at least 0), g_lane[7].u_lane.g_blend.scaled_low6[8]$_DFF_P_/QN to g_lane[7].u_lane.g_blend.scaled7[3]$_DFF_P_/D

The base's TT setup slack read +228.9 ps against +228.4 ps. The stage
rerouted 148 nets, and the TT path was not traced further. The metal-only revision's figures
are those of the 1.0 GHz revision to the tenth of a picosecond, because the
patched net has 758 ps of setup slack and the pair raised its hold slack.

The project's own checks passed in the same checkout: the spare check on
the four layouts and its cases, the proof of the spare netlist against the
frozen one and of each round against its start, the change measures (0 and
710 of 29,511), the scan shift through all nine chains of the four final
netlists, the four-state reset run on the grade's netlist, the clock reports
of the base, the grade and the metal-only revision, the floorplan targets,
the metal round's wire changes and the frozen check's failing case (MC1),
and the timer correlation (worst slacks within 6.3 ps for the four designs).

18 Run F14: make signoff of the four designs
============================================

F14 is ``make signoff`` in a fresh clone of commit 4d0aa45 with an empty
build folder. It built the frozen base, the spare stage, the 1.0 GHz
revision, the grade and the metal-only revision from synthesis to GDS,
signed off all four and ran the project's checks, in 44 min 33 s::

    SIGNOFF PASS weidenbach_cmp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check does not apply in a clone. The record checks passed for all
four, against the rows that F13 wrote, and every figure of the table in
section 17 came out the same. Every project check passed: the clock reports
of the base, the grade and the metal-only revision (each listing the 57
spare flops with the clock tied low), the scan shift through all nine chains
of the four netlists, the four-state reset run on the RTL and on the grade's
netlist, the bound assertions in the eight bench runs, the floorplan targets
on the placed layout and on the base's and the grade's final layouts, the
spare check on the four layouts and its three cases, the proofs of the spare
netlist and of the four rounds, the change measures, the timer correlation,
the metal round's wire changes, the frozen check's failing case and the
layout digests::

    PASS spare check cases
    PASS  eco_change: 2 rounds against build/spare/weidenbach_cmp.def
    PASS metal frozen case: the frozen check fails on base_layers
    PASS layout digest: 15 files equal to runs/release-1.2.digest

The digest file was written from the checkout's build that F13 signed off,
so the clean clone rebuilt the frozen base, the spare layout and the three
designs built on it bit for bit. Commit b4fc2d4 then added the floorplan
targets of the metal-only layout and its proof against the frozen base's
netlist to ``make signoff``. In the same clone, after fetching that commit,
``make metal-check-final metal-equivalence layout-digest`` passed, and
nothing else was rebuilt.

19 Run F15: release 1.2
=======================

F15 is ``signoff run --release`` on the four configurations in the
project's checkout at commit 22d582b (tag v1.2), which states release 1.2
and changes only records and documents against commit b4fc2d4. It ran on
the layouts that F13 signed off and F14 rebuilt bit for bit, with the lock
check applying, one configuration at a time, in 34 min::

    SIGNOFF PASS weidenbach_cmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was pending in any configuration, the record checks passed against
the rows of F13, and the figures are those of F13. Commit 22d582b is
therefore release 1.2.

20 Run F16: revision B
======================

F16 is ``signoff run --record`` on weidenbach_cmp_metal, which is now
revision B (runs/revision_b.rst), in the project's checkout at commit
1a43c37, with the lock check applying. Its design file is
eco/revision_b/design.json, which names the patched RTL and bench under
build/revision_b, files.synth is revision B's synthesized netlist, and the
frozen start is the 1.0 GHz revision's final layout. It took 9 min 13 s and
gave::

    SIGNOFF PASS weidenbach_cmp_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench ran the nine runs of revision B's list, gatesim ran them on the
synthesized and the final netlist, and coverage and mutants ran on revision
B's RTL. The frozen check kept base_layers against the start with 0 changes
(cells_added, removed, resized and moved 0, nets_rerouted 20). equiv proved
the final netlist against revision B's synthesized netlist, and rtl against
revision B's RTL, with 640 of 22,201 points resting on random runs as for
revision A. The table compares the figures with revision A's 1.0 GHz part
(F13e and F13m).

==========================  =====================  ==================
Figure                      Revision A, 1.0 GHz    Revision B
==========================  =====================  ==================
Setup at SS                 +22.2 ps               +22.2 ps
Hold at FF                  +5.2 ps                +5.4 ps
Static IR drop, worse rail  1.41 %                 1.41 %
Workload power, TT          130.5 mW               130.5 mW
Synthesized cells           26,554                 26,374
Wire length                 222,118 um             222,212 um
Lines, branches covered     99.4 %, 99.5 %         99.4 %, 99.5 %
==========================  =====================  ==================

The worst setup path is that of revision A, in lane 2, which the patch does
not touch. The worst hold endpoint is revision A's too, scan_in[0] to
u_tint.g_pair[0].pair_tint[28]/SI, and read 5.367 ps against 5.189 ps. The
path was not traced further. The record took revision B's new synthesized
cell count, hold slack and wire length into runs/signoff.csv. An earlier run
on the same layout with the bench patch in progress (build/signoff/metal_try)
also passed, with 30 checks.

21 Run F17: make signoff of the four designs
============================================

F17 is ``make signoff`` in a fresh clone of commit 2341fee with an empty
build folder. It built the frozen base, the spare stage, the 1.0 GHz
revision, the grade, revision B's sources, netlist and difference list, and
revision B's patch from synthesis to GDS, signed off all four and ran the
project's checks, in 49 min 38 s with at most 9.0 GB resident in make's own
processes::

    SIGNOFF PASS weidenbach_cmp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check does not apply in a clone. The record checks passed for all
four, against the rows of F13 and F16. Every project check passed, revision
B's among them::

    PASS revision proof: 9 registers differ, listed in build/revision_b/difference/registers.txt
    PASS revision proof: equal (build/revision_b/synth/weidenbach_cmp.v against build/metal/final/weidenbach_cmp.v)
    PASS revision proof: exactly the 9 listed registers differ
    PASS revision proof: equal (build/eco/final/weidenbach_cmp.v against build/metal/final/weidenbach_cmp.v, cut 9)
    PASS metal difference case: the cut proof fails with a register left off
    PASS metal frozen case: the frozen check fails on base_layers
    PASS revision B patch case: a moved context is refused
    PASS xprop revision B case: revision A's RTL fails on the ID read
    PASS bound checks: 9 runs at 1.0417 ns
    PASS revision B bench on revision A RTL: 9 runs at 1.000 ns, cases as expected for revision-a
    PASS revision B bench on revision A netlist: 9 runs at 1.000 ns, cases as expected for revision-a
    PASS layout digest: 12 files equal to runs/release-1.2.digest
    PASS layout digest: 4 files equal to runs/revision-b.digest

The digests were written from the checkout's build, so the clean clone
rebuilt revision A's three designs and the frozen base as release 1.2, and
revision B's layout and netlists, bit for bit. Commit 756a780 then made the
wire-change report fail outside M1 to M7 and added its failing case. In the
same clone, after fetching that commit, ``make metal-wires metal-wires-case
layout-digest`` passed, and nothing was rebuilt.

22 Run F18: release 1.3
=======================

F18 is ``signoff run --release`` on the four configurations in the
project's checkout at commit 4e775ef (tag v1.3), which states release 1.3
and changes only records and documents against commit 756a780. It ran on
the layouts that F13 and F16 signed off and F17 rebuilt bit for bit, with
the lock check applying, one configuration at a time, in 39 min 25 s::

    SIGNOFF PASS weidenbach_cmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was pending in any configuration, the record checks passed against
the rows of F13 and F16, and the figures are those of F13 and F16. Commit
4e775ef is therefore release 1.3.

23 Run PS5: the portrait derivative
===================================

PS5 is ``signoff run signoff/weidenbach_cmp_portrait.toml --record`` in the
checkout on layout run PR7, the derivative's final layout. Its runs PS1 to
PS4 and their fixes are in runs/portrait.rst, section 4. It took 8 min 21 s::

    func/SS +27.6/+15.1  func/TT +224.9/+10.0  func/FF +280.9/+4.3 (setup/hold, ps)
    drop/VDD: 1.3271 % (at most 3), 9.29 mV at u_planes.g_plane[1].u_ram.u_macro (128.272, 168.144)
    drop/VSS: 1.29 % (at most 3), 9.03 mV at u_planes.g_plane[1].u_ram.u_macro (128.272, 167.76)
    total: 130.3 mW on the run test=workload +period_ns=1.000
    SIGNOFF PASS weidenbach_cmp_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's configuration names its own design file (the renamed
copies), netlists and layout, and carries no frozen table, so the frozen
item does not apply. The record item wrote 15 figures to runs/signoff.csv,
against which later runs are compared.

24 Run F19: make signoff of the five designs, bench copy missing
================================================================

F19 is ``make signoff`` in a fresh clone of commit e39d200 with an empty
build folder. It built the four landscape designs and the portrait
derivative to their final layouts, and the four landscape designs passed as
in F17 (29 passed each, lock not applicable in a clone). The derivative's
sign-off then failed on its bench::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/portrait/tb/weidenbach_cmp_tb.sv
    SIGNOFF FAIL weidenbach_cmp_portrait (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record

``make portrait`` built the layout from the renamed RTL but not the renamed
bench, which the checkout held from an earlier ``make portrait-sources``.
Commit 1a77b79 makes ``make portrait`` write the bench copy as well. In the
same clone, after fetching that commit, ``make portrait``, the derivative's
sign-off and the rest of ``make signoff`` (its own checks, the hand-off,
the merge check and its cases, and the digest) passed, with the record check
passing against the rows of PS5 and the derivative's layout equal to
runs/portrait.digest. The run took 60 min 31 s to the failure.

25 Run F20: make signoff of the five designs
============================================

F20 is ``make signoff`` in a fresh clone of commit 1a77b79 with an empty
build folder. It built the frozen base, the spare stage, the 1.0 GHz
revision, the grade, revision B's sources, netlist and patch, and the
portrait derivative's copies, netlist and layout from synthesis to GDS,
signed off all five and ran the project's checks, in 78 min 54 s::

    SIGNOFF PASS weidenbach_cmp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_portrait: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check does not apply in a clone. The record checks passed for all
five, against the rows of F13, F16 and PS5. Every project check passed,
the derivative's among them::

    PASS portrait sources case: a copy that differs beyond the rename is refused
    PASS portrait proof case: one changed gate is found
    PASS start netlist: 26566 cells of weidenbach_cmp_portrait, none from a layout
    PASS portrait start case: the base's layout cells are found
    PASS portrait floorplan case aspect: floorplan: die 159.35 x 159.30 um is 1.0003:1, off 0.7143:1 by more than 0.5 %
    PASS portrait floorplan case keepout: floorplan: u_planes.g_plane\[4\].u_ram.u_macro or its halo meets the keep-out
    PASS portrait floorplan case tap_rule: floorplan: table channel has 7.84 um of rows, under the tap rule's 14.0 um
    PASS portrait floorplan case row_piece: floorplan: 513 row pieces under the tap rule's 14.0 um
    PASS scan_shift_tb: 9 chains, 1160 shift cycles
    PASS xprop_tb: 1136 clk_core and 118 clk_reg edges
    PASS portrait merge check: no name defined differently with base eco grade metal
    PASS portrait merge case: views without the rename clash with eco on weidenbach_cmp
    PASS portrait merge via case: via cells without the prefix clash with eco
    PASS layout digest: 12 files equal to runs/release-1.2.digest
    PASS layout digest: 4 files equal to runs/revision-b.digest
    PASS layout digest: 4 files equal to runs/portrait.digest

The derivative's timer correlation read +20.9 ps against sign-off's +27.6 ps
at SS (6.7 ps) and +4.6 against +4.3 ps at FF. The digests were written from
the checkout's build, so the clean clone rebuilt revision A's three designs
and the frozen base as release 1.2, revision B as release 1.3 and the
derivative as PS5 signed it off, bit for bit.

26 Run F21: release 1.4
=======================

F21 is ``signoff run --release`` on the five configurations in the
project's checkout at commit 60b79ed (tag v1.4), which states release 1.4
and changes only records and documents against commit 1a77b79. It ran on
the layouts that F13, F16 and PS5 signed off and F20 rebuilt bit for bit,
with the lock check applying, one configuration at a time, in 47 min 9 s::

    SIGNOFF PASS weidenbach_cmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending in any configuration, the record checks passed against
the rows of F13, F16 and PS5, and the figures are theirs. Commit 60b79ed is
therefore release 1.4.

27 Run RS5: revision C
======================

RS5 is ``signoff run signoff/weidenbach_cmp_revc.toml --record`` in the
checkout on layout run RC3, revision C's final layout. Its runs RS1 to RS4
and their fixes are in runs/revision_c.rst, section 3. It took 9 min 32 s::

    func/SS +33.0/+16.8  func/TT +198.5/+9.8  func/FF +263.4/+3.1 (setup/hold, ps)
    drop/VDD: 1.0201 % (at most 3), 7.14 mV at u_planes.g_plane[1].u_ram.u_macro
    drop/VSS: 1.0244 % (at most 3), 7.17 mV at u_planes.g_plane[1].u_ram.u_macro
    total: 96.85 mW on the run test=workload +period_ns=1.000, mode func, corner TT
    PASS  frozen       8 of 8 items passed, 208 s
    SIGNOFF PASS weidenbach_cmp_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration names revision C's design file (revision B's copies with
revision C's patches applied), the bench's own macro models, its netlists
and layout, and the base's spare-stage database as the frozen start. The
frozen check found the ports, pins, pin order, outline and the V7, M8, V8
and M9 mesh equal to it. The record item wrote 15 figures to
runs/signoff.csv, against which later runs are compared.

28 Run F22: make signoff of the six designs
===========================================

F22 is ``make signoff`` in a fresh clone of commit f54ac5f (tag v1.5), with
an empty HOME and the build folder inside the clone, so every stage ran
from the committed files. It took 1 h 37 min 11 s::

    SIGNOFF PASS weidenbach_cmp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_portrait: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_revc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS layout digest: 12 files equal to runs/release-1.2.digest
    PASS layout digest: 4 files equal to runs/revision-b.digest
    PASS layout digest: 4 files equal to runs/portrait.digest
    PASS layout digest: 4 files equal to runs/revision-c.digest

The clone has no lock folder beside it, so the lock check did not apply
there; F23 runs it. Every own check of the six designs passed, and each
failing case failed as it must. Those of revision C read (the gate proof's
line names the equivalence checker, written here as [checker])::

    PASS revision proof: exactly the 23 listed points differ (3 registers, 20 macro pins), 20 clock gates without partner
    PASS gate proof: 20 of 20 gates proved, [checker] exit 0 EQUIVALENT in 1.2 s
    PASS revision C bench on revision C netlist build/revision_c/final/weidenbach_cmp.v: 9 runs at 1.000 ns, 20 macro clock pins checked in each
    PASS revision C clock check cases: the check fails with a gate enable tied high and tied low
    PASS revision C floorplan case: floorplan: die differs from the slot's (1 here only, first 188838; 1 there only, first 188784)
    PASS macro power of revision C: 12 macros, arrays 68.00, clock pins 20.19, data pins 0.08, leakage 1.55 mW, sum 89.814 against sign-off's 89.814 mW (estimate, typical-only views)

The record checks passed against the rows of F13, F16, PS5 and RS5, and the
clone rebuilt revision A's three designs and the frozen base as release
1.2, revision B as release 1.3, the portrait as PS5 and revision C as RS5,
bit for bit.

29 Run F23: release 1.5
=======================

F23 is ``signoff run --release`` on the six configurations in the
project's checkout at commit f54ac5f (tag v1.5), with the lock check
applying, one configuration at a time. The session of F22 ended before its
first try of F23 had finished, and the machine was replaced, so the build
folder was rebuilt from the checkout first (``make final gds spare eco grade
metal revision-b-sources revision-b-synth revision-b-difference portrait
revision-c revision-c-tb``, 7 min 37 s, with a serial make; see the README's
open items for ``make -j``). The rebuilt layouts and netlists equal their
digests::

    PASS layout digest: 12 files equal to runs/release-1.2.digest
    PASS layout digest: 4 files equal to runs/revision-b.digest
    PASS layout digest: 4 files equal to runs/portrait.digest
    PASS layout digest: 4 files equal to runs/revision-c.digest

The six release runs took 49 min 52 s (22:56:07 to 23:45:59 UTC)::

    SIGNOFF PASS weidenbach_cmp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS weidenbach_cmp_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed (3 of 3 items) in each, nothing was pending in any
configuration, and the record checks passed (17 of 17 items) against the
rows of F13, F16, PS5 and RS5, so the figures are theirs. Commit f54ac5f is
therefore release 1.5.
