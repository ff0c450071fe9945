ECOs of release 1.1
===================

Release 1.1 changes the routed layouts of release 1.0 by three ECOs: ``DROP_SEEN``, bit [2] of ``SLICE_STATUS``
(interface document, *Slice registers*), in the slice; the completion merge's pass counts, which make it meet the
cross-lane order rule with both release lanes ready (interface document, *Ordering where requests meet*), in the
top; and a buffer at each descriptor input pin of the top. The 1.0 RTL and scripts are unchanged, so ``make``
still rebuilds the 1.0 databases. The RTL and testbench changes are the patches in ``eco/``, which
``make eco-sources`` applies to a copy in ``build/eco/src``.

The figures below name their runs (table *Runs* in the run index). E1 to E3 ran on the first 1.1 build (drop flag
and pin buffers, commits a057a79 to e6dae78), and EC1 ran the project checks on it. F1 to F3 are trials of the
merge ECO in a scratch folder, read from the ECO script's own timing reports. E4 to E6 are sign-off runs on the
merge build, and R1 is ``make signoff`` from a clean checkout of commit 3ff8b04.

Slice
-----

The patched slice is synthesized with the 1.0 script. ``flow/eco/cone_patch.py`` then finds what changed: it
simulates the 1.0 and the patched netlist with the same 4,096 random values on every register output, macro output
and input port, paired by name, and compares each register and macro input. Synthesis had restructured almost
every cone, so a structural comparison named 2,855 register inputs as changed. The simulation named one new
register (``u_config.drop_seen``) and one changed input (``cfg_rdata[2]``'s D). Their cones in the patched netlist
are 60 gates, down to registers, macros and ports. Sign-off's ``equiv`` and ``rtl`` prove the final netlist against
the patched synthesis and RTL, which confirms that nothing else changed.

``flow/eco/slice_eco.tcl`` works on the routed 1.0 database:

- the 61 cells are created and connected to the existing register and port nets, and ``cfg_rdata[2]``'s D is
  moved to the new cone. The old cone (8 gates and a repair buffer) then drives nothing and is swept;
- each new cell is placed at the mean of the pins it connects to. The fill in its row within 1 um is taken out
  (144 fill and decap cells), every 1.0 cell is locked, and the detailed placer legalizes only the new cells;
- the new register is the scan twin ``SDFHx1``. It goes on chain 2 ahead of its nearest chain flop, 1.7 um away,
  and takes that flop's scan enable and its clock net ``clknet_leaf_20_core_clk``, the nearest leaf of the tree;
- the 117 nets whose pins changed lose their wires, and incremental global routing and detailed routing route them
  again (no rule marker after five rounds, under a second). 201 fill cells close the gaps.

The 1.0 final stage and view stage then write the database, netlist, parasitics, views and GDS. The slice's LEF
equals that of 1.0 byte for byte (``make eco-lef-check``, which rejects a copy with one pin moved by 0.054 um).

Top: pin buffers
----------------

The timing-model comparison (*Timing models against flat timing*) found the top's model 7.4 ps optimistic for hold
at the descriptor inputs, because each input ran up to 70 um from its pin to a small inverter, and the model gives
that wire as a lumped pin capacitance. ``flow/eco/top_eco.tcl`` puts a ``BUFx4_ASAP7_75t_R`` beside each of the 258
descriptor input pins, with every 1.0 cell locked. The south rows are full, so the placer moved some buffers up to
23.4 um from their pins. The pin nets, the 258 new nets and 14 neighbouring nets whose wires the router moved were
routed again. With the ECO's views the largest hold optimism at the descriptor inputs is 0.7 ps at SS and 0.1 ps at
FF (run EC1), within the 3 ps tolerance.

Top: merge fairness
-------------------

The bench's fairness run with both release lanes always ready failed on the 1.0 merge in runs E1 and E2: with six
busy slices the two round robins settled on disjoint halves of them (lane 0 on slices 0, 2 and 3, lane 1 on 1, 4
and 5), and each lane passed over the other's slices 46 to 48 times against the bound of 16. With three busy
slices lane 0 held all three and lane 1 carried nothing. ``eco/merge_fairness_rtl.patch`` gives each lane a pass
count for each slice, counted from the release ports of the cycle before; the plan (*Spine*) describes it. On the
RTL the fairness run now reads at most 13 passes (eight busy slices), the one-lane check of the ``backpressure``
run (seed 2) at most 10, and the workload run still 2.0 descriptors a cycle. With the counts left at zero
(``tests/cases/eco_merge_no_urgency.patch``, planted by the top's configuration) the run fails with 46 and 48
passes, as 1.0 did.

The first form of the patch put an urgent-first choice in front of each lane's round robin. Its trial layout F2
missed setup by 41 ps at SS on the flow's timer, on a path of 18 gates from lane 0's queue count through lane 0's
choice into lane 1's pointer, with under 10 fF on any net: depth, not wire. The patch now points the round robin at
the urgent station through the pointer register and keeps the bars and the counts' inputs in registers, so the
choice is as deep as in 1.0.

The patched top is synthesized with the 1.0 script (28,488 cells). ``cone_patch.py``, with the slices taken as
hardened blocks, names 76 new registers (48 pass counts, 16 bars, two pointer holds and ten copies of the release
ports) and 56 changed register inputs (the grants, pointers, pushes and record counts of the merge), with 870
gates in their cones. ``flow/eco/top_eco.tcl`` then, on the routed 1.0 top:

- reads the patch, with a port's load taken from the output of the port's buffer, and sweeps the 469 gates of the
  old cones that nothing reads;
- places the new cells at the mean of their pins. In trial F1 that put most of them in a box of about 10 by 14 um
  of the spine, and incremental global routing left an overflow of 4,689 on 2,620 nets; detailed routing was
  still at about 4,000 markers after 12 rounds and was stopped. The placer now spreads the new cells from there
  to a density of 0.6 with every 1.0 cell fixed, and global routing left 4 gcell edges over the adjusted capacity
  by 4 tracks, all with free tracks;
- repairs only the new logic: every 1.0 cell and untouched net is do-not-touch and locked, and the repair sizes
  the patch's gates, restructures some and buffers their nets: 847 of the patch's gates remain, with 82 buffers
  and restructured gates of the repair. Before the repair the estimate read -296 ps at SS,
  since synthesis sizes gates for short wires. Run E5 found that the repair's own legalizing had moved one 1.0
  buffer by one site, so the 1.0 cells are now locked through it, and the script fails if any placement step
  moves one;
- stitches each new register ahead of the nearest chain flop of the merge, 6.8 um away at most, on that flop's
  leaf (all 76 on chain 33);
- routes the 1,644 touched nets again, with the pin-buffer ECO's nets, and checks the result free of rule markers.

On the flow's timer the result reads setup +19.4 ps at SS and hold +8.9 ps at FF (F3's layout, before the lock,
read +17.9 and +8.9).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - figure (sign-off ``frozen``)
     - slice, E4
     - top, E6
     - note
   * - ``cells_added``
     - 61
     - 1,263
     - goals: at most 122 and 2,438, twice what each level's patches need (slice: 61; top: 258 pin buffers and
       961 cells of the merge patch); fill is not counted
   * - ``cells_removed``
     - 9
     - 469
     - the dead gates of the old cones of ``cfg_rdata[2]`` and of the merge
   * - ``cells_resized``
     - 0
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
     - goal: at most 0 at both levels
   * - ``nets_rerouted``
     - 195
     - 2,472
     - the slice's count includes nets that only lost a wire to a removed gate

