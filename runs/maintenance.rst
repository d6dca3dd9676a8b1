==============================================
Weidenbach-CMP Release 1.7 Maintenance Runs
==============================================

Release 1.7 changes no design. Its runs show that the citations of the
repository resolve, that the shared flow steps rebuild every layout and
netlist of the seven designs unchanged, and how far the duplicate-code scan
fell. They were made in the checkout with the tools of tools/README.rst.

1 Citation check
================

``make citation-check`` (scripts/check_citations.py) reads every tracked
file, takes out comment marks and diff columns at the start of each line,
joins the lines and finds each citation of the form (Weidenbach-CMP TITLE,
Section N), with one or several section numbers, and each whole document
cited in parentheses. It fails where no document of doc/ has the title, or
where a section number is not a numbered heading of that document. A title
that goes on after a comma, such as that of the release notes, is also
known by its first part.

Run on the files of commit 3412f9f (release 1.6 and its records), the check
fails on the sixteen citations of a document that the repository does not
hold, in fifteen files::

    README.rst:51: no document titled 'Weidenbach-CMP Architecture'
    doc/plan.rst:674: no document titled 'Weidenbach-CMP Architecture'
    eco/six/tb.patch:8: no document titled 'Weidenbach-CMP Architecture'
    eco/six/tb.patch:62: no document titled 'Weidenbach-CMP Architecture'
    ...
    FAIL citation check: 16 of 59 citations in 235 files against 6 documents do not resolve

Each now names the document where its text lives: the portrait's outline
the Weidenbach-CMP Floorplan, Section 9, revision C the Weidenbach-CMP
Block Implementation Specification, Section 17, and the six-lane
derivative its Section 18. The paint-only rule that the derivative's bench
comment cited is the Weidenbach-CMP Interface Specification, Section 9.3,
and the comment was cut to a label. The one citation in the block
implementation specification itself (section 17.2, the superset enable of a
late table gate) was dropped, since that section is its home.

``make citation-cases`` (tests/cases/citations.py) writes two files, each
with a good citation split over comment lines and a bad one, and passes
only where the check fails on the bad one alone::

    PASS citation case unknown_title: no document titled 'Weidenbach-CMP Architecture'
    PASS citation case missing_section: 'Weidenbach-CMP Floorplan' (floorplan.rst) has no section 99

Both targets run first in ``make ci``.

2 Shared flow steps
===================

The layout stages, the ECO rounds, the derivatives' make rules and the
test runners now share one piece where they did the same work. The shared
pieces are given in the following table.

===============================  ============================================
Shared piece                     Used by
===============================  ============================================
flow/session.tcl                 Every layout stage, round and report: the
                                 settings, the libraries by corner and the
                                 sign-off constraints with their parasitics
flow/stage.tcl                   The opening of flow/place.tcl, cts.tcl,
                                 route.tcl, finish.tcl, spare.tcl and
                                 flow/six/leads.tcl, with the clearing of old
                                 reports and the stage constraints
flow/floorplan_steps.tcl         The base's and the portrait's floorplans:
                                 outline, keep-out, macros, halos, rows, taps
                                 and pins
flow/tree.tcl                    The tree stage and the six-lane lead step:
                                 tree cells, ungated ports, mean register
                                 arrival
eco/round_open.tcl               The opening lines of ECO round 1, the grade
                                 rounds, revision B's patch round and the
                                 derivatives' repair round
scripts/path_table.tcl           The path budget and path group reports
flow/derivative.mk               One make pattern for the portrait, revision
                                 C and the six-lane derivative, from the
                                 netlist copy to the hand-off and digest
tests/simulation.sh              The bench, scan, reset and enable runners
tests/scan/block_instance.svh    The block's instance in the scan and reset
                                 benches
scripts/layout_picture.py        The spare and gate pictures
scripts/report_text.py           The spare check, wire changes, macro power
                                 and enable tables
