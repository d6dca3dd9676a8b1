========================================================
Weidenbach-CMP Maintenance Runs, Release 1.7 and After
========================================================

Releases 1.7 and 1.7.1 and the document corrections after them change no
design. The runs of release 1.7 (sections
1 to 5) show that the citations of the repository resolve, that the shared
flow steps rebuild every layout and netlist of the seven designs unchanged,
and how far the duplicate-code scan fell. Those of release 1.7.1 (sections
6 to 9) check the release names, draw the grade's picture from a clean
build, and show the name check of the hand-off views and the dry run of CI.
Section 10 gives the corrections of the documents after release 1.7.1. The
runs were made with the tools of tools/README.rst.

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

At release 1.7 the grade's picture of its changed cells
(doc/images/grade_changes.png) was that of round G2 (698 changed cells),
while ``make grade-picture`` on the present grade (G4, 710 changed cells)
draws a different one. Release 1.7.1 replaced it (section 7).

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

6 Release names
===============

A fresh clone of the main branch holds no tags, and ``git tag -l`` prints
nothing in it. The README, the release notes, runs/signoff.rst and a
Makefile comment named the tags of releases 1.1 to 1.7, and now name
commits. Each hash of the release notes' table was checked against the log
of the main branch (``git log -1 --format='%h %ci %s' HASH``), which gave
the following subjects.

=======  =======  ================  ==========================================
Release  Commit   Committed (UTC)   Subject, shortened
=======  =======  ================  ==========================================
1.0      862cc1c  2026-12-26 00:53  Declare netlist freeze at d910229 and
                                    release 1.0
1.0.1    cfaada7  2026-12-26 03:20  Release 1.0.1: the testbench change
1.1      58e16e8  2026-12-26 06:03  Release 1.1: the 1.1 GHz grade
1.2      22d582b  2026-12-26 09:23  Release 1.2: spare cells and the
                                    metal-only revision
1.3      4e775ef  2026-12-26 12:24  Release 1.3: revision B of the 1.0 GHz part
1.4      60b79ed  2026-12-26 16:47  Release 1.4: the portrait derivative
1.5      f54ac5f  2026-12-26 20:30  Release 1.5: revision C
1.6      a34797c  2026-12-27 02:14  Six-lane derivative signed off (SS2) and
                                    documented
1.7      f80cc12  2026-12-27 06:38  Release 1.7 records
=======  =======  ================  ==========================================

After the change ``git grep`` finds no tag name of the form v1.N in any
tracked file.

7 Grade picture (GP1)
=====================

Run GP1 is ``make grade-picture`` in a fresh clone of commit d02995c, whose
layout scripts are those of release 1.7. It built the frozen base's spare
stage, both grade rounds and the final copies from the committed files, and
drew the picture in 2 min 49 s (10:14:04 to 10:16:53 UTC). The grade's
layout and netlist equal their digests::

    PASS layout digest: 3 files equal to runs/release-1.2.digest
    render changes: doc/images/grade_changes.png written, 35 moved, 618 swapped, 90 resized, 2 added

The 745 marks fall on 710 instances, because each of the 35 moved cells is
also swapped or resized. The change measure of the build is that of round
G4, 710 of 29,511 instances (2.406 %). The picture was read before it was
committed. Its marks lie in the standard-cell areas between and beside
the macros, as in G2's picture, from which it differs in single marks.

8 View names (VN1)
==================

``make view-names`` reads the 13 views that the hand-off targets write for
each configuration. The following table gives the name that each view must
carry, where CELL is the configuration's own cell (weidenbach_cmp, or
weidenbach_cmp_portrait or weidenbach_cmp_six for the derivatives).

===========================  ======================================  =============
View                         Name line                               Must be
===========================  ======================================  =============
DEF                          ``DESIGN``                              CELL
GDS                          the one top cell                        CELL
LEF                          the one ``MACRO``, with its ``END``     CELL
Netlist                      the one ``module``                      CELL
Database                     the block, read by the router           CELL
Liberty at SS, TT, FF        ``library``, the one ``cell``           CELL_corner,
                                                                     CELL
