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
       clears behind its reads. The limit on tile_stall_cycles is 512, and the
       plan's worst case gives 510.
     - test=workload, tile_stall_cycles against the limit, with tiles whose
       last pixels write words 0 and 1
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