tools/gate_proof.py              The job and run step of the gate and
                                 revision proofs
===============================  ============================================

Each round script still reads as its round's own steps in order, and
sources the shared files for its opening lines only. The Tcl pieces are in
the stamps of the stages that source them (FLOW_FILES, LATE_FILES,
ECO_FILES, GRADE_FILES and METAL_FILES), and the views, gate timing,
leakage and round-figure rules depend on flow/session.tcl. The scan and
reset stamps take in the shared runner and instance, so those checks rerun
once. The grade's and revision B's hand-off round folders now carry
eco/round_open.tcl with their round scripts.

3 Duplicate-code scan
=====================

The duplicate-code scan lists every pair of places in the tracked tree that
share six or more identical or same-shape lines. It was run over the whole
tree, with room for 200 rows, on commit 3412f9f (release 1.6 and its
records) and on commit f80cc12, the release commit of 1.7. Every row of both
lists was read. The rows in scripts, make files and tests were opened and
judged by the change that shared them, and the rows within the frozen RTL
and the locked bench were judged from their places, since those files do
not change. The counts are given in the following table.

==========================  =========  ==========  ================  ==========
Tree                        Pairs      Shape only  Boilerplate       Files read
==========================  =========  ==========  ================  ==========
Commit 3412f9f              149        92          30                151
Commit f80cc12              86         64          24                163
==========================  =========  ==========  ================  ==========

The forty largest rows that remain are given in the following table, with
the reason that each stays. The RTL is that of revision A, frozen at commit
d6a077e, whose per-lane and per-bank lines the derivatives take as they
are. The locked bench files (tb/) are not changed by the project. A round
script is delivered with its round's figures and keeps its own steps in
order, so its closing lines (legalize, route, check, write the views) stay
in each round. Shape-only rows share the form of their lines, not their
names or values. "Kind" is the scan's note: shape, and the count of further
runs that the pair shares.

