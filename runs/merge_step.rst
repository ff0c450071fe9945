Release lanes back in step after a held host, repaired in release 2.4
=====================================================================

Release 2.3 carries two records a cycle while both hosts have been ready since reset, but not always after a host
has held ready low. In the throughput case (lane 0 sending whole messages at the head of domain 40, slice 0, in
every cycle, lane 1 those of domains 81 and 82, slices 1 and 2, in turn), one cycle of ``cmpl0_ready`` low in cycle
301 left each release lane with an empty port in one cycle of three from cycle 303 on. ``desc0_ready`` then fell
in five cycles of nine and ``desc1_ready`` in one of nine, 1.33 descriptors a cycle, for good. The records stayed
right, only late.

Cause
-----

In 2.3 a lane takes a slice that the other lane holds whenever the other lane's host was ready in the cycle
before, and the new record waits for every record that the other lane holds at the start of the cycle, of any
slice. In the case above each take of slice 0 or slice 2 counts the other lane's two records, which leave just in
time while nothing is late. The held cycle keeps lane 0's record a cycle longer. Lane 1's take of slice 0 in that
cycle counted it, so lane 1's record waits a cycle too and lane 1's port is empty in cycle 303. Lane 0's next take
of slice 0 counts lane 1's two records, both now a cycle late, so lane 0's port is empty in cycle 305, and so on:
every record counts records of the other lane that are late, and nothing brings the lanes back to a state in
which no record waits. The argument for the rate rule holds only in a state in which no record waits, and the 2.3
proof of the rate rule asks for two takes only when both lanes have space, which leaves this out.

Change
------

``eco/release_2.4/merge_step_rtl.patch`` adds one term to ``oct_cmpl_merge``. A lane is in step while its host was
ready in the cycle before, its queue holds no record but the one moving in, and that one waits for at most the
record at the other lane's port. A lane takes a slice that the other lane holds only while the other lane is in
step. While both hosts stay ready, a lane in step transfers every record that it holds by the next cycle, so a
record taken behind it leaves two cycles after its take, as in an empty lane. A record that is held back longer
puts its lane out of step, and the other lane then takes none of its slices. The term uses the queue's backlog,
the count of records ahead of the record moving in, the other port's valid and the registered host ready, all
registers that the merge already reads. The count of records to wait for, the output queues and the slice counts
are those of 2.3.

Proofs
------

The 2.4 harness takes the new *may take* term from its own record of each held record's wait, and adds a
recovery rule: in every cycle after four in which both hosts held ready high, both lanes are in step and take two
slices whenever two or more slices have records waiting. The work task also holds the 2.3 rate rule, two takes
whenever both lanes have space and two slices may be taken by both. Run P12, ``make merge-proof-2-4`` (186 s) and
``make merge-search-2-4`` (107 s) on the committed files, beside the release run R19::

    PASS merge_proof prove_work_2_4: engine_0 (abc pdr) returned PASS
    PASS merge_proof prove_valid_2_4: engine_0 (abc pdr) returned PASS
    PASS merge_proof prove_recovery_2_4: engine_0 (abc pdr) returned PASS
    PASS merge_search recovery_short_2_4: recovery_in_step fails in cycle 7 as expected
    PASS merge_search recovery_2_3: recovery_in_step fails in cycle 9 as expected
    PASS merge_search rules_2_4: no break within the search depth
    PASS merge_search reach_lane0_2_4: reach_passes_lane0 fails in cycle 10 as expected
    PASS merge_search reach_lane1_2_4: reach_passes_lane1 fails in cycle 13 as expected

The rule after three cycles was proved once by PDR in 400 s, and a second run of the same model under heavier
load timed out at its half hour, which the target reported as ``FAIL merge_proof prove_recovery_2_4: not proved,
... DONE (TIMEOUT, rc=8)``. The target therefore proves four cycles, and the specification states four. A bounded
search of the rule after three cycles found no break within 24 cycles. A search for eight passes on lane 0 found
none within 16 cycles and was stopped after 23 minutes, and the seven-pass searches replaced it. The same
four-cycle proof ran for more than four minutes, and was stopped, on a proof file with one comment line fewer,
whose cells are numbered differently. With the committed file its model equals that of the first run, which
took 8 s.

Bench
-----

The recovery cases run at the end of the ``merge_held`` run (verification document, Release 2.4). Run B4 ran them
as two runs, one for each held host, in the simulator on the 2.3 RTL and on the 2.4 RTL:

==================================== ======================================== ==============================
run                                  2.3 RTL                                  2.4 RTL
==================================== ======================================== ==============================
``cmpl0_ready`` held, 37 cases       19 fail: the single low cycle and every  pass, latest low ready 79
                                     odd start, 1.337 to 1.339 a cycle        cycles after the hold
``cmpl1_ready`` held, 36 cases       16 fail: every even start, holds of 2    pass, latest 79 (odd starts)
                                     cycles or more                           and 75 (even starts)
==================================== ======================================== ==============================

A failing 2.3 case reads::

    BENCH FAIL at 3125.467 ns, core cycle 3748: recovery, cmpl0_ready low in cycle 301 after the power-on clear:
      desc0_ready low in 1613 cycles and desc1_ready in 308 past 96 after the hold, the last 2999

and over the 3,000 cycles after the hold ``desc0_ready`` was low in 1,658 and ``desc1_ready`` in 308. From 96
cycles after the hold to the end of the window the bench counts 1,613 and 308, 1.338 descriptors a cycle. On the
2.4 RTL the latest low ready by hold length, on either host from odd starts, is:

========================= === === === === === === === === ===
hold, cycles              1   2   3   5   8   13  21  34  60
latest low ready, cycles  0   0   19  25  31  49  73  79  79
========================= === === === === === === === === ===

The recovery depends on the slices' queues, not on the merge: slice 0 takes a descriptor in every cycle and its
station feeds one lane a cycle, so the records that the hold left drain only in cycles in which ``desc0_ready`` is
low. Scratch runs with holds of up to 2,000 cycles, whose logs were not kept, stopped at 79, so the stated 96
leaves 17 cycles. The bench's own cases go to 60 cycles. The figure is for this traffic. Where the slices are kept
at the full rate, the backlog drains only through low ready, and no one figure holds for every pattern of traffic.
Two readings differ from the figures first given for this case: a single low cycle of ``cmpl1_ready`` did not set
the fault off in 2.3 from any start of 300 to 307, and over 20,000 cycles from cycle 318 of the first case
``desc0_ready`` was low in 11,102 cycles and ``desc1_ready`` in 2,197, against 11,112 and 2,199, which may come
from the bench's start from a sleeping block. With the patch, the ``fairness`` and ``workload`` runs pass on the
2.4 RTL, and on the 2.3 RTL they print what the 2.3 sign-off printed.

Layout: a functional ECO on the routed 2.3 top
----------------------------------------------

