# Tolima-OCT

Tolima-OCT is the receive ordered-completion tracker of an AI-fabric NIC. It takes two 128-bit header-descriptor
lanes from the receive parsers, counts the bytes of each message in 512 ordering domains, and releases messages in
sequence order on two 96-bit lanes to the host queue engine. It is built in ASAP7 as a top level, `oct_top`, with
a shared spine and eight instances of one hardened partition, `oct_slice`, each holding four register-file macros
(32 in all). Releases 1.0 to 1.2 run at 1.06 GHz (943 ps). Release 2.0 is the 1.2 GHz speed grade (833 ps) of the
1.2 design, and release 2.1 is 2.0 laid out afresh with spare cells, the base for changes in metal alone.
Release 2.2 is a metal-only revision of 2.1 that adds the `ERROR_SEEN` status bit and the register map revision
and repairs a fault of the register port. Release 2.3 repairs a fault of the release lanes, which every earlier
release has, by a functional ECO on the 2.2 top, and release 2.4 repairs a fault of 2.3's merge by a functional
ECO on the 2.3 top. Every release is a drop-in for 1.x.

![Routed top level of release 2.4: eight slices beside the spine](doc/images/oct_top_eco4_routed.png)

The picture is the routed top of release 2.4 (run G21), drawn by `make eco4-top-routed-image`. The output queues
sit in the two regions at the north pins, and the pin buffers in the rows under the south and north pins. The
2.3 top is `doc/images/oct_top_eco3_routed.png`, the 2.1 top is `doc/images/oct_top_spares_routed.png`, the 2.2 slice's metal change
`doc/images/oct_slice_metal_changes.png`, the 2.1 slice `doc/images/oct_slice_spares_routed.png`, release 2.0's
top `doc/images/oct_top_1200_routed.png`, 1.2's `doc/images/oct_top_eco2_routed.png`, 1.1's
`doc/images/oct_top_eco_routed.png`, 1.0's `doc/images/oct_top_routed.png`, and the 1.x slice alone
`doc/images/oct_slice_routed.png`.

## Release 2.4: the release lanes back in step after a held host

Release 2.4 repairs a fault of release 2.3's merge. In 2.3 a lane took a slice that the other lane held whenever
the other lane's host had been ready in the cycle before, and the new record waited for every record that the
other lane held. After a host had held ready low, records came to wait for records of the other lane that were
late themselves, and the lanes could stay out of step for good. In the throughput case (lane 0 sending whole
messages at the head of one domain of slice 0 in every cycle, lane 1 those of slices 1 and 2 in turn), one cycle
of `cmpl0_ready` low in an odd cycle left 2.3 at 1.33 descriptors a cycle with both hosts ready again. From 96
cycles after the hold to the end of the 3,000-cycle window, `desc0_ready` was low in 1,613 cycles and
`desc1_ready` in 308, 1.338 descriptors a cycle (run B4). Holds of `cmpl0_ready` of 1 to 60 cycles from odd
cycles, and of `cmpl1_ready` of 2 to 60 cycles from even cycles, did the same, while the records stayed right.

In 2.4 a lane takes a slice that the other lane holds only while the other lane is *in step*, a term of the
interface document (`doc/interface.rst`, *Completion merge*). A record that is held back longer puts its lane out
of step, so a new record waits only for records that reach their ports in time. In every cycle that follows four
cycles in which both hosts held ready high, both lanes are in step and take records of two slices whenever two or
more slices have records waiting, whatever host ready did before (rule 5, proved by `make merge-proof-2-4`). A
host that holds ready low stops a lane whose own host was ready only behind a record of a slice that the held
lane holds, taken in the first cycle of the hold or in the cycle before it.

The records that a hold leaves in the return stations and the slices' queues drain only in cycles in which the
slices form fewer records than the lanes carry, so where a lane keeps sending to one slice in every cycle its
descriptor ready can be low for a while after the hold. In the throughput case the descriptor lanes are ready in
every cycle from 96 cycles after both hosts are ready again (*Throughput*). The 2.4 bench holds each host for 1,
2, 3, 5, 8, 13, 21, 34 and 60 cycles from four consecutive cycles of that case, each hold followed by 3,000 cycles
with both hosts ready, at the end of its `merge_held` run (seed 9). Run B4 ran the same cases in the simulator on
the 2.3 and 2.4 RTL, one run for each held host:

| RTL | holds that leave the block below two descriptors a cycle | latest low ready after a hold |
|---|---|---|
| 2.3 | 35 of 73: `cmpl0_ready` from odd cycles and the single low cycle of the case, `cmpl1_ready` of 2 cycles or more from even cycles; 1.337 to 1.339 descriptors a cycle to the end | 3,000 cycles (the end of the window) |
| 2.4 | none; 2.000 descriptors a cycle past 96 cycles after every hold | 79 cycles, after holds of 34 and 60 cycles |

The slice is the 2.2 slice, unchanged. The top's change is a functional ECO on the routed 2.3 top
(`flow/eco/eco4.mk`, by the 2.3 stage scripts): the cones of the merge's changed registers from the synthesis of
the patched sources, no new register, every 2.3 cell that stays in its place with its master, and the repair
stage on the extracted wires (`runs/merge_step.rst`). The 2.4 top is a change of the routed 2.3 top, so every
earlier ECO and metal stage is still part of the build, and no script or patch became unneeded.

**State of sign-off: release 2.4 is signed off at both levels.** Its configurations are `oct_slice_eco4` and
`oct_top_eco4`, and `make signoff` builds and signs them off by default. Run R20, `make signoff` on a clean clone
of commit 5d41b58 with an empty build folder, gave

    SIGNOFF PASS oct_slice_eco4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top_eco4: 32 passed; not applicable: antenna, rebuilt
    SUMMARY PASS: 80 items passed

both sign-off runs with `--release`, and the summary over every project check on the 2.4 layouts. The top's
frozen table held the routed 2.3 top but for the patch's cells and nets (24 of 24 items), the four planted
faults failed their runs (4 of 4), and the record check found the figures within 2% of those that runs G22 and
G23 had recorded on the working build (20 of 20 at the slice, 21 of 21 at the top). The clean build gave the
recorded digests of 1.0 to 2.3, and the final netlist and DEF of each 2.4 level equal the 2.4 digest record
(`flow/release_digests/2.4.sha256`), written from the clean build of the earlier release run R19.

