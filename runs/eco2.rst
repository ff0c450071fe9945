ECO of release 1.2
==================

Release 1.2 corrects the completion merge of release 1.1 by a second functional ECO on the routed 1.1 top. The
review of the 1.1 merge (design review, *Review of the 1.1 completion merge*) found that its pass counts, urgency
and bars could pass a slice without bound (M1, M4) and hold back a lane that had space (M2). The specification
now states the merge's rules once (interface document, *Completion merge*), and under them the plain round robin
of 1.0 meets every rule. So ``eco/release_1.2/merge_rules_rtl.patch``, applied after the 1.1 patches by ``make
eco2-sources``, returns the merge to that round robin and corrects its comment. The synthesized 1.2 top netlist
equals the 1.0 top netlist byte for byte. The slice does not change.

The figures below name their runs (table *Runs* in the run index). E7 and E8 are whole sign-off runs with
``--record`` on the 1.2 build, with the sign-off configurations as commit 6137c1e holds them, P1 is ``make merge-proof merge-proof-fault``, E9 is the 1.1 slice's sign-off on the same build,
and EC3 runs the project checks on the 1.2 layouts.

Top ECO
-------

``flow/eco/cone_patch.py`` compares the 1.1 and the patched top netlists by random simulation, as for 1.1, and
names the grant, pointer and count cones of the merge: 406 gates of the patched synthesis, with no new register.
The 76 pass-count registers of 1.1 drive nothing once the cones are moved, so they are removed with the 924 gates
that only fed them. ``flow/eco/top_eco2.tcl`` works on the routed 1.1 database:

- the 406 cells are created on the existing register and port nets, and the dead cells are swept;
- new cells are placed at the mean of their pins with every 1.1 cell locked, and the detailed placer legalizes
  only them;
- repair runs on the new cells and the touched nets only, with a setup margin of 50 ps. It resized 205 of the
  new cells and added 36 cells, 17 of them buffers (3 for slew, 14 for setup);
- the 76 removed registers leave scan chain 33, and each gap is closed by giving the next flop the removed one's
  scan input. The patch adds no register, so no new flop needs a chain;
- the 541 touched nets lose their wires and are routed again by incremental global and detailed routing. Global
  routing left an overflow of 21 after the first pass and none after the reroute of the nets around it. Detailed
  routing went from 201 markers to 0 in six rounds, and 45,484 fill cells close the gaps.

The 1.1 final, GDS and view stages then write the database, netlist, parasitics and merged GDS.

========================================= ============== ============== =======================
figure                                    1.1            1.2            source
========================================= ============== ============== =======================
top setup WNS at SS (flow timer)          +19.4 ps       +25.2 ps       ECO stage log
top hold WNS at FF (flow timer)           +8.9 ps        +9.5 ps        ECO stage log
top setup WNS at SS (sign-off)            +27.3 ps       +27.4 ps       E6, E8 ``slack``
top hold WNS (sign-off, FF)               +8.6 ps        +8.9 ps        E6, E8 ``slack``
slice setup and hold (sign-off)           +48.1, +14.5   +48.1, +14.5   E4, E7 ``slack``
flat setup at SS, func                    +19.4 ps       see EC3        check ``flat_timing``
flat hold at FF, func                     +8.9 ps        see EC3        check ``flat_timing``
top cells added, removed, moved           1,263, 469, 0  442, 1,000, 0  E6, E8 ``frozen``
top cell area                             7,303 um2      7,237.4 um2    E6, E8
top power (workload)                      150.8 mW       150.7 mW       E6, E8 ``power``
top synthesized cells                     28,480         28,084         E6, E8 ``size``
========================================= ============== ============== =======================

The flow timer reads setup 2 to 8 ps worse than sign-off, as for 1.1. The arbitration is the 1.0 one, whose
worst path was 38.0 ps positive at the 1.0 top, so its depth stays within the 1.1 margin.

Frozen check and goals
~~~~~~~~~~~~~~~~~~~~~~

The top's frozen table (``signoff/oct_top_eco2_frozen.toml``, written by ``flow/eco/frozen_table.py``) starts
from the routed 1.1 top and keeps ports, netlist, placement, clock tree, pins, pin order, outline and every
wiring layer, except the patch's cells and nets, each group with its reason. Run E8 passed it, 24 of 24 items::

    PASS  frozen       24 of 24 items passed, 187 s
            note: netlist: frozen.except allows 1501 changes
            note: placement: frozen.except allows 1000 changes
            note: clock_tree: frozen.except allows 76 changes
            note: layer/M2: frozen.except allows 1754 changes
            note: layer/M7: frozen.except allows 138 changes

