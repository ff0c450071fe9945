Release 2.0: the 1.2 GHz speed grade
====================================

Release 2.0 implements the 1.2 sources afresh at 833 ps, as a drop-in for 1.x (plan, *Release 2.0: the 1.2 GHz
speed grade*). Both levels were laid out from synthesis on, with their own flow files in ``flow/oct_slice_1200``
and ``flow/oct_top_1200``. No RTL change was needed, so 2.0 carries no patch of its own. The figures name their
runs (table *Runs* in the run index). A layout run here takes seconds to a few minutes, so every idea was judged
on a whole pass up to global route or beyond, and a sign-off run takes 15 minutes for the slice and an hour for
the top.

Slice
-----

Synthesis of the 1.2 slice at 833 ps in RVT cells gave 10,680 cells and, with ideal clocks at SS, a worst path of
-25.9 ps into the write data of ``u_done``. Run U1 ran the 1.x floorplan and scan stages and the 2.0 placement,
whose repair swaps to LVT and lets SLVT in only where LVT leaves a miss. Placement met 833 ps with no SLVT cell.

The plan expected the scoreboard loop to miss by about 67 ps, because in 1.x a 79 ps hold cell stood in front of
the register file's write-data pin on the loop's own path. In U2 hold repair put no cell in front of a write-data
pin of ``u_score`` or ``u_done``: the 72 hold cells on register file inputs sit in front of ``ctx_lo`` and
``ctx_hi``, whose write-data pins have at least 84 ps of setup slack. The flow still carries the short-branch rule
of the plan. Before each hold repair it finds the register file inputs that miss hold with less than 100 ps of
setup slack and puts an RVT delay cell on the nearest gate input of the short path that has 100 ps of setup to
spare. With test thresholds (300 ps reserve, 30 ps margin) it placed 181 cells after the tree and 21 at global
route. At the flow's thresholds it places none in this layout, so it is exercised but has not been needed.

============================ ============ ============================ ============ ============
figure (slice)               U1 placed    U2 routed                    U3 sign-off  source
============================ ============ ============================ ============ ============
setup WNS at SS              +40.1 ps     +18.2 ps                     +23.8 ps     flow, slack
hold WNS at FF               n/a          +15.5 ps                     +15.4 ps     flow, slack
cells without taps           12,015       12,859 (616 LVT, 0 SLVT)                  flow, check
utilization                  50.7%        52.0%                                     check
hold cells                                976, all RVT, 3.47% of area               check
scoreboard loop at SS                     +19.5 ps                                  flow
static drop                                                            0.56%        ``ir``
============================ ============ ============================ ============ ============

Run U3, the slice's whole sign-off with ``--release``, passed 28 checks and failed only ``record``, since the
configuration had no recorded figures yet. Run V1, the same with ``--record``, passed and wrote them::

    SIGNOFF PASS oct_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice LEF of 2.0 has the 1.2 slice's size and its 311 pins with the same layer and shape. The placed and the
final netlist are equivalent to the RTL (``make equiv-oct_slice_1200``). A clean rebuild gave a byte-identical
final DEF.

Top
---

Synthesis of the 1.2 top at 833 ps in RVT gave 28,770 cells. The worst paths are those the plan named: from
``cmpl0_ready`` and ``cmpl1_ready`` into the merge's lane counts and the output queues' head and backlog
registers. Run W1, placed on the 1.2 slice views with the output queues in regions at their north pins, read
+48.7 ps at SS. Global route is where the ready cone showed (W2): -41.3 ps before its repair and +2.2 ps after.
The cause was read from the layout. The buffer of ``cmpl0_ready`` stood 68 um below its pin, drawn south by the
merge's pass-count registers, and the head mux drove 24 um back up to the head register in the region.

Two further placements of the cone were tried and dropped, each judged at global route:

============================================== ============= ================ ==================== ==========
try                                            placed (SS)   GR, after repair router edges over     kept
============================================== ============= ================ ==================== ==========
W2: output queues in regions at the north pins +48.7 ps      +2.2 ps          3,880                yes
W3: merge registers in a region below them     -2.7 ps       -81.1 ps         9,068                no
W6: merge pass counters in the queue regions   +64.2 ps      -65.9 ps         11,322               no
============================================== ============= ================ ==================== ==========

Both failed for one reason: the eight 93-bit record buses follow the merge north and converge on a strip 30 um
wide. The queue regions alone stay. Runs W4 (1.2 slice views) and W5 (2.0 slice views) routed with 0 router
violations: W5 read +44.1 ps placed, -53.0 ps at global route before repair and -3.6 ps after, and +8.5 ps setup
at SS and +9.9 ps hold at FF on extracted wires. W7 routed the H-tree legs at twice the clock rule's spacing: the
tap spread fell from 5.7 to 4.8 ps at SS, but setup fell to +5.3 ps, so it was not taken.

The first sign-off of W5 failed ``structure`` on 32 nets whose drivers could fight: when the stitch moved each
``scan_out`` port from a slice pin to the last top flop of its chain, the slice pin's net kept the port's name.
The stitch now renames that net. The whole run W8 on the corrected layout then passed 29 checks and failed only
``levels`` and ``record``, both for want of the recorded figures: setup +8.1 ps at SS on ``cmpl1_ready`` to
``u_merge.lane1_count[6][1]``, hold +9.85 ps at FF, drop 1.59% on ``VDD`` and 1.60% on ``VSS``, 167.4 mW, and
``drc`` passed.

Timing model of the top
~~~~~~~~~~~~~~~~~~~~~~~

The project's comparison of the top's timing model with flat timing failed on W8's layout (run W9)::

    over: desc input hold optimistic by 4.8 ps at desc0_data[34], limit 3
    over: reg input setup pessimistic by 17.2 ps at reg_addr[4], limit 10
    over: reg input hold optimistic by 12.9 ps at reg_addr[4], limit 3
    over: scan input hold optimistic by 3.8 ps at scan_in[30], limit 3

The clock arrivals in the model were within 1 ps of flat timing. Each failing input's first cell stood far from
its pin (37 to 44 um on average, up to 90 um), and the model gives that wire to the chip as one lumped pin
capacitance, so the chip's driver is timed slower than on the real wire. ``reg_addr[4]`` had 111 um of routed wire
to an inverter of synthesis. The 1.1 ECO had met this at the descriptor pins with a buffer beside each pin, and
the 2.0 top's ECO stage now does the same for every descriptor, register and scan input (341 ``BUFx4`` buffers
placed in the spine rows next to their pins, every other cell locked), and moves the existing port buffers of
``cmpl0_ready`` and ``cmpl1_ready`` next to their pins. The clocks and resets are not buffered.

================================== ================= =================
figure                             W8                V2
================================== ================= =================
model against flat, worst at SS    12.9 ps           0.9 ps
model against flat, worst at FF    6.7 ps            0.8 ps
flat setup at SS, hold at FF       +16.8, +10.1 ps   +16.8, +10.1 ps
top setup at SS (sign-off)         +8.1 ps           +18.3 ps
top hold at FF (sign-off)          +9.85 ps          +9.7 ps
standard cells                     36,647            36,988
================================== ================= =================

The comparison on the patched layout was run on a copy of W8's files; the flat figures of V2's column come from
that copy too, and the release run R8 read the same on the rebuilt layout (0.9 ps at SS, 0.8 ps at FF). Run V2, the top's sign-off with ``--record`` on the patched layout, limited to the groups that give
the recorded figures (lock, design, bench, size, placement, routing, power, slack, exceptions, goals), passed all
ten and wrote them.

Scan, grid and clock
~~~~~~~~~~~~~~~~~~~~