SPEF at SS, TT, FF           ``*DESIGN``                             CELL
Constraints, func and shift  every ``current_design``                CELL
===========================  ======================================  =============

A GDS must also hold no cell named as another configuration's cell, a
Liberty view must balance its braces, and a folder must hold no other view.
Run VN1 ran ``make view-names view-names-case`` in the checkout at commit
c935142, in 24 s, on the hand-off folders that the checkout's build held
(written from 06:14 to 06:16 UTC on 2026-12-27)::

    PASS view names base: 13 of 13 views read, failures: 0, cell weidenbach_cmp
    PASS view names portrait: 13 of 13 views read, failures: 0, cell weidenbach_cmp_portrait
    PASS view names six: 13 of 13 views read, failures: 0, cell weidenbach_cmp_six
    FAIL view names case: weidenbach_cmp_portrait_SS.lib: library weidenbach_cmp_SS, expected weidenbach_cmp_portrait_SS
    FAIL view names case: weidenbach_cmp_portrait_SS.lib: cell weidenbach_cmp, expected weidenbach_cmp_portrait
    FAIL view names case: weidenbach_cmp_portrait_SS.spef: design weidenbach_cmp, expected weidenbach_cmp_portrait
    PASS view names case: the Liberty and SPEF that name weidenbach_cmp fail, 9 of 9 names

The eco, grade, metal and revision_c folders passed as the base did. The
case copies the portrait's three Liberty and three SPEF views with
weidenbach_cmp_portrait replaced by weidenbach_cmp and links its other
views. The check fails on exactly the nine names of those six views (the
lines above show the SS corner) and on no other. Before it was committed,
the check was also run by hand on a folder with a missing SPEF, a
truncated Liberty, a database name file of another folder, a revision A
Liberty beside the six-lane views and a missing folder, and it failed on
each. The hand-off folders also hold the spare lists, the round and repair
scripts and reports, and revision C's and the six-lane derivative's RTL
sources. These are not views, and the check does not read them.

The duplicate-code scan of the whole tree at commit c935142, with room for
200 rows, lists 88 pairs (66 by shape alone), two more than at release
1.7. Both new rows share only the shape of their lines. The check's
patterns and exception class (scripts/check_view_names.py, lines 20 to 29)
match those of the scan chain reader (tests/scan/scan_chains.py), and its
argument parsing (lines 22 to 33) that of the cell-name check. They are
kept, because each reads its own format.

9 Dry run of CI (D1)
====================

On commit d5d3623, ``make -n ci`` in a fresh clone stopped at
portrait-proof-case after 623 lines, with exit status 2. A stop case runs
its steps in a recursive make whose log and verdict surround it, and make
runs a line that calls make even in a dry run. The redirect into a folder
that the dry run never made failed, and so did the verdict.