| target | 2.4 | measured | source |
|---|---|---|---|
| two descriptors a cycle after a host held ready | 2.000 from 96 cycles after every hold in the throughput case | 73 of 73 holds pass; latest low ready 79 cycles after the hold; 2.3 fails 35 | testbench `merge_held` (B4) |
| merge rules | order, conservation, work conservation, rate after four ready cycles, pass bound 16 | work conservation, lanes apart, the 2.3 rate rule, valid and the rate rule after four ready cycles proved; the rule after two cycles fails, and so does 2.3's merge; order, conservation and the pass bound not proved, no break within 8 cycles of reset, 7 passes reached | `make merge-proof-2-4`, `make merge-search-2-4` (P12) |
| top change | every 2.3 cell that stays in place with its master | 576 cells added, 684 removed, 60 register inputs rewired, no register added, 713 nets routed again | ECO change report (G21) |
| core clock, setup at SS, 5% OCV, 28 ps | 833 ps | slice +35.4 ps, top +17.8 ps, flat +9.5 ps | sign-off `slack`, check `flat_timing` (R20) |
| hold at SS and FF, 8 ps | met | slice +10.9 ps, top +10.4 ps, flat +10.7 ps | sign-off `slack`, check `flat_timing` (R20) |
| insertion, skew, taps | 595, 100, 10 ps | 429.6 ps and 39.8 ps at SS, 248.2 ps and 29.9 ps at FF; taps 7.1 ps at SS, 3.6 ps at FF | checks `clock_tree`, `tap_arrival` (R20) |
| power, idle power | 15% idle | block 167.7 mW under the 2.2 workload basis; idle 0.4% (0.265 of 66.580 mW) | sign-off `power`, check `idle_power` (R20) |

## Release 2.3: the release lanes at two records a cycle

Release 2.3 repairs a fault of the release lanes that every earlier release has. With both hosts ready, the
merge gave a slice's records to one lane at a time, so a slice that formed a record in every cycle could get one
take every two cycles, its return station filled, and the descriptor lanes dropped ready. In 2.3 either lane may
take any waiting record. A record that must follow records of its slice on the other lane waits behind its port
until the other lane has transferred every record that it held when the record was taken, so a domain's records
still leave in order, and where no record waited before, a host that holds ready low stops a lane whose host was
ready only behind a record taken in the first cycle of the hold or in the cycle before it (`doc/plan.rst`,
Release 2.3). Release 2.3 keeps the fault of its
merge that 2.4 repairs (Release 2.4 above): after a host has held ready low, its lanes can stay out of step.

Run B3 ran the 2.3 bench's `fairness` run (seed 6), which holds its rate phases, in the simulator on each
release's RTL. The phases, 3,000 cycles each with both hosts ready, read:

| RTL | slice 0 against slices 1 and 2 in turn | slice 7 against a random other slice |
|---|---|---|
| 1.0, and 1.2 (whose RTL 2.0 and 2.1 lay out) | 1.505 descriptors a cycle, `desc0_ready` low in 1,485 cycles | 1.999, low in 1 cycle |
| 1.1 | 1.513, low in 1,459 cycles | 1.609, low in 1,171 cycles (39%) |
| 2.2 | 1.504, low in 1,486 cycles | 1.999, low in 3 cycles |
| 2.3 | 2.000, never low | 2.000, never low |

The slice is the 2.2 slice, unchanged. The top's change is a functional ECO on the routed 2.2 top
(`flow/eco/eco3.mk`): the cones of the changed registers from the synthesis of the patched sources, 22 new
registers on the top's chains and tree leaves, every 2.2 cell that stays in its place with its master, and a
repair stage on the extracted wires (`runs/merge_rate.rst`).

**State of sign-off: release 2.3 is signed off at both levels.** Run R18, `make signoff` on a clean clone of
commit d270bc7 with an empty build folder, 120 minutes on 15 cores (the first 36 beside CI run C11), gave

    SIGNOFF PASS oct_slice_eco3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top_eco3: 32 passed; not applicable: antenna, rebuilt
    SUMMARY PASS: 79 items passed

both with `--release`. The top's frozen table held the 2.2 top's netlist, placement, clock tree, pins and outline
but for the patch's own cells and nets and the 22 new registers, and its M8, M9, V7 and V8 whole (24 of 24 items).
The project checks of `make signoff` all passed on the 2.3 layouts, and the final netlist and DEF of each level
are recorded as the 2.3 digests (`flow/release_digests/2.3.sha256`). The 2.3 layouts are changes of the routed 2.1
layouts through the 2.2 metal change, so every earlier ECO and metal stage is still part of the build, and no
script or patch became unneeded.

