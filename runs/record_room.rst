Commands against held records, repaired in release 2.2
======================================================

A slice command waited for room in the slice's output queue for a record from every operation in flight, although
only a ``SLOT_FLUSH`` forms a record. With both hosts holding ready low, a slice's queue stays full, so a
``DOMAIN_READ`` to that slice was never acknowledged, and every register access behind it waited as well. Every
release from 1.0 to 2.1 has this fault, since they all build from the same slice RTL.

Cause and change
----------------

``oct_slice`` registers ``issue_enable`` while the queue's count plus the valid bits of P0 to P2 is below 7, and
``oct_slice_decode`` took a command only with it. The enable is registered, so one more operation may issue in
the cycle that computes it. ``eco/release_2.2/record_room_rtl.patch`` keeps ``issue_enable`` for ``SLOT_FLUSH``,
lets the other commands issue at once, and issues descriptors on a second register, ``descriptor_enable``, set
while the sum is below 5. Traffic alone then holds at most 4 + 2 = 6 places, and a flush that issues with at most
6 reserved ends with at most 8, so a flush at position 0 always finds its place. A second flush whose slice
still holds the first one's record waits for the hosts, which the interface document now states.

The change is made in metal on the routed 2.1 slice (``flow/eco/metal_eco.tcl``), beside ``ERROR_SEEN``. The
tap list (``flow/eco/spare_trial_taps.py``) finds ``issue_enable``'s output ``_02861_`` (its QN) with two
functional loads and sorts them by whether they read the enable while a command is requested:

=============== ======= ======================================================= =====================================
pin             kind    what it computes in 2.1                                 now reads
=============== ======= ======================================================= =====================================
``_12462_/B``   pop     ``issue_enable & !command_request``, for the queue pop  the spare flop ``descriptor_enable``
``_13499_/B``   take    ``!state[0] & issue_enable``, masked by ``state[1]``    ``!(issue_enable | !flush)``
=============== ======= ======================================================= =====================================

The descriptor enable's data input takes 19 spare gates in clusters c00, c01, c05 and c06, and its flop
(``spare_c00_flop_0``) keeps its clock leaf and its place on chain 0 (position 700). The take pin's term takes a
NOR2 of ``command_word[1:0]`` and an AND2, both in cluster c00.

Runs
----

G6, the first try, summed the count and the valid stages as unbounded integers, and its net proof agreed, since
it used the same term. Sign-off's ``equiv`` and ``rtl`` (run as ``--only``) then failed::

    FAIL  equiv        5 of 6 items passed, 64 s
            fail registers: 849 of 2886 registers' next states differ from the synthesised netlist
            note: 1 registers of the final netlist have no partner: spare_c01_flop_0

The RTL's sum is four bits wide, so counts of 13 to 15, which never occur, wrap below 5, and the checkers compare
every state. Comparing the patched synthesis's ``descriptor_enable`` data cone with the ECO's over all 512 values
of its nine sources found the 12 wrapped cases. G7 adds six spare gates for them (``t = 2 * count[1] + count[0] +``
the valid stages: below 5 when count[3:2] is 0 and t <= 4, when only count[2] is set and t = 0, and when both are
set and t >= 4), and the net proof now takes the four-bit sum. On G7 both checks passed::

    PASS  rtl          6 of 6 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 50 s

