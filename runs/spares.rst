Release 2.1: spare cells in the 1.2 GHz base
=============================================

Release 2.1 lays out the 2.0 netlists afresh with spare clusters at both levels and the top's pin buffers
placed with the design. The runs below took it from the first slice layout to sign-off. The 2.2 trial that set
the cluster mix is in ``spare_trial.rst`` (runs X1 to X7). Figures marked "flow" come from the layout flow's
own reports, the others from the sign-off command or the project's checks.

One script per stage
--------------------

The 2.0 top's setup, place, repair, global route, power grid and ECO scripts were close copies of the 1.x
ones. Each stage became one script in ``flow/oct_top`` that reads the release's settings, and the digests of
the 2.0 final netlists and DEFs were recorded beside the 1.x ones. Clean builds of 1.2 and 2.0 then gave every
1.0, 1.1, 1.2 and 2.0 digest unchanged, once in a clone of the script change and once more on commit ec73248,
after the 2.1 top had moved the pin-buffer rules into a shared script and added the ECO round's setup margin::

    PASS release_digests 1.0: 4 of 4 files equal to flow/release_digests/1.0.sha256
    PASS release_digests 1.1: 4 of 4 files equal to flow/release_digests/1.1.sha256
    PASS release_digests 1.2: 4 of 4 files equal to flow/release_digests/1.2.sha256
    PASS release_digests 2.0: 4 of 4 files equal to flow/release_digests/2.0.sha256

Run R13 was ``make signoff RELEASE=2.0`` on a clean clone of commit 5ebda0a, after the script change, in 82
minutes. Both levels gave SIGNOFF PASS with ``--release`` and the summary passed 51 items. Every figure equals
run R9's: slice +23.8 ps and top +18.3 ps of setup, hold +15.4 and +9.7 ps, flat +16.8 and +10.1 ps, taps
6.0 ps, IR drop 1.60%. The one new item is the digest line of 2.0 itself. The releases 1.0 to 1.2 were not
signed off again after the change; their digests on a clean build stand for them.

Slice
-----

Run P1 built the 2.1 slice in about 40 s: 16 clusters, 12 on a grid of 5 by 3 cells of 18.5 x 20.7 um and one
in each register file's pin channel, 272 spare cells in all. A channel row holds 5.6 um between its end caps
and a cluster's cells take 7.7 um in one row, so every cluster stands in two rows. Each channel cluster stands
at mid-height of the part of its channel that the grid leaves beyond 15 um. At the true mid-height the
channel's north end would be 18.8 um away.

Two fixes came before the routed layout. The grid first rounded its cell count up, which gave 18 clusters,
some against the macros' lower edges at the channel mouths. It now rounds to the nearest count and aims each
cluster at the open part of its cell. The stitch also linked channel flops to their neighbours across a
register file, which crowded the strip above ``u_ctx_hi``. A flop in a channel is now ordered as if it stood at
the channel's mouth, and no chain link crosses a register file.

============================================== ================= =================
figure (flow)                                  2.0               2.1 (P1)
============================================== ================= =================
setup at SS, placed / after repair             +40.1 / +27.4 ps  +41.7 / +29.5 ps
setup at SS / hold at FF, global route         +11.7 / +11.1 ps  +17.4 / +12.8 ps
detailed route markers                         0                 0
setup at SS / hold at FF, final                +18.2 / +15.5 ps  +31.4 / +11.4 ps
cells / utilization                            12,859 / 52.0%    12,970 / 52.1%
chains                                         718, 718, 716,    726, 726, 724,
                                               716               724
farthest logic cell from a cluster             n/a               13.61 um
============================================== ================= =================

The first sign-off run, P1-so, failed two checks. ``structure`` failed on an allowance for constant outputs of
the spare cells, which report none, so it was taken out. ``record`` failed for want of a row. The recording
run P2-so then passed every other check on the same layout: setup +35.4 ps at SS, hold +11.0 ps at FF, IR drop
0.56%, 19.2 mW, mutants 96.7% (90% of control mutants).

Top
---

Run P3 laid out the 2.1 top on the 2.0 slice views, before the 2.1 slice existed: final setup +17.9 ps at SS,
hold +10.5 ps at FF, pin buffers at most 9.56 um from their pins. Run P4 was the same flow on the 2.1 slice
views. It ended the route at -3.6 ps at SS on four endpoints, every one on the completion ready cone::

    426.00  832.18 v input external delay
      6.15  838.34 v cmpl1_ready (in)
     26.63  864.97 v input_buffer_cmpl1_ready/Y (BUFx12f_ASAP7_75t_L)
     46.93  911.90 ^ _39575_/Y (INVx8_ASAP7_75t_L)
     ...
      0.04 1122.39 ^ u_merge.lane1_count[6][1]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
             -3.63   slack (VIOLATED)