Goals: ``cells_moved`` 0 (at most 0), ``cells_added`` 442 (at most 812, twice the 406 cells that the patch
needs), ``cells_removed`` 1,000, ``cells_resized`` 0 and ``nets_rerouted`` 1,855. The 76 clock-tree changes are
the removed registers' clock pins.

The slice's frozen table starts from the 1.1 slice and keeps all of it with no exception. Run E7 stopped it:
``error run: frozen.start is the final layout itself``, because the 1.2 slice is the 1.1 slice's own files, and
a DEF written again from the 1.1 database is the same file byte for byte. Without the frozen check the slice's
goals ``cells_moved`` and ``cells_added`` have no figure. The three items are listed in ``signoff/pending`` as
tool items, and ``make eco2-slice-kept`` stands in: it compares each slice file that the 1.2 configurations name
(synthesis netlist, DEF, GDS, frozen start, and the top's slice LEF and three Liberty views) with the 1.1
configurations' files, and passed 8 of 8. Pointed at the 1.0 configurations it fails on 7 files
(``make eco2-slice-kept-fault``).

The refusal was right, and the table was wrong. The frozen check compares a final layout with the database that
an ECO changed, and 1.2 changes nothing in the slice, so a start equal to the final layout states a comparison
that could never fail. The slice that 1.2 ships is the routed 1.0 slice with the 1.1 ECO on it, and its table
must say so. ``flow/eco/frozen_table.py`` now writes the 1.2 slice table from the 1.1 slice ECO's change report:
it starts from the routed 1.0 slice (``build/oct_slice/final/oct_slice.def``), keeps what the 1.1 table keeps,
with the same ``except`` groups and reasons, and its reason says that 1.2 leaves the slice as that ECO made it.
The goals of ``oct_slice_eco2`` are the 1.1 ECO's: ``cells_moved`` at most 0 and ``cells_added`` at most 122,
twice the 61 cells that the drop-flag patch needs. The three tool rows came off ``signoff/pending``, the 1.2 top's
slice macro reads the 1.2 slice's own run, and ``make signoff`` no longer runs the 1.1 slice configuration in
the 1.2 build. ``make eco2-slice-kept`` stays as a check that 1.2 changes no slice file beyond 1.1, and now
compares the two frozen starts.

On the build of commit ebd9743 with the new table, ``signoff run signoff/oct_slice_eco2.toml --only
lock,frozen,goals`` read::

    PASS  frozen       7 of 7 items passed, 18 s
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 9 changes
            note: clock_tree: frozen.except allows 1 changes
            pass cells_moved: 0 (at most 0)
            pass cells_added: 61 (at most 122)

(``die_area_um2``, the third goal, is measured by the layout checks, which that run left out.) Run R7, ``make
signoff`` on a clean clone of commit 4a4e71b with an empty build folder (64 minutes, beside the first 2.0 layout
work), then signed off both 1.2 configurations with ``--release``::

    signoff oct_slice_eco2   SIGNOFF PASS oct_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults PASS
    signoff oct_top_eco2     SIGNOFF PASS oct_top_eco2: 32 passed; not applicable: antenna, rebuilt PASS
    SUMMARY PASS: 40 items passed

The slice's frozen check passed 7 of 7 and its goals 4 of 4 (``cells_moved`` 0, ``cells_added`` 61), the top's
frozen check 24 of 24. Every figure equals run R6's: slice setup +48.1 ps and hold +14.5 ps, top +27.4 ps and
+8.9 ps, flat +22.4 ps at SS and +9.4 ps at FF, 442 cells added at the top and none moved. The final netlists and
DEFs of 1.0, 1.1 and 1.2 in R7's build equal the recorded digests (``flow/release_digests``), and the top DEF
equals R6's. The summary has 40 items where R6 had 41, because the 1.1 slice's run is no longer part of it.

Merge runs on 1.1 and 1.2
-------------------------

The 1.2 bench runs ``fairness``, ``merge_toggle``, ``merge_deep`` and ``merge_held`` (verification document,
*Release 1.2*). On the 1.1 merge, planted as ``tests/cases/eco2_merge_release_1_1.patch`` in run E8's faults
check, all four fail::

    fail run/test=fairness,seed=6: ... fairness, three busy slices: lane 0 took nothing in 3 cycles in which it could take a record
    fail run/test=merge_toggle,seed=7: ... toggle, lane 0 ready 2 cycles in 4, slices 0 to 5: lane 1 passed over slice 1 8 times
    fail run/test=merge_deep,seed=8: ... deep, stations 0 to 2: lane 0 took nothing in 2 cycles in which it could take a record
    fail run/test=merge_held,seed=9: ... held, lane 1 on slices 5 and 6: lane 0 passed over slice 2 9 times

The fixed-pointer fault fails ``merge_toggle`` (lane 1 passed over slice 3 eight times) and ``backpressure`` (64
passes in a row). On 1.2 every run passes (E8 ``bench``, 15 of 15). The runs print, for example::

    merge fairness: lane 0 passed over a waiting slice at most 6 times (slice 3), lane 1 held '{'h5, 'h6, 'h7}
    merge toggle, lane 0 ready every other cycle, slices 0 to 2: lane 0 idle 0 cycles with records due, 0 of them with a slice it could take