===  =================================  =====================================  ===================  =====================================================
Row  Place                              Second place                           Kind                 Reason for staying
===  =================================  =====================================  ===================  =====================================================
D1   rtl/cmp_lane.sv:152-166            rtl/cmp_lane.sv:240-252                shape +17 more runs  RTL frozen at d6a077e
D2   tb/weidenbach_cmp_tb.sv:1255-1264  tb/weidenbach_cmp_tb.sv:1276-1288      shape +8 more runs   locked bench
D3   rtl/cmp_decoder.sv:120-134         rtl/cmp_lane.sv:81-95                  shape +10 more runs  RTL frozen at d6a077e
D4   eco/grade_close.tcl:20-34          eco/round1.tcl:47-64                   +1 more run          round script kept whole
D5   eco/round1.tcl:5-23                flow/repair.tcl:10-28                  +1 more run          round script kept whole
D6   rtl/cmp_core_cmd.sv:26-41          rtl/cmp_regs.sv:22-37                  +3 more runs         RTL frozen at d6a077e
D7   rtl/weidenbach_cmp.sv:279-291      tests/formal/flush_invariant.sv:45-57  +1 more run          proof harness wires the flush unit as the top does
D8   tests/xprop/xprop_tb.sv:178-188    tests/xprop/xprop_tb.sv:188-197        shape +2 more runs   one reset task for each domain, own clock and signal
D9   rtl/weidenbach_cmp.sv:75-84        rtl/weidenbach_cmp.sv:108-117          +3 more runs         RTL frozen at d6a077e
D10  eco/grade_close.tcl:18-30          eco/metal_round1.tcl:169-187           +1 more run          round script kept whole
D11  flow/repair.tcl:105-120            flow/spare.tcl:281-295                 +1 more run          round script kept whole
D12  eco/grade_close.tcl:7-18           flow/repair.tcl:89-100                                      round script kept whole
D13  eco/metal_round1.tcl:174-187       eco/round1.tcl:47-60                   +1 more run          round script kept whole
D14  flow/place.tcl:93-98               flow/report.tcl:162-167                shape +6 more runs   two different summary reports, alike in shape only
D15  rtl/cmp_decoder.sv:44-59           rtl/cmp_regs.sv:47-60                  shape +3 more runs   RTL frozen at d6a077e
D16  tests/unit/cmp_lane_tb.sv:52-63    tests/unit/cmp_lane_tb.sv:71-82                             blend and paint-only lane instances of the unit bench
D17  rtl/weidenbach_cmp.sv:72-78        tests/unit/cmp_lane_tb.sv:37-43        +4 more runs         lane port list of the RTL and the unit bench
D18  eco/grade_close.tcl:9-22           flow/spare.tcl:270-283                                      round script kept whole
D19  rtl/cmp_regs.sv:8-19               rtl/weidenbach_cmp.sv:20-32                                 RTL frozen at d6a077e
D20  tb/run_bound_checks.sh:19-34       tb/run_seed_sweep.sh:56-69                                  locked bench
D21  rtl/cmp_decoder.sv:127-132         tb/weidenbach_cmp_tb.sv:992-997        shape +3 more runs   locked bench
D22  rtl/cmp_decoder.sv:201-209         tests/unit/cmp_lane_tb.sv:32-39        shape +1 more run    unit bench signals declared like the lane's ports
D23  rtl/cmp_lane.sv:90-96              tb/weidenbach_cmp_tb.sv:777-783        shape +2 more runs   locked bench
D24  rtl/cmp_lane.sv:186-193            tests/unit/cmp_lane_tb.sv:34-45        shape +1 more run    unit bench signals declared like the lane's ports
D25  rtl/cmp_tint.sv:7-20               rtl/models/fakeregfile_128x64.sv:6-13  shape                RTL frozen at d6a077e
D26  tb/weidenbach_cmp_tb.sv:23-34      tests/xprop/xprop_tb.sv:19-28                               locked bench
D27  eco/metal_round1.tcl:154-161       flow/repair.tcl:91-98                                       round script kept whole
D28  eco/round1.tcl:33-42               flow/spare.tcl:270-279                                      round script kept whole
D29  rtl/cmp_decoder.sv:133-139         rtl/cmp_decoder.sv:201-207             shape +1 more run    RTL frozen at d6a077e
D30  rtl/cmp_flush.sv:6-14              tests/formal/flush_invariant.sv:6-13                        proof harness restates the flush unit's ports
D31  rtl/cmp_lane.sv:62-74              rtl/cmp_tint.sv:51-63                  shape +1 more run    RTL frozen at d6a077e
D32  rtl/cmp_plane_ram.sv:6-12          rtl/cmp_tint.sv:8-20                   shape                RTL frozen at d6a077e
D33  rtl/cmp_plane_ram.sv:6-13          rtl/models/fakeregfile_128x64.sv:7-14  shape                RTL frozen at d6a077e
D34  rtl/cmp_plane_ram.sv:10-19         rtl/cmp_table_ram.sv:8-17              shape                RTL frozen at d6a077e
D35  tb/weidenbach_cmp_tb.sv:245-250    tests/formal/flush_invariant.sv:30-37  shape +2 more runs   locked bench
D36  rtl/cmp_decoder.sv:20-26           rtl/weidenbach_cmp.sv:20-26            shape +1 more run    RTL frozen at d6a077e
D37  rtl/cmp_flush.sv:19-26             rtl/weidenbach_cmp.sv:13-20            shape                RTL frozen at d6a077e
D38  rtl/cmp_flush.sv:75-80             tests/unit/cmp_lane_tb.sv:36-41        shape +1 more run    unit bench signals declared like the lane's ports
D39  rtl/cmp_flush.sv:143-151           rtl/cmp_tint.sv:84-93                  shape                RTL frozen at d6a077e
D40  rtl/cmp_flush.sv:198-206           rtl/cmp_regs.sv:111-120                shape +1 more run    RTL frozen at d6a077e
===  =================================  =====================================  ===================  =====================================================