Each slice chain continues at the top through 206 or 208 spine flops nearest its slice's pins, and the three
top chains take the rest. The 35 core-clock chains hold 922 to 924 flops against a mean of 923.9, so a pattern
shifts 924 cycles where 1.2 needed 3,132. The project's shift simulation shifts all 36 chains of the 2.0
netlists, and its balance bar of 10% rejects the chains of 1.2 (chain 32, 239% over the mean).

The M9 straps keep their 1.x centres, width, pitch and net order. They cannot be widened: the gap between the
nets is 1.0 um, the layer's spacing beside wide metal. M8 went from 1.5 um every 5 um per net to 0.96 um every
3 um, which puts 5/3 as many via stacks on the slices' M5 supply pins. The flow's own grid analysis at the same
current read 27 to 43% less drop than with the 1.x mesh, and sign-off read 1.59% on ``VDD`` at 3.4 mW per register
file, against 1.91% in 1.2 at 3 mW. The abstract comparison finds the 612 signal pins, the outline, the
obstructions and the 95 M9 straps of the 2.0 top equal to 1.2's.

The 1.x H-tree script runs unchanged. Insertion reads 392 ps at SS and the tap spread 6.0 ps at SS and 3.2 ps at
FF. The outer legs run about 5 ps later than the inner ones, because their wires carry 19.7 to 20.1 fF against
16.0 to 16.6 fF from the lane wiring near both ends of the die.

Release runs
------------

Run R8, ``make signoff`` on a clean clone of commit c5adbe4 with an empty build folder, took 85 minutes beside
CI run C3. It built both 2.0 levels and the 1.2 reference and signed off the slice::

    signoff oct_slice_1200   SIGNOFF PASS oct_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults PASS
    signoff oct_top_1200     SIGNOFF FAIL oct_top_1200 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt FAIL (exit 1)
    SUMMARY FAIL: 1 of 50 items and 1 steps failed or did not run

The top failed its record check on one figure, ``1 figures are not in runs/signoff.csv (--record writes them):
timed_endpoints``. Run V2 had recorded the top's figures from ten groups only, to save the hour of a whole run,
and the timed endpoints come from the ``constrained`` check, which it left out. Run V3, ``--record`` with that
check alone on a layout byte-identical to R8's (the final DEFs of both levels have the same digests), wrote the
figure (41,190). Every other item of R8 passed, and its figures are those of the README's table::

    flat_timing func SS      setup WNS 16.8 ps, hold WNS 31.8 ps          PASS
    flat_timing func FF      setup WNS 178.0 ps, hold WNS 10.1 ps         PASS
    tap_arrival SS           spread 6.0 ps                                PASS
    hold_buffers oct_top     1.00% (744 cells)                            PASS
    scan_shift balance       mean 923.9, worst chain 33 at 0.2%           PASS
    timing_models oct_top SS                                              PASS
    release_digests 1.2      4 of 4 files                                 PASS
    abstract m9_straps       47 VDD, 48 VSS                               PASS

Run R9, ``make signoff`` on a clean clone of commit 3f6c2cb with an empty build folder, took 78 minutes and
signed off release 2.0::

    signoff oct_slice_1200   SIGNOFF PASS oct_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults PASS
    signoff oct_top_1200     SIGNOFF PASS oct_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt PASS
    SUMMARY PASS: 50 items passed

Both ran with ``--release``. The final DEFs equal R8's, every check line of the summary equals R8's, and the
top's record check passed 21 of 21.

Earlier releases after 2.0
--------------------------