========================================= ============== ==============
G7 on the routed 2.1 slice                before         after
========================================= ============== ==============
spares taken (with ``ERROR_SEEN``'s 9)    0              31 of 256
nets routed again                         n/a            62
routing rule markers                      n/a            0
worst setup, SS, ECO stage                +31.4 ps       +31.4 ps
take pin ``_13499_/B`` setup              +189.7 ps      +52.9 ps
pop pin ``_12462_/B`` setup               +209.5 ps      +181.0 ps
``descriptor_enable`` data input setup    n/a            +115.6 ps
========================================= ============== ==============

The 2.1 top was built again for the corrected comments of its ready buffer, and its final netlist and DEF, like
the 2.1 slice's, equal the 2.1 digest record. G8 is the top's change (``ID`` [7:0]) on it with the G7 slice views:
2 spares, no marker, worst setup +11.1 ps before and +11.2 ps after.

B1 is the bench case ``held_records`` (``eco/release_2.2/record_room_bench.patch``). On the 2.2 sources slice 4
took 29 of the 40 heads before the lanes stopped, 23 accesses were acknowledged in at most 4 ``reg_clk`` cycles,
and the second flush waited and was acknowledged 4 cycles after the hosts became ready. On the same sources
without the RTL patch it failed::

    BENCH FAIL at 1919.800 ns, core cycle 2302: held records, DOMAIN_READ of local domain 3 of slice 4: no reg_ack
    20 register cycles after the request, with both release lanes held

The sign-off command takes at most twelve bench runs, and a thirteenth failed its ``design`` check, so the 2.2 run
``register_port`` runs ``error_seen``, a core reset and ``held_records``. A first order, ``held_records`` before
``error_seen`` without a reset, failed, because the model and the bench's senders kept the released domains of
slice 4 (domain 388 at seq 1). With the reset between, the top configuration's ``bench`` passed all twelve runs
in 447 s.

Masks
-----

G9 compares each level's GDS with 2.1's layer by layer as merged geometry (``make metal-mask-check``,
``checks/mask_diff.py``), the top without its slice cells, which the slice's comparison covers::

    PASS masks: oct_slice changed M2 V1 V2 M3 V3 M4 V4 M5; unchanged well fin Gate GCut Active Nselect
      Pselect LIG LISD V0 M1 SDT LVT BOUNDARY
    PASS masks: oct_top changed M2 V1 V2 M3 V3 M4 V4 M5; unchanged well fin Gate GCut Active Nselect
      Pselect LIG LISD V0 M1 V5 M6 V6 M7 V7 M8 V8 SDT M9 LVT BOUNDARY

M1 holds more shapes in 2.2 (the via cells' landing pads), but its merged geometry is equal to 2.1's. The check
rejects a copy of the 2.2 slice with one more M1 rectangle and the 2.2 slice against itself
(``make metal-mask-check-fault``).

Sign-off
--------

G10-so, ``signoff run signoff/oct_slice_metal.toml --release`` on G7, 30 minutes beside other runs::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  faults       4 of 4 items passed, 546 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oct_slice_metal: 31 passed; not applicable: antenna, rebuilt, levels

The cell goals read 0 added, removed, resized and moved. Setup is +35.4 ps at SS and hold +10.9 ps at FF, IR
drop 0.56%, as in 2.1. The mutants that survive are the three of 2.1 (``out_rec`` bit 21, ``out_rec`` loaded in
every cycle, the capture of ``cfg_addr`` inverted), which the mutant proofs cover.

G11-so, ``signoff run signoff/oct_top_metal.toml --release`` on G8 with the G10-so slice run, 65 minutes beside
CI and the start of a release run::

    PASS  frozen       13 of 13 items passed, 293 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS oct_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

The top's figures are those of 2.1: setup +12.0 ps at SS, hold +8.8 ps at FF, IR drop 1.60%, 167.6 mW, with 8
nets routed again and no cell added, removed, resized or moved. Two mutants survive at the top, the two of 2.1
that the mutant proofs cover (the table clear's end test in one slice, the capture of ``cfg_we`` inverted).

CI
--

C8 ran ``make ci`` through ``.ci/run`` on a fresh clone of commit 96ea626 with an empty HOME, while G11-so and the
build of a release run shared the machine::

    CI: 32 passed, 0 failed, of 32 steps (32 expected)
    ci exit 0 in 3410 s

The function group, whose mutants dominate, took 1,473 s for the slice configuration and 1,934 s for the top.
CI of 2.1 took 1,041 s alone (C7). CI of 2.2 has not run alone, so whether it keeps the 20-minute aim is not known.

Release run
-----------

R15 ran ``make signoff`` (release 2.2 by default) on a clean clone of commit e68d772 with an empty build folder, in
223 minutes on 15 cores, the first 90 of them beside C8 and G11-so::

    SIGNOFF PASS oct_slice_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS oct_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SUMMARY PASS: 82 items passed

Its final netlists and DEFs equal those of G7 and G8 byte for byte, so G10-so and G11-so judged the same layouts.
Every project check passed on them: flat timing (func SS setup +19.2 ps, func FF hold +9.3 ps, shift SS setup
+592.8 ps), clock tree (415.2 ps insertion and 25.4 ps skew at SS), taps (6.9 ps at SS, 3.5 ps at FF), scan shift
through all 36 chains (929 to 934 flops, 0.5%), the four-state reset run, the timing models, the merge proof, the
spare check (31 slice and 2 top spares taken, as listed, with nine bad layouts and lists rejected), the mask
comparison and its two bad cases, the digests of 1.0 to 2.1 and the abstract comparison with 1.2. Its four files
are recorded as the 2.2 digests (``flow/release_digests/2.2.sha256``).