In 2.0 the ready input's port buffer was moved towards its pin only in the ECO round and stood 21 um from it,
so the chip's driver took the first 21 um of wire. In 2.1 the buffer stands at the pin and drives the whole
way to the merge logic, 80 to 100 um south. The 2.1 slice views, whose tree is about 10 ps slower, also moved
the spine tree's mean arrival, to which the port budgets are referred, 22 ps later, against 18 ps at this
endpoint. P5 gave the ECO round a setup repair on the extracted wires, with a margin that each release sets (0
for 1.x and 2.0, whose rounds do not change, and 10 ps for 2.1). It resized 35 cells and reached +1.6 ps, short
of the margin. P6 then gave the ready buffer the next size, BUFx16f, for the wire that it now drives. The global
route ended at +8.2 ps and the route at +11.4 ps after one cell changed in the ECO round.

============================================== ============== ============== ============== ==============
figure (flow)                                  P3             P4             P5             P6
============================================== ============== ============== ============== ==============
slice views                                    2.0            2.1            2.1            2.1
setup at SS, global route after repair         +10.5 ps       -1.6 ps        -1.6 ps        +8.2 ps
setup at SS, final                             +17.9 ps       -3.6 ps        +1.6 ps        +11.4 ps
hold at FF, final                              +10.5 ps       +9.8 ps        +10.1 ps       +9.3 ps
taps at SS                                     5.5 ps         8.6 ps         8.6 ps         6.6 ps
============================================== ============== ============== ============== ==============

The recording run P6-so passed every check of ``oct_top_spares``: setup +12.0 ps at SS, hold +8.8 ps at FF, IR
drop 1.60%, 167.6 mW over the workload, 3 of 3 planted faults caught. The project's checks, run on the same
layouts by hand with ``make signoff-checks RELEASE=2.1``, passed: flat setup +19.0 ps and hold +9.3 ps, taps
6.9 ps at SS and 3.5 ps at FF, the 36 chains within 0.5% of their mean of 933.6 flops, timing models, idle
power 0.4%, and the spare check of both levels with its six bad layouts. The digests, the merge proof and the
abstract comparison were left to the release run.

The spine's 42 clusters stand on a grid of 3 by 14 cells of 16.6 x 20.3 um over the rows' box. Two columns of
25 um would leave a cell's corners 16 um from its centre. The root cells' column and each slice's tap place
are closed to clusters, since a cluster there would push a tree buffer off its place. The 84 spare flops hang
on the spine gate's output, which the stage finds as the root gate whose clock reaches no slice.

Pin buffers
-----------

The floorplan keeps the four rows under each input pin group free (south 99.74 to 148.58 um, north 117.56 to
133.46 um), and the placement stage puts the 343 pin buffers there before the tree, fixed. The largest
distance from a pin to its buffer's centre is 9.56 um in a straight line. Along the axes 13 buffers stand 10.06
to 10.61 um from their pins: the ``scan_in`` pins west of the spine stand beside the rows' end caps, 8.72 um
below the first row's centre, so no site lies within 10 um of them along the axes. The spare check measures in a
straight line and reports the other figure beside it.

Release run and CI
------------------

Run R14 was ``make signoff`` on a clean clone of commit 62fe344 with an empty build folder, in 91 minutes on 15
cores: the 2.1 build, the reference builds of 1.0 to 1.2 and 2.0, both sign-off runs with ``--release``, and the
checks::

    SIGNOFF PASS oct_slice_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top_spares: 31 passed; not applicable: frozen, antenna, rebuilt
    spares oct_top pin_buffers 343 pin buffers, largest distance 9.56 um at scan_in[10], limit 10.0 um, 10.61 um along the axes PASS
    scan_shift balance       mean 933.6, worst chain 34 at 0.5%           PASS
    release_digests 2.1      4 of 4 files                                 PASS
    SUMMARY PASS: 73 items passed

Every figure equals those of the recording runs P2-so and P6-so and of the checks run by hand on the same
layouts, and the four 2.1 files equal their record, which was written from another build of the same flow.

CI run C5, on a clean clone of commit 62fe344 beside R14, failed one step of 30: the chain balance's bad case
read the 1.2 top's chain report before the 1.2 build in the same group had made it. The step now follows that
build, and run C6, on a clean clone of commit 1cfe9db with an empty HOME, passed 30 of 30 steps in 1,336 s, beside
R14's checks. Its longest group held both function runs, the proofs and eight design checks, so the proofs and
the design checks were moved beside the layout steps. Run C7, on a clean clone of commit 877014e alone on the
machine, then passed 30 of 30 steps in 1,041 s, within the aim of 20 minutes.

Not run
-------

Hold at FF on the top is +8.8 ps beyond its 8 ps of uncertainty, 0.9 ps less than in 2.0, and below the flow's
own hold margin of 10 ps. The trial did not time the 2.2 change in shift mode or at FF. Releases 1.0 to 1.2 were
compared by digest only, and not signed off again.