Once 2.0 had landed, runs R10, R11 and R12, ``make signoff RELEASE=1.2``, ``RELEASE=1.1`` and ``RELEASE=1.0``,
each on its own clean clone of commit cdec3c3 with an empty build folder and one after the other, took 68, 54 and
48 minutes. Each rebuilt its release from the committed files, signed off both of its configurations with
``--release``, compared its final netlists and DEFs with the recorded digests and gave the figures of its last
sign-off (R7, R4 and R5)::

    R10 signoff oct_slice_eco2   SIGNOFF PASS oct_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults PASS
    R10 signoff oct_top_eco2     SIGNOFF PASS oct_top_eco2: 32 passed; not applicable: antenna, rebuilt PASS
    R10 flat_timing func SS      setup WNS 22.4 ps, hold WNS 30.1 ps          PASS
    R10 flat_timing func FF      setup WNS 223.8 ps, hold WNS 9.4 ps          PASS
    R10 release_digests 1.2      4 of 4 files                                 PASS
    R10 SUMMARY PASS: 41 items passed
    R11 signoff oct_slice_eco    SIGNOFF PASS oct_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults PASS
    R11 signoff oct_top_eco      SIGNOFF PASS oct_top_eco: 32 passed; not applicable: antenna, rebuilt PASS
    R11 flat_timing func SS      setup WNS 19.4 ps, hold WNS 29.7 ps          PASS
    R11 flat_timing func FF      setup WNS 223.8 ps, hold WNS 8.9 ps          PASS
    R11 release_digests 1.1      4 of 4 files                                 PASS
    R11 SUMMARY PASS: 31 items passed
    R12 signoff oct_slice        SIGNOFF PASS oct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults PASS
    R12 signoff oct_top          SIGNOFF PASS oct_top: 31 passed; not applicable: frozen, antenna, rebuilt PASS
    R12 flat_timing func SS      setup WNS 43.4 ps, hold WNS 30.1 ps          PASS
    R12 flat_timing func FF      setup WNS 235.6 ps, hold WNS 9.4 ps          PASS
    R12 release_digests 1.0      4 of 4 files                                 PASS
    R12 SUMMARY PASS: 27 items passed

Sign-off's own slack is unchanged as well: the slice of 1.1, which 1.2 ships, +48.1 ps at SS and +14.5 ps at FF
with ``cells_moved`` 0 and ``cells_added`` 61 in R10 and R11, the 1.2 top +27.4 and +8.9 ps, the 1.1 top +27.3 and
+8.6 ps, the 1.0 slice +49.3 and +14.5 ps and the 1.0 top +38.0 and +8.7 ps. Each summary holds one item more than
its run before 2.0 (R7 40, R4 30, R5 26): the digest comparison, which 2.0 added to every release. Each run
compared the four files of its own release on its own build; R8 and R9 had compared all 12 on their builds of 1.2.

CI
--

Run C3, ``make ci`` on a fresh clone of commit eb378ab with an empty HOME and ``CI_JOBS=6``, passed 26 of 26 steps
in 1,311 s beside the release run R8. The 2.0 top's bench, coverage and mutants took 749 s, the 2.0 slice's 371 s,
and the build of release 1.2 for the digest and abstract checks 283 s. The first attempt on commit c5adbe4 failed
in its first second: two makes side by side compared the patched sources' stamp through one temporary file, and
one of them copied and patched the sources again under the other's synthesis. Each make now uses a file of its
own (commit eb378ab).

Run C4, the same on a fresh clone of commit 5eb2e44 (the record of R10 to R12) with no other run on the machine,
passed 26 of 26 steps in 1,016 s, within CI's 20-minute aim.

What failed or stays open
-------------------------

- Setup at the top is thin: +18.3 ps at SS on the ready cone after the pin buffers. TT and FF have over 100 ps.
- The top's hold is +9.7 ps at FF, under the flow's 10 ps repair margin, as in 1.2.
- The short-branch hold rule of the slice has placed no cell in a real run.
- The 2.0 top's ``repair.tcl``, ``global_route.tcl``, ``eco.tcl``, ``place.tcl`` and ``setup.tcl`` are close copies
  of the 1.x scripts, which must stay byte for byte. Only the hold repair in RVT, the slice power of the grid
  estimate, the corners and the pin buffers differ.
- The pin buffers stand 21 to 31 um from their pins, because the spine rows under the pins are full. Placing
  the port buffers at their pins before the clock tree would treat the cause at the next base layout.
- Flat timing did not see the ``scan_out`` net names or the model's lumped wires. Sign-off's ``structure`` check
  and the model comparison did.
