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

The design is **not signed off**. Both levels reach GDS. The slice's whole sign-off run and the top's whole run
each leave failing items, listed below and in `signoff/pending`, and the project's own checks of flat timing and
idle power have not yet passed. The RTL is frozen (see below).

RTL freeze: from commit 18b4526 on, an RTL change needs a reason from a report, a review or a failing test,
written in its commit. The slice outline is 93.636 x 63.180 um (core 92.556 x 62.100 um, 52.7% routed), and the
die is 249.372 x 300.780 um, 75,006 um2.

## Targets and results

Figures come from the runs in `runs/` (table in `runs/README.rst`). "Sign-off" marks the sign-off command's own
figure, "flow" a figure from the layout flow's timer, "check" one of the project's scripts in `checks/`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 943 ps | slice setup slack +106.7 ps at SS | sign-off, run S5-so |
| | | top setup slack +32.8 ps at SS inside the block; scan ports failed, since fixed in the constraints | flow and sign-off, run T7 |
| hold at SS and FF, 5% OCV | met | slice +10.4 ps, top +9.8 ps (worst corner) | sign-off, S5-so and T7 |
| uncertainty, port budgets, derates | 28 / 8 ps, 380, 470, 5 ns | constraints held to the limits | sign-off sdc, both levels |
| utilization per slice | 53% | 52.7% | flow, S5 |
| channels between slices | at most 12 um | 10.8 um | flow, T7 |
| SLVT share | at most 28% per level | 0% at both levels | flow, S5 and T7 |
| insertion delay | at most 595 ps | 418.9 ps at SS, 241.1 ps at FF | flow, T7 |
| skew | at most 100 ps | 18.1 ps at SS | flow, T7 |
| tap arrivals | within 10 ps | 2.8 ps at SS, 1.8 ps at FF | check `tap_arrival`, T7 |
| hold buffers | under 10% of cell area | slice 5.0%, top 1.86% | flow, S5 and T7 |
| idle power | at most 15% of workload power | not measured yet | |
| static IR drop | 3%: 2% top, 1% slice | top passed its 2% | sign-off ir, T7 |
| latency, uncontended head | at most 16 cycles | 14 cycles (12 while awake) | testbench, `bench_head_latency_cycles` |
| throughput | 2 descriptors a cycle | 2.0 | testbench, `bench_desc_per_cycle` |
| cells | 22,000 per slice, 15,000 top | 10,016 per slice, 28,084 top (synthesized) | sign-off size |
| flat timing across both levels | met | not run on the routed layouts yet | |

## Open items

- Mutant bars at both levels (80% and 70% against 85%): the bench does not yet reach the survivors.
- Top: gate-level runs failed because the bench judged the outputs before the first reset; DRC rule M6.W.2 at
  the power grid's via stacks along the spine; a buffer is missing on eight scan input ports.
- Flat timing, idle power and the other project checks in `checks/` have not yet run on the routed layouts.
- Estimates: every figure on a path through the register files rests on their typical-only timing view.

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