| target | 2.3 | measured | source |
|---|---|---|---|
| two descriptors a cycle whatever records the slices form | every rate phase at 2.000, ready never low | 2.000 in all six phases; 2.2 reads 1.504 | testbench `fairness` (B3) |
| function | the 2.2 bench with the 2.3 patch, head 12 after acceptance | 12 of 12 bench runs and the gate-level runs pass at both levels; 3 of 3 planted faults fail their runs; 2.0 a cycle, 14 cycles (12 while awake) | sign-off `bench`, `gatesim`, `faults` (R18) |
| merge rules | order, conservation, work conservation, rate, pass bound 16 | work conservation, lanes apart and valid proved, and two takes a cycle only in cycles in which both lanes have space, which leaves out the return to two a cycle after a hold; order, conservation and the pass bound not proved, no break within 8 cycles of reset, 8 passes reached | `make merge-proof-2-3` (P11), `make merge-search-2-3` (P9) |
| core clock, setup at SS, 5% OCV, 28 ps | 833 ps | slice +35.4 ps, top +24.8 ps, flat +9.5 ps | sign-off `slack`, check `flat_timing` (R18) |
| hold at SS and FF, 8 ps | met | slice +10.9 ps, top +9.2 ps, flat +10.0 ps (all at FF) | sign-off `slack`, check `flat_timing` (R18) |
| top change | every 2.2 cell that stays in place with its master | 976 cells added, 964 removed, 66 register inputs and 22 scan inputs rewired, 1,200 nets routed again | ECO change report, sign-off `frozen` table |
| insertion, skew, taps | 595, 100, 10 ps | 429.5 ps and 39.8 ps at SS, 248.1 ps and 29.8 ps at FF; taps 7.1 ps at SS, 3.6 ps at FF | checks `clock_tree`, `tap_arrival` (R18) |
| spares | the 2.2 clusters kept | 8 of 8 spare checks pass on the 2.3 top with the 2.2 lists of taken spares, reach 14.91 um | check `spares` (R18) |
| static IR drop at 3.4 mW per macro | top 2%, slice 1% | top 1.60%, slice 0.56% (the 2.2 basis, see the open items) | sign-off `ir` (R18) |
| scan | 36 chains, core-clock chains within 10% of their mean | chains 0 to 34 at 934.3 flops on average, the longest 942 (0.8%); 32,778 scan flops shift | check `scan_shift` (R18) |
| SLVT, hold buffers, utilization | 28%, 10%, 53% | 0%; slice 2.75%, top 0.59%; 52.1%, channels 10.26 um | checks `slvt_share`, `hold_buffers`, `utilization` (R18) |
| idle power, timing models | 15%; 3 ps optimistic, 10 ps pessimistic | 0.4% (0.265 of 66.590 mW); models pass at SS and FF at both levels | checks `idle_power`, `timing_models` (R18) |
| coverage and mutants | the limits' bars | both pass at both levels; the two known top survivors of 1.2 stand | sign-off `coverage`, `mutants` (R18) |

## Release 2.2: a metal-only revision of 2.1

Release 2.2 changes the routed 2.1 layouts of both levels in metal and via layers alone (`doc/plan.rst`,
Release 2.2; `doc/integration.rst`, Release 2.2). Every 2.1 cell, fill and spares included, keeps its master and
place, and the change is made of spare cells and new wires by a scripted stage on each routed database
(`flow/eco/metal_eco.tcl`, `make metal-slice`, `make metal-top`):

- `SLICE_STATUS` [3] `ERROR_SEEN`, set by a drop that sets a domain's error flag (9 slice spares), and `ID`
  [7:0] = 0x02, the register map's revision (2 top spares; `runs/metal_eco.rst`).
- The register port no longer waits for the release lanes. Releases 1.0 to 2.1 keep this fault: a slice command
  waits until the slice's output queue has room for a record from every operation in flight, so while the hosts
  hold their ready low, a command to a busy slice, even a `DOMAIN_READ`, and every register access behind it
  wait until the hosts take records. In 2.2 `DOMAIN_INIT`, `DOMAIN_READ` and `SLOT_READ` issue at once,
  descriptors leave two places of the queue free, and a `SLOT_FLUSH` finds one (22 slice spares;
  `runs/record_room.rst`). The bench case `held_records` fails without the change.

Only V1 to M5 differ from 2.1 at either level. The wells to M1 and the top's V5 to M9 are equal
(`make metal-mask-check`, run G9). `doc/images/oct_slice_metal_changes.png` draws the slice's changed wires and
the spares taken (`make metal-slice-image`).

**State of sign-off: release 2.2 is signed off at both levels.** Run R15, `make signoff` on a clean clone of
commit e68d772 with an empty build folder (223 minutes on 15 cores, the first 90 of them beside CI run C8 and
sign-off run G11-so), gave

    SIGNOFF PASS oct_slice_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS oct_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SUMMARY PASS: 82 items passed

Both configurations ran with `--release`, with their frozen checks (6 of 6 and 13 of 13, the top holding M6 to
M9) and every cell count goal at 0, and every project check passed on the 2.2 layouts: flat timing at SS and FF
in both modes, clock tree, taps, utilization and channels, SLVT, hold buffers, idle power, scan shift through all
36 chains with the balance bar, the four-state reset run, the timing models, the merge proof, the spare check
with the change's lists of taken spares and its bad layouts and lists, the mask comparison with 2.1 and its bad
cases, the digests of 1.0 to 2.1 and the comparison of the 2.2 top abstract with 1.2's. Runs G10-so and G11-so,
on the same layouts (equal digests), gave the same verdicts before it.

Targets of 2.2 against measured figures. "Sign-off" marks a figure of the sign-off command, "check" one of the
project's scripts in `checks/`. Every figure is from run R15 (commit e68d772).

| target | 2.2 | measured | source |
|---|---|---|---|
| metal-only change | every 2.1 cell keeps its master and place | cells added, removed, resized and moved 0 at both levels; slice 63 and top 8 nets routed again | sign-off `frozen`, `goals` |
| masks | the change's layers only | V1, M2, V2, M3, V3, M4, V4 and M5 differ at both levels, every other layer equal to 2.1's | check `masks` |
| function | the 1.2 bench with the 2.2 patches, 2 descriptors a cycle, head 12 after acceptance | 12 of 12 bench runs and the gate-level runs pass at both levels, 4 of 4 planted faults fail the slice configuration's bench; 2.0 a cycle, 14 cycles (12 while awake) | sign-off `bench`, `gatesim`, `faults` |
| register accesses against held records | no wait but the stated flush | 23 accesses within 4 `reg_clk` cycles, the second flush answered 4 cycles after the hosts took records (run B1) | testbench `held_records` |
| core clock, setup at SS, 5% OCV, 28 ps | 833 ps | slice +35.4 ps, top +12.0 ps, flat +19.2 ps | sign-off `slack`, check `flat_timing` |
| hold at SS and FF, 8 ps | met | slice +10.9 ps, top +8.8 ps, flat +9.3 ps (all at FF) | sign-off `slack`, check `flat_timing` |
| spares | taken from 2.1's clusters | slice 31 of 256 taken, top 2 of 672 | check `spares` |
| scan | 36 chains, core-clock chains within 10% of their mean | 929 to 934 flops (0.5%), 79 on `reg_clk`, as in 2.1 | check `scan_shift` |
| timing models against flat timing | 3 ps optimistic, 10 ps pessimistic | passed at SS and FF at both levels | check `timing_models` |
| static IR drop at 3.4 mW per macro | top 2%, slice 1% | top 1.60%, slice 0.56% | sign-off `ir` |
| insertion, skew, taps | 595, 100, 10 ps | 415.2 ps and 25.4 ps at SS, 238.5 ps and 20.2 ps at FF; taps 6.9 ps at SS, 3.5 ps at FF | checks `clock_tree`, `tap_arrival` |
| SLVT, hold buffers, utilization | 28%, 10%, 53% | 0%; slice 2.75%, top 0.58%; 52.1%, channels 10.26 um | checks `slvt_share`, `hold_buffers`, `utilization` |
| idle power | at most 15% of workload power | 0.4% (0.265 of 66.150 mW of cell power); block 167.6 mW | check `idle_power`, sign-off `power` |
| coverage and mutants | the limits' bars | top lines 100%, branches 99.6%, mutants 96.7% (95% control); slice 100%, 99.4%, 96.7% (90%) | sign-off `coverage`, `mutants` |

