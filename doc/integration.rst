Integration notes
=================

``oct_top`` is a hard block of 249.372 x 300.780 um that sits between the receive parsers, south of it, and the
host queue engine, north of it. It holds a spine of shared logic down its middle and eight copies of the hardened
slice ``oct_slice``, four on each side. What the block does at its ports is specified in the interface document
(*Tolima-OCT interface*), and the reasons behind its sizes are in the plan (*Tolima-OCT implementation plan*).
These notes cover what the chip team needs to place it, clock it, reset it, test it and power it.

Release 1.0 is signed off at both levels. The release run M2, ``make signoff`` from a clean checkout of commit
6ba583b, gave SIGNOFF PASS at both levels with nothing open, and every project check passed on its build
(*Release 1.0*). Release 1.1 adds the ``DROP_SEEN`` bit of ``SLICE_STATUS``, makes the completion merge meet the
cross-lane order rule with both release lanes ready, and buffers the descriptor inputs at the top, all by ECOs on
the 1.0 layouts (*ECOs of release 1.1*). Release 1.1 is signed off at both levels: run R1, ``make signoff``
from a clean checkout of commit 98ef829, gave SIGNOFF PASS for ``oct_slice_eco`` and ``oct_top_eco`` with nothing
open, and every project check passed on its build; run R2, the same on commit 3d9024b, also passed its whole
summary, hand-off reports included. Every figure below names the run that produced it. The
runs are listed in the run table (*Runs*).

What changed for the chip in release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from 1.0
   * - slice LEF, top LEF
     - none. The ECO's slice LEF equals that of 1.0 byte for byte (``make eco-lef-check``), and the top's pins and
       outline are unchanged (sign-off ``frozen``, run E2)
   * - GDS, netlists, SPEF of both levels
     - new. The slice has 61 cells more and 9 fewer. The top has 258 pin buffers, and its completion merge 76 new
       registers and 1,005 new cells with the repair, and 469 fewer
   * - Liberty models of both levels
     - new. The slice's arcs moved by the ECO's timing, the top's descriptor inputs now show a buffer's pin
       capacitance instead of up to 15 fF of wire, and the ``cmpl*_ready`` inputs reach the merge's new registers
   * - scan
     - the top's chain 33 holds the merge's 76 new registers, and each slice's chain 2 one more; the chain list of
       each level is written by its ECO
   * - SDC, H-tree script
     - written again from the new layouts, with the same constraints

Release 1.2 returns the completion merge to the round robin of 1.0, which meets the merge's rules as the
interface document now states them (*Completion merge*), by a second functional ECO on the routed 1.1 top
(*ECO of release 1.2*). The slice is the 1.1 slice, file for file. Run R3, ``make signoff`` from a clean checkout
of commit 4799899, gave SIGNOFF PASS for ``oct_top_eco2`` with ``--release`` and for the 1.1 slice it holds, and
every project check passed on the 1.2 layouts. ``oct_slice_eco2`` is SIGNOFF OPEN, only because sign-off's frozen
check refuses a slice that has not changed.

What changed for the chip in release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from 1.1
   * - slice: every view
     - none. The 1.2 configurations name the 1.1 slice's netlist, DEF, GDS, LEF and Liberty views, and each
       equals 1.1's byte for byte (``make eco2-slice-kept``), and so do the slice's hand-off GDS, LEF, netlist,
       SPEF and Liberty views
   * - top LEF
     - none. The 1.2 hand-off LEF equals 1.1's byte for byte, and sign-off's ``frozen`` kept pins, pin order
       and outline (run E8)
   * - top GDS, netlists, SPEF
     - new. The merge has 406 new cells and 36 repair cells, and 1,000 fewer, among them the 76 pass-count
       registers of 1.1
   * - top Liberty models
     - new. The ``cmpl*_ready`` inputs no longer reach pass-count registers, only the lanes' queues and the
       merge's lane counts
   * - top scan
     - chain 33 is 76 flops shorter; the chain list is written by the ECO
   * - SDC, H-tree script
     - written again from the new layout, with the same constraints

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade: the 1.2 design laid out afresh for a ``core_clk`` of 833 ps. It is a
drop-in for 1.x, so a chip floorplan built for a 1.x block takes it unchanged. Its sign-off configurations are
``oct_slice_1200`` and ``oct_top_1200``. Run R9, ``make signoff`` from a clean checkout of commit 3f6c2cb, gave
SIGNOFF PASS for both with ``--release``, and every project check passed on the 2.0 layouts (*Release 2.0: the
1.2 GHz speed grade* in the run records).

