Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements
and the plan. Each finding below comes with the case that fails. A second reading of the plan added the cases
S1 to S5. The table gives the fix that the plan and the specification took, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Gate enables covered only wake-up events. After ``rst_n`` an idle slice closes its gate two cycles into the
       128-address clear, never returns its credits, and the lanes never become ready. A gated slice also misses
       ``out_credit`` pulses after host back-pressure and deadlocks after four bursts.
     - serious
     - ``busy`` covers the clear, queues, pipeline, outstanding output credits and open configuration accesses.
       Gates are enabled during reset and while anything is in flight, with a hold-off of the pipeline depth.
     - ``resets`` (ready after reset with idle lanes), ``backpressure`` (five bursts per slice with
       ``cmpl_ready`` low past gate closure), ``latency`` (one descriptor then idle)
   * - R2
     - A bypass register that holds only the last write lets a middle packet of domain d pick up the done word
       of domain e, which plants a phantom done bit.
     - serious
     - The bypass register is loaded in every cycle with the P1 operation's address and the word it leaves there.
     - pipeline model (bypass loaded only on writes fails), ``ordering`` sequence Z, A, B on one slice
   * - R3
     - Record R1 of a domain waits in lane 0 under ``cmpl0_ready`` low while R2 leaves on lane 1.
     - serious
     - The merge never takes two records of one slice in a cycle, nor gives a slice's record to one lane while one
       waits in the other lane's skid. The interface document states the cross-lane order rule.
     - ``backpressure`` with independent random ready and a per-domain order check
   * - R4
     - A four-record return station just covers a four-cycle credit loop, one more register makes it 0.8 records
       a cycle. A bypassed descriptor freed no queue entry and returned no credit.
     - serious
     - Queue and station depths are the counted credit loop plus two, eight each. A bypassed descriptor returns
       its credit.
     - ``workload`` (two descriptors a cycle, ``desc_per_cycle`` figure)
   * - R5
     - Ready, valid and ``reg_ack`` from registers with synchronous reset accept one more transfer on the first
       edge after an asynchronous reset assertion.
     - serious
     - Every ready, valid and ``reg_ack`` is gated with the asynchronously asserted reset level after its register.
     - ``resets`` (assertion at several phases with valid held high)
   * - R6
     - After ``reg_rst_n`` during a stalled access, the old acknowledge answers the next read.
     - serious
     - The ``reg_clk`` side forwards a new request only when the core side reports idle through a synchronized
       level.
     - ``resets`` (register reset in mid-access, in each cycle of the crossing, read in the first cycle after)
   * - R7
     - Waking the spine from ``desc_valid`` in the same cycle leaves a negative path to the gate enable, and
       registering the valid loses the first descriptor.
     - serious
     - The spine drops ``desc_ready`` before it sleeps and wakes from a valid captured in the always-on group.
     - ``latency`` (descriptor after sleep, 14 cycles), gating slack at sign-off
   * - R8
     - Registered ends of every slice-boundary path on different branches leave no hold margin at FF under OCV,
       and repairing them at the top costs 10 to 15% of its area in hold buffers.
     - serious
     - The slice input and output constraints carry a minimum delay, so the slice pads its own boundary, the same
       in all eight copies. Views are written from an SDC without a driving cell.
     - flat hold across both levels, hold-buffer share per level
   * - R9
     - An outline of 92 x 64 um gives 54.9% before routing growth and 58 to 64% routed.
     - serious
     - Outline about 100 x 67 um from 53% of the routed area, fixed at RTL freeze.
     - floorplan check in CI, utilization on the routed slice
   * - R10
     - A tenth gate with its enable tied high passes no edge in static timing, so the always-on registers are
       untimed.
     - minor
     - The always-on group hangs from a clock buffer at the root sized to the gate's delay.
     - unconstrained-endpoint check in CI, clock checks of sign-off
   * - R11
     - If not-required messages do not share the sequence, the next required message waits forever.
     - serious
     - Every message takes its position in the domain's window by sequence number.
     - ``ordering`` (required and not-required messages in one domain)
   * - S1
     - With a not-required message released alone when complete, message 6 is released while required message 5
       is missing, and a run can report an unfinished not-required message as released.
     - serious
     - A not-required message is done only when its bytes are complete and is released through the run like any
       other. There are no records with ``count`` = 0.
     - message model, ``ordering`` (not-required complete before the earlier required one, and not-required
       incomplete when the head arrives)
   * - S2
     - The spine's gate can close while a slice still has a record or credit to deliver, and a sleeping spine can
       freeze a slice's hold-off.
     - serious
     - The spine's gate stays enabled while any slice is busy or has its gate enabled.
     - ``latency`` (one descriptor then idle, record delivered), ``workload`` idle tail, assertion in the spine
   * - S3
     - A repeated packet of a message that is done but not yet released reopens it, and blocks its slot for the
       next message.
     - serious
     - An opening packet whose position is already done is dropped and counted as a duplicate.
     - message model, ``ordering`` (repeat between done and release)
   * - S4
     - After ``DOMAIN_INIT``, an old open message completes against the new window and marks an unseen message as
       done.
     - serious
     - ``DOMAIN_INIT`` is refused while the domain has open messages. The window is also tested on every packet.
     - message model, ``ordering`` (``DOMAIN_INIT`` refused, then accepted after a flush)
   * - S5
     - One packet of a not-required head message needs both a run record and a ``count`` = 0 record.
     - serious
     - Removed with S1: every operation forms at most one record.
     - ``workload`` (one record per slice per cycle), message model