Every figure on a path through the register files rests on their typical-only timing view and is an estimate, and
so do the power and drop figures.

## Release 2.1: spare cells in the 1.2 GHz base

Release 2.1 lays the 2.0 netlists out afresh with spare cells at both levels (`flow/oct_slice_spares`,
`flow/oct_top_spares`), so that a fault found after tape-out can be fixed in metal and via layers alone. A
cluster holds 17 cells (two NAND2, two NOR2, two INV, AND2, OR2, AO21, OA21, AOI21, OAI21, XNOR2, BUFx4, two
scan flops and a tie-low cell), with every gate input tied low and every output open. Each slice has 16
clusters, one of them in each register file's pin channel, and the spine 42. The mix was set by mapping the
2.2 change (`ERROR_SEEN` and the register map revision) by hand onto the routed 2.0 layouts
(`runs/spare_trial.rst`). The top's pin buffers are placed with the design, before the clock tree, in rows kept
free under the pins. Each top stage is one script with the release's settings, and every 1.x and 2.0 digest
stayed equal on a clean build (`doc/plan.rst`, Release 2.1; `doc/integration.rst`, Release 2.1;
`runs/spares.rst`).

**State of sign-off: release 2.1 is signed off at both levels.** Run R14, `make signoff` on a clean clone of
commit 62fe344 with an empty build folder (91 minutes on 15 cores), gave

    SIGNOFF PASS oct_slice_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top_spares: 31 passed; not applicable: frozen, antenna, rebuilt
    SUMMARY PASS: 73 items passed

Both configurations ran with `--release`, and every project check passed on the 2.1 layouts: flat timing at SS
and FF in both modes, clock tree, taps, utilization and channels, SLVT, hold buffers, idle power, scan shift
through all 36 chains with the balance bar, the four-state reset run, the timing models, the merge proof, the
spare check of both levels with its six bad layouts, the digests of 1.0, 1.1, 1.2, 2.0 and 2.1, and the
comparison of the 2.1 top abstract with 1.2's. After the script change, run R13, `make signoff RELEASE=2.0` on a
clean clone of commit 5ebda0a, gave SIGNOFF PASS at both levels and SUMMARY PASS (51 items) with every figure of
run R9. Releases 1.0 to 1.2 were not signed off again after the change: their final netlists and DEFs are equal
to their records on the clean builds of runs R13 and R14 (commits 5ebda0a and 62fe344) and of commit ec73248, with unchanged sign-off configurations.

Targets of 2.1 against measured figures. "Sign-off" marks a figure of the sign-off command, "check" one of the
project's scripts in `checks/`. Every figure is from run R14 (commit 62fe344).

| target | 2.1 | measured | source |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 28 ps | 833 ps | slice +35.4 ps, top +12.0 ps, flat +19.0 ps | sign-off `slack`, check `flat_timing` |
| hold at SS and FF, 8 ps | met | slice +11.0 ps, top +8.8 ps, flat +9.3 ps (all at FF) | sign-off `slack`, check `flat_timing` |
| port budgets, crossings, shift mode | as 2.0 | met; flat shift setup +592.8 ps | sign-off `slack`, `crossings`, check `flat_timing` |
| function | the 1.2 bench, 2 descriptors a cycle, head 12 after acceptance | bench and gate-level runs pass at both levels, 3 of 3 planted faults fail the bench at the top; 2.0 a cycle, 14 cycles (12 while awake) | sign-off `bench`, `gatesim`, `faults` |
| spare clusters | 17 cells, about 2% of each level's cells, one in each pin channel | slice 16 clusters, 272 cells (2.10%), 4 of 4 channels; top 42, 714 cells (1.90%) | check `spares` |
| reach | no logic cell farther than 15 um from a cluster | slice 13.61 um, top 14.91 um | check `spares` |
| spare connections | inputs tied low, outputs open, flops on their tree and on chains | slice 464 inputs, 32 flops on the slice tree; top 1,218 inputs, 84 flops on the spine gate | check `spares` |
| pin buffers | within 10 um of their pins, placed before the tree | 343, at most 9.56 um in a straight line (10.61 um along the axes) | check `spares` |
| scan | 36 chains, core-clock chains within 10% of their mean | 929 to 934 flops (0.5%), 79 on `reg_clk` | check `scan_shift` |
| timing models against flat timing | 3 ps optimistic, 10 ps pessimistic | passed at SS and FF at both levels | check `timing_models` |
| outline, pins, M9 straps | those of 1.2 | equal to 1.2's | check `abstract_compare` |
| static IR drop at 3.4 mW per macro | top 2%, slice 1% | top 1.60%, slice 0.56% | sign-off `ir` |
| SLVT share | at most 28% per level | 0% at both levels | check `slvt_share` |
| insertion, skew, taps | 595, 100, 10 ps | 415.2 ps and 26.1 ps at SS, 238.5 ps and 20.2 ps at FF; taps 6.9 ps at SS, 3.5 ps at FF | checks `clock_tree`, `tap_arrival` |
| hold buffers, RVT | under 10% of cell area | slice 2.75%, top 0.58% | check `hold_buffers` |
| idle power | at most 15% of workload power | 0.4% (0.265 of 66.020 mW of cell power); block 167.6 mW | check `idle_power`, sign-off `power` |
| utilization, channels | 53% per slice, at most 12 um | 52.1%, 10.26 um | check `utilization` |
| coverage and mutants | the limits' bars | top lines 100%, branches 99.2%, mutants 96.7% (95% control); slice 100%, 98.7%, 96.7% (90%) | sign-off `coverage`, `mutants` |
| cells, planned size | 20,000 per slice, 30,000 top | 10,680 per slice, 28,770 top (synthesized), 114,122 at all levels; 12,970 and 37,541 placed | sign-off `size`, `levels` |

