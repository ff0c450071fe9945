Drop-flag ECO (release 1.1)
===========================

Release 1.1 adds ``DROP_SEEN``, bit [2] of ``SLICE_STATUS`` (interface document, *Slice registers*), as an ECO on
the routed layouts of release 1.0, and buffers the descriptor inputs at the top. The 1.0 RTL and scripts are
unchanged, so ``make`` still rebuilds the 1.0 databases. The RTL and testbench changes are the patches in ``eco/``,
which ``make eco-sources`` applies to a copy in ``build/eco/src``. The figures below come from runs E1 (whole
sign-off of ``oct_slice_eco``), E2 (whole sign-off of ``oct_top_eco``) and EC1 (``make signoff-checks`` of release
1.1, the project checks on the ECO's layouts), all on the build of commits a057a79 to e6dae78 with the cached 1.0 databases,
and from the ECO scripts' own reports. No ``make signoff`` from a clean checkout has been run for release 1.1.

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

Top
---

The timing-model comparison (*Timing models against flat timing*) found the top's model 7.4 ps optimistic for hold
at the descriptor inputs, because each input ran up to 70 um from its pin to a small inverter, and the model gives
that wire as a lumped pin capacitance. ``flow/eco/top_eco.tcl`` puts a ``BUFx4_ASAP7_75t_R`` beside each of the 258
descriptor input pins, with every 1.0 cell locked. The south rows are full, so the placer moved some buffers up to
23.4 um from their pins. The pin nets, the 258 new nets and 14 neighbouring nets whose wires the router moved were
routed again. With the ECO's views the largest hold optimism at the descriptor inputs is 0.7 ps at SS and 0.1 ps at
FF (run EC1), within the 3 ps tolerance.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - figure (sign-off ``frozen``)
     - slice, E1
     - top, E2
     - note
   * - ``cells_added``
     - 61
     - 258
     - goals: at most 122 and 516, twice what each patch needs; fill is not counted
   * - ``cells_removed``
     - 9
     - 0
     - the dead gates of the old cone of ``cfg_rdata[2]``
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
     - 530
     - the slice's count includes nets that only lost a wire to a removed gate

The frozen tables are written by ``flow/eco/frozen_table.py`` from the ECOs' change reports and, for the top, from a
comparison of the routing of every net in the two DEFs. ``make eco-frozen-tables`` fails when a committed table no
longer matches. Sign-off read them as follows::

   PASS  frozen       7 of 7 items passed          (oct_slice_eco, E1)
           note: placement: frozen.except allows 9 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  frozen       24 of 24 items passed        (oct_top_eco, E2)
   figures: cells_added=258 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=530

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
     - E1
   * - slice sign-off, hold at FF
     - +14.45 ps
     - +14.46 ps
     - E1
   * - top sign-off, setup at SS
     - +38.0 ps
     - +38.2 ps
     - E2
   * - top sign-off, hold at FF
     - +8.66 ps
     - +8.98 ps
     - E2
   * - flat, functional setup at SS
     - +43.4 ps
     - +37.9 ps
     - EC1
   * - flat, functional hold at SS / FF
     - +30.1 / +9.4 ps
     - +30.1 / +9.4 ps
     - EC1
   * - slice static drop, ``VDD``
     - 0.51%
     - 0.51%
     - E1
   * - top static drop, ``VDD`` / ``VSS``
     - 1.91% / 1.76%
     - 1.91% / 1.76%
     - E2

Flat setup lost 5.5 ps on the slice's drop counter: ``u_record.duplicate`` now also feeds the new OR of the five
drop classes, and its ``SDFHx1`` output takes 105 ps with the extra load on the way to ``u_counters.duplicate[31]``
(+37.9 ps). The slice's own flow timer reads the same path. Every project check passed in run EC1: insertion 387.8
ps at SS and 224.5 ps at FF, skew 21.1 and 19.0 ps, tap spread 2.3 and 0.9 ps, slice utilization 50.9%, channels
10.26 um, no SLVT, hold cells 3.64% and 0.88%, idle power 0.4% (0.223 of 57.290 mW), scan shift through all 36
chains (32,416 scan flops, 8 more than 1.0), the four-state run, and both timing models within tolerance.

What failed or stays open
-------------------------

- The testbench's new fairness run, with both release lanes ready, fails on the RTL and both netlists. With six
  busy slices the two round robins of the completion merge settle on disjoint halves of them (lane 0 serves
  slices 0, 2, 3 and lane 1 slices 1, 4, 5), so each lane passes over the other's slices 46 to 48 times, against
  the bound of 16 of the cross-lane order rule. No slice is starved, because the other lane serves it, but the
  rule is stated per lane. The fault is in ``oct_cmpl_merge`` of release 1.0 and is not fixed in 1.1. It stands in
  ``signoff/pending``, and because of it the sign-off command runs neither coverage nor mutants on the ECO's
  configurations. On a copy of each configuration without that run the bench reached 100% of lines and 99.2% and
  98.7% of branches, and caught 28 of 30 and 29 of 30 mutants (19 and 18 of 20 in control logic). No drawn
  mutant fell in the ``DROP_SEEN`` logic. A planted fault that lets a clearing write win over a same-cycle drop is
  caught by the RTL's assertion in the ``drop_seen`` run.
- Run E2 failed DRC and LVS because the top's GDS had been streamed from the 1.0 DEF, without the 258 buffers and
  their wires. The GDS rule was corrected (commit 32110c9) and the GDS merged again. Run E3
  (``signoff run signoff/oct_top_eco.toml --only drc,lvs``) then passed both on it::

     PASS  lvs          7 of 7 items passed, 288 s
     PASS  drc          3 of 3 items passed, 1319 s
             note: the deck ran on 155 of the die's 775 windows; --seed draws others

  No whole run of the top followed the fix. E2's ``levels`` failed since it reads the slice's verdict, which E1 left open.
- The three-busy-slice case of the fairness run showed lane 1 carrying nothing while lane 0 holds all three
  slices. This breaks no stated rule, but it halves the release rate in that case.
