=========================
Weidenbach-CMP Revision B
=========================

1 Revision B netlist RB1
========================

Revision B is the 1.0 GHz part with the change of the Weidenbach-CMP
Interface Specification, Section 9.1, made in metal alone on revision A's
base layers. Its RTL is revision A's with eco/revision_b/rtl.patch applied to
a copy (``make revision-b-sources``), which changes the decoder's action rule
and the ID value. RB1 is ``make revision-b-synth``, that RTL through the same
synthesis script and settings as revision A. The table compares the two
netlists as sign-off counts them.

=========================  ==========  ==========
Figure                     Revision A  Revision B
=========================  ==========  ==========
Synthesized cells          26,554      26,374
Logic cells                26,544      26,364
Registers                  6,771       6,771
=========================  ==========  ==========

The synthesis of the changed RTL is not local. It came out 180 cells smaller
from the same script, so revision B's netlist is not a copy of revision A's
with a small patch, and the layout patch is derived from the register list
below rather than from the netlist's gates.

2 Difference proof RD1
======================

RD1 is ``make revision-b-difference``, a paired proof of revision A's
netlist against revision B's (tools/revision_proof.py, expecting a
difference). It compared all 15,691 points and found 9 that differ, with
the list complete (not truncated, nothing undecided)::

    PASS revision proof: 9 registers differ, listed in build/revision_b/difference/registers.txt
      u_decoder.g_lane[0].lane_action[1]$_DFF_P_  ... u_decoder.g_lane[7].lane_action[1]$_DFF_P_
      u_regs.reg_rdata[0]$_DFF_P_

These nine registers are the patch's specification: bit 1 of the action of
each of the eight lanes, taken at E1, and bit 0 of the register read data on
clk_reg. Bit 0 of the action is the mask bit in every overprint state, so it
does not change.

3 Metal round MR2
=================

MR2 is ``make metal``, the round of eco/metal_round1.tcl with the patch
table of eco/metal_settings.tcl, on the 1.0 GHz revision's final database
(build/eco/final). It replaces release 1.2's qualification patch. It took
seven spares off their tie nets, joined them to the logic, moved nine pins
of base cells onto patch nets, removed the wires of the 20 nets that lost or
gained a pin and routed them incrementally on M1 to M7. No cell was added,
moved, resized or removed, and fill stayed in place. The round took 9 to 10 s
with four threads, ended with 0 rule markers, and a second run gave the same
DEF, netlist, parasitics and database bit for bit (DEF digest
eed5f22dd84e0ba7, first 16 hex digits of SHA-256).

The two patch points were read from revision A's final netlist.

- Overprint: net553 (INVx2 rebuffer553) is high for overprint state 2 and
  feeds the B2 pin of each lane's AO32 action gate, the term taken where the
  mask bit is set. The cut is this shared decode of all eight lanes. Of the
  state-2 codes only cc 2 has bits 3 and 0 clear, so the new term is
  net553 and not bit 3 and not bit 0. NAND2 m28 takes the inverted outputs
  of input_data[158] and input_data[155], NOR2 m28 combines it with net552
  (the complement of net553), and BUFx2 m28 drives the eight B2 pins. The
  INVx1 that serves lane 7's mask-clear term stays on net553.
- ID: reg_rdata[0] loads u_regs._0510_. NAND2 m38 and NOR2 m38 decode
  address 0 from the inverted address bits 2 and 3 and the OR3 that is low
  only for addresses 0, 4, 8 and 12. AOI22 m38 takes that decode with the
  complement of reply_done on one side and the old next state on both pins of
  the other, and INVx1 m38 drives the register's D pin.

A first version of the overprint point cut u_decoder._0681_, which feeds the
mask-clear term and not the mask-set one. The whole proof of section 4 failed
on the eight lane_action[1] registers, and the cut moved to net553.

The change list of the round (build/metal/round1/changes.rpt) gives the
spares used. The distance is centre to centre, to the nearest base cell on
any of the spare's nets.

=========  ==============  =======  ========  =============================================================
Point      Spare           Master   Distance  Nets joined
=========  ==============  =======  ========  =============================================================
overprint  spare_m28_nand  NAND2x1   5.39 um  revb_overprint_converted, u_decoder._0159_, u_decoder._0162_
overprint  spare_m28_nor   NOR2x1   11.10 um  net552, revb_overprint_converted, revb_overprint_plain
overprint  spare_m28_buf   BUFx2    20.51 um  revb_overprint_nonzero, revb_overprint_plain
id         spare_m38_nand  NAND2x1   5.59 um  revb_id_address_high, u_regs._0189_, u_regs._0190_
id         spare_m38_nor   NOR2x1    4.45 um  revb_id_address, revb_id_address_high, u_regs._0188_
id         spare_m38_aoi   AOI22x1   4.83 um  revb_id_address, revb_id_data_n, u_regs._0507_, u_regs._0510_
id         spare_m38_inv1  INVx1     8.60 um  revb_id_data, revb_id_data_n
=========  ==============  =======  ========  =============================================================