Every figure on a path through the register files rests on their typical-only timing view and is an estimate, and
so do the power and drop figures.

## Release 2.0: the 1.2 GHz speed grade

Release 2.0 lays out the 1.2 sources afresh at 833 ps with their own flow files (`flow/oct_slice_1200`,
`flow/oct_top_1200`), keeps the 1.x die and slice outlines, every top signal pin and the M9 supply straps, and
balances the scan chains across the two levels (`runs/speed_grade.rst`, `doc/integration.rst`, Release 2.0). No
RTL change was needed.

**State of sign-off: release 2.0 is signed off at both levels.** Run R9, `make signoff` on a clean clone of
commit 3f6c2cb with an empty build folder (78 minutes on 15 cores), gave

    SIGNOFF PASS oct_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    SUMMARY PASS: 50 items passed

Both configurations ran with `--release`, and every project check passed on the 2.0 layouts: flat timing, clock
tree, taps, utilization, SLVT, hold buffers, idle power, scan shift through all 36 chains with the balance bar,
the four-state reset run, the timing models, the merge proof, the digests of every 1.x netlist and DEF, and the
comparison of the 2.0 top abstract with 1.2's. The run before it, R8 on commit c5adbe4, failed only the top's
record check, on a figure that its recording run had left out (`runs/speed_grade.rst`). CI for 2.0 (`make ci`,
run C3, on a fresh clone of commit eb378ab with an empty HOME) passed 26 of 26 steps in 22 minutes.

Targets and measured figures of 2.0. "Sign-off" marks a figure of the sign-off command, "check" one of the
project's scripts in `checks/`.

| target | 2.0 | measured | source |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 28 ps | 833 ps | slice +23.8 ps, top +18.3 ps, flat across both levels +16.8 ps | sign-off `slack`, check `flat_timing` |
| hold at SS and FF, 8 ps | met | slice +15.4 ps, top +9.7 ps, flat +10.1 ps (all at FF) | sign-off `slack`, check `flat_timing` |
| descriptor and completion lanes | 336 ps and 426 ps outside | met; the completion ready cone is the top's worst path | sign-off `slack` |
| register port, crossings | 5 ns on `reg_clk`, 833 ps | met | sign-off `slack`, `crossings` |
| shift mode | 10 ns on every clock | met; flat setup +571.6 ps, hold +10.1 ps | sign-off `slack`, check `flat_timing` |
| function | the 1.2 bench on RTL and netlists, 2 descriptors a cycle, head 12 after acceptance | 15 of 15 bench runs, gate-level 22 of 22, 2.0 a cycle, 14 cycles (12 while awake); 3 of 3 planted faults fail the bench | sign-off `bench`, `gatesim`, `goals`, `faults` |
| outline, pins, M9 straps | those of 1.2 | 612 signal pins, outline, obstructions and 95 straps equal to 1.2's; die 75,006 um2, slice 5,915.9 um2 | check `abstract_compare`, sign-off `goals` |
| static IR drop at 3.4 mW per macro | top 2%, slice 1% | top 1.59% (`VDD`) and 1.60% (`VSS`), slice 0.56% | sign-off `ir` |
| SLVT share | at most 28% per level | 0% at both levels | check `slvt_share` |
| insertion, skew, taps | 595, 100, 10 ps | 392.4 ps and 24.2 ps at SS, 227.7 ps and 17.7 ps at FF; taps 6.0 ps at SS, 3.2 ps at FF | checks `clock_tree`, `tap_arrival` |
| hold buffers, RVT | under 10% of cell area | slice 3.47%, top 1.00%, all RVT | check `hold_buffers` |
| idle power | at most 15% of workload power | 0.4% (0.261 of 65.790 mW of cell power); block 167.4 mW under the workload | check `idle_power`, sign-off `power` |
| utilization, channels | 53% per slice, at most 12 um | 52.0%, 10.26 um | check `utilization` |
| scan | 36 chains, core-clock chains within 10% of their mean | 922 to 924 flops (0.2%), 79 on `reg_clk`; 924 shift cycles a pattern against 3,132 in 1.2 | check `scan_shift` |
| timing models against flat timing | within 3 ps optimistic, 10 ps pessimistic | top within 0.9 ps, slice within 1.9 ps | check `timing_models` |
| coverage and mutants | the limits' bars | top lines 100%, branches 99.2%, mutants 96.7% (95% control); slice 100%, 98.7%, 96.7% (90%) | sign-off `coverage`, `mutants` |
| cells, planned size | 20,000 per slice, 30,000 top | 10,680 per slice, 28,770 top (synthesized), 114,122 at all levels | sign-off `size`, `levels` |

Every figure is from run R9 (commit 3f6c2cb), and equals run R8's. Every figure on a path through
the register files rests on their typical-only timing view and is an estimate, and so do the power and drop
figures, which take the specification's 3 mW per register file scaled to 3.4 mW at 833 ps.

## Release 1.2 and earlier

Release 1.2 corrects the completion merge of release 1.1 by a second functional ECO on the routed 1.1 top
(`runs/eco2.rst`). The slice is the 1.1 slice, file for file.

- The specification now states the merge's rules once (`doc/interface.rst`, *Completion merge*): the order rule,
  conservation, work conservation with no exception, and at most 7 passes over a slice that the lane could take,
  derived from the round robin. Under these rules 1.0's plain round robin meets every rule, and 1.1's pass
  counts, urgency and bars break work conservation and the bound (review cases M1 to M5,
  `doc/design_review.rst`). Release 1.1 also misses two descriptors a cycle: with both hosts ready and the two
  lanes offering to random pairs of different slices in every cycle, the two descriptors are in some cycles not
  both accepted. Release 1.2 repairs both.
- `eco/release_1.2/merge_rules_rtl.patch`, applied after the 1.1 patches, returns the merge to the round robin.
  The ECO on the routed 1.1 top added 442 cells (406 of the patch, 36 of repair), removed 1,000 (the 76
  pass-count registers among them) and moved none. Top setup is +27.4 ps and hold +8.9 ps at sign-off (1.1: +27.3
  and +8.6), flat +22.4 ps and +9.4 ps (1.1: +19.4 and +8.9).