The frozen tables are written by ``flow/eco/frozen_table.py`` from the ECOs' change reports and, for the top, from a
comparison of every net's connections and wires in the two DEFs. ``make eco-frozen-tables`` fails when a committed
table no longer matches. Sign-off read them as follows::

   PASS  frozen       7 of 7 items passed          (oct_slice_eco, E4)
           note: placement: frozen.except allows 9 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  frozen       24 of 24 items passed, 386 s (oct_top_eco, E6)
           note: netlist: frozen.except allows 2051 changes
           note: placement: frozen.except allows 469 changes
           note: clock_tree: frozen.except allows 76 changes
   figures: cells_added=1263 cells_removed=469 cells_resized=0 cells_moved=0 nets_rerouted=2472

Run E5, on the layout of trial F3, failed ``frozen`` and ``goals`` (``cells_moved`` 1) with every other check
passed, which led to the locked repair above. Its table had also listed five nets whose wires the router had
written in another order, and left out five 1.0 cells that took repair buffers on their inputs. A ``frozen``-only
run on the final layout then passed before E6.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0 (M2)
     - 1.1
     - run
   * - slice sign-off, setup at SS
     - +49.3 ps
     - +48.1 ps
     - E4
   * - slice sign-off, hold at FF
     - +14.45 ps
     - +14.46 ps
     - E4
   * - top sign-off, setup at SS
     - +38.0 ps
     - +27.3 ps
     - E6
   * - top sign-off, hold at FF
     - +8.66 ps
     - +8.57 ps
     - E6
   * - flat, functional setup at SS
     - +43.4 ps
     - +19.4 ps
     - R1
   * - flat, functional hold at SS / FF
     - +30.1 / +9.4 ps
     - +29.7 / +8.9 ps
     - R1
   * - slice static drop, ``VDD``
     - 0.51%
     - 0.51%
     - E4
   * - top static drop
     - 1.91%
     - 1.91%
     - E6