Closure findings
----------------

The closure of both levels added these cases. Each was found by a run or by reading a report, and each names
the run or test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The layout flow's timer read setup 50 to 90 ps worse than sign-off (slice S5 +32.9 against +106.7 ps),
       so the flow repaired paths that needed nothing and could not judge a layout at placement.
     - serious
     - The layout tool's own sign-off margins, which the database carried into every stage, are off. The slice
       reads its constraints after the wires, in sign-off's order, and drops only the setup check of ``scan_en``.
     - path comparison in the flow correlation record (runs S6 and T11), and the flow's last slack against
       sign-off's in every later run
   * - C2
     - The slice's timing views carried the same margins (clock-to-output about 46 ps slower), although the
       views stage skipped the hook, so the top was laid out against slow slice views.
     - minor
     - The views stage runs the hook and reads the SPEF before and after the constraints.
     - ``make signoff`` rebuilds the views from the final slice, and the top's sign-off reads them
   * - C3
     - The merge fairness check covered lane 0 only. A lane-1 arbiter that searches from station 0 in every
       cycle starved slice 4 (64 passes) and the bench still passed.
     - serious
     - The check runs on each lane with its own counters.
     - ``backpressure``, and the fault that the top's sign-off configuration plants in every whole run
   * - C4
     - Hold at the fast corner was thin (slice +10.4 ps, top +9.9 ps), and flat timing reads a slice's paths 4 to
       6 ps worse than the slice alone.
     - minor
     - Every hold repair at both levels pads to 10 ps.
     - sign-off ``slack`` at both levels and flat timing at FF in ``make signoff``
   * - C5
     - The hand-off constraints sourced a procedure of the sign-off command, which a chip team does not have.
     - minor
     - The hand-off SDC files are written by the timer on the routed level, with the port budgets resolved.
     - read-back of every view in ``make views``
   * - C6
     - A sign-off run of the drop check alone on T10 read 0.42% on VDD, where the whole run on the same layout
       read 1.91%. The lower figure was quoted in the README and the integration notes until the whole run. A
       drop-only run on the release layout reads 1.91%, the same as its whole run, so the cause of the low reading
       is not known; that run's build folder no longer exists.
     - minor
     - Drop figures are quoted only from whole runs. The top keeps 0.09% of its 2% share, at the slice supply
       pins in the middle of the die.
     - sign-off ``ir`` in the whole runs of ``make signoff``
   * - C7
     - A slice timing model written by OpenSTA's model writer, read at the top, put the slice outputs' hold
       arrivals 17 to 22 ps later than flat timing does, which would hide hold misses at the chip.
     - serious
     - The hand-off models are written by the layout tool, whose slice model read within 1.3 ps of flat timing
       through the same pins.
     - three slice pins of the release top timed flat and through each model (integration notes, hand-off views)
   * - C8
     - The top's model, timed through every port against flat timing, read hold 7.4 ps optimistic at SS at the
       descriptor inputs, whose wires ran up to 70 um to a small inverter and reach the model as a lumped pin
       capacitance.
     - serious
     - Release 1.1 buffers each descriptor input beside its pin by a scripted top ECO. The largest optimism there
       is now 0.7 ps.
     - ``make check-timing-models`` (runs V1 and EC1)
   * - C9
     - With both release lanes ready and six busy slices, the two round robins of the completion merge settle on
       disjoint halves of the slices, and each lane passes over the other's slices 46 to 48 times, against the
       bound of 16 of the cross-lane order rule.
     - serious
     - Release 1.1 gives each lane a pass count for each slice. At four passes the lane is urgent on the slice:
       its pointer goes to that station, and the other lane leaves the slice to it. The merge is patched into
       the routed top by a scripted ECO. The fairness run passes with at most 13 passes.
     - testbench run ``fairness`` of the ECO's configurations; a planted fault without urgency fails it