- An SBY proof (`make merge-proof`, 72 s) proves the four rules on the 1.2 and 1.0 merges by k-induction, and
  finds the 1.1 merge breaking work conservation in cycle 10; that counterexample is replayed in the simulator
  as a test. A further proof (`make merge-bound-proof`, 8 minutes, outside CI) shows that no lane reaches seven
  passes, and a search reaches six, so six is exact. New bench runs `merge_toggle`, `merge_deep` and `merge_held` (cases M1, M2, M4) fail on the 1.1
  merge and pass on 1.2. The proof runs in CI and in `make signoff`.

**State of sign-off: release 1.2 is signed off at both levels.** Run R7, `make signoff` from a clean clone of
commit 4a4e71b with an empty build folder (64 minutes on 15 cores), gave

    SIGNOFF PASS oct_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top_eco2: 32 passed; not applicable: antenna, rebuilt
    SUMMARY PASS: 40 items passed

Both configurations ran with `--release`. The slice's frozen check starts from the routed 1.0 slice with the
1.1 ECO's exceptions, since 1.2 ships that slice unchanged, and passed 7 of 7 with its goals `cells_moved` 0 and
`cells_added` 61 (at most 122); the top's frozen check passed 24 of 24. Every figure equals run R6's (commit
8ae2f76), and `make eco2-slice-kept` finds all 8 slice files of the 1.2 configurations equal to 1.1's
(`runs/eco2.rst`). Up to R6 the slice's table started from the 1.1 slice itself, which the sign-off command
rightly refused as a comparison that could not fail. CI (`make ci`, run C2) last passed 17 of 17 steps on
commit 8ae2f76.

Release 1.1 stays signed off (runs R1 and R2, commit 3d9024b, `runs/eco.rst`), and so does release 1.0 (run M2,
commit 6ba583b, `runs/release.rst`). `make signoff RELEASE=1.1` and `RELEASE=1.0` reproduce them: runs R4 and R5,
each on a clean clone of commit d439fe5, gave SIGNOFF PASS at both levels and SUMMARY PASS with the figures of
their first sign-off (`runs/eco2.rst`).

After 2.0 landed, runs R10, R11 and R12, `make signoff RELEASE=1.2`, `1.1` and `1.0`, each on its own clean clone
of commit cdec3c3 (68, 54 and 48 minutes, one after the other), gave SIGNOFF PASS with `--release` at both levels
of each release, SUMMARY PASS (41, 31 and 27 items) with every figure of R7, R4 and R5, and final netlists and DEFs
equal to their recorded digests (`runs/speed_grade.rst`, Earlier releases after 2.0).

### Targets and results of 1.2

Figures of release 1.2 from runs R3 and R6, which equal those of runs E7, E8 and EC3; 1.1's are in `runs/eco.rst` and 1.0's in `runs/release.rst`.
"Sign-off" marks a figure of the sign-off command, "check" one of the project's scripts in `checks/`.

| target | specification | measured (1.2) | source |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 943 ps | slice +48.1 ps, top +27.4 ps, flat across both levels +22.4 ps | sign-off `slack` (E7, E8), check `flat_timing` (EC3) |
| hold at SS and FF | met | slice +14.5 ps, top +8.9 ps, flat +9.4 ps (all at FF) | sign-off `slack`, check `flat_timing` |
| ECO: cells moved | 0 at both levels | top 0; slice 0 against the routed 1.0 slice (61 added), 8 of 8 files equal to 1.1's | sign-off `frozen`, `goals`; check `slice_kept` |
| ECO: cells added at the top | at most 812, twice the patch's 406 | 442 (1,000 removed) | sign-off `frozen`, `goals` |
| merge rules | order, conservation, work conservation, at most 7 passes | proved on 1.2 and 1.0, and at most 6 passes on 1.2; 1.1 breaks work conservation | check `merge_proof` (P1, P2) |
| merge passes and idle cycles in the bench | at most 7, no idle cycle | at most 6 passes, 0 idle cycles | testbench, merge runs |
| utilization per slice | 53% | 50.9% | check `utilization` |
| channels between slices | at most 12 um | 10.26 um | check `utilization` |
| SLVT share | at most 28% per level | 0% at both levels | check `slvt_share` |
| insertion delay, pin to any flop | at most 595 ps | 387.8 ps at SS, 224.5 ps at FF | check `clock_tree` |
| skew across the domain | at most 100 ps | 21.0 ps at SS, 18.8 ps at FF | check `clock_tree` |
| tap arrivals | within 10 ps | 2.3 ps at SS, 0.9 ps at FF | check `tap_arrival` |
| hold buffers | under 10% of cell area | slice 3.64%, top 0.88% | check `hold_buffers` |
| idle power | at most 15% of workload power | 0.4% (0.223 of 57.290 mW of cell power) | check `idle_power` |
| static IR drop, 3% shared | 2% top, 1% slice | top 1.91%, slice 0.51% | sign-off `ir` |
| timing models against flat timing | within 3 ps optimistic | within 1.9 ps at every port and slice pin | check `timing_models` |
| latency, uncontended head | at most 16 cycles | 14 cycles (12 while awake) | testbench, `bench_head_latency_cycles` |
| throughput | 2 descriptors a cycle | 2.0 | testbench, `bench_desc_per_cycle` |
| coverage and mutants | the limits' bars | top lines 100%, branches 99.2%, mutants 96.7% (95% control); slice 100%, 98.7%, 96.7% (90%) | sign-off `coverage`, `mutants` (E7, E8) |
| cells, planned size | 20,000 per slice, 30,000 top | 10,044 per slice, 28,084 top (synthesized), 108,381 at all levels | sign-off `size`, `levels` |
| outlines | fixed at RTL freeze | 5,915.9 um2 slice, 75,006 um2 die | sign-off `goals` |

The four-state reset run and the scan shift through all 36 chains (32,416 scan flops, 76 fewer than 1.1) passed.
Every figure on a path through the register files rests on their typical-only timing view and is an estimate,
and so do the power and drop figures, which take the specification's 3 mW per register file.

