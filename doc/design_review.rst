============================
Weidenbach-CMP Design Review
============================

1 Findings
==========

Before design work the plan was reviewed by working concrete cases through
it, and only faults that could be shown with a failing case were kept.
Findings R1 to R9 come from the review of the architecture, S1 and S2 from
a second reading of the plan, T1 to T3 from a reading of the plan for
revision B, the metal-only change of the overprint rule and the ID, and P1
to P5 from a review of the plan for the portrait derivative. Each finding is fixed in the Weidenbach-CMP
Block Implementation Specification and the Weidenbach-CMP Interface
Specification, and no requirement was eased. Later work that changes the
architecture is reviewed in the same way.

The findings are listed in the following table. A test named test=NAME is a
run of the self-checking top-level testbench. Every covering test and run
has been run and passes: the eight testbench runs in the sign-off runs F2 and
F3, the floorplan check on the placed designs P2 and R4, and the placed and
signed-off timing of R9 at both periods (runs/placement.rst,
runs/signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 Beat lost under back-pressure
     - The flush read one pixel per cycle into a two-entry skid buffer with a
       registered ready and cleared it behind the read. With tile_ready low for
       two cycles, the beat read in the second cycle arrived with both entries
       full and was dropped after its pixel had been cleared, so the tile left
       with 511 beats.
     - serious
     - Reads of whole words are issued against the free entries of a
       four-word output buffer, counting reads in flight. A word is cleared
       only after it has been read into the buffer, and tile_ready loads only
       the output stage.
     - test=backpressure, with tile_ready low for one, two and three cycles
       at beats 0, 1, 510 and 511 and random back-pressure over whole tiles,
       checking all 512 beats
   * - R2 Nonzero overprint test on the unconverted tint
     - A converted spot in overprint state 2 had an own tint of 0 in channel 1
       and a table tint of 0x6000 there. Deciding the action at E1 from the own
       tints left channel 1 untouched, so magenta was lost, and painted
       channel 0 with the table's zero, so cyan was knocked out.
     - serious
     - Each lane tests s = 0 at E2 on the s it blends, the converted one for a
       converted spot, and applies the action at the result select.
     - test=convert, with overprint state 2 and conversion where the own and the
       table tint differ in being zero, in both directions
   * - R3 Gap between tiles over the limit
     - With the flush waiting for the pipeline to drain, the last write came
       at E9, pixel 511 was read at E521 and cleared at E522, and the next
       tile started at E523, eleven cycles over the 512 of the specification.
     - serious
     - The flush starts at once, reads a word only when no pixel in the
       pipeline still writes it, runs ahead of the stream into the buffer and
       clears behind its reads. The limit on tile_stall_cycles is 512. The
       plan's trace gives 510 for a tile whose predecessor has finished
       streaming, and short tiles back to back reach 512, the limit with no
       margin.
     - test=workload, tile_stall_cycles against the limit, with tiles whose
       last pixels write words 0 and 1 and a one-pixel tile sent while the
       tile before it still streams
   * - R4 Overprint mode fixed for a whole tile
     - The nonzero overprint mode was a core register. Two objects of one
       tile sent back to back, black with OPM 0 and then text with OPM 1, had
       the text's first pixels decoded with the old mode, unless the stream
       stopped in the middle of the tile.
     - serious
     - Bits 158:155 hold one colour-control code, 3 x conversion plus the
       overprint state, so the mode travels with each pixel. The register
       field was removed.
     - test=blend, with objects of each overprint state back to back in one
       tile, checked pixel by pixel against the model
   * - R5 Transfer accepted as a reset begins
     - rst_core_n fell just after an edge. pix_ready, a flop with a
       synchronous reset, stayed high to the next edge, where the rasterizer
       retired a pixel that the input register then dropped. reg_ack and
       tile_valid behaved in the same way.
     - serious
     - The second stage of each reset synchronizer forces the
       handshake outputs of its domain low from the edge before the logic enters reset
       until the logic has left it.
     - test=core_reset and test=reg_reset, with each reset asserted one cycle
       before a handshake edge on each interface and an access in the first
       cycle after each reset ends
   * - R6 Reset assertion split across the core state
     - An asynchronously asserted reset reached the synchronous reset inputs
       of the table write-enable and address-select flops at different edges.
       The table was written with the command's data at the pixel port's
       address, and nothing reported it.
     - serious
     - Assertion and release are both synchronized by three plain flops in
       each domain, and no flop has an asynchronous reset, so all control
       flops reset at one edge.
     - test=core_reset, with rst_core_n asserted in each cycle of a tint-table
       write command and the table read back afterwards
   * - R7 Outline sized from another netlist
     - Sizing the core from the first synthesis with eight blend lanes and
       then setting seven gave 50.7 % utilization. Sizing before scan and then
       replacing 5,000 flops with SDFHx1 gave 54.3 %.
     - serious
     - BLEND_CHANNELS is set first, and the outline is fixed from the
       scan-inserted netlist at that setting.
     - Utilization check of the floorplan check script on the placed
       scan-inserted design, failing off 53 %
   * - R8 Macro pin edge misstated
     - The plan put the macro pins on a short edge, while the LEF views put
       all signal pins on the long west edge (210 over 31.8 um on a plane,
       267 over 83.5 um on a table).
     - minor
     - The plan was corrected, and the pin channels are sized from those
       counts.
     - Macro orientation check of the floorplan check script
   * - R9 Stage budget rests on LVT flops
     - With RVT scan flops (clock-to-QN 93 to 114 ps at SS) a stage has about
       770 ps for logic at 1.0 GHz, not 810 ps, which would leave the whole
       step to 1.0 GHz to the ECO.
     - minor
     - Flops and clock buffers are LVT.
     - Placed timing at SS at 1.0417 ns and at 1.000 ns, recorded in runs/
   * - S1 Core leaves reset before the request is cleared
     - With a core minimum of 16 clk_core cycles and both resets at their
       minimum lengths, the core left reset at about 21 ns, while the
       register side's request flop was cleared only at 30 to 40 ns. The core
       executed a stale or random command, which could set ENABLE.
     - serious
     - The core minimum is 64 clk_core cycles. Whenever both domains are
       reset, power-up included, rst_core_n stays low until at least five
       clk_reg cycles after rst_reg_n falls.
     - test=both_resets, with both resets at their minimum lengths from a
       random start state and an outstanding write of CTRL.ENABLE
   * - S2 Paint mask of a converted spot
     - The mask was defined as naming channel c. A converted spot names no
       device channel, so a rasterizer built to that definition sends mask 0,
       and the object is knocked out in overprint state 0 or not printed in
       states 1 and 2.
     - serious
     - For a converted spot, the mask marks the device channels that its
       conversion paints. For conversion 0 the definition is unchanged.
     - test=convert, with converted spots whose mask is set to the painted
       separations, and the reference model following the same rule

   * - T1 Spare distance bars after a fix
     - The spare check held every layout to a worst distance of 16 um and a
       95th percentile of 12 um from a complete module. Revision B uses the
       modules beside the decoder and the register block, and its layout
       read 19.19 um and 12.04 um, so the check would fail every fix that
       uses the spares where they are needed.
     - moderate
     - The bars hold the spare stage's database as placed. A layout with
       used spares records the distance to the remaining complete modules
       and to the nearest unused spare of each kind as figures without a
       bar, and a used spare may sit on any functional net, a scan link
       included.
     - make spare-check on all four layouts and its failing cases
       (runs/revision_b.rst, section 7)
   * - T2 Own checks that assume revision A
     - The reset bench, the model's tests, the bound assertions, the seed
       sweep, the metal round's proofs and the layout digest all expected
       revision A's ID and rule, or its netlist. Run on revision B they fail
       although the design is right, and a proof against revision A's
       netlist cannot pass after a change of function.
     - moderate
     - Each own bench and test takes the revision from an argument or from
       revision B's patch set. Revision B's layout is proved against
       revision B's netlist whole, and against revision A's in exactly the
       listed registers. Revision A's files keep release 1.2's digests, and
       revision B's get their own.
     - make xprop-revision-b, model-revision-b-case, bound-checks-revision-b,
       seed-sweep-revision-b, metal-equivalence, metal-difference-case and
       layout-digest (runs/revision_b.rst, sections 4 and 5)
   * - T3 Directed cases that cannot tell the rules apart
     - With s = 0 and d not zero, Multiply gives B = d, Darken gives d and
       opacity 0 gives r = d in every mode, so those cases pass on revision
       A's RTL and show nothing about the change.
     - moderate
     - The distinguishing set is each of cc 5, 8, 11 and 14 in Normal,
       Screen and Lighten at mid and full opacity over a d for which
       mul(a, d) is at least 1. The bench checks for every case whether its
       two expectations differ, and the other cases stay in as checks that
       both revisions must pass.
     - test=revision_b, and make revision-b-bench-on-a, in which exactly
       the 24 distinguishing cases and the ID read fail on revision A's RTL
       and final netlist (runs/revision_b.rst, section 5)

   * - P1 The first cut left the lanes no room
     - Across the 130.41 um core, an input strip, a table pair, a pair of
       plane columns and the flush strip leave 6.74 um of rows between the
       tables and the planes, under the 14 um tap rule, and the lanes'
       3,524 um2 of cells then have no band of their own.
     - serious
     - The tables stand as two stacked pairs on the west edge with the pixel
       pins above them, the planes as a pair of columns of four on the east
       edge, north, the flush unit in the 44.8 um band south of them and the
       lanes in the 36.8 um band between. The floorplan document tabulates
       every band against its cells and budgets the paths that grow.
     - The derivative's floorplan stage with its stops on the tap rule and
       the keep-out; the band table against the first global placement
       (Weidenbach-CMP Floorplan, Section 9.4); placed timing at SS at
       1.000 ns in PT1, PT2 and PR4 to PR7 (runs/portrait.rst)
   * - P2 The derivative would share the landscape block's cell name
     - Two layouts of the top module weidenbach_cmp, 188.78 x 134.73 um and
       134.73 x 188.78 um, in one controller: a LEF reader or GDS merge keeps
       one of each name, and a slot gets the wrong layout.
     - serious
     - The derivative is weidenbach_cmp_portrait in every view, built from
       copies of revision A's RTL and bench with the top module renamed and
       proved equal to the frozen synthesized netlist. Its GDS gives the via
       cells that the DEF reader makes names of its own, since one of them,
       VIA_VIA56_1_2_66_58, has another M6 pad in the landscape designs.
     - make portrait-merge-check against each landscape design, and
       portrait-merge-case and portrait-merge-via-case, which see it fail
       on views without the rename and on via cells without the prefix;
       portrait-proof and portrait-proof-case (runs/portrait.rst, sections
       1 and 6)
   * - P3 A change budget would make the derivative unable to pass
     - Held to the ECO revisions' 4 % of instances changed against the
       frozen base, nearly every instance of a transposed layout counts as
       moved.
     - serious
     - The derivative's limits carry no frozen table and no change budget.
       The bench and the proof against the frozen netlist tie it to revision
       A.
     - The lock item of PS5 (SIGNOFF PASS), whose frozen item is not
       applicable, and the README's target table, which gives no change
       figure for it
   * - P4 Starting from the frozen database would carry the base's cells
     - Read as the routed base database, the start brings the landscape
       clock tree, 489 hold cells and 570 spares, and places near 53.9 %.
     - minor
     - The derivative's netlist is its own synthesis of the renamed copy,
       scan-inserted by its own flow.
     - make portrait-start-check on the start netlist (26,566 cells, none
       from a layout) and portrait-start-case, which refuses the base's
       spare netlist; utilization 53.0 % at placement in PR4 to PR7
   * - P5 Wrong reason for rejecting columns of four
     - The pair of columns of four with its halo is 42.77 um wide and fits
       the 45.73 um east of the keep-out; only with the flush strip (56.79
       um) does it not, and the base's 130.41 um core height cannot hold a
       137.28 um column at all.
     - minor
     - The figures are corrected, and the pair of columns of four with the
       flush unit in the band below it is the first cut.
     - The table of arrangements (Weidenbach-CMP Floorplan, Section 9.2)

The register map and the command semantics of the Weidenbach-CMP Interface
Specification, Register port, are covered by test=registers, which answers no
single finding.

2 Review of revision C
======================

The plan for revision C (Weidenbach-CMP Block Implementation Specification,
Section 17) was reviewed in the same way. Gating each macro clock by its
stated enable keeps every read and write of revision B cycle for cycle, and
the faults lie in the layout, the proofs and the clock tree. C1 to C3 are
the serious findings, and C4 to C8 the lesser points.

The findings are listed in the following table. The covering runs were made
on revision C's RTL, its synthesized netlist and its final layout. Sign-off
figures are those of run RS5, which passed (Revision C run records, Section
3). The whole run before it, RS2, failed sign-off's design check and mutant
run on the first form of the macro clock check (C4).

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1 The outline would be sized again from revision C's netlist
     - The base's floorplan stage sizes the core from the netlist's cell
       area and rounds it to sites and rows. The die stays 188.784 x
       134.73 um only while that area lies in a window of about 7 um2, and
       revision A sits 0.85 um2 above its lower end. Revision C adds at
       least 13 clock gates (3.4 um2) and the scan_en terms, so the die
       moves by a site or a row, and with it the keep-out, macros, pins and
       straps. The die-area goal still passes, and only sign-off's frozen
       check would show it.
     - serious
     - The die, core, rows, pin shapes and the M7 to M9 grid are read from
       the released base database, and utilization becomes a measured
       figure. The floorplan stage stops where the outline, rows, pins or
       grid differ from the base's. The frozen table keeps V7, as the other
       1.0 GHz configurations do.
     - make revision-c-floorplan-case, which stops on a core one site
       wider with "floorplan: die differs from the slot's"; the stage's
       comparison on revision C (die, core, 1,834 rows, 432 pin shapes and
       908 grid shapes equal); utilization 53.0 % at placement; sign-off's
       frozen check in RS5, 8 of 8 items
   * - C2 The proof against revision B could not pass, and nothing proved
       the gates' enables
     - The register-by-register proof compares the macros at their pins,
       and in revision C the twenty macro clock pins carry gate outputs
       instead of clk_core. A sound proof reports them beside read data
       bits 0, 8 and 9 and fails on the clean design. Cutting the clock
       pins out would pass and prove nothing about the gating. An idle-edge
       test catches extra edges only, and a missing edge shows only where
       the bench reads the lost value.
     - serious
     - The proof lists the twenty clock pins and the three read data bits
       as expected differences and fails with one left off. A proof for
       each gate shows that with scan_en low the macro's enable implies the
       gate's, and that with scan_en high the gate's enable is low. The
       bench check fails on a missing edge in an enabled cycle and on an
       edge in a cycle with the enable low, on the RTL and on the final
       netlist.
     - make revision-c-difference (exactly the 23 listed points differ)
       and revision-c-difference-case (fails with table 3's clk left off);
       revision-c-gate-proof on the 20 gates of the synthesized netlist and
       revision-c-gate-proof-case (fails with table 1's scan_en term
       removed and with plane 3's write gate on plane 4's enable);
       revision-c-clock-check-cases on the RTL and on netlist copies
   * - C3 Balancing the gated macro branches with the registers would
       remove the leads that hold needs
     - Revision A clocks the tint tables about 100 ps and the planes about
       15 ps ahead of the register mean at SS, because the tables take the
       pixel port's data and enable with an input delay of 0. Its run
       records show hold at FF missed by 29.0 ps with the table clock 27 ps
       late, while with the lead the table inputs keep +36.9 ps and the
       plane inputs +7.0 ps. A gate alone gives about 187 ps of slew into a
       macro clock pin against the 60 ps limit, and the base's hook-up of
       macro clock pins stops on a gated pin.
     - serious
     - The clock tree keeps the leads. Each macro gate is held off the tree
       while it is built, the pin's leaf buffer then stands beside the pin
       behind the gate, and the gate is fed from the ungated net that gives
       the lead. A superset enable was allowed for a late table enable, but
       every gate met 1.000 ns on its macro's own enable, with 227 to 387 ps
       of slack at placement under ideal clocks.
     - make revision-c-clock-report, with the table gates' clock about
       180 ps ahead of the register mean at SS; hold at FF in RS5, +3.1 ps
       over the whole design
   * - C4 Idle-edge check outside revision C's bench patch
     - Revision A's bench and revision B's bench patch are locked. A check
       left out of revision C's own patch would not run, and mutants that
       only add clock edges would survive the mutant run. In RS2 the check
       was bound into the design's macro models, which sign-off's design
       check refuses, and the mutant run found no checked pin.
     - minor
     - The check is part of revision C's bench patch and runs in the
       bench's own models of the two macros. It fails on an edge in a cycle
       with the macro's enable low.
     - revision-c-clock-check-cases with the table gates' enable tied high,
       on the RTL and on a netlist copy; sign-off's design check and mutant
       run in RS3 to RS5
   * - C5 The power goal does not hold each gate
     - The 110 mW goal still passes with any one group of gates bypassed
       (about 107.7 mW without the table gates, 107.9 mW without the plane
       read gates, 109.3 mW without the plane write gates).
     - minor
     - The bench check on the final netlist holds each gate, not the goal.
     - make revision-c-bench-netlist on the final netlist;
       revision-c-clock-check-cases-netlist
   * - C6 Goal margin misstated
     - 110 mW is 15.7 % below revision A's 130.5 mW, where the plan said at
       least 15 %.
     - minor
     - The plan gives 15.7 %.
     - Weidenbach-CMP Block Implementation Specification, Section 17.1;
       sign-off's power check in RS5, 96.85 mW
   * - C7 Macro gates with SE on scan_en
     - The plan put the SE pin of every clock gate on scan_en. A macro gate
       of that form would clock its macro in every shift cycle, and shifted
       values would write the arrays. Revision A's netlist takes 23,200
       edges at the twenty macro clock pins in a shift run.
     - minor
     - The macro gates tie SE low and take their enable with scan_en low,
       and the plan's Section 11 says so.
     - make revision-c-scan-shift on the final netlist (9 chains flushed, 0
       edges at the 20 macro clock pins); revision-c-scan-shift-case on
       revision A's netlist, which fails on its 23,200 edges;
       revision-c-xprop, with the 20 gate outputs known after each reset
   * - C8 Macro power split taken for a sign-off figure
     - Sign-off gives power by group and by instance. The split of macro
       power into arrays, clock pins and data pins is the project's own
       computation from the instance report, on typical-only views.
     - minor
     - The split is computed by make revision-c-macro-power, checked
       against sign-off's macro group within 0.5 %, and marked as an
       estimate.
     - revision-c-macro-power on F21 (123.424 mW against sign-off's
       123.424 mW) and revision-c-macro-power-case, which refuses four bad
       inputs; revision-c-macro-power-c on RS5 (89.81 mW against sign-off's
       89.81 mW, clock pins 20.19 mW)

The bench of revision C, with the ID changed and the macro clock check,
passed the seed sweep over seeds 1 to 20 in both simulators (360 of 360
runs).

3 Review of the six-lane derivative
===================================

The plan for the six-lane derivative, weidenbach_cmp_six (Weidenbach-CMP
Block Implementation Specification, Section 18), was reviewed in the same
way. The derivative changes revision C's function in the results of
channels 6 and 7 and in the ID alone, and the faults lie in the build, the
outline, the proof and the clock leads. L1 to L5 are the serious findings,
numbered S1 to S5 by the review in the same order, and L6 to L8 the lesser
points. The prefix L keeps them apart from findings S1 and S2 of section 1.

The findings are listed in the following table. The covering runs are made
on the derivative's RTL, its synthesized netlist and its layout stages, and
their results are kept in the derivative's run records.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1 A default changed in the RTL leaves an eight-lane netlist
     - The patch sets the default of BLEND_CHANNELS to 6, but the base's
       make rules pass BLEND_CHANNELS = 8 to synthesis and to the
       equivalence reference, which overrides the default. The netlist then
       keeps the blend math of lanes 6 and 7, and its proof against a
       reference built the same way passes.
     - serious
     - The derivative's make rules pass BLEND_CHANNELS = 6 and the top
       module to synthesis and to the equivalence reference. The synthesis step stops (lane check) on a
       netlist whose lanes 6 or 7 hold blend registers, or whose register
       count lies more than 2 % from the 6,223 of trial synthesis S6. The
       derivative's netlist has 6,235 registers and 22,319 cells.
     - make six-synth-case, which stops on the derivative's RTL built with
       eight lanes; the lane check on the derivative's netlist
   * - L2 The table row meets the keep-out
     - The 53 % rule on the derivative's netlist gives a die of 183.816 x
       131.220 um (24,120.3 um2, 1.4008:1), which puts the keep-out's west
       edge at 104.29 um. With the base's table channels of 17.28 um the
       halo of the table row ends at 104.79 um, inside the keep-out.
     - serious
     - Table channels of 306 sites (16.524 um) keep 14.38 um of rows inside
       the halos, above the tap rule of 14 um and under the pin rule of
       16.8 um, and end the halo 1.008 um west of the keep-out. Trials of 306
       and 300 sites both routed globally without overflow, and 306 started
       with 6,962 overflowing tracks against 7,608, ended with 244,279 um of
       wire against 246,510 um and lies nearer the pin rule. The 13.0 um
       strip left beside the keep-out between the table row and the west
       plane column is under the tap rule, so its 181 row pieces are cut with
       their taps and the strip stays free for the buses that pass the
       keep-out. The die did not grow, and utilization is 53.1 % at
       placement.
     - make six-floorplan-cases, which stops on an aspect of 1.45 ("die
       187.11 x 129.06 um is 1.4498:1, off 1.4:1"), on channels of 312
       sites ("halo ends 0.360 um west of the keep-out, under 1.00 um"), on
       channels of 280 sites ("12.980 um of rows, under the tap rule") and
       with the trimming off ("181 row pieces under the tap rule")
   * - L3 Proof against revision C without its differences
     - Revision C's netlist is the only reference with the same function
       in lanes 0 to 5, but lanes 6 and 7 lose their blend registers and
       gain delay registers, and the ID changes. A proof with no lists fails
       on the clean design, and one that cuts lanes 6 and 7 out proves
       nothing about them or about the decoder registers that go with them.
     - serious
     - The proof against revision C's synthesized netlist takes three lists
       and passes only when exactly they hold. 37 registers on both sides
       differ (the 32 result registers of lanes 6 and 7, and read data bits
       16, 18, 20, 21 and 22). 738 are only in revision C (696 blend
       registers of lanes 6 and 7, and 42 decoder E1 registers of mode,
       opacity and slot for those lanes, which only the blend stages read).
       160 are only in the derivative (the paint-only delay registers tint3
       to tint7 of lanes 6 and 7). Every other register and every macro pin
       is proved equal. Read data bits 8 and 9 are not listed, because the
       two IDs differ by 32'h0075_0000. They differed between revisions B
       and C.
     - make six-difference; six-difference-cases, which sees the proof fail
       with one entry left off each list and with bits 8 and 9 listed
       ("listed but equal")
   * - L4 ID that software cannot read
     - With revision C's ID kept, software cannot tell the derivative from
       the eight-lane block and expects channels 6 and 7 to blend. An ID
       that put the lane count in bits 15:0 would make a driver that picks
       the overprint rule from bits 15:0 read the wrong rule.
     - serious
     - ID reads 32'h5736_0200. Bits 31:16 name the block and with it the
       lane count, and bits 15:0 keep their meaning in both blocks
       (Weidenbach-CMP Interface Specification, Section 9).
     - The bench's ID check; the read-back after the four-state reset in
       make six-xprop and six-xprop-netlist
   * - L5 Plane leads off their target
     - Revision C's tree stage feeds each macro gate from a tree net that
       arrives at least 30 ps before the gate's target, and nothing brings
       the pin back to its lead. Its plane leads spread from 9.7 to 63.5 ps
       against 15 ps. A plane clocked 48.5 ps early takes that time from
       the setup of the paths into the plane, and one 5.3 ps late takes
       about as much from their hold margin.
     - serious
     - A lead step follows the tree stage. It chooses each gate's feed by
       arrival among the tree nets within 60 um, with the leaf buffer in
       several sizes, and puts a delay cell ahead of a gate that still
       arrives early. A delay stage adds 23 ps or more at SS, so it is tried
       with each buffer size. The step then repairs, and stops before
       routing where any of the 20 macro clock pins is more than 10 ps off
       its lead (tables 100 ps, planes 15 ps ahead of the register mean at
       SS).
     - The lead report of the tree stage (build/six/flow/reports/
       4_cts_leads.rpt); make six-clock-report at sign-off
   * - L6 A frozen table would hold the derivative to the base
     - With revision C's sign-off configuration as a start, the frozen
       items would compare the derivative's outline, pins and mesh with the
       released base database and fail on every one.
     - minor
     - The derivative's configuration has no frozen table, because its
       layout is its own.
     - The derivative's sign-off configuration, with no frozen items
   * - L7 Cell names shared with the other blocks
     - A chip library that holds the derivative beside weidenbach_cmp or
       weidenbach_cmp_portrait keeps one cell of each name, so a clash
       would put the wrong layout in a slot.
     - minor
     - The derivative is weidenbach_cmp_six in every view, and the
       hand-off's cell-name clash check reads its LEF and GDS beside those
       of weidenbach_cmp and weidenbach_cmp_portrait.
     - The hand-off's cell-name clash check
   * - L8 A bench that follows the design's lane count
     - Revision C's bench cannot elaborate the renamed top. A model that
       took the lane count from the design would blend channels 6 and 7
       whenever the design did, so a derivative built with eight blending
       lanes would pass.
     - minor
     - The bench patch renames the module under test, and its model follows
       the bench's own constant of 6. Its directed test paint_only covers
       channels 6 and 7 in every mode and at the edges of the opacity range
       over a nonzero d.
     - test=paint_only; make six-paint-case, in which 52 of the 59 cases
       fail on the derivative built with eight blending lanes, none of them
       on lanes 0 to 5

The mutant of cmp_flush.sv line 96 that survived the mutant run rests on an
invariant of the flush unit. The reserved entries of the output buffer always
form one unbroken run in ring order, from the head to the entry just before
that of the next read. The invariant is proved by induction from reset with
abc pdr (make six-flush-invariant), and the proof fails on a copy that
releases the entry after the head (make six-flush-invariant-case).