The proof (run P1) proved all four rules on 1.2 and on 1.0 by k-induction in 5 s each, and its bounded search of
the 1.1 merge broke work conservation in cycle 10; the counterexample and its replay are in the verification
document (*Merge proof*). The 1.1 fault that turns urgency off leaves 1.0's round robin, so no bench may fail it
in 1.2, and a search of 30 cycles on it broke no rule.

Run P1 reached six passes on each lane and left open whether seven can be reached, since a search of 34 cycles
found none before its limit. Run P2, ``make -j2 merge-bound-proof`` on the 1.2 RTL of commit 44e724b with the
two bound tasks that the merge proof now holds, settled it. ABC's ``pdr`` proved on each lane that the pass count
never reaches seven, with every rule's assertion held as well, in 491 s (lane 0) and 497 s (lane 1)::

    PASS merge_proof bound_lane0_1_2: engine_0 (abc pdr) returned PASS
    PASS merge_proof bound_lane1_1_2: engine_0 (abc pdr) returned PASS

Six is therefore the exact figure of the 1.2 merge, against the rule's 7 and the specification's 16. A search
with lane 0's host always ready, lane 1's never, and every station pushed in every cycle gave only four passes on
slice 0, because lane 1 first takes records that lane 0's pointer then skips. The specification's *Completion
merge* now says so. The two tasks run in ``make signoff`` and not in CI.

Scan chains
-----------

The ECO keeps the pins, so the chains are not rebalanced. After it the top's chains hold 3,132, 3,130, 3,131 and
79 flops (chains 32 to 35), and each slice's 718, 716, 717 and 717. The top's chain 32 sets the shift of every
pattern at 3,132 cycles, 4.4 times the longest slice chain. The integration notes give the figures.

Release run
-----------

Run R3, ``make signoff`` on a clean clone of commit 4799899 with an empty build folder, took 69 minutes on 15
cores (build 275 s, sign-off runs 2,739 s, checks 1,138 s). It rebuilt 1.0, applied the 1.1 ECOs and the 1.2 ECO
with the same results as the runs above, signed off the 1.1 slice and the two 1.2 configurations, ran every
project check on the 1.2 layouts and wrote the hand-off views and their 19 reports. Its summary ends::

    signoff oct_slice_eco    SIGNOFF PASS oct_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults PASS
    signoff oct_slice_eco2   SIGNOFF OPEN oct_slice_eco2 (not signed off): 28 passed; open: frozen, goals; ... FAIL (only SIGNOFF PASS passes)
    signoff oct_top_eco2     SIGNOFF PASS oct_top_eco2: 32 passed; not applicable: antenna, rebuilt PASS
    flat_timing func SS      setup WNS 22.4 ps, hold WNS 30.1 ps          PASS
    flat_timing func FF      setup WNS 223.8 ps, hold WNS 9.4 ps          PASS
    scan_shift oct_top       36 chains, 32416 of 32416 scan flops         PASS
    merge_proof prove_1_2    successful proof by k-induction.             PASS
    merge_proof search_1_1   work_conservation_lane0 fails in cycle 10 as expected, ... PASS
    slice_kept               8 of 8 files equal to 1.1's                  PASS
    SUMMARY FAIL: 1 of 39 items and 0 steps failed or did not run