## Open items and weaknesses

- 2.4: the order and conservation rules and the pass bound of the merge (at most 13 passes, against the
  specification's 16, derived by hand in the interface document) are not proved, as in 2.3, where PDR on each was
  stopped unfinished (runs P8 and P11). Bounded searches back the order and conservation rules (no break within
  eight cycles of reset) and reach seven passes on each lane (run P12). A search for an eighth found none within
  16 cycles before it was stopped, and no search or proof checks the bound of 13 itself. Work conservation, lanes
  apart, the 2.3 rate rule, the valid rules and the rate rule after four ready cycles are proved (run P12;
  `doc/verification.rst`). The rate rule after three ready cycles was proved once in 400 s and timed out once, so
  the specification states four. PDR's time on the recovery rule depends on the form of the model: with one
  comment line fewer in the proof file, which renumbers its cells, the four-cycle proof ran for more than four
  minutes instead of seconds, so a change of the harness can make the CI step time out.
- 2.4: after a hold the descriptor lanes need up to 79 cycles in the throughput case to be ready in every cycle
  again, against the 96 that the interface document states for that case (run B4). The records that a hold leaves
  drain only in cycles in which the slices form fewer records than the lanes carry, so for traffic that keeps the
  slices at the full rate no such figure holds for every pattern, and none is stated. The merge itself is back in
  step after four cycles for any traffic.
- 2.3 and 2.4: a record can wait behind its lane's port for records on the other lane, so the queue engine must
  never hold one lane's ready low until a record arrives on the other lane, which releases up to 2.2 allowed. A
  host that holds ready low stops the other lane when the other lane took a record of a slice that the held lane
  holds in the first cycle of the hold or in the cycle before it, or earlier where the other lane's own host had
  ready low just before (interface document, *Completion merge*). In 2.3 a record taken earlier can also wait
  where the lanes were out of step when the hold began.
- 2.3 keeps the fault that 2.4 repairs: after a host has held ready low, its lanes can stay out of step, at 1.33
  descriptors a cycle in the throughput case (Release 2.4 above).
- The sign-off's power and drop figures average the whole `workload` run, of which about a quarter carries
  traffic, as in every release. Over the run's throughput window alone the slice reads 34.2 mW against 19.2 mW
  (run G17-win), and with the 2.3 rate phases in that run the top's drop read 2.45% against its 2% share (run
  G16-ir). The drop at the sustained rate is therefore not signed off in any release, and the top's grid would
  need a new layout for it (`runs/merge_rate.rst`, Bench).
- 2.3 and 2.4: the rate phases run once each, at the `fairness` run's seed, and only with both hosts always
  ready; the recovery cases run one traffic pattern, with holds of one host at a time; the bench's merge checks
  excuse an empty port more widely than the specification's wait (`doc/verification.rst`).
- 2.3: top hold at FF is +9.2 ps at sign-off (runs G16-so and R18), under the flow's 10 ps repair margin. The 22 new
  registers hang on leaves of the spine's tree, at most two a leaf, which moved those leaves' arrivals by a few ps.
  The 2.4 top reads +10.4 ps (run G21-so).
- 2.4: top setup is +17.8 ps at sign-off (run G21-so), 7 ps less than 2.3, on a path from the count of records
  ahead through the new in-step term and both grants into the slice counts (`runs/merge_step.rst`).
- CI runs the function groups of the 2.4 configurations without their fault group, so a planted fault whose
  patch no longer applies to the patched sources, or no longer fails its run, shows only in a whole sign-off run
  (`make signoff`) or in `signoff run signoff/oct_top_eco4.toml --only faults` (about 16 minutes, run G25).
- CI takes 22 to 23 minutes (run C14, partly beside a sign-off run, and run C16 alone) against its 20-minute aim: the top's function run of
  2.4, whose mutants take most of it, sets the time beside the slice's function run and the layout steps.
- 2.2: the one register access that still waits for the hosts is a `SLOT_FLUSH` behind an earlier flush's record
  that they have not taken (interface document, *Register port*).
- 2.2: the descriptor enable's logic is 19 spare gates spread over four slice clusters, and the take pin of the
  command issue lost 137 ps of setup slack to its two spares (+52.9 ps at the ECO stage); the slice's worst path
  is elsewhere (`runs/record_room.rst`).
- 2.1: top setup is +12.0 ps at SS on the completion ready cone, reached with a BUFx16f ready buffer at the pin
  and a setup repair in the ECO round (`runs/spares.rst`). Its hold is +8.8 ps at FF, 0.9 ps less than 2.0 and
  under the flow's 10 ps repair margin.
- 2.1: 13 of the top's pin buffers, at the `scan_in` pins west of the spine's rows, stand 10.06 to 10.61 um from
  their pins along the axes, though within 9.56 um in a straight line, which the spare check measures.
- 2.1: the farthest logic cell of the top stands 14.91 um from a cluster, against the reach of 15 um.
- 2.1: the cluster mix was checked against one change, the 2.2 trial on the 2.0 layouts, which timed its new
  paths at SS only.
- 2.0: setup at the top is +18.3 ps at SS on the completion ready cone. Moving the merge north to shorten the cone
  was tried twice and dropped for the congestion of the record buses (`runs/speed_grade.rst`).
- 2.0: top hold is +9.7 ps at FF, under the flow's 10 ps repair margin, as in 1.x.
- 2.0: the pin buffers of the top's data inputs stand 21 to 31 um from their pins, because the spine rows under
  the pins are full; the timing-model comparison still passes with 2 ps to spare. 2.1 places them at the pins.
- 2.0: the slice's short-branch hold rule has placed no cell in a real run, since no register file input missed
  hold with too little setup slack to pay for its own delay cell.
- 1.2: top hold at FF is +8.9 ps, under the flow's 10 ps repair margin.
- 1.2: the top's scan chains hold about 3,130 flops each against 718 in a slice chain, so every pattern shifts
  3,132 cycles. An ECO keeps the pins, so 1.2 does not rebalance; 2.0 does (`doc/integration.rst`, Scan).
- The bench infers a lane's takes from its ports; "certainly waits" rests on the station's depth and the slice's
  refill rate, which the ports do not show (`doc/verification.rst`, Release 1.2).