The top's setup now ends on the merge's pointers, which the patch made deeper than 1.0's by the urgent station's
choice at their inputs, and on the clock arrivals of 1.0's tree at those registers. The slice's drop counter costs flat setup about 5.5 ps, as run EC1 showed on the first
1.1 build: ``u_record.duplicate`` also feeds the new OR of the five drop classes. Every project check passed in run R1: insertion 397.0 ps at SS and 227.9 ps at FF, skew
30.2 and 22.3 ps, tap spread 2.4 and 0.9 ps, slice utilization 50.9%, channels 10.26 um, no SLVT, hold cells 3.64%
and 0.87%, idle power 0.4% (0.223 of 57.440 mW), scan shift through all 36 chains (32,492 scan flops, 84 more than
1.0), the four-state run on the final netlists, and both timing models within 1.9 ps optimistic (0.5 ps at the
descriptor inputs). Flat setup now ends on the merge as the top's does: 19.4 ps at SS, against 27.3 ps read by the
top's sign-off through the slice views.

What failed or stays open
-------------------------

- Mutants survive in both ECO configurations, all in slice logic that 1.0 already had. At the top (28 of 30 and 19
  of 20 in control logic caught, 93.3% and 95%): the record queue's push term of the busy flag stuck at 0, the
  table clear's end test stuck at true, and the capture of the register fields at the slice's pins inverted. At
  the slice (29 of 30 and 18 of 20, 96.7% and 90%): bit 21 of the output record register stuck at 0, that
  register's load stuck on, and the same capture inverted. The bars are met; no better test was written for
  them in this release.
- The merge's bound of 16 rests on the bench's runs (at most 13); no proof covers it.
- All 76 new registers of the merge went on scan chain 33, 76 flops longer than before.
- No drawn mutant fell in the ``DROP_SEEN`` logic or in the merge's pass counts. Each is covered by a planted
  fault that its run must fail on.

History of the first 1.1 build
------------------------------

Runs E1 to E3 and EC1 signed off the first 1.1 build, with the drop flag and the pin buffers but the 1.0 merge.
E1 (slice) passed 25 checks and was open on the fairness run; E2 (top) passed 24, was open on the fairness run
and failed DRC and LVS on a top GDS streamed from the 1.0 DEF, and ``levels``. The GDS rule was corrected in
commit 32110c9, and E3 (``--only drc,lvs``) then passed both (DRC 3 of 3, LVS 7 of 7). E2's figures: setup +38.2
ps, hold +8.98 ps, 258 cells added, 530 nets rerouted. EC1 passed every project check on that build, with flat
setup +37.9 ps and hold +9.4 ps at FF.

Release run R1
--------------

``make signoff`` on a clean clone of commit 98ef829 with an empty build folder took 69 minutes on 15 cores: the
build of 1.0 and the ECOs, then both sign-off runs with ``--release`` (nothing in ``signoff/pending``), then the
hand-off views and the project checks. The ECO's frozen tables came out equal to the committed ones. Excerpt::

   SIGNOFF PASS oct_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       24 of 24 items passed, 405 s
   PASS  drc          3 of 3 items passed, 1888 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS oct_top_eco: 32 passed; not applicable: antenna, rebuilt
   flat_timing func SS      setup WNS 19.4 ps, hold WNS 29.7 ps          PASS
   flat_timing func FF      setup WNS 223.8 ps, hold WNS 8.9 ps          PASS
   handoff reports          17 of 18                                     FAIL (missing tap_arrival.rpt)
   SUMMARY FAIL: 1 of 30 items and 1 steps failed or did not run

The one failure is the project's own: the list of hand-off reports was expanded before the ECO's build folder was
set, so it looked for ``/oct_top/reports/tap_arrival.rpt``. Commit 3d9024b expands it at use; the summary on R1's
build then read ``SUMMARY PASS: 30 items passed``.

Run R2, ``make signoff`` on a clean clone of commit 3d9024b with an empty build folder, took 65 minutes and ended::

   SIGNOFF PASS oct_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS oct_top_eco: 32 passed; not applicable: antenna, rebuilt
   handoff reports          18 of 18                                     PASS
   SUMMARY PASS: 30 items passed

with the same figures as R1 in every sign-off and project check.