Of these forty rows, 16 stand within the frozen RTL, 6 with the locked
bench, 9 between round scripts and the stages that they repeat, and 9
between a testbench or proof harness and the RTL or within a testbench.

4 Layouts and netlists unchanged
================================

Every change of this release to a script that a layout runs was followed
by a rebuild and a comparison, before it was committed. The layouts were
rebuilt in two copies of the full build of release 1.6.

* The shared Tcl reran every layout stage of the seven designs whose
  stamp it changed (``make -j 1 final gds spare eco grade metal
  revision-b-sources revision-b-synth revision-b-difference portrait
  revision-c revision-c-tb six``). Of 1,025 DEF, GDS, netlist, SPEF,
  Liberty and LEF files, 1,004 kept their sums and the other 21, all GDS,
  differ only in the stream's time stamps. 902 timing, clock, leakage and
  figure reports were rerun and are equal.
* The make pattern reran the derivatives' layouts in full, since the
  citations had changed their settings files, and 412 outputs kept their
  sums. A dry run of each of the 216 targets before and after the change
  gives the same commands but for nine, each explained: the scan and reset
  stamps take in the shared runner and instance, the portrait's merge check
  loops over pairs in place of names, and revision-c-final now has a rule.
* With both changes merged, the parallel build of every layout on the
  rebuilt folder started no layout stage, and the digests passed::

    PASS layout digest: 12 files equal to runs/release-1.2.digest
    PASS layout digest: 4 files equal to runs/revision-b.digest
    PASS layout digest: 4 files equal to runs/portrait.digest
    PASS layout digest: 4 files equal to runs/revision-c.digest
    PASS layout digest: 4 files equal to runs/six.digest

The frozen base in runs/release-1.2.digest is release 1.0's base
(runs/release-1.0.digest), whose other entries record release 1.0's ECO
revision, replaced in release 1.2. The clean-clone run F26
(runs/signoff.rst, section 32) rebuilds every layout from the release
commit and compares it with the same digests.

The grade's picture of its changed cells (doc/images/grade_changes.png) is
that of round G2 (698 changed cells), which runs/eco.rst describes. ``make
grade-picture`` on the present grade (G4, 710 changed cells) draws a
different picture, so the committed one was kept as G2's record.

5 Six-lane bench patch and make rules
=====================================

The derivative's bench patch and make rules were written in release 1.6
without the project's style, tool and registry rules at hand, and were read
then only in part. In this release each was read in full against them:
eco/six/tb.patch (385 lines), tests/six/bench.mk (153), flow/six/proofs.mk
(207), tools/derivative.mk (22) and tools/derivative_job.py (19). None of
them installs or fetches a package. The following was changed, and no check
of the bench changed.

=========================  =================================================
File                       Change
=========================  =================================================
eco/six/tb.patch           Header cut to one sentence with its citation; the
                           paint-only test's block comment cut from thirteen
                           lines to three, four step comments cut to labels;
                           the test's watchdog line dropped, since it
                           repeated the default of 60 us; hunks rewritten
flow/six/proofs.mk         The checker's log lines and verdict that the
                           eight-lane equivalence case reads moved to the
                           tool layer; the case's comment shortened
tools/derivative.mk        Holds those log lines and that verdict
tests/six/bench.mk         Opening comment cut to one sentence
=========================  =================================================

The patch applies to revision C's bench with no offset or fuzz, and the
bench that it gives was compared with the edited copy and found equal. On
the derivative's RTL the bench passed its ten runs (81 directed cases, 0
failed, 20 macro clock pins checked in each), the paint-only case failed
on the RTL with eight blending lanes with 52 lines on lanes 6 to 7, and the
eight-lane equivalence case was refused with the same verdict as before.