- Five mutants survive the bench, none in the merge: at the top the table clear's end test stuck at true for
  `clear_done` in one slice and the capture of `cfg_we` inverted, at the slice bit 21 of `out_rec` cleared
  between records, `out_rec` loaded in every cycle, and the capture of `cfg_addr` inverted. No test at the
  ports can show them. Proofs in the context that hides them (`make mutant-proofs`, in CI) cover all five,
  the clear mutant by an induction over the mutated and the unmutated slice, which takes the slice's idle
  window from lemmas proved on each slice alone and starts the stages left out of the pair equal. A new
  busy-flag check kills 1.1's third top survivor. The bars are met (`doc/verification.rst`, Mutants).
- The 1.1 fault without urgency cannot fail the 1.2 bench: with urgency off the 1.1 merge is 1.0's round robin,
  which meets every rule.
- The top's drop keeps only 0.09% of its 2% share, at the slice supply pins in the middle of the die; the
  integration notes say what a chip grid must give.
- The register files are the kit's abstracts with a typical-only timing view and no layout: they are empty cells
  in the GDS and must be replaced by real macros with the same abstract.
- The timing models must be derated by the chip and the resets timed against their clocks
  (`doc/integration.rst`).
- The slice is about 10,000 cells and the top's own logic 28,000 (in 2.0 10,680 and 28,770 synthesized, about
  114,000 at all levels), against the specification's about 191,000 cells as placed. `WINDOW` is at its largest value, 64,
  and no level was padded or cut.

## Building

The test command, which CI runs, is `make ci`. It judges release 2.4's function whole (lock, design, bench,
coverage and mutants of `oct_slice_eco4` and `oct_top_eco4` on the patched 2.4 sources, the merge proofs of
1.x, 2.3 and 2.4 and the mutant proofs), takes the 2.1 slice through placement with its equivalence check and early sign-off,
synthesizes the top for its early sign-off, lays out the 2.1 slice and places the 2.1 top, runs the floorplan,
chain-balance and spare checks on both placed levels with their bad cases, builds release 1.2 and compares the
digests of 1.0, 1.1 and 1.2 with their records, runs the bad cases of the digest and abstract checks, and checks
the lock and design of every 1.x, 2.0, 2.1, 2.2 and 2.3 configuration. The 2.2 to 2.4 layouts are changes of the
routed 2.1 layouts, which CI does not route. Run C14, on a fresh clone of commit 5ee2cd2 with an empty HOME,
passed 38 of 38 steps in 22 minutes (1,334 s), the top's function run of 2.4 taking 1,306 s of it. Run C15, on
a fresh clone of commit 167342a beside the release run R19, passed 38 of 38 in 33 minutes. Run C16, alone on the
machine on a fresh clone of commit 39e6453 with an empty HOME, passed 38 of 38 in 23 minutes (1,396 s by the
clock), the top's function run taking 1,378 s of it. The runs below were of
release 2.3. Run C11, on a fresh clone of commit d270bc7 with an empty HOME,
passed 34 of 34 steps in 36 minutes beside the build of the release run R18. Alone on the machine, run C12 on
commit cd86d81 passed 34 of 34 in 33 minutes, since the two function runs of 2.3 (15 and 18 minutes) ran one
after the other. They now run side by side, each in a group of its own beside the layout steps, and run C13,
alone on a fresh clone of commit 6e1696e, passed 35 of 35 steps in 23 minutes, the top's function run taking
all of it.

`make signoff` builds release 2.4 from the committed files into `build/`: release 2.1 at both levels from
synthesis to GDS and views, the synthesis of the 2.2 sources and the metal change on the routed 2.1 slice and
top, then the synthesis of the 2.3 sources and the functional patch on the routed 2.2 top with its repair stage
and frozen table, and then the same for the 2.4 sources on the routed 2.3 top, with final figures and GDS. It
then builds releases 1.2 and 2.0 as the references for the abstract comparison and the digests, signs off
`oct_slice_eco4` and `oct_top_eco4`, runs the project checks on the 2.4 layouts (flat timing, clock tree, taps,
utilization, SLVT, hold buffers, idle power, scan shift through all 36 chains with the 10% balance bar, the
four-state reset run, the timing models, the merge proof, the spare check with the 2.2 lists of taken spares and
its bad layouts and lists, the digests of 1.0 to 2.3 and the abstract comparison), and writes the 2.4 hand-off
views and reports into `build/handoff_eco4/`. `make signoff RELEASE=2.3` signs off 2.3 into
`build/handoff_eco3/`, `make signoff RELEASE=2.2` signs off 2.2 into `build/handoff_metal/` with its mask comparison, `RELEASE=2.1` signs off 2.1 into `build/handoff_spares/`, `RELEASE=2.0`
signs off 2.0 into `build/handoff_1200/`, and `RELEASE=1.2`,
`1.1` and `1.0` the earlier releases into `build/handoff/`, each with its digest check. A configuration with rows
in `signoff/pending` runs without `--release`. `make merge-proof merge-proof-fault` runs the merge proof alone
(under two minutes), `make merge-bound-proof` the proof that six passes are exact for the 1.2 merge (8 minutes, in
`make signoff`, outside CI), `make merge-proof-2-3` the proofs on the 2.3 merge (five minutes, in CI, outside `make signoff`), `make merge-search-2-3` the bounded searches on it (under two minutes,
outside `make signoff` and CI), `make merge-proof-2-4` and `make merge-search-2-4` the same on the 2.4 merge (186
and 107 s beside a release run), and `make model` the protocol models (outside CI).

The specification is in `doc/interface.rst`, the plan with its floorplan and clocking in `doc/plan.rst`, the
integration notes and the hand-off folder in `doc/integration.rst`, the review findings in `doc/design_review.rst`,
the test plan in `doc/verification.rst`, and the runs in `runs/`.

Tools the project needs:

- `signoff`, the machine's sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS
  counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also gives their
  versions and the steps each one runs.
- OpenROAD and OpenSTA, Verilator, KLayout, SBY with Yices and ABC for the merge proof, and Rumur for `make
  model` (Debian package `rumur`).
- The ASAP7 kit and the OpenROAD flow platform for ASAP7 in `$FLOW_HOME/platforms/asap7`.