The top ran with ``--release`` and passed its record (21 of 21 figures). The flat timing, clock tree, taps,
utilization, SLVT, hold buffer, idle power, scan, four-state and timing-model checks gave the figures of EC3:
flat setup +22.4 ps at SS and hold +9.4 ps at FF in both modes, insertion 387.8 ps and skew 21.0 ps at SS, tap
spread 2.3 ps, hold buffers 3.64% and 0.88%, idle power 0.4%, all 32,416 scan flops shifted, no unknown control
output, and both timing models within 1.9 ps optimistic. CI, ``make ci`` on a fresh clone of the same commit with
an empty HOME (run C1), passed 17 of 17 steps in 1,178 s.

Run R6 repeated R3 on a clean clone of commit 8ae2f76, which adds the merge proof's bound tasks and the clear
mutant's equivalence, with an empty build folder. It took 79 minutes (build 249 s, sign-off runs 2,904 s, checks
1,558 s), and CI ran beside it for the first 21. Its top DEF equals R3's byte for byte, every figure equals R3's,
and the summary holds two more items, the bound tasks::

    merge_proof bound_lane0_1_2 engine_0 (abc pdr) returned PASS             PASS
    merge_proof bound_lane1_1_2 engine_0 (abc pdr) returned PASS             PASS
    slice_kept               8 of 8 files equal to 1.1's                  PASS
    handoff reports          19 of 19                                     PASS
    SUMMARY FAIL: 1 of 41 items and 0 steps failed or did not run

The failing item is again ``oct_slice_eco2``, SIGNOFF OPEN on its frozen check and goals. Run C2, ``make ci`` on
a fresh clone of the same commit with an empty HOME, passed 17 of 17 steps in 1,270 s beside R6, the mutant
proofs in 104 s.

The earlier releases were signed off again from the 1.2 tree. Runs R4 and R5, ``make signoff RELEASE=1.1`` and
``make signoff RELEASE=1.0``, each on its own clean clone of commit d439fe5 with an empty build folder, one after
the other, took 58 and 52 minutes. Each rebuilt its release and gave the figures of its first sign-off::

    R4  signoff oct_slice_eco    SIGNOFF PASS oct_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults PASS
    R4  signoff oct_top_eco      SIGNOFF PASS oct_top_eco: 32 passed; not applicable: antenna, rebuilt PASS
    R4  flat_timing func SS      setup WNS 19.4 ps, hold WNS 29.7 ps          PASS
    R4  flat_timing func FF      setup WNS 223.8 ps, hold WNS 8.9 ps          PASS
    R4  SUMMARY PASS: 30 items passed
    R5  signoff oct_slice        SIGNOFF PASS oct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults PASS
    R5  signoff oct_top          SIGNOFF PASS oct_top: 31 passed; not applicable: frozen, antenna, rebuilt PASS
    R5  flat_timing func SS      setup WNS 43.4 ps, hold WNS 30.1 ps          PASS
    R5  flat_timing func FF      setup WNS 235.6 ps, hold WNS 9.4 ps          PASS
    R5  SUMMARY PASS: 26 items passed

What failed or stays open
-------------------------

- Until run R7 the slice's frozen check and its two goals were open as tool items (above), so
  ``oct_slice_eco2`` reached SIGNOFF OPEN at best and the summary failed on that item alone (R3, R6). The
  command was right to refuse the table, and R7 closed them with the table started from the routed 1.0 slice.
- In run E8 the top's ``levels`` check failed, since it read the slice run E7, which failed on the frozen check.
  The top's slice is the 1.1 slice file for file, so its macro entry now names the 1.1 slice's own report, and
  ``make signoff`` runs that slice's sign-off first. Run E9, the 1.1 slice's whole run with ``--release``
  (SIGNOFF PASS, 30 passed), and then the top's ``levels`` check alone on it, passed.
- Top hold at FF is +8.9 ps, under the flow's 10 ps repair margin.
- Mutants: five survive, two at the top and three at the slice, the same in R3 as in E7 and E8. A new busy-flag
  check kills 1.1's third top survivor. Proofs in the context that hides them cover four, and the clear mutant
  rested on proved lemmas and a reading of the RTL in R3, since its direct equivalence timed out. After R3 an
  induction over the mutated and the unmutated slice replaced that equivalence and proves the clear mutant
  equal as well, in about 20 seconds a release (verification document, *Mutants*).