``flow/eco/eco4.mk`` runs the cone patch from the 2.3 synthesis to the 2.4 one, 566 gates (551 of them are left
after the repair remapped some), no register and 60 register inputs, and the two stage scripts of 2.3 on the
routed 2.3 top, whose wording now names the base layout instead of 2.2. After the wording change the 2.3 stages
ran again and gave the recorded 2.3 digests. Run G21, read on extracted wires (``reports/eco_patch.txt`` and
``reports/eco.txt`` of the top's 2.4 build):

===================================== ========== ===========
stage                                 setup, SS  hold, FF
===================================== ========== ===========
2.3 top, before                       +19.6      +10.0
patch, placement and route            -4.9       +10.0
repair round on the extracted wires   +9.5       +10.7
===================================== ========== ===========

576 cells were added and 684 gates of the 2.3 cones removed, 60 register inputs rewired and 713 nets routed
again, with no router marker. The worst path runs from the count of records ahead through the in-step term, a
gate with a fanout of 23 into the eligibility of every station, and both grants into lane 1's slice counts::

    u_merge.ahead1_q[1]/QN -> eco_step_14 -> ... -> eco_step_21 (INVx4, fanout 23) -> ... -> u_merge.lane1_count[6][1]/D
    slack 9.5 ps at SS

Sign-off of G21's top, ``signoff run signoff/oct_top_eco4.toml --only slack,electrical`` (run G21-so): setup
+17.8 ps and hold +10.4 ps, 42 of 42 slack items and 13 of 13 electrical items passed.

Sign-off
--------

On the working build, ``make signoff-checks`` ran every project check of 2.4 on the 2.4 layouts (run G24, 27
minutes): flat timing at SS and FF in both modes (setup +9.5 ps at SS, hold +10.7 ps at FF), clock tree, taps (7.1
ps at SS, 3.6 ps at FF), utilization, SLVT, hold buffers (top 0.59%), idle power (0.4%), scan shift through all 36
chains, the four-state reset run, the timing models, the merge proof, the spare check and its bad cases, the
digests of 1.0 to 2.3 and the abstract comparison with 1.2, all with exit 0.

Run G22, ``signoff run signoff/oct_slice_eco4.toml --record`` on the same build::

    SIGNOFF PASS oct_slice_eco4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the slice's 18 figures to ``runs/signoff.csv``, all equal to those of 2.3, since the slice and the
workload run are unchanged. The mutants' three known survivors of the slice stand. Run G23, ``signoff run
signoff/oct_top_eco4.toml --record`` after it::

    SIGNOFF PASS oct_top_eco4: 31 passed; not applicable: antenna, rebuilt, record

with frozen 24 of 24 items against the routed 2.3 top, faults 4 of 4, and the figures setup +17.8 ps, hold
+10.4 ps, 167.73 mW, 28,763 synthesized cells and 6,371.6 um2 of cells (commit e2e5be6). The two known top
survivors of the mutants stand. The sign-off command refuses ``--record`` together with ``--release``, so these
two runs recorded the figures without the release bars.

CI run C14, ``make ci`` on a fresh clone of commit 5ee2cd2 with an empty HOME, partly beside G22, passed 38 of 38
steps in 1,334 s: the slice's function run took 1,063 s and the top's 1,306 s, with the longer ``merge_held`` run.
Run C15, the same on commit 167342a beside the release run R19, passed 38 of 38 in 1,976 s, ``make
merge-proof-2-4`` taking 221 s of it.

Run R19, ``make signoff`` on a clean clone of commit e2e5be6 with an empty build folder, its first 40 minutes
beside C15. The clean build gave the recorded 2.3 digests and the working build's 2.4 netlist and DEF, from which
the 2.4 digests are recorded (``flow/release_digests/2.4.sha256``). Its sign-off runs, both with ``--release``,
gave::

    SIGNOFF PASS oct_slice_eco4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top_eco4: 32 passed; not applicable: antenna, rebuilt

with the record check 21 of 21 at the top against G23's figures. The slice's run took 1,633 s and the top's 3,611
s. Its project checks had not ended when the work stopped, so the run has no summary. G24 ran the same
checks on the same layouts.

Run G25, ``signoff run signoff/oct_top_eco4.toml --only faults -j 4`` on the working build of commit 5d41b58, after
the planted faults ``eco4_merge_lanes_apart`` and ``eco4_step_ready_only`` were made again against the 2.4
sources as the current patches give them::

    PASS  faults       4 of 4 items passed, 937 s
    SIGNOFF PARTIAL oct_top_eco4 (not signed off): 1 passed

Each fault failed its run: ``eco4_merge_lanes_apart`` and ``eco4_ahead_stale`` the ``fairness`` run (seed 6),
``eco4_order_ignored`` the ``backpressure`` run (seed 2), and ``eco4_step_ready_only`` the ``merge_held`` run
(seed 9), at its first recovery case with ``desc0_ready`` low in 1,613 cycles and ``desc1_ready`` in 308 past 96
cycles after the hold.

Run R20, ``make signoff`` on a clean clone of commit 5d41b58 with an empty build folder, alone on the machine, in
137 minutes (the slice's sign-off run 1,366 s, the top's 3,346 s). The clean build gave the recorded digests of
1.0 to 2.3, and its final netlist and DEF of each 2.4 level equal the 2.4 digest record (``python3
checks/release_digests.py check --release 2.4``: 4 of 4 files equal). From its log::

    SIGNOFF PASS oct_slice_eco4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top_eco4: 32 passed; not applicable: antenna, rebuilt
    flat_timing func SS      setup WNS 9.5 ps, hold WNS 24.1 ps           PASS
    flat_timing func FF      setup WNS 183.2 ps, hold WNS 10.7 ps         PASS
    clock_tree func SS       insertion 429.6 ps, skew 39.8 ps             PASS
    tap_arrival SS           spread 7.1 ps                                PASS
    tap_arrival FF           spread 3.6 ps                                PASS
    idle_power               0.4% (0.265 of 66.580 mW)                    PASS
    scan_shift oct_top       36 chains, 32778 of 32778 scan flops         PASS
    release_digests 2.3      4 of 4 files                                 PASS
    SUMMARY PASS: 80 items passed

Both sign-off runs were with ``--release``. At the top, frozen 24 of 24, faults 4 of 4 and record 21 of 21; at the
slice, record 20 of 20. Setup +35.4 ps at the slice and +17.8 ps at the top, hold +10.9 and +10.4 ps (FF), 167.73
mW, static drop 1.60% at the top and 0.56% at the slice: the figures of G22 and G23.

CI run C16, ``.ci/run`` (``make ci``) on a fresh clone of commit 39e6453 with an empty HOME, alone on the machine,
passed 38 of 38 steps in 1,396 s by the clock: the slice's function run took 1,145 s and the top's 1,378 s.