The buffer lies 20.51 um from the nearest of its eight loads but beside the
NOR that drives it. A try with the buffer of m30, which lies among the loads
(7.18 um), gave 203.8 ps of setup at SS in place of 241.2 ps, 121.89 um of
added wire in place of 107.58 um, and used a third module, so m28 keeps it.

The table gives each patch point with the RTL change it serves, its nets,
the wire that the round added (from the wire lengths of the start and final
databases), the layers of the changed wiring (``make metal-wires``) and the
worst slack of the point's registers, from the layout timer at 1.000 ns on
the round's own extraction.

=========================  ==========================================  ==========================================
Item                       Overprint point                             ID point
=========================  ==========================================  ==========================================
RTL change                 cc 5, 8, 11, 14 with state 2 take state 1   ID reads 32'h5743_0101
Registers                  lane_action[1] of lanes 0 to 7              reg_rdata[0]
Spares                     m28: NAND2x1, NOR2x1, BUFx2                 m38: NAND2x1, NOR2x1, AOI22x1, INVx1
Base pins moved            B2 of the eight AO32 action gates           D of reg_rdata[0]
Nets changed               9 (3 new, 4 existing, 2 tie nets)           11 (4 new, 5 existing, 2 tie nets)
Wire added                 64.53 um                                    43.04 um
Layers                     M1 to M7                                    M1 to M4
Setup at SS                311.5 to 241.2 ps                           820.8 to 729.6 ps
Hold at SS                 57.2 to 57.2 ps                             101.2 to 105.8 ps
Setup at FF                642.1 to 613.4 ps                           911.4 to 870.7 ps
Hold at FF                 20.8 to 20.8 ps                             42.4 to 42.0 ps
=========================  ==========================================  ==========================================

The wire lengths of the round's 20 nets are listed below. net553 lost its
eight loads to revb_overprint_nonzero and now reaches only the inverter of
lane 7, so the long wire moved from one net to the other.

========================  ===========  ==========  ==========
Net                       Before (um)  After (um)  Added (um)
========================  ===========  ==========  ==========
spare_m28_tie0_net               2.85        2.76       -0.09
u_decoder._0162_                 4.77       12.17        7.40
u_decoder._0159_                 2.16       11.00        8.84
revb_overprint_converted         0.00        1.37        1.37
spare_m28_tie1_net               2.78        2.95        0.17
net552                          78.21       93.32       15.11
revb_overprint_plain             0.00        2.29        2.29
revb_overprint_nonzero           0.00       92.30       92.30
net553                          66.78        3.92      -62.86
spare_m38_tie0_net               2.92        2.26       -0.67
u_regs._0189_                    1.62        8.03        6.41
u_regs._0190_                    0.43        8.10        7.67
revb_id_address_high             0.00        0.88        0.88
spare_m38_tie1_net               1.60        1.60        0.00
u_regs._0188_                    4.34        8.98        4.64
revb_id_address                  0.00        0.49        0.49
u_regs._0507_                    0.77        6.86        6.08
u_regs._0510_                    0.82        8.77        7.95
revb_id_data_n                   0.00        0.43        0.43
revb_id_data                     0.00        9.16        9.16
Total                                                  107.58
========================  ===========  ==========  ==========

The M1 segments are vias and patches of pin access. No special net changed,
so the power grid on M8 and M9 and every other wire stayed as they were.

4 Proofs MP1 and their failing case MD1
=======================================

``make metal-equivalence`` runs three paired proofs on the final netlist
(tools/revision_proof.py). They replace the qualification patch's proofs
against the 1.0 GHz netlist and the frozen base's, which a change of
function must fail.

==========  ========================================  ==================================  ============
Proof       Golden                                    Claim                               Result
==========  ========================================  ==================================  ============
whole       revision B's synthesized netlist          equal, scan_en held low             EQUIVALENT
difference  revision A's 1.0 GHz final netlist        exactly the 9 listed registers      9, as listed
cut         revision A's 1.0 GHz final netlist        equal with the 9 data pins cut      EQUIVALENT
==========  ========================================  ==================================  ============

The whole proof takes the scan outputs off both netlists and drops the
control rule, because the layout's scan links read registers that the
synthesized netlist leaves unread. Its pass line reads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0; control_rule: off

The cut proof gives each listed register's data pin a new input port in both
netlists, so it shows that nothing else differs. MD1 (``make
metal-difference-case``) repeats it with reg_rdata[0] left off the list, and
it fails as it must::

    left off: u_regs.reg_rdata[0]$_DFF_P_
    FAIL revision proof: exit 1, NOT-EQUIVALENT, not proved equal
    PASS metal difference case: the cut proof fails with a register left off

