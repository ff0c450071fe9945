# Tolima-OCT

Tolima-OCT is the receive ordered-completion tracker of an AI-fabric NIC. It takes two 128-bit header-descriptor
lanes from the receive parsers, counts the bytes of each message in 512 ordering domains, and releases messages in
sequence order on two 96-bit lanes to the host queue engine. It is built in ASAP7 for 1.06 GHz as a top level,
`oct_top`, with a shared spine and eight instances of one hardened partition, `oct_slice`, each holding four
register-file macros (32 in all).

![Routed top level: eight slices beside the spine](doc/images/oct_top_routed.png)

The picture is the routed top of the release run M2, drawn by `make top-routed-image`. The slice alone is in
`doc/images/oct_slice_routed.png`.

## Status

Release 1.0 is **signed off at both levels**. `make signoff`, run from a clean checkout of commit 6ba583b with an
empty build folder (run M2, record in `runs/release.rst`), rebuilt both levels from the RTL to GDS and gave

    SIGNOFF PASS oct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top: 31 passed; not applicable: frozen, antenna, rebuilt

with `--release`, so nothing is open and `signoff/pending` holds no row. Every project check passed on the final
layouts, and `make views` wrote the hand-off views of both levels and read each one back. The flow's own timer
now reads setup within 6 ps of sign-off (`runs/flow_correlation.rst`).

RTL freeze: from commit 18b4526 on, an RTL change needs a reason from a report, a review or a failing test,
written in its commit. The slice outline is 93.636 x 63.180 um (core 92.556 x 62.100 um) and the die is
249.372 x 300.780 um, 75,006 um2.

## Targets and results

All figures come from run M2. "Sign-off" marks a figure of the sign-off command, "check" one of the project's
scripts in `checks/`, which `make signoff` runs on the final layouts.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 943 ps | slice +49.3 ps, top +38.0 ps, flat across both levels +43.4 ps | sign-off `slack`, check `flat_timing` |
| hold at SS and FF | met | slice +14.5 ps, top +8.7 ps, flat +9.4 ps (all at FF) | sign-off `slack`, check `flat_timing` |
| uncertainty, port budgets, derates | 28 / 8 ps, 380, 470, 5 ns | held to the limits | sign-off `sdc`, both levels |
| utilization per slice | 53% | 50.8% | check `utilization` |
| channels between slices | at most 12 um | 10.26 um | check `utilization` |
| SLVT share | at most 28% per level | 0% at both levels | check `slvt_share` |
| insertion delay, pin to any flop | at most 595 ps | 387.8 ps at SS, 224.5 ps at FF | check `clock_tree` |
| skew across the domain | at most 100 ps | 21.1 ps at SS, 19.0 ps at FF | check `clock_tree` |
| tap arrivals | within 10 ps | 2.5 ps at SS, 1.1 ps at FF | check `tap_arrival` |
| hold buffers | under 10% of cell area | slice 3.64%, top 0.88% | check `hold_buffers` |
| idle power | at most 15% of workload power | 0.4% (0.222 of 57.180 mW of cell power) | check `idle_power` |
| static IR drop, 3% shared | 2% top, 1% slice | top 1.91% (VDD), 1.76% (VSS); slice 0.51% | sign-off `ir` |
| latency, uncontended head | at most 16 cycles | 14 cycles (12 while awake) | testbench, `bench_head_latency_cycles` |
| throughput | 2 descriptors a cycle | 2.0 | testbench, `bench_desc_per_cycle` |
| cells, planned size | 20,000 per slice, 30,000 top | 10,016 per slice, 28,084 top (synthesized) | sign-off `size` |
| outlines | fixed at RTL freeze | 5,915.9 um2 slice, 75,006 um2 die | sign-off `goals` |

The four-state reset run and the scan shift through all 36 chains (32,408 scan flops) passed. Every figure on a
path through the register files rests on their typical-only timing view and is an estimate, and so do the power
and drop figures, which take the specification's 3 mW per register file.

## Open items and weaknesses

- The top's drop keeps only 0.09% of its 2% share, at the slice supply pins in the middle of the die.
- The register files are the kit's abstracts with a typical-only timing view and no layout: they are empty cells
  in the GDS and must be replaced by real macros with the same abstract.
- The merge fairness check runs with one release lane ready and every slice backlogged, not with both lanes ready.
- OpenSTA's own timing-model writer gives other clock arcs than the layout tool's. Timed through three slice pins
  of the release top, the layout tool's slice model reads within 1.3 ps of flat timing and OpenSTA's reads hold 17
  to 22 ps late, so the hand-off models are the layout tool's. Only three pins were compared.
- The slice is about 10,000 cells and the top's own logic 28,000. `WINDOW` is at its largest value, 64, and no
  level was padded or cut.

## Building

The test command, which CI runs, is `make ci`. `make signoff` rebuilds both levels from the committed files into
`build/`, signs each level off with `--release`, runs the project checks, and then runs `make views`, which writes
the hand-off views into `build/handoff/`. Run M2 took 64 minutes on 15 cores, 41 of them in the two sign-off runs.
`make model` runs the protocol models (outside CI).

The specification is in `doc/interface.rst`, the plan with its floorplan and clocking in `doc/plan.rst`, the
integration notes and the hand-off folder in `doc/integration.rst`, the review findings in `doc/design_review.rst`,
the test plan in `doc/verification.rst`, and the runs in `runs/`.

Tools the project needs:

- `signoff`, the machine's sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS
  counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also gives their
  versions and the steps each one runs.
- OpenROAD and OpenSTA, Verilator, KLayout, and Rumur for `make model` (Debian package `rumur`).
- The ASAP7 kit and the OpenROAD flow platform for ASAP7 in `$FLOW_HOME/platforms/asap7`.