What stays as in 1.2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - in 2.0
   * - die and slice outlines
     - 249.372 x 300.780 um and 93.636 x 63.180 um, the slices in the same places
   * - signal pins
     - every top pin with its layer, rectangle and position, and every slice pin (the abstract comparison of
       ``make check-top-abstract``, and the slice LEF's 311 pins)
   * - M9 supply straps
     - the same centres, 1.5 um width, 5 um pitch per net and net order, and the same bump array and feed points
   * - function and ports
     - the 1.2 RTL, bench and port list; 2 descriptors a cycle and a head latency of 12 cycles after acceptance,
       14 after an offer to a sleeping spine
   * - ``reg_clk``, shift mode
     - 10 ns, and shift at 10 ns on every clock

What differs for the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from 1.2
   * - port timing
     - ``core_clk`` 833 ps, descriptor lanes 336 ps and completion lanes 426 ps outside the block, crossings
       bounded to 833 ps (interface document, *Port timing*)
   * - GDS, netlists, SPEF, Liberty models of both levels
     - new layouts. LVT cells where repair needed them and no SLVT. The top's descriptor, register and scan
       inputs each go through a ``BUFx4`` beside the pin, so the models give a buffer's pin capacitance at
       every data input
   * - power and current
     - about 167 mW over the workload test at TT (150.7 mW in 1.2), so about 240 mA at 0.7 V, with 3.4 mW per
       register file
   * - M8 mesh
     - 0.96 um straps every 3 um per net in place of 1.5 um every 5 um, with more via stacks down to the slices
   * - scan chains
     - the 32 slice chains continue through top flops beside their slice's pins, so chains 0 to 34 hold 922 to
       924 flops (below, *Scan*)
   * - hand-off folder
     - ``build/handoff_1200/``, with the same files as 1.x's ``build/handoff/``

Release 2.1
-----------

Release 2.1 is the 2.0 design laid out afresh with spare cells at both levels, so that a later fault can be
fixed in metal and via layers alone. It is a drop-in for 2.0 and 1.x: outline, signal pins, obstructions and
M9 straps equal 1.2's (the abstract comparison), and the function, bench, port budgets and clocks are those of
2.0. Its sign-off configurations are ``oct_slice_spares`` and ``oct_top_spares``, and ``make signoff
RELEASE=2.1`` builds and signs it off, with its hand-off views and reports in ``build/handoff_spares/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from 2.0
   * - GDS, netlists, SPEF, Liberty models of both levels
     - new layouts. Each holds its spare clusters (below), and the top's input pins each meet their buffer
       within 9.6 um, so the models give the buffer's pin capacitance with almost no wire before it
   * - slice timing model
     - the slice's clock tree is about 10 ps slower at SS (mean insertion 157.6 ps against 147.1 ps), and the
       top's tree makes up for it, so the block's own figures are those of the sign-off reports
   * - ready inputs
     - ``cmpl0_ready`` and ``cmpl1_ready`` meet a BUFx16f at the pin (a BUFx12f 21 um from it in 2.0)
   * - scan chains
     - each slice chain holds 8 spare flops more, and the chains are rebalanced (below)
   * - power
     - 167.6 mW over the workload test at TT against 167.4 mW in 2.0. The spare gates are tied and do not
       switch, and the spare flops take clock power with the gated tree that they hang on

The spare cells stand in clusters of 17 with instance names ``spare_c<NN>_<role>``: two NAND2, two NOR2, two
INV, one each of AND2, OR2, AO21, OA21, AOI21, OAI21 and XNOR2, a BUFx4, two scan flops (``flop_0`` and
``flop_1``) and a tie-low cell (``tie``), whose net ``spare_c<NN>_low`` ties every gate input. Gate outputs are
open. Each slice has 16 clusters, 12 on a grid of about 20 um and one in each register file's pin channel, and
the spine has 42 on a grid of about 20 um over its rows. No logic cell stands farther than 13.6 um (slice) and
14.9 um (top) from a cluster. The cluster list with each cluster's centre is written by the spare stage to
``reports/spares.txt`` of each level's build, and the cells to ``reports/spares_cells.txt``. The spare flops
shift with their chain and hold whatever was shifted in. Their data input is tied low, so in functional mode
they load 0 on every clock edge of their tree.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 18 12

   * - chains
     - clock
     - registers, in shift order
     - flops per chain
     - run
   * - ``4i`` to ``4i+3``
     - ``core_clk``
     - chains 0 to 3 of slice ``u_slice<i>`` (726, 726, 724, 724, spare flops included), then 208, 208, 210
       and 210 spine flops
     - 934
     - P6
   * - 32 to 34
     - ``core_clk``
     - spine, spare flops included
     - 930, 930, 929
     - P6
   * - 35
     - ``reg_clk``
     - register port, register clock side
     - 79
     - P6

A pattern of 2.1 shifts 934 cycles (9.3 us at 100 MHz). The chain report of the top layout
(``reports/scan_chains.rpt`` of the top's build) gives the order.

Release 2.2
-----------

Release 2.2 is a metal-only revision of 2.1. Every cell of 2.1, fill and spares included, keeps its master and
place, and the change is made of 2.1's spare cells and new wiring at both levels. Its sign-off configurations are
``oct_slice_metal`` and ``oct_top_metal``, each with a frozen table that starts from the routed 2.1 layout, and
``make signoff RELEASE=2.2`` builds and signs it off, with its hand-off views and reports in
``build/handoff_metal/``. Run R15, ``make signoff`` from a clean checkout of commit e68d772, gave SIGNOFF PASS for
both with ``--release`` and every cell goal at 0, and every project check passed on the 2.2 layouts (82 items).
The final netlists and DEFs of both levels are recorded in ``flow/release_digests/2.2.sha256``.

What software sees:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - in 2.2
   * - ``ID``
     - 0x4F435402: the register map's revision is 0x02
   * - ``SLICE_STATUS`` [3]
     - ``ERROR_SEEN``, set by a drop that sets a domain's error flag (interface document, *Slice registers*)
   * - register accesses against held records
     - ``DOMAIN_INIT``, ``DOMAIN_READ`` and ``SLOT_READ`` are acknowledged whatever the hosts' ready, and so is a
       ``SLOT_FLUSH`` unless earlier flushes' records of its slice still wait for the hosts (interface document,
       *Register port*)

Releases 1.0 to 2.1 keep a fault of the register port that 2.2 repairs. In them every slice command waits until
its slice's output queue has room for a record from each operation in flight. While the hosts hold
``cmpl0_ready`` and ``cmpl1_ready`` low, a busy slice's queue stays full, so a command to that slice, even a
``DOMAIN_READ``, is acknowledged only after the hosts take records, and every register access behind it waits as
well. A driver for those releases must take records before it reads a slice that may be back-pressured.

What changes for the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from 2.1
   * - masks
     - V1, M2, V2, M3, V3, M4, V4 and M5 at both levels. Every other layer, from the wells to M1 and, at the top,
       V5 to M9, is equal to 2.1's (``make metal-mask-check``, run G9)
   * - outline, pins, M9 straps, clock tree
     - unchanged (sign-off ``frozen``, and the abstract comparison with 1.2)
   * - GDS, netlists, SPEF, Liberty models of both levels
     - new. The slice's netlist has 31 spares connected, the top's 2; the models move only where the new wires
       do
   * - scan chains
     - unchanged in length and order. The two spare flops that the slice's change uses stay on their chains
   * - hand-off folder
     - ``build/handoff_metal/``, with the same files as 2.1's

The change takes 31 of the 256 spare cells of each slice (9 for ``ERROR_SEEN``, 22 for the command issue) and 2
of the top's 672, listed with their clusters and wires in ``reports/spares_taken.rpt`` of each level's 2.2 build.
The cells left are the ones that a later metal change can use.

Release 2.3
-----------

Release 2.3 repairs the release lanes' throughput. Its slice is the 2.2 slice, unchanged, and its top is the
routed 2.2 top with a functional ECO of the completion merge and the two output queues: new cells placed among
the 2.2 cells that stay, each with its 2.2 master and place, and the touched nets routed again. Its sign-off
configurations are ``oct_slice_eco3`` and ``oct_top_eco3``, and ``make signoff RELEASE=2.3`` builds and signs
it off, with its hand-off views and reports in ``build/handoff_eco3/``. Both configurations gave SIGNOFF PASS
with ``--release`` in run R18, ``make signoff`` on a clean clone of commit d270bc7, and the final netlist and DEF
of each level are recorded as the 2.3 digests (``flow/release_digests/2.3.sha256``).

What software and the queue engine see:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - in 2.3
   * - throughput with both hosts ready
     - two descriptors in every cycle to different slices, whatever records the slices form, since one slice's
       records can go to both release lanes (interface document, *Throughput*)
   * - order across the lanes
     - as before, a record is offered only after every earlier record of its domain has been transferred. A
       record can now wait behind its lane's port for records on the other lane, and the lane's later records
       wait behind it (interface document, *Completion merge*)
   * - one host holding ready low
     - the other lane keeps taking and transferring records of slices that the held lane does not hold, unless
       it took a record of a slice that the held lane holds in the first cycle of the hold or in the cycle before
       it, behind which it then stops until the held host is ready. Where records already waited when the hold
       began, one taken earlier can stop it too. The queue engine must never hold one lane's ready low until a
       record arrives on the other lane, which releases up to 2.2 allowed
   * - after a host held ready low
     - the lanes can stay out of step with both hosts ready, the fault that 2.4 repairs (Release 2.4)
   * - registers, ``ID``
     - unchanged from 2.2 (``ID`` = 0x4F435402)

Every earlier release keeps a fault of the release lanes that 2.3 repairs. With both hosts ready, a slice whose
records one lane holds can be served only by that lane, so when one slice forms a record in every cycle the
descriptor lanes drop ready. With lane 0 sending whole messages at the head of one domain of slice 0 in every
cycle and lane 1 those of slices 1 and 2 in turn, releases 1.0 and 1.2 to 2.2 accept about 1.5 descriptors a
cycle (1.504 to 1.505 in run B3, 3,000 cycles each). With lane 0 on one slice and lane 1 on random other slices,
lane 0's ready is low in about 40% of cycles in release 1.1 (1,171 of 3,000 in run B3), and in a few cycles in
the other releases (1 to 3 of 3,000 in run B3). Releases 2.0 and 2.1 lay out the 1.2 RTL and behave as 1.2.

What changes for the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from 2.2
   * - slice
     - none: its GDS, LEF, Liberty models, netlist and SPEF are the 2.2 slice's
   * - top cells
     - 976 added (22 registers, 844 gates of the patch's cones, 102 buffers and gates of its repair and 8 hold
       buffers) and 964 gates of the 2.2 cones removed; every other cell keeps its master and place, and 1,200
       nets are routed again (``reports/eco_changes.rpt`` of the top's 2.3 build)
   * - outline, pins, M9 straps
     - unchanged (sign-off ``frozen`` holds the pins, pin order and outline, and the abstract comparison with 1.2)
   * - clock tree
     - the same buffers and wires above the leaves; the 22 new registers hang on leaves of the spine's tree, at
       most two on one leaf
   * - scan chains
     - the 22 new registers are on the top's chains, each ahead of its nearest chain flop, so the top's chains
       grow by 22 flops in all (``reports/`` of the top's 2.3 build, ``scan_chains.txt`` in its layout folder)
   * - spares
     - none taken; the 2.2 lists stand, and the spare check passes on the 2.3 top
   * - hand-off folder
     - ``build/handoff_eco3/``, with the same files as 2.2's

Release 2.4
-----------

Release 2.4 repairs a fault of release 2.3's completion merge. Its slice is the 2.2 slice, unchanged, and its top
is the routed 2.3 top with a functional ECO of the merge alone: new gates placed among the 2.3 cells that stay,
each with its 2.3 master and place, and the touched nets routed again. Its sign-off configurations are
``oct_slice_eco4`` and ``oct_top_eco4``, and ``make signoff`` builds and signs it off by default, with its hand-off
views and reports in ``build/handoff_eco4/``. Both configurations gave SIGNOFF PASS with ``--release`` in run R20,
``make signoff`` on a clean clone of commit 5d41b58, whose project checks all passed (SUMMARY PASS, 80 items), and
the final netlist and DEF of each level equal the 2.4 digests (``flow/release_digests/2.4.sha256``).

Release 2.3 keeps this fault. After a host has held ready low, a lane can take a record that waits for a record of
the other lane that is late itself, and the lanes can then stay out of step with both hosts ready, each with an
empty port in one cycle of three. With lane 0 sending whole messages at the head of one domain of slice 0 in every
cycle and lane 1 those of slices 1 and 2 in turn, one cycle of ``cmpl0_ready`` low in an odd cycle leaves 2.3 at
1.33 descriptors a cycle for good (1.338 from 96 cycles after the hold to the end of a 3,000-cycle window in run
B4). Holds of ``cmpl0_ready``
from odd cycles and of ``cmpl1_ready`` of two cycles or more from even cycles do the same. The records stay right.

What software and the queue engine see:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - in 2.4
   * - throughput with both hosts ready
     - two descriptors in every cycle to different slices, as in 2.3
   * - after a host held ready low
     - the release lanes are back at two records a cycle four cycles after both hosts are ready again. The
       records that the hold left drain only in cycles in which the slices form fewer records, so in the
       throughput case above the descriptor lanes are ready in every cycle from 96 cycles after both hosts are
       ready (interface document, *Throughput*)
   * - one host holding ready low
     - where the other lane's own host was ready before the hold, it stops only behind a record of a slice that
       the held lane holds, taken in the first cycle of the hold or in the cycle before it (interface document,
       *Completion merge*). The queue engine must never hold one lane's ready low until a record arrives on the
       other lane
   * - order across the lanes, registers, ``ID``
     - unchanged from 2.3 (``ID`` = 0x4F435402)

What changes for the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from 2.3
   * - slice
     - none: its GDS, LEF, Liberty models, netlist and SPEF are the 2.2 slice's
   * - top cells
     - 576 added (551 gates of the patch's cones and 25 buffers and gates of its repair) and 684 gates of the 2.3
       cones removed; no register is added or removed, every other cell keeps its master and place, and 713 nets
       are routed again (``reports/eco_changes.rpt`` of the top's 2.4 build)
   * - outline, pins, M9 straps, clock tree, scan chains, spares
     - unchanged from 2.3

Hand-off views
--------------

``make views`` writes the views of both levels from the last build into ``build/handoff/``. ``make signoff``
rebuilds both levels from the committed files, runs the sign-off command at each level and the project's own
checks, writes their reports into ``build/handoff/reports/``, and then calls ``make views``. Nothing in
``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - folder
     - contents
   * - ``oct_top/``
     - ``oct_top.gds`` (merged with the slice GDS), ``oct_top.lef``, ``oct_top_ss.lib``, ``oct_top_tt.lib``,
       ``oct_top_ff.lib``, ``oct_top.v`` (no supply pins), ``oct_top_pg.v`` (with supply pins),
       ``oct_top.spef``, ``oct_top_func.sdc``, ``oct_top_shift.sdc`` and ``clock_htree.tcl``, a copy of the
       layout stage that builds the H-tree
   * - ``oct_slice/``
     - the same views of the slice: ``oct_slice.gds``, ``oct_slice.lef``, ``oct_slice_{ss,tt,ff}.lib``,
       ``oct_slice.v``, ``oct_slice_pg.v``, ``oct_slice_func.sdc`` and ``oct_slice_shift.sdc``, and one
       ``oct_slice.spef``, because the kit has a single set of extraction rules
   * - ``readback/``
     - one log for each session that reads the views back in, and ``readback_summary.txt``
   * - ``reports/``
     - ``tap_arrival.rpt`` (SS and FF), ``flat_<mode>_<corner>.rpt`` and ``clock_tree_<mode>_<corner>.rpt``
       for ``func`` and ``shift`` at SS and FF, ``idle_power.rpt``, ``checks_summary.txt``, and the verdicts
       of the two sign-off runs, ``signoff_oct_slice.txt`` and ``signoff_oct_top.txt``

The SDC files of the hand-off are the block's own constraints by mode as the timer resolves them on the routed
layout. The committed constraints count every port budget from the mean clock arrival at the port registers,
which a procedure of the sign-off command measures on the built clock tree. The hand-off copies carry the
resulting figures, so a chip tool reads them without that procedure.

The Liberty models of both levels are written by the layout tool from the routed netlist and SPEF, one corner in
each session, with the functional constraints. The top's model is timed flat, with the slice netlist and its SPEF
read for each of the eight copies. Every clock arc is a table indexed by the transition at the clock pin, so the
clock-to-output delays and the setup and hold constraints follow the slew that the chip delivers. On the build of
run M2 the slice's hand-off models match, arc for arc and within 0.01 ps at SS, TT and FF, the slice views that
the top was laid out and signed off against. They differ only in that the hand-off models have no supply pins and
no check on ``scan_en``, which the functional constraints hold low.

When the layout tool was chosen to write the models (commit 3407b5f), OpenSTA's own model writer was run on the
same inputs as well. Its clock arcs were one-dimensional, 20 to 30 ps slower to the outputs and 13 to 25 ps smaller
in the setup and hold constraints. Two things account for most of this. The layout tool keeps the 5% derate inside
the setup and hold constraints, where a chip tool cannot apply it: with the derates set to 1 its constraints fell
by 12 to 16 ps to OpenSTA's. It also carries the slice's clock latency in clock-tree-path arcs of their own (115.9
to 134.6 ps at SS), so its clock-to-output figures cannot be compared one for one.

What counts is the timing through the model, so we timed the release top three ways through three slice pins
(``u_slice0/out_rec[5]``, ``u_slice3/out_valid``, ``u_slice5/busy``) at SS: flat with both netlists, with the
layout tool's slice model, and with OpenSTA's. Flat timing ran in the layout tool. With the layout tool's model the
arrivals at the spine registers were within 1.3 ps of flat timing for setup and 0.6 ps for hold in the layout tool,
and the same in OpenSTA but for one hold path 6 ps late. With OpenSTA's model, read in OpenSTA, they were 3 to 5 ps
early for setup and 17 to 22 ps late for hold, which would hide hold misses at the chip.

Note also that the top's model leaves out the path exceptions that are given with ``-through`` or ``-to``, so it
can be tighter than the block itself.

``make check-timing-models`` compares both models with flat timing through every top port and every pin of
``u_slice0``, at SS and FF (*Timing models against flat timing*, run V1). Three rules follow for a chip that times
the block by its model:

- Derate the models by the chip's 5% like any other cell. Their clock-to-output arcs carry no derate, and without
  it the model read the top's outputs 26 to 35 ps optimistic at SS for both setup and hold.
- Time ``core_rst_n`` and ``reg_rst_n`` against their own clocks. A model holds each reset path as a setup arc
  to its clock pin with the clock latency inside, so the 943 ps bound of the block constraints, which ignores
  latency, passes that latency as slack (309 ps for ``core_rst_n`` at SS).
- In release 1.0, keep 8 ps of hold margin at the descriptor inputs. Some of their wires inside the block reach
  14 fF, which the model gives as a lumped pin capacitance, so the driver's delay comes out longer than on the
  real wire and hold reads up to 7.4 ps optimistic at SS and 4.8 ps at FF, with a ``BUFx4_ASAP7_75t_R`` driver.
  Release 1.1 puts a buffer beside each descriptor pin, and the same comparison on its views (run R1) reads at
  most 0.5 ps optimistic there, and at most 1.9 ps at any port or slice pin.

Flat timing across both levels can be compared with the top's sign-off against the slice views. In run M2 the worst
hold endpoint of that sign-off (``u_lane1_input.spare_data[98]``, FF) read +8.7 ps there and +9.6 ps in flat
timing. Sign-off read its worst setup slack, +38.0 ps at SS, at ``u_merge.lane1_count[0][1]``, and flat timing read
+43.4 ps at its own worst endpoints, which lie inside the slices. Flat timing reads the layout flow's SPEF files,
and sign-off reads its own extraction.

Pins
----

Every signal pin is on M5, on the south or north edge and within the 54 um width of the spine (x = 97.686 to
151.686 um). Both clocks sit on the spine's centre line. Lane 0 takes the west half of each edge and lane 1 the
east half. Within a bus the bits run from bit 0 in the west to the highest bit in the east. The positions below
are the pin centres in the routed layout of run M2.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - edge
     - layer
     - pins, west to east
     - x (um)
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 0 to 3, 8 to 11, 16 to 19, 24 to 27 and 32 to 35
     - 98.268 to 104.268
   * - south
     - M5
     - ``desc0_data``, ``desc0_valid``, ``desc0_ready``, ``core_rst_n``
     - 104.412 to 124.380
   * - south
     - M5
     - ``core_clk``
     - 124.668
   * - south
     - M5
     - ``scan_en``, ``desc1_ready``, ``desc1_valid``, ``desc1_data``
     - 125.004 to 145.932
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 4 to 7, 12 to 15, 20 to 23 and 28 to 31
     - 146.124 to 151.116
   * - north
     - M5
     - ``cmpl0_data``, ``cmpl0_valid``, ``cmpl0_ready``, ``reg_rdata``, ``reg_ack``,
       ``reg_rst_n``
     - 98.316 to 124.332
   * - north
     - M5
     - ``reg_clk``
     - 124.668
   * - north
     - M5
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``cmpl1_ready``, ``cmpl1_valid``,
       ``cmpl1_data``
     - 125.004 to 151.116
   * - die
     - M9, M8
     - ``VDD`` and ``VSS``: the M9 straps of the power mesh, with their ends on M8 at the die edge
     - whole die

That is 335 signal pins on the south edge and 277 on the north edge. The east and west edges carry none. The
scan pins of a slice's chains stand at the end of the edge nearest that slice's column, and the spine's chains go
west.

The block's signals use M1 to M7, and its power mesh covers M8 and M9 over the whole die, so chip wiring must
not cross the block below the bump layer.

Clocks
------

``core_clk`` must enter at its pin on the south edge, on the spine's centre line. A buffer at the south end of
the spine drives a trunk up the centre line to a root driver at the die centre, which feeds nine clock gates and
one clock buffer. Each gate is the kit's ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. Eight gates
drive an H-tree on M6 and M7 to the clock pins of the eight slices, and the ninth drives the spine's own tree.
The buffer (``BUFx4_ASAP7_75t_R``) clocks the few registers that must always run: the reset and request
synchronizers and the gate control. The block closes the gates itself when it is idle, as the interface
document describes, so the chip can deliver a free-running ``core_clk``.

The chip's clock tree should treat the ``core_clk`` pin as a sink with the block's own latency behind it. The
routed figures were:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``core_clk`` pin to the registers (ps)
     - SS
     - TT
     - FF
   * - earliest register
     - 366.7
     - 264.7
     - 205.5
   * - latest register (insertion)
     - 387.8
     - 283.4
     - 224.5
   * - skew over the domain
     - 21.1
     - 18.7
     - 19.0

These are from the project's clock-tree check on the routed layout of run M2, with extracted parasitics and the
slices included. The specification allows 595 ps of insertion and 100 ps of skew.

``reg_clk`` enters at its pin on the north edge, also on the centre line, and has a conventional tree of its
own. It is asynchronous to ``core_clk``. The two clocks meet only in the register port, where the request and
acknowledge levels pass two-flop synchronizers and the address and data are held stable while they cross. The
constraints bound each crossing to one core period (943 ps).

Timing at the boundary
----------------------

The port budgets are the specification's. Each is counted from the mean clock arrival at the block's own port
registers, so a budget is the share of the period that the chip may use outside the block. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_R``, clocks included.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 12 14

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
     - output load (fF)
     - shift mode (ps)
   * - ``desc*_valid``, ``desc*_data``, ``desc*_ready``
     - ``core_clk``
     - 380
     - 380
     - 4
     - 4,000
   * - ``cmpl*_valid``, ``cmpl*_data``, ``cmpl*_ready``
     - ``core_clk``
     - 470
     - 470
     - 10
     - 4,000
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 5,000
     - 5,000
     - 4
     - 5,000
   * - ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]`` (``scan_en`` is held high in shift mode)
     - ``core_clk``
     - 380
     - 380
     - 4
     - 4,000
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``reg_clk``
     - 5,000
     - 5,000
     - 4
     - 4,000

In functional mode ``scan_en`` is held low, and the scan data ports keep only their hold checks. The two resets are
not timed against a clock. Each is bounded to 943 ps from its pin and has no hold check, because it is asserted
asynchronously and released through a synchronizer.

Hold at the boundary. Every top port has a minimum delay of 0 ps against the same reference. The block therefore
meets hold when an input changes no earlier than the mean clock arrival at its port registers, and it promises no
more than that for its own outputs. Any skew between the chip's clock at its registers and that arrival must be
covered on the chip's side. Inside the block the same problem arises at every slice pin, because both ends of such
a path are registers on different clock branches. Each slice's constraints make it meet hold for inputs that change
up to 20 ps before its own mean clock arrival, and keep its outputs steady until 50 ps after it, the same in all
eight positions. Flat timing across both levels checks the result.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - flat timing, both levels, routed, ``func``
     - setup (ps)
     - hold (ps)
     - run
   * - SS
     - +43.4
     - +30.1
     - M2
   * - FF
     - +235.6
     - +9.4
     - M2

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain, so the chip may drive them from any clock. Each clock must run while its
reset is low, for at least the minimum length below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum length
     - what the chip sees
   * - ``core_rst_n``
     - 16 cycles of ``core_clk``
     - ``desc0_ready``, ``desc1_ready``, ``cmpl0_valid`` and ``cmpl1_valid`` low from assertion. After the
       release every slice clears its 128 contexts and 64 domains, one address a cycle, and the descriptor
       lanes become ready within 200 cycles of the release.
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - ``reg_ack`` low from assertion until the release. The host drops ``reg_req`` while it asserts the reset.

At power-on we start both clocks, assert both resets, hold each for its minimum length, and release them in
either order. A register request raised during the core reset or the clear that follows it waits, and is
performed on the cleared state. The outcome of each reset applied alone in mid-traffic is specified in the
interface document.

Scan
----

The block has 36 scan chains, each with its own ``scan_in`` and ``scan_out`` bit, and one ``scan_en``. Every
register is on a chain except the twelve synchronizer stages, which keep their asynchronous clear. Chains stay
within one clock and one level, and every chain passes its data without inversion.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 18 12

   * - chains
     - clock
     - registers
     - flops per chain
     - run
   * - ``4i`` to ``4i+3``
     - ``core_clk``
     - slice ``u_slice<i>`` (i = 0 to 7)
     - 718, 716, 716, 717
     - M2
   * - 32 to 34
     - ``core_clk``
     - spine, core clock
     - 3,132, 3,130, 3,131
     - M2
   * - 35
     - ``reg_clk``
     - register port, register clock side
     - 79
     - M2

In release 1.2 the top's chains 32 to 35 hold 3,132, 3,130, 3,131 and 79 flops, and each slice's 718, 716, 717
and 717 (the ECO's chain lists). Every chain shifts at once, so a pattern takes as many shift cycles as the longest
chain:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - chains
     - longest
     - shift cycles per pattern they would need alone
   * - slice chains 0 to 31
     - 718
     - 718
   * - top chains 32 to 34
     - 3,132
     - 3,132
   * - top chain 35 (``reg_clk``)
     - 79
     - 79
   * - all 36 together
     - 3,132
     - 3,132, that is 31.3 us at 100 MHz

The 32,416 scan flops over 36 chains would give about 900 flops a chain, so the top's three long chains make each
pattern 3.5 times longer than balanced chains would. The chain ports are fixed by the 1.0 pins, and an ECO keeps
them, so releases 1.1 and 1.2 do not rebalance. This is a known weakness for test time.

Release 2.0 balances the chains across the two levels. Each slice chain leaves the slice at its ``scan_out``
pin and continues through the top flops nearest that slice's pins before it reaches the top's ``scan_out`` port.
The three spine chains take the remaining top flops. The chain report of the top layout
(``reports/scan_chains.rpt`` of the top's build) gives the order.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 18 12

   * - chains
     - clock
     - registers, in shift order
     - flops per chain
     - run
   * - ``4i`` to ``4i+3``
     - ``core_clk``
     - chains 0 to 3 of slice ``u_slice<i>`` (718, 718, 716, 716), then 206, 206, 208 and 208 spine flops
     - 924
     - V2
   * - 32 to 34
     - ``core_clk``
     - spine
     - 924, 922, 923
     - V2
   * - 35
     - ``reg_clk``
     - register port, register clock side
     - 79
     - V2

A pattern of 2.0 shifts 924 cycles (9.2 us at 100 MHz), against 3,132 in 1.2. The hops from a slice's
``scan_out`` pin to the first top flop of its chain cross the slice boundary like the functional outputs and take
the same shares of the shift period.

Shift mode is ``scan_en`` high with both clocks at 10 ns (100 MHz), and the port budgets in the last column of
the port table. ``scan_en`` also holds all nine root gates open through their test enable, so the whole domain
shifts. The project's scan shift simulation shifts every chain with both resets released and the two clocks in
phase, and other conditions have not been simulated.

Power
-----

The supply is one domain, ``VDD`` and ``VSS``. The block expects its bumps on a regular array over the die, and
its drop analysis feeds the mesh from exactly that array.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - bump array
     - 6 columns x 8 rows on a 40 um pitch, centred on the die, ``VDD`` and ``VSS`` alternating as on a
       checkerboard, 16 um pads. Bump centres at x = 24.686 to 224.686 um and y = 10.390 to 290.390 um, with
       ``VDD`` at the south-west corner
   * - M9 and M8 mesh
     - straps 1.5 um wide over the whole die, on each layer one of each net every 5 um, the two nets 2.5 um apart
   * - feed points
     - four points on each M9 strap of the bump's own net under each pad, 288 per net
   * - spine
     - M1 and M2 rails under the cell rows, M5 straps 0.12 um wide every 5.4 um, joined up to M8
   * - slices
     - each slice's supply pins on M5, joined to the M8 straps above them by via stacks of six rows of cuts

The specification's static drop of 3% per rail is shared between the levels, 2% for the top's mesh and 1% inside
each slice, because the two drops add. The analysis takes 3 mW for each of the 32 register files.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - value
     - limit
     - run
   * - static drop, top, ``VDD`` / ``VSS``
     - 1.91% / 1.76%
     - 2%
     - M2
   * - static drop, slice, ``VDD`` / ``VSS``
     - 0.51% / 0.44%
     - 1%
     - M2
   * - power over the workload test
     - 150.6 mW
     -
     - M2
   * - standard-cell power, ports idle / workload
     - 0.222 / 57.180 mW (0.4%)
     - 15%
     - M2

In release 2.0 the M8 straps are 0.96 um wide, one of each net every 3 um, and the M9 straps, bump array and feed
points are those above. The analysis takes 3.4 mW for each register file (3 mW scaled to 833 ps). Run R8 read a
drop of 1.59% on ``VDD`` (11.2 mV at ``u_slice5``) and 1.60% on ``VSS`` at the top, 0.56% and 0.49% in the
slice, 167.4 mW over the workload test, and standard-cell power of 0.261 mW with the ports idle against
65.790 mW under the workload (0.4%).

Runs E2 and E6 read the same top drop on the layouts of release 1.1 (E6: 1.908% on ``VDD``, 13.4 mV at
``u_slice2``, and 1.764% on ``VSS``). The top keeps 0.09% of its 2% share, 0.65 mV. That share is spent in the M9 and M8 mesh and
the via stacks that carry the current of the four slices of each column from the bump feed points down to the
slices' M5 supply pins, and the worst point is at the pins of the middle slices, farthest from the bump rows. The
block's 3% assumes that every feed point under the bump array sits at the nominal supply. A chip grid must
therefore deliver the 48 bumps at the nominal voltage, with its own package and redistribution drop counted
outside the block's 3%, and must keep the bump array and pad size given above: a bump moved off a strap, or a
smaller pad, takes feed points away, and the top has no margin to absorb that.

The drop figures and the power come from the whole sign-off runs of run M2. The power is the average over the whole
workload test of the testbench (8,979 ns at TT), and the drop analysis takes it as its load. The top's worst drop
is at the slice supply pins in the middle of the die (``u_slice2`` on ``VDD``, ``u_slice6`` on ``VSS``), and the
slice's own is at its scoreboard register file (``u_score``). If the chip's bumps differ from this array, the drop
must be analysed again with the chip's own feed points.

The idle figure comes from the project's idle-power check on the same build. It compares standard-cell power in
two windows of the workload test: under the sustained workload from 486.7 to 2374.7 ns, and with the ports idle
from 2709.8 to 4125.8 ns. With the ports idle the standard cells must draw at most 15% of their power under the
workload.

Estimates and open points
-------------------------

The register files are the kit's ``fakeregfile_128x64`` and ``fakeregfile_64x64``. The kit gives them a typical
timing view only (0.7 V, 25 C, read data 218 ps after the clock, 50 ps setup and hold), so we derate them by 10%
at every corner, and every timing figure on a path through them, inside the slice and in flat timing, is an
estimate. Their power is taken as the specification's 3 mW each, so the power and drop figures are estimates
too. The kit has no layout for them, so they are empty cells in both GDS files and must be replaced by real
macros with the same abstract.

The state of sign-off at each level is also given on the project's front page (*Tolima-OCT*, Status).
