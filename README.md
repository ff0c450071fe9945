# Tolima-OCT

Tolima-OCT is the receive ordered-completion tracker of an AI-fabric NIC. It takes two 128-bit header-descriptor
lanes from the receive parsers, counts the bytes of each message in 512 ordering domains, and releases messages in
sequence order on two 96-bit lanes to the host queue engine. It is built in ASAP7 for 1.06 GHz as a top level,
`oct_top`, with a shared spine and eight instances of one hardened partition, `oct_slice`, each holding four
register-file macros (32 in all).

![Routed top level of release 1.1: eight slices beside the spine](doc/images/oct_top_eco_routed.png)

The picture is the routed top of release 1.1 (the build of runs E6 and R1), drawn by `make eco-top-image`; release
1.0's is `doc/images/oct_top_routed.png` and the slice alone is in `doc/images/oct_slice_routed.png`.

## Status

Release 1.1 is made as ECOs on the routed 1.0 layouts, with the RTL and testbench changes as the patches in `eco/`,
applied to a copy; the 1.0 RTL and scripts are unchanged (`runs/eco.rst`):

- `DROP_SEEN`, bit 2 of `SLICE_STATUS`: the slice has dropped a descriptor since software last cleared the bit, so
  software polls eight words instead of forty drop counters (61 cells added and 9 removed in each slice);
- the completion merge now meets the cross-lane order rule with both release lanes ready: 1.0's two round robins
  let each lane pass over the other's slices 46 to 48 times against the specification's 16, and 1.1's pass counts
  hold it to 13 in the same run (76 registers and their cones patched into the routed top, 469 old gates removed);
- a buffer beside each of the 258 descriptor input pins, because the top's timing model read hold up to 7.4 ps
  optimistic there (`runs/timing_models.rst`).

**Release 1.1 is signed off at both levels.** Run R1, `make signoff` from a clean checkout of commit 98ef829 with an
empty build folder (69 minutes on 15 cores), gave

    SIGNOFF PASS oct_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top_eco: 32 passed; not applicable: antenna, rebuilt