Review of the 1.1 completion merge
----------------------------------

The 1.1 merge change (pass counts, urgency and bars) was reviewed against the requirements, the specification's
ordering section and the plan's spine section, with cases worked through the RTL cycle by cycle. The review found
no fault in the order rule, in record loss or duplication, with both lanes urgent on one slice, or in a core reset
in mid-traffic. Release 1.2 takes these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Slices 0, 1 and 2 busy, 1 and 2 deep, lane 0's host ready on odd cycles only and lane 1 always ready.
       Lane 0's transfers meet lane 1's port showing slice 1, so they count as passes of slice 2, and the bar
       that lane 0's urgency sets on lane 1 is high only in cycles in which lane 1 would not take slice 2 anyway.
       Lane 0 passes slice 2 without bound.
     - serious
     - A pass is counted at a take, only where the lane could take the slice, so the bound holds for any host
       ready. Release 1.2 returns to the round robin, whose bound of 7 the specification derives.
     - ``merge_toggle`` (one lane's ready toggling every cycle, at periods of 2 to 5 and at random); the merge
       proof's pass bound
   * - M2
     - Stations 0, 1 and 2 deep, both lanes ready. Lane 0 alternates 0 and 2 and lane 1 takes 1. Both of lane
       0's slices are barred in the same two cycles while lane 1 holds slice 1, so lane 0 takes nothing with
       three stations full, and the pattern can recur.
     - serious
     - The specification states work conservation with no exception, and release 1.2 has no bars.
     - ``merge_deep`` (three to eight deep stations, idle cycles of a lane that could take a record); the merge
       proof's work conservation
   * - M3
     - The urgency threshold was 4 in the RTL and six in the plan, the plan gave a service bound of 12, the RTL
       comment 13 measured and the specification 16 met, and none was derived.
     - minor
     - One derivation of the bound, 7, from the round robin, in the specification (*Completion merge*), with the
       same figure in the plan and the RTL comment.
     - the merge proof's pass bound, and run P2, which proves six passes at most on each lane
   * - M4
     - The specification said that 1.0 meets the bound while one lane alone is ready. That fails when the
       stalled lane holds a record of slice C behind another slice's head: its port does not show C, so the ready
       lane's transfers count as passes of C, while the order rule keeps the ready lane from C.
     - serious
     - The pass is restated so that it counts only where the lane could take the slice, and the claims about
       1.0 and 1.1 are corrected. The same count was behind C9: the 46 to 48 passes of 1.0 were records that the
       order rule kept from the lane.
     - ``merge_held`` (the stalled lane holding a record of C behind another slice's head)
   * - M5
     - The exemption was stated two ways, "holds one of its records" and "while its port shows one", and the RTL
       followed the narrower.
     - minor
     - One definition of *holds*, stated once in the table of terms.
     - the merge proof, which uses that definition

Review of the 1.2 GHz speed grade plan
--------------------------------------

The plan's section on release 2.0 was checked against the requirements, the locked limits of 2.0 and 1.x and the
released design's figures: its budgets were recomputed and cases worked through it. The review found sound: the slice loop's budget (about +12 ps in RVT once its hold cell is off the long
branch), the rounding of the scaled port budgets, the 833 ps bound on crossings, the scaling of the register
files' power, the scan arithmetic, and the stitching of top flops into the slice chains. The plan and the limits
were corrected as below. Where the covering run has not been made yet, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan let 1.x be rebuilt from its release commits. Every sign-off run compares the one current lock, and
       the 1.2 commit lacks the 2.0 limits files (the 1.0 and 1.1 commits also lack the 1.2 bench patch), so no
       release commit can pass sign-off again. Meanwhile the grid, flavours, stitching and placement of 2.0
       would land in the 1.0 per-block scripts that ``make signoff`` rebuilds 1.0 from, and the bump file would
       be rewritten from whichever grid was built last.
     - serious
     - 2.0 has its own per-block flow files, settings and bump file on the common flow library, and the 1.x
       per-block scripts stay as they are. The sha256 of each 1.x final netlist and DEF is recorded
       (``flow/release_digests/``, from the clean builds of runs R5, R4 and R6) and compared for each release.
     - ``make check-release-digests RELEASE=1.0``, ``1.1`` and ``1.2``: 4 of 4 files equal on the build of
       1.2; ``make check-release-digests-fault`` rejects a DEF with one byte changed, a record with one digest
       changed, a missing DEF and a release with no record. The 2.0 release run R8 built 1.2 afresh and found
       all 12 files equal to their records. After 2.0 landed, runs R10, R11 and R12 (``make signoff
       RELEASE=1.2``, ``1.1`` and ``1.0``, each on a clean clone of commit cdec3c3) gave SIGNOFF PASS at both
       levels, SUMMARY PASS and 4 of 4 files equal to their records for each release
   * - G2
     - The plan redesigned the M8 and M9 straps for the 2.0 current. The M9 straps are the block's supply pins
       (1.5 um, one per net every 5 um), where a 1.x chip lands four feed points per strap under each bump, and
       another pitch or offset lands a bump on the other net or in a gap. The top's drop would reach about 2.16%
       of its 2% share.
     - serious
     - M9 strap centres, pitch and net order stay. The drop is recovered below M9. The gaps between the M9
       straps are 1.0 um, already the kit's spacing for wide M9, so no M9 strap can widen into them, and the
       recovery is in the via stacks and M8.
     - ``make check-top-abstract`` (the 2.0 top's abstract against 1.2's: signal pins, outline, routing
       obstructions, M9 straps), which rejects a copy with one strap moved by 0.08 um, one widened by 0.2 um and
       one pin moved (``make check-top-abstract-fault``). On the 2.0 abstract it passed in run R8, and sign-off
       ``ir`` on ``oct_top_1200`` read 1.59% on ``VDD`` and 1.60% on ``VSS`` (R8)
   * - G3
     - The completion budget was scaled whole, to 416 ps. Its 90 ps above the parsers' budget is wire across the
       chip, which a 1.x floorplan keeps in picoseconds, so the chip needs 426 ps. At 426 ps the ready cone has
       379 ps against the 418 ps that it uses in 1.2, a miss of about 40 ps, not 18.
     - serious
     - ``cmpl*`` locked at 426 ps. The ready cone is planned for a 40 ps miss from the first layout, with the
       output queue registers placed at the north pins and faster cells on the cone.
     - placed timing at SS of the 2.0 top: +48.7 ps on the first layout and +44.1 ps on the 2.0 slice views
       (runs W1, W5); sign-off ``slack`` (+18.3 ps at SS, on the cone) and ``sdc`` on ``oct_top_1200`` passed
       in run R8
   * - G4
     - The top's planned cells were raised to 56,000. The ``size`` check allows 1.5 times that, 84,000, against
       28,084 synthesized, and the planned total passes the requirements' 191,000. Flavour swaps and repair add
       no synthesized cells.
     - minor
     - The top's planned cells stay 30,000, as in 1.x, in its locked limits.
     - sign-off ``size`` on ``oct_top_1200``: 28,730 cells of at most 45,000, 30,000 planned (R8)
   * - G5
     - The plan allowed an RTL patch within the 16-cycle bound, but the locked testbench fails any head latency
       other than exactly 12 cycles after acceptance, so a patch that adds a stage fails the testbench.
     - minor
     - An RTL patch adds no pipeline stage.
     - the locked testbench's ``latency`` run on the 2.0 RTL and synthesized netlists passed in run R8 (sign-off
       ``bench`` and ``gatesim``); no RTL patch was needed

Review of the spare-cell base and metal-only ECO plan
-----------------------------------------------------

The plan's sections on releases 2.1 and 2.2 were checked against the requirements, the locked 2.0 limits and the
routed 2.0 databases, by tracing the slice and top netlists and DEF coordinates. The cluster arithmetic, the
grid's reach outside the pin channels, the chain balance with spare flops, scan shift, equivalence with free
registers, idle power, the zero goals of the frozen table, hold on the new paths, the set and clear race of the
new bit, and the SLVT, hold-buffer and drop budgets were found sound. A reading of 2.0 for hand-off found three
more gaps, which 2.1 answers: no spare cells, pin buffers 21 to 31 um from their pins and placed after the tree
into full rows, and five top stage scripts that were close copies of 1.x's.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan made the 2.2 change by copying resynthesized cones onto spares, the 1.1 method. In the routed 2.0
       slice the data cone of ``cfg_rdata[3]`` is 71 cells of kinds that a cluster lacks (NOR3, AOI31, AND4,
       NAND4, OAI31, OR3, OAI22, NOR5), the flush term of the error flag exists only in the second stage's logic
       behind ``u_ctx_hi``'s read data, with no register and no named net, and the top's ``ID`` is a folded
       constant whose ``rdata[1:0]`` cones are 91 cells reaching the eight stations over 300 um.
     - serious
     - The change is the least logic on named taps (registers, or nets shown equal to an RTL signal).
       ``ERROR_SEEN`` counts the four error-setting drop classes, whose registers exist, and not the flush,
       which software issues. The cluster gains AND2, OR2, AO21 and OA21, and the change is mapped by hand onto
       the routed 2.0 databases before the 2.1 clusters are fixed.
     - runs X1 to X6 (``runs/spare_trial.rst``): 9 gates and a flop in the slice, 2 gates at the top, taps 2 to
       12 um from a cluster, new paths +64.9 ps or more at SS, every tap and new net proven equal to its RTL
       term. Sign-off ``frozen``, ``equiv`` and ``rtl`` on ``oct_slice_metal`` and ``oct_top_metal`` passed in
       subsets on the 2.2 ECO of the routed 2.1 layouts (runs G1-so and G3-so); whole runs are open.
   * - E2
     - Clusters kept clear of the register files' pin channels, where the read-modify-write logic lies: 109
       logic cells in ``u_ctx_lo``'s channel lie above y 43 um, at least 16.4 um from any allowed cluster place,
       and cells in the channels of ``u_done`` and ``u_score`` up to about 26 um, on the slice's worst paths.
     - serious
     - A cluster in each pin channel, clear of the macro's pin access. The spare check reports the largest
       distance from a logic cell to a cluster.
     - ``make check-spares-slice`` on the 2.1 slice (a cluster in each of the four channels, 13.61 um at most,
       runs P1 and R14), and ``make check-spares-fault``, which rejects the slice without its channel clusters,
       in CI (run C6) and in ``make signoff`` (run R14)
   * - E3
     - "Clocked from the branch around them": at the top the tree builder builds only the spine, always-on and
       ``reg_clk`` nets, so a spare flop on a slice branch stops the H-tree stage, one on the always-on buffer
       runs while the block idles, and one on ``reg_clk`` cannot serve a core-clock change.
     - minor
     - Spine spare flops are connected to the spine gate's output when they are made.
     - the H-tree stage and the tap-arrival (6.9 ps) and idle power (0.4%) checks on the 2.1 top, and ``make
       check-spares-top`` (84 spare flops on the spine gate) with its bad cases, which reject a spine spare flop
       on a slice branch, on the always-on buffer and on ``reg_clk`` (run R14, and CI run C6 on the placed top)
   * - E4
     - The router moves neighbouring wires and clock trunks in an incremental route, and the ``clock_tree`` keep
       covers cells, places and sinks, not wires, while the taps stand at 6.0 ps of 10.
     - minor
     - The top's frozen layers hold M6 to M9, the other nets' wiring is held, and the tap-arrival, clock-tree and
       timing-model checks run on the 2.2 layouts.
     - the top's frozen table holds M6 to M9, and its check passed with 0 changes on them (run G3-so). The
       tap-arrival, clock-tree and timing-model checks on the 2.2 layouts, in ``make signoff`` of 2.2, have not
       run yet
   * - E5
     - ``ID`` [7:0] as the layout revision reads 0x01 in 2.0 and 2.1, so it names no layout.
     - minor
     - ``ID`` [7:0] is the register map's revision: 0x01 up to 2.1, 0x02 in 2.2, which tells software that
       ``ERROR_SEEN`` is there.
     - the ``error_seen`` run of the 2.2 bench patch, which reads ``ID`` after power-on and after each reset
       (run X7)

Faults found after release
--------------------------

These faults were found in released layouts. Each was worked through cycle by cycle at the ports, and the fix
went through the same review as a plan change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Both hosts hold ready low, and slice 4 takes 40 single-packet heads until its output queue is full. A
       ``DOMAIN_READ`` to slice 4 is then never acknowledged, nor is any register access behind it, because
       every command waited for room for a record from each operation in flight. Releases 1.0 to 2.1.
     - serious
     - Release 2.2: commands that form no record issue at once, descriptors stop two places short of a full
       queue, and a ``SLOT_FLUSH`` issues while there is room for its record. The one wait that is left, a
       flush behind an earlier flush's record, is stated in the interface document.
     - ``held_records`` in the 2.2 run ``register_port``, which fails without the change (run B1), and the
       planted fault ``metal_record_room_waits``
   * - F2
     - Both hosts hold ready high. Lane 0 sends a whole message at the head of one domain of slice 0 in every
       cycle, and lane 1 one of slice 1 and one of slice 2 in turn. Slice 0 forms a record in every cycle, but
       lane 1 may never take it while lane 0 holds slice 0's records, and lane 0 takes slice 0 only in every
       other cycle. Slice 0's station fills and the descriptor lanes accept 1.5 descriptors a cycle. Releases
       1.0 to 2.2.
     - serious
     - Release 2.3: either lane may take any waiting record, a record waits behind its lane's port for the
       other lane's records that it must follow, and where no record waited before, a held host stops the
       other lane only behind a record taken in the first cycle of the hold or in the cycle before it.
     - the rate phases of the 2.3 run ``fairness``, which fail without the change (run B3), and the planted
       faults of the 2.3 top configuration
   * - F3
     - The traffic of F2, with ``cmpl0_ready`` low in one odd cycle. Lane 1's next record of slice 0 waits a
       cycle longer for lane 0, lane 0's next one waits for lane 1's late records, and the empty port passes
       from lane to lane. Each lane transfers two records in three cycles and the descriptor lanes accept 1.33
       descriptors a cycle for good. Release 2.3.
     - serious
     - Release 2.4: a lane takes a slice that the other lane holds only while the other lane is in step, so no
       record is taken to wait for a record that waits itself, and both lanes are in step four cycles after
       both hosts are ready again.
     - the recovery cases of the 2.4 run ``merge_held``, which fail without the change (run B4), the recovery
       rule of ``make merge-proof-2-4`` (run P12) and the planted fault ``eco4_step_ready_only``
