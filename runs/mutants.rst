=======================================
Weidenbach-CMP Mutant Runs M1 and M2
=======================================

1 Run
=====

Run M1 is the sign-off command's mutant check on the RTL with the eight
testbench runs, made with ``make mutants`` after the handshake masking fix
(the second reset stage now masks pix_ready, tile_valid and reg_ack at once).
It took 177 s on this machine and passed both bars.

The verdict lines of the run are::

    PASS  mutants      2 of 2 items passed, 174 s
    note: survivors were not tried for differences that no output uses: the design is too large

2 Survivors
===========

Two mutants survived. Neither can be seen at the block's ports by any input
that the specification allows, so no test can be added for them. They are
listed here as known weaknesses of the mutant score, and the design was not
changed for them.

===========================================  ===============================================
Mutant                                       Why no legal input shows it
===========================================  ===============================================
cmp_lane.sv:309, lane 2, action7[1] stuck    It makes an untouched channel's data zero, but
at 1 in the knock-out compare                untouched channels raise no write, so only the
                                             data pins of an idle plane write port change
cmp_lane.sv:51, lane 5, stage_valid not      The stage valid bits empty in six cycles while
reset                                        the write enable is held low by its own reset,
                                             and a core reset lasts at least 64 cycles
===========================================  ===============================================

The sign-off command sets such mutants aside by itself on smaller designs. On
this one it noted that the analysis was not tried, so they count as survivors.

3 Earlier attempt
=================

Before the masking fix, four of the eight runs failed on a handshake output
that was still high at the edge where the logic enters reset, so the check
could not judge the mutants. The reset runs then led to the fix recorded in
the commit that masks the handshake outputs.

4 Run M2
========

Run M2 is ``make mutants`` after the testbench change of release 1.0.1 (a
quota of reserved codes in the blend overlay, runs/bench.rst, B2), at commit
a1605cc. It took 171 s and passed both bars::

    PASS  mutants      2 of 2 items passed, 168 s
    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The score is that of M1, and the two survivors are the two of section 2::

    survivor 0 (all): rtl/cmp_lane.sv:309: g_lane[2].u_lane.action7[1] stuck at 1 in 'action7 == ACTION_KNOCKOUT'
    survivor 18 (all): rtl/cmp_lane.sv:51: u_core_reset.stage_n[2] stuck at 1 as the condition of 'stage_valid <= '0;'

The reasoning of section 2 is unchanged, since the change touched only the
pixels that test=blend draws. The mutant check of the clean-clone sign-off
run F8 gave the same result (runs/signoff.rst).

5 Flush-unit survivor of revision C
===================================

Revision C's mutant run (RS5, runs/revision_c.rst, section 6) and the
six-lane derivative's (SS2, runs/six.rst) leave a third survivor,
cmp_flush.sv:96 (head == read_entry stuck at 1 in entry_free). Its argument,
that a read goes to a reserved entry only when that entry is the head, is
now proved by induction from reset on the derivative's flush unit, which is
revision C's (``make six-flush-invariant``, tests/formal). The property is
that the reserved entries always form one unbroken run in ring order, from
the head to the entry just before the next read's, or cover all four when
the two meet. It holds with two input constraints, the unit in reset in its
first cycle and a clear taken only while requested, and the proof fails at
step 8 on a copy that releases the entry after the head
(``make six-flush-invariant-case``). From it, entry_free takes the same
value with the head compare removed in every reachable state, so the mutant
is equivalent under every legal input sequence, and no test can kill it.
The two survivors of section 2 still rest on reasoning alone.