with `--release` and nothing in `signoff/pending`, and every project check passed on the ECO's layouts. Its own
summary failed on one line: the list of hand-off reports looked for the tap report in the wrong folder (fixed in
commit 3d9024b; on R1's build the summary then read 30 of 30 items). Run R2, the same `make signoff` on a clean clone of commit 3d9024b (65 minutes), gave the same two SIGNOFF PASS
lines, every project check the same figures, and `SUMMARY PASS: 30 items passed`. The frozen checks and the
ECO's goals passed at both levels: no cell of 1.0 moved, the slice's LEF equals that of 1.0, and CI (`make ci`)
passed 13 of 13 steps on a fresh clone of commit 3ff8b04.

Release 1.0 stays **signed off at both levels** (run M2, commit 6ba583b, `runs/release.rst`). `make signoff
RELEASE=1.0` reproduces it.

## Targets and results

Figures of release 1.1 from runs E4, E6 and R1; release 1.0's in `runs/release.rst`. "Sign-off" marks a figure
of the sign-off command, "check" one of the project's scripts in `checks/`.

| target | specification | measured (1.1) | source |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 943 ps | slice +48.1 ps, top +27.3 ps, flat across both levels +19.4 ps | sign-off `slack` (E4, R1), check `flat_timing` (R1) |
| hold at SS and FF | met | slice +14.5 ps, top +8.6 ps, flat +8.9 ps (all at FF) | sign-off `slack`, check `flat_timing` |
| ECO: cells moved | 0 at both levels | 0 and 0 | sign-off `frozen`, `goals` |
| ECO: cells added | at most 122 slice, 2,438 top | 61 and 1,263 (469 removed at the top) | sign-off `frozen`, `goals` |
| utilization per slice | 53% | 50.9% | check `utilization` |
| channels between slices | at most 12 um | 10.26 um | check `utilization` |
| SLVT share | at most 28% per level | 0% at both levels | check `slvt_share` |
| insertion delay, pin to any flop | at most 595 ps | 397.0 ps at SS, 227.9 ps at FF | check `clock_tree` |
| skew across the domain | at most 100 ps | 30.2 ps at SS, 22.3 ps at FF | check `clock_tree` |
| tap arrivals | within 10 ps | 2.4 ps at SS, 0.9 ps at FF | check `tap_arrival` |
| hold buffers | under 10% of cell area | slice 3.64%, top 0.87% | check `hold_buffers` |
| idle power | at most 15% of workload power | 0.4% (0.223 of 57.440 mW of cell power) | check `idle_power` |
| static IR drop, 3% shared | 2% top, 1% slice | top 1.91% (VDD), 1.76% (VSS); slice 0.51% | sign-off `ir` |
| timing models against flat timing | within 3 ps optimistic | within 1.9 ps at every port and slice pin (0.5 ps at the descriptor inputs) | check `timing_models` |
| latency, uncontended head | at most 16 cycles | 14 cycles (12 while awake) | testbench, `bench_head_latency_cycles` |
| throughput | 2 descriptors a cycle | 2.0 | testbench, `bench_desc_per_cycle` |
| merge fairness, both lanes ready | at most 16 pass-overs | at most 13 | testbench, `fairness` run |
| coverage and mutants | the limits' bars | top lines 100%, branches 99.3%, mutants 93.3% (95% control); slice 100%, 98.7%, 96.7% (90%) | sign-off `coverage`, `mutants` |
| cells, planned size | 20,000 per slice, 30,000 top | 10,044 per slice, 28,480 top (synthesized) | sign-off `size` |
| outlines | fixed at RTL freeze | 5,915.9 um2 slice, 75,006 um2 die | sign-off `goals` |

The figures of sign-off are those of R1, which equal E4's and E6's. The four-state reset run and the scan shift
through all 36 chains (32,492 scan flops, the ECOs' new flops included) passed. Every figure on a path through the
register files rests on their typical-only timing view and is an estimate, and so do the power and drop figures,
which take the specification's 3 mW per register file.

## Open items and weaknesses

- Mutants survive the bench in both ECO configurations, all in slice logic that 1.0 already had: at the top the
  record queue's push term of the busy flag stuck at 0, the table clear's end test stuck at true and the capture
  of the register fields at the slice's pins inverted; at the slice bit 21 of the output record stuck at 0, that
  register's load stuck on, and the same capture. The bars are met (93.3% and 95% at the top, 96.7% and 90% at
  the slice); no better test was written for them.
- The merge's bound rests on the bench's fairness run (at most 13 passes against 16) and is not proven. All 76
  new registers went on scan chain 33, which is now 76 flops longer than its neighbours.
- The top's drop keeps only 0.09% of its 2% share, at the slice supply pins in the middle of the die; the
  integration notes say what a chip grid must give.
- Top hold at FF is +8.6 ps, under the flow's 10 ps repair margin.
- The register files are the kit's abstracts with a typical-only timing view and no layout: they are empty cells
  in the GDS and must be replaced by real macros with the same abstract.
- The timing models must be derated by the chip and the resets timed against their clocks
  (`doc/integration.rst`); the comparison covered SS and FF in functional mode and one slice copy.
- No drawn mutant fell in the `DROP_SEEN` logic or the merge's pass counts; their tests were shown to fail on the
  planted faults only.
- The slice is about 10,000 cells and the top's own logic 28,500. `WINDOW` is at its largest value, 64, and no
  level was padded or cut.

## Building

The test command, which CI runs, is `make ci`; it took 20 minutes on 15 cores with CI_JOBS=6, beside a sign-off
run. `make signoff` builds release 1.0 from the committed files into `build/`, applies the ECOs (`make
eco-layouts`, `make eco-top`), signs off `oct_slice_eco` and `oct_top_eco`, writes the hand-off views of the design
as it now ships into `build/handoff/`, and runs the project checks on the ECO's layouts. A configuration with rows
in `signoff/pending` runs without `--release`. `make signoff RELEASE=1.0` signs off release 1.0 alone, as run M2
did in 64 minutes on 15 cores. `make model` runs the protocol models
(outside CI).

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
