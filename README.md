# Tolima-OCT

Tolima-OCT is the receive ordered-completion tracker of an AI-fabric NIC. It takes two 128-bit header-descriptor
lanes from the receive parsers, counts the bytes of each message in 512 ordering domains, and releases messages in
sequence order on two 96-bit lanes to the host queue engine. It is built in ASAP7 for 1.06 GHz as a top level,
`oct_top`, with a shared spine and eight instances of one hardened partition, `oct_slice`, each holding four
register-file macros (32 in all).

![Routed top level: eight slices beside the spine](doc/images/oct_top_routed.png)

The picture is written by `make top-routed-image` from the routed top of run T7. The slice alone is in
`doc/images/oct_slice_routed.png`.

## Status

The slice `oct_slice` is **signed off**: its whole sign-off run gave SIGNOFF PASS (run S5-so4, commit 4a1e53d,
record in `runs/slice_signoff_2.rst`). The top `oct_top` is **not signed off**. Its last whole run (T9-so) passed 28 checks,
every check up to the static IR drop, which missed its 2% share after a DRC fix cut the slices' power stacks; the
stacks were widened again and the drop then read 0.42% (sign-off `ir` on the rebuilt layout, T10). A whole run
of the top on T10 is the next step, and its items stand in `signoff/pending` until then. The project's own
checks all pass on the routed layouts.

RTL freeze: from commit 18b4526 on, an RTL change needs a reason from a report, a review or a failing test,
written in its commit. The slice outline is 93.636 x 63.180 um (core 92.556 x 62.100 um, 52.7% routed), and the
die is 249.372 x 300.780 um, 75,006 um2.

## Targets and results

Figures come from the runs in `runs/` (table in `runs/README.rst`). "Sign-off" marks the sign-off command's own
figure, "flow" a figure from the layout flow's timer, "check" one of the project's scripts in `checks/`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 943 ps | slice +106.7 ps; top +61.6 ps; flat across both levels +73.4 ps | sign-off S5-so4 and T8, check `flat_timing` on T9 |
| hold at SS and FF | met | slice +10.4 ps, top +9.9 ps; flat +10.1 ps at FF | sign-off S5-so4 and T8, check `flat_timing` on T9 |
| uncertainty, port budgets, derates | 28 / 8 ps, 380, 470, 5 ns | held to the limits | sign-off `sdc`, both levels |
| utilization per slice | 53% | 52.7% | check `utilization`, S5 |
| channels between slices | at most 12 um | 10.26 um | check `utilization`, T9 |
| SLVT share | at most 28% per level | 0% at both levels | check `slvt_share`, S5 and T9 |
| insertion delay, pin to any flop | at most 595 ps | 403.9 ps at SS, 236.0 ps at FF | check `clock_tree`, T9 |
| skew across the domain | at most 100 ps | 17.8 ps at SS, 19.0 ps at FF | check `clock_tree`, T9 |
| tap arrivals | within 10 ps | 2.6 ps at SS, 1.6 ps at FF | check `tap_arrival`, T8 |
| hold buffers | under 10% of cell area | slice 5.74%, top 1.93% | check `hold_buffers`, S5 and T9 |
| idle power | at most 15% of workload power | 0.4% (0.230 of 57.470 mW of cell power) | check `idle_power`, T9 |
| static IR drop | 2% top, 1% slice | top 0.42% (VDD); slice 0.51% | sign-off `ir`, T10 and S5-so4 |
| latency, uncontended head | at most 16 cycles | 14 cycles (12 while awake) | testbench, `bench_head_latency_cycles` |
| throughput | 2 descriptors a cycle | 2.0 | testbench, `bench_desc_per_cycle` |
| cells | 22,000 per slice, 15,000 top | 10,016 per slice, 28,084 top (synthesized) | sign-off `size` |

Every figure on a path through the register files rests on their typical-only timing view and is an estimate.

## Open items

- The top's whole sign-off run on its final layout (T10).
- The slice is about 10,000 cells against its 22,000 estimate, and the top 28,000 against 15,000. `WINDOW` is at
  its largest value, 64.
- The stream script of the GDS merge has no bad-input case kept in `tests/cases/`.

## Building

The test command, which CI runs, is `make ci`. `make all` builds both levels from the committed files into
`build/`. `make model` runs the protocol models (outside CI). The specification is in `doc/interface.rst`, the
plan with its floorplan and clocking in `doc/plan.rst`, the integration notes in `doc/integration.rst`, the
review findings in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the runs in `runs/`.

Tools the project needs:

- `signoff`, the machine's sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS
  counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also gives their
  versions and the steps each one runs.
- OpenROAD and OpenSTA, Verilator, KLayout, and Rumur for `make model` (Debian package `rumur`).
- The ASAP7 kit and the OpenROAD flow platform for ASAP7 in `$FLOW_HOME/platforms/asap7`.
