# Tolima-OCT

Tolima-OCT is the receive ordered-completion tracker of an AI-fabric NIC. It takes two 128-bit header-descriptor
lanes from the receive parsers, counts the bytes of each message in 512 ordering domains, and releases messages in
sequence order on two 96-bit lanes to the host queue engine. It is built in ASAP7 for 1.06 GHz as a top level,
`oct_top`, with a shared spine and eight instances of one hardened partition, `oct_slice`, each holding four
register-file macros (32 in all).

![Routed top level: eight slices beside the spine](doc/images/oct_top_routed.png)

The picture is the routed top of the release run M2 (release 1.0), drawn by `make top-routed-image`. The slice
alone is in `doc/images/oct_slice_routed.png`. Release 1.1 changes 61 cells of each slice and adds 258 buffers
along the south edge, which the picture does not show.

## Status

Release 1.1 adds `DROP_SEEN`, bit 2 of `SLICE_STATUS`: the slice has dropped a descriptor since software last
cleared the bit, so software polls eight words instead of forty drop counters. It is made as an ECO on the routed
1.0 layouts: the RTL and testbench changes are the patches in `eco/`, applied to a copy, and the 1.0 RTL and
scripts are unchanged. A second, scripted ECO at the top puts a buffer beside each of the 258 descriptor input
pins, because the top's timing model read hold up to 7.4 ps optimistic there (`runs/timing_models.rst`).

**Release 1.1 is not signed off.** Its whole sign-off runs on the build of commits a057a79 to e6dae78 (record in
`runs/eco.rst`) gave

    SIGNOFF FAIL oct_slice_eco: 25 passed; failed: coverage, mutants, gatesim; open: bench     (run E1)
    SIGNOFF FAIL oct_top_eco: 24 passed; failed: drc, lvs, levels; open: bench, coverage, mutants, gatesim  (run E2)

before the pending rows for coverage, mutants and gate-level simulation were added. What keeps it open:

- The testbench's new fairness run with both release lanes ready fails on the 1.0 completion merge: each lane
  passes over the other lane's slices 46 to 48 times against the specification's 16. It stays in as a listed miss
  in `signoff/pending`, and because it fails, the sign-off command runs neither coverage nor mutants on the ECO's
  configurations (their figures on a copy without that run are in the pending rows).
- Run E2's DRC and LVS failed on a top GDS streamed from the 1.0 DEF. The rule was corrected, the GDS merged
  again, and run E3 passed DRC (3 of 3) and LVS (7 of 7) on it; no whole run of the top followed.
- No `make signoff` from a clean checkout has been run for release 1.1.

The frozen checks and the ECO's goals passed at both levels (E1, E2): no cell of 1.0 moved, 61 cells were added
and 9 removed in the slice, 258 added in the top, and the slice's LEF equals that of 1.0. Every project check
passed on the ECO's layouts (run EC1).

Release 1.0 stays **signed off at both levels** (run M2, commit 6ba583b, `runs/release.rst`: SIGNOFF PASS with
`--release` at both levels). `make signoff RELEASE=1.0` reproduces it.

## Targets and results

Figures of release 1.1 from runs E1, E2 and EC1; release 1.0's in `runs/release.rst`. "Sign-off" marks a figure
of the sign-off command, "check" one of the project's scripts in `checks/`.

| target | specification | measured (1.1) | source |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 943 ps | slice +48.1 ps, top +38.2 ps, flat across both levels +37.9 ps | sign-off `slack`, check `flat_timing` |
| hold at SS and FF | met | slice +14.5 ps, top +9.0 ps, flat +9.4 ps (all at FF) | sign-off `slack`, check `flat_timing` |
| ECO: cells moved | 0 at both levels | 0 and 0 | sign-off `frozen`, `goals` |
| ECO: cells added | at most 122 slice, 516 top | 61 and 258 | sign-off `frozen`, `goals` |
| utilization per slice | 53% | 50.9% | check `utilization` |
| channels between slices | at most 12 um | 10.26 um | check `utilization` |
| SLVT share | at most 28% per level | 0% at both levels | check `slvt_share` |
| insertion delay, pin to any flop | at most 595 ps | 387.8 ps at SS, 224.5 ps at FF | check `clock_tree` |
| skew across the domain | at most 100 ps | 21.1 ps at SS, 19.0 ps at FF | check `clock_tree` |
| tap arrivals | within 10 ps | 2.3 ps at SS, 0.9 ps at FF | check `tap_arrival` |
| hold buffers | under 10% of cell area | slice 3.64%, top 0.88% | check `hold_buffers` |
| idle power | at most 15% of workload power | 0.4% (0.223 of 57.290 mW of cell power) | check `idle_power` |
| static IR drop, 3% shared | 2% top, 1% slice | top 1.91% (VDD), 1.76% (VSS); slice 0.51% | sign-off `ir` |
| timing models against flat timing | within 3 ps optimistic | within 0.7 ps at every port and slice pin | check `timing_models` |
| latency, uncontended head | at most 16 cycles | 14 cycles (12 while awake) | testbench, `bench_head_latency_cycles` |
| throughput | 2 descriptors a cycle | 2.0 | testbench, `bench_desc_per_cycle` |
| merge fairness, both lanes ready | at most 16 pass-overs | 46 to 48: **missed** | testbench, `fairness` run |
| cells, planned size | 20,000 per slice, 30,000 top | 10,044 per slice, 28,084 top (synthesized) | sign-off `size` |
| outlines | fixed at RTL freeze | 5,915.9 um2 slice, 75,006 um2 die | sign-off `goals` |

The four-state reset run and the scan shift through all 36 chains (32,416 scan flops, the new flop of each slice
included) passed. Every figure on a path through the register files rests on their typical-only timing view and
is an estimate, and so do the power and drop figures, which take the specification's 3 mW per register file.

## Open items and weaknesses

- The completion merge misses the fairness bound with both release lanes ready (above). With three busy slices
  lane 1 also carried nothing while lane 0 held them all, which breaks no stated rule but halves the release rate.
- Release 1.1 has had no clean-checkout `make signoff`, and its top DRC and LVS rest on the partial run E3.
- The top's drop keeps only 0.09% of its 2% share, at the slice supply pins in the middle of the die; the
  integration notes say what a chip grid must give.
- Top hold at FF is +9.0 ps, under the flow's 10 ps repair margin.
- The register files are the kit's abstracts with a typical-only timing view and no layout: they are empty cells
  in the GDS and must be replaced by real macros with the same abstract.
- The timing models must be derated by the chip and the resets timed against their clocks
  (`doc/integration.rst`); the comparison covered SS and FF in functional mode and one slice copy.
- No drawn mutant fell in the `DROP_SEEN` logic; its tests were shown to fail only on the planted fault.
- The slice is about 10,000 cells and the top's own logic 28,000. `WINDOW` is at its largest value, 64, and no
  level was padded or cut.

## Building

The test command, which CI runs, is `make ci`. `make signoff` builds release 1.0 from the committed files into
`build/`, applies the ECO (`make eco-layouts`, `make eco-top`), signs off `oct_slice_eco` and `oct_top_eco`,
writes the hand-off views of the design as it now ships into `build/handoff/`, and runs the project checks on the
ECO's layouts. A configuration with rows in `signoff/pending` runs without `--release`. `make signoff RELEASE=1.0`
signs off release 1.0 alone, as run M2 did in 64 minutes on 15 cores. `make model` runs the protocol models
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