The case lines now call make through one function. In a dry run it runs
the recursive make as a dry run without the log, and the line ends there
with ``exit 0`` (``continue`` in the floorplan cases' loop). A real run
expands the line as before. The six-lane placed netlist, which the
placement stage writes beside its DEF, has a rule, so that the six-lane
proof's dry run can name it. Run D1 gave the following results on commit
d02995c.

===========================================  ===========  =========  ==============================
Tree                                         Exit status  Lines      build/ afterwards
===========================================  ===========  =========  ==============================
Fresh clone, build/ empty                    0            674        empty
Checkout with every layout built             0            674        14,218 entries, each equal in
                                                                     path, size and time
===========================================  ===========  =========  ==============================

A real run expands each case line as before, so CI runs the same commands.
A dry run of ``make signoff`` in the fresh clone of commit 66e0d29 still
stops, after 1,581 lines with exit status 2, at portrait-merge-check. Its
prerequisites are the portrait's hand-off views, which the phony hand-off
target of the same make call writes and no rule names. This dry run was
not asked of the release and is listed as open.

10 Document corrections after release 1.7.1
===========================================

Ten statements of the documents were false, disagreed with another, or were
missing where a reader had to guess. They were found in runs of revisions A,
B and C and the six-lane derivative at 960 MHz, 1.0 GHz and 1.1 GHz, made
outside this repository and given with their inputs and outputs in a problem
report, and are corrected in the documents alone: no RTL, constraint, flow,
layout or test changed. Each point was checked before its sentence was
written, as the last column of the following table gives, and the lowest
clk_core frequency also by run B3 (runs/bench.rst, sections 11 to
13). The table names where each point now stands. Documents are named in it
by their titles without the prefix Weidenbach-CMP.

==  ==================================  ==========================================  ==========================================
#   Point                               Now stated in                               Checked by
==  ==================================  ==========================================  ==========================================
1   Revision A applies the nonzero      README, opening paragraph; Interface        the action table of section 3.2 and the
    overprint mode to converted tints,  Specification, Section 3.2; Integration     revision table of section 9 read against
    which PDF does not; a PDF object    Notes, Section 10 refers to it              PDF's rule as the problem report quotes
    maps onto overprint state 1                                                     it from ISO 32000-1:2008, section 8.6.7,
                                                                                    which was not read here
2   tile_valid may pause between beats  Block Implementation Specification,         cmp_flush read: reads in word order, the
    only before edge L + 13             Section 7.1; Interface Specification,       hazard on stages E1 to E8, the four
                                        Section 4                                   entries and the output stage
3   The largest gap is 512 cycles,      Block Implementation Specification,         the workload test read (a one-pixel tile
    with no margin, for short tiles     Section 7.1; Interface Specification,       after a tile still streaming) and its
    back to back; 510 holds for a tile  Section 8; Design Review, R3                figure of 512 in every sign-off record;
    whose predecessor has finished                                                  512 again in B3
4   clk_core runs from 400 MHz          Integration Notes, Sections 1 and 2; Block  cmp_core_cmd and cmp_regs read (a table
                                        Implementation Specification, Section 10    read samples the reply six cycles after
                                                                                    the first sample; a register reset
                                                                                    withdraws a request after two clk_reg
                                                                                    cycles at the earliest); run B3
5   An access that waits through a      Interface Specification, Section 5.1        cmp_core_cmd and cmp_regs read
    core reset completes within 32
    clk_reg cycles after rst_core_n
    rises
6   reg_ack falls at the first clk_reg  Interface Specification, Section 5.1        cmp_regs read (ack_held clears on reg_req
    edge that samples reg_req low                                                   low)
7   An acknowledge in flight may        Interface Specification, Sections 6 and     cmp_core_cmd and cmp_regs read (the core's
    complete an access within 3         7.7                                         acknowledge stays high until the core's
    clk_reg cycles after rst_core_n                                                 synchronized reset clears it)
    falls
8   CTRL written during the clear sets  Interface Specification, Section 7.5        cmp_core_cmd read (no wait on the clear)
    ENABLE at once; pix_ready follows                                               and cmp_decoder read (pix_ready held low
    the clear                                                                       while clearing)
9   After a core reset the rasterizer   Integration Notes, Section 4; Interface     Interface Specification, sections 4 and 6
    sends again every tile whose last   Specification, Section 6                    read: pix_ready rises while the last
    beat was not transferred                                                        beats are still sent
10  The clear's 128 cycles follow the   Interface Specification, Section 2.4        cmp_reset_sync and cmp_planes read (three
    third clk_core edge after                                                       stages, then a 128-word count)
    rst_core_n rises
==  ==================================  ==========================================  ==========================================

The earlier wording of point 3 gave a plan margin of two cycles, which the
plan's own trace showed only for a tile whose predecessor had finished
streaming. The earlier wording of point 4 gave only the design frequencies.
Point 4's bound was first offered at 400 MHz by the problem report, which
saw the assertion hold from 2.5 to 4.3 ns. The plan derives 350 MHz from the
shortest request and keeps 400 MHz, and B3 saw the bench's own register
reset run fail the assertion at 5.0 and 10.0 ns and hold at 2.5 and 4.3 ns.
The reported inputs of points 1, 2 and 5 to 10 were not run again here, and
their cycle-exact outputs are taken from the problem report and the RTL as
read.