5 Bench of revision B on revision A BF1
=======================================

Revision B's bench is revision A's with eco/revision_b/tb.patch. Its new
run test=revision_b prints each directed case as CASE name PASS or FAIL.
``make revision-b-bench-on-a`` runs all nine runs of the bench list in the
four-state simulator at 1.000 ns on revision A's RTL and on revision A's
1.0 GHz final netlist, and passes only if exactly the distinguishing cases
and the ID read fail. ``make revision-b-bench`` runs them on revision B's
RTL.

==============================  =====  ======  ======  =====================================
Design                          Cases  Passed  Failed  Runs failing
==============================  =====  ======  ======  =====================================
Revision B RTL                  81     81      0       none of 9
Revision A RTL                  81     56      25      workload, blend, convert, reg_reset,
                                                       registers, revision_b
Revision A final netlist        81     56      25      the same six
==============================  =====  ======  ======  =====================================

The 25 failing cases are cc 5, 8, 11 and 14 in Normal, Screen and Lighten at
mid and full opacity with a zero table tint (24 cases) and id_read, which
read 57430100. The bench checks for each case that its expectations under
the two rules differ exactly for this set, since Multiply and Darken give
B = d for s = 0 and opacity 0 gives r = d. ``make revision-b-judge-case``
showed that the judgement refuses revision B's results taken as revision
A's, and revision A's taken as passing.

The conversion test draws two of its sixteen random entries with all
separations zero and one entry a table with some zero, and two more tiles
of random objects over every valid cc. A copy of the bench whose drawn
entries had no zero channel failed its new count check (0, expected at least
20). Three of the four new count checks would also pass without the drawn
zero entries, since entries 0 and 255 already carry zero channels.

The sign-off bench ran the nine runs in Verilator in 1.83 s. ``make
seed-sweep-revision-b`` ran the nine tests over seeds 1 to 20 at 1.000 ns in
both simulators, 360 runs, and every run passed. The bound assertions
(``make bound-checks-revision-b``) passed in all nine runs.

The other own tests that read ID take the revision as an argument: the
four-state reset bench (XPROP_REVISION) passed on revision B's RTL and on
its final netlist, and with revision B's expectation on revision A's RTL it
failed on the ID read alone (``make xprop-revision-b-case``). The reference
model's tests cover both revisions and fail 15 times with revision B's
expectations on a revision A model (``make model-revision-b-case``). The
lane's unit bench takes the action as an input, which revision B leaves
unchanged, and the scan shift bench reads neither ID nor the rule.

6 Frozen check on the new round MC2
===================================

``make metal-frozen-case`` ran eco/metal_case.tcl, which is now revision B's
round with one filler removed, and the frozen check failed on base_layers,
as it must::

    FAIL  frozen       8 of 9 items passed, 83 s
            fail base_layers: 1 changes: FILLER_0_337 (FILLERxp5_ASAP7_75t_R gone from 20.358 2.16 R0)

7 Own checks of revision B
==========================

The table gives the project's own checks on revision B's final layout.

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
Scan shift                  PASS, 9 chains, 1,160 shift cycles
Clock report                57 spare flops with the clock tied low, listed apart
Four-state reset, ID        PASS on the final netlist, 57430101 read
Spare check                 PASS, 7 used, 55 of 57 modules complete
Floorplan targets           PASS, SLVT 7.2 % of 30,183 cells, M2 to M7 only
Wire changes                20 nets on M1 to M7, no special net
==========================  ==================================================================

With seven spares used, the spare check reports its distances as figures
without a bar: the worst distance from a logic cell to a complete module is
19.19 um (u_core_cmd._0519_) and the 95th percentile 12.04 um. The nearest
unused spare of each kind lies within the following distances.

========  ======  ==========  ====================
Kind      Unused  Worst (um)  95th percentile (um)
========  ======  ==========  ====================
aoi       56      16.96       11.30
buf       56      17.32       11.53
dff       57      13.99       10.84
inv1      56      16.96       11.26
inv2      57      14.09       10.97
nand      55      18.78       11.93
nor       55      19.14       12.04
oai       57      14.53       10.88
xnor      57      13.79       10.95
xor       57      14.18       10.89
========  ======  ==========  ====================

8 Open
======

- Revision B uses modules m28 and m38, beside the decoder and the register
  block, so a further fix there has the next modules, m29 and m39, 16 to
  17 um away.
- The overprint buffer drives the eight action gates from m28, 20.51 um from
  the nearest of them.
- The bench runs on revision A's netlist name that netlist by path and do
  not rebuild it.
- A metal change of the 960 MHz base or of the 1.1 GHz grade was not made.
