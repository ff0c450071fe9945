Verification
============

Tolima-OCT is verified at the top level by a self-checking testbench, ``oct_top_tb``, that drives ``oct_top``
through its ports alone and compares everything it sees with a reference model. The bench and the model were
written from the interface document (*Tolima-OCT interface*), not from the RTL. The same bench runs on the RTL, on
the synthesized netlist and on the final netlist, and one of its runs is the workload from which the power figures
are taken.

Testbench
---------

The bench drives ``core_clk`` at the period given by ``+period_ns`` and ``reg_clk`` at 10 ns with an unrelated
phase. It samples every port at the rising edge of its clock and drives new values a short time after the edge, so
the design never sees an input change on its own edge. Both resets are low from time 0. The netlists start from a
random state or from all ones, and a reset that is low from the start has no falling edge, so the bench judges the
core ports only from the second ``core_clk`` edge and ``reg_ack`` only from the second ``reg_clk`` edge. The
specification promises nothing before the first reset. The descriptor lanes take their descriptors from one queue
per lane, and each descriptor is held valid with its data until it is transferred. The release lanes get a ready
that can be held high, held low or drawn at random with a given probability, separately on each lane.

Every descriptor that is transferred goes to the model in the edge of its transfer. When the model releases a
record, the record is queued for its domain. The bench compares records per domain and in order, because records
of different domains may interleave freely. Register accesses use the four-phase handshake of the specification,
one at a time.

The checks run in every run.

====================================== ===========================================================================
check                                  rule
====================================== ===========================================================================
record                                 every record offered on a lane equals the next record the model predicts
                                       for its domain, and nothing is offered that the model does not predict
hold                                   a record stays valid with unchanged data until it is transferred, except
                                       across a core reset
cross-lane order                       the two release lanes never hold records of the same slice at the same
                                       edge, so a record is offered only after every earlier record of its domain
                                       has left
drain                                  every predicted record arrives, and every queued descriptor is taken
core reset                             ``desc*_ready`` and ``cmpl*_valid`` are low 1 ps after ``core_rst_n``
                                       falls and at every edge while it is low
idle                                   both descriptor lanes drop ready within 64 cycles once no descriptor or
                                       record is offered, no record is due and no register request or
                                       acknowledge is high
clear                                  after the release of ``core_rst_n`` each descriptor lane becomes ready no
                                       sooner than 128 cycles (one context a cycle) and no later than 200 cycles
register reset                         ``reg_ack`` is low 1 ps after ``reg_rst_n`` falls and while it is low
handshake                              ``reg_ack`` never rises without a request, never falls while the request is
                                       held, and ``reg_rdata`` does not change while ``reg_ack`` is high
access in reset                        a request raised during the core reset is not acknowledged before the
                                       reset is released
registers                              every register read is compared with the model under the bits that the
                                       specification fixes, and command status and results after each command
counters                               at the end of each run, and after the resets, the lane counters and every
                                       slice counter equal the model's
latency                                in the ``latency`` run, a head record is valid exactly 12 cycles after its
                                       descriptor is accepted and at most 14 cycles after it is offered
back to back                           in the ``backpressure`` run, packets of one domain offered back to back on
                                       each lane while both release lanes are ready half the time never wait
                                       for ``desc*_ready``, because their records leave faster than they form
merge fairness                         in the ``backpressure`` run, with every slice backlogged and one release
                                       lane ready, that lane transfers at most 16 records of other slices
                                       between two records of a slice that has records due, unless the other
                                       lane holds one of its records. It is checked once for each lane.
busy flag                              in the ``latency`` run, a read of ``SLICE_STATUS`` is swept across one
                                       whole message to each slice. Bit [1] must read 1 without a gap from the
                                       first offset at which the read finds the descriptor in the slice to the
                                       last at which it finds the record's credit outstanding
====================================== ===========================================================================

A run ends with ``BENCH PASS`` as its last line when no check failed. Each failure prints a line starting with
``BENCH FAIL``, and the run stops after 20 of them. A watchdog ends the run as failed after 2 ms of simulated time.
The bench overrides no parameter, reads no signal inside the design and writes no file.

Runs
----

The runs are chosen with ``+test=`` and, where traffic is random, ``+seed=``. Each run starts with both resets low
from time 0 for their minimum lengths, checks that the lanes become ready within 200 cycles, and reads ``WINDOW``,
``ID`` and ``STATUS``. It ends by draining every record and comparing all counters with the model.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - workload
     - both lanes busy in every cycle for 2,400 cycles, each descriptor a whole message at the head of its domain. Lane 0 serves slices 0 to 3 and lane 1 slices 4 to 7 in turn, then each lane one slice, with one domain back to back on lane 0. Prints ``desc_per_cycle`` over 2,000 cycles, then idles for 1,500 cycles so that the clocks can stop.
     - Throughput, R4, S5. The power workload.
   * - latency
     - uncontended head messages on every slice from both lanes, a head completed by its second packet, a head that releases a run, descriptors after the block has slept, descriptors on one or both lanes at every offset from 0 to 63 idle cycles, register reads while asleep, and a record held by ``cmpl_ready`` low across a sleep. Prints ``head_latency_cycles``.
     - Latency, Clocks and idle, R1, R7, S2
   * - ordering
     - the example of the specification, back-to-back packets on one slot and on alternating slots, out-of-order arrival, runs up to a full window, required and not-required messages (also at the head), every drop class with the error flag that follows, ``SLOT_FLUSH`` of required and not-required messages at and behind the head and of slots that match nothing, ``DOMAIN_INIT`` refused and accepted, a run across the wrap of the sequence numbers, both lanes on one slice in every cycle, one message and one domain on both lanes in the same cycle, commands against traffic of the same slice, the register map with unmapped addresses and writes to read-only registers, the bypass sequence Z, A, B in four variants, and the six model counterexamples. Then, on every slice, an overrun of a known end by a length with one bit set for each of bits 1 to 15, and a malformed packet that would have finished its message. Then every one of the 512 domains releases a run of two, with local domain 63 of each slice started at ``0xFFF0`` plus the slice number and run across the wrap. Last, ``CMD_ARG`` is written in every slice and read back with ``CMD`` and ``ACCEPTED``.
     - Messages, Drops, Flushing a message, Ordering where requests meet, Commands, Registers, R2, R11, S1, S3, S4
   * - backpressure
     - four rounds of random traffic on 32 domains, each a batch of up to eight messages per domain in up to four packets, shuffled, with faults injected (malformed, repeated, out of window, tag mismatch), under independent random ``cmpl0_ready`` and ``cmpl1_ready``. After each round the bench flushes stuck messages and sends the missing ones. Then five bursts per slice held by ``cmpl_ready`` low for 150 cycles, each followed by 150 idle cycles, and one descriptor then idle. Then two slices at a time, one on each lane, get 40 head messages each with both release lanes held, until their input queues are full and the lanes stop. Then all eight slices are backlogged and released on one lane alone for the merge fairness check, first on lane 0 and then on lane 1. Before each release the lane to be released holds records of slice 4 and the other lane records of slices 5 to 7, so that the released lane serves slices 0 to 4. Last, 400 packets of one domain on each lane, four to a message, under random ``cmpl_ready``.
     - R1, R3, Drops, Flushing a message
   * - resets
     - core reset alone, idle and in mid-traffic, with a descriptor and a register access in the first cycle after it. Before the idle one every slice holds an open message on slot 127, a done message behind the head and an error flag in local domain 63, which ``DOMAIN_READ`` and ``SLOT_READ`` show cleared after the clear. Register reset alone in mid-traffic and mid-access; core reset at eight phases of the cycle with both lanes held valid; both resets together at their minimum lengths during traffic and an access; register reset while the access waits for the core reset, then a read in the first register cycle after; a ``SLOT_READ`` of a dirty slot and a write, each held through the core reset and performed after the clear
     - Resets, R1, R5, R6
   * - crossing
     - each reset swept across a register access, starting in each of its 12 register cycles at a different phase, for the register reset, the core reset and both together, with reads and writes in turn and a read in the first register cycle after each
     - Resets, Register port, R6

Where the specification leaves an outcome free, the bench accepts each allowed outcome and nothing else. A write
cut off by the register reset may have taken effect or not. A read or write that meets the core reset may have
been performed before the reset or again after the clear. A ``DOMAIN_READ`` or ``SLOT_READ`` issued against
traffic of its own domain or slot may show any state that the domain or slot held from 64 cycles before the
request up to the acknowledge. Other commands are issued only when no descriptor of their domain or slot is in
flight, and two lanes carry descriptors of one domain at the same time only where every order gives the same
result.

Reference model
---------------

The model, ``oct_ref_model``, keeps the abstract state of the tracker and no pipeline. Each domain has its
``next_seq``, its open count, its error flag and a set of the sequence numbers that are done but not released.
Each context has the open and required flags, whether its end is known, its domain, sequence number, bytes
received, end and cookie. An operation takes one descriptor or one command and returns the drop class, the command
status and results, and the record if one is released, as if the slice had processed it whole.

The slice keeps the same state in its tables, and the two are matched as below, for local domain ``l`` =
``domain / 8`` and slot ``k`` of slice ``s`` = ``domain % 8``.

================================ ===================================================================================
slice table                      abstract state
================================ ===================================================================================
scoreboard word ``l``            ``next_seq``, open count and error flag of domain ``8 * l + s``
done-window word ``l``           bit ``i`` is set exactly when the done set holds ``next_seq + i``, for ``i`` below
                                 ``WINDOW``. Bit 0 is clear between operations, because a done head is released
                                 at once.
context words ``k``              the context of slot ``k`` of slice ``s``, where the slice may hold the bytes still
                                 missing (end less bytes received) once the end is known
================================ ===================================================================================

The model checks its own invariants at the end of each run and after each random round: the open count equals the
number of open contexts of the domain, every open message lies inside the window and is not done, and no done
message lies at position 0 or beyond the window. Directed descriptors also carry the drop class and record count
that the test intends, and the bench fails when the model disagrees, which checks the model against the
specification's examples as the runs go.

Model counterexamples
---------------------

Each counterexample of the protocol models (``tests/cases/model_cex_*.txt``) is replayed as a directed sequence at
the end of the ``ordering`` run, on domains 166 and 174 of slice 6 and slots 110 to 119. The descriptors of each
sequence follow one another on one lane with no gap, so that they reach the slice pipeline in consecutive cycles
as in the pipeline model. Every descriptor carries the drop class and record count that the counterexample gives.

=================================== ===========================================================================
counterexample                      bench sequence
=================================== ===========================================================================
``repeat_completes_message``        last packet of message 0 twice, released with 2 bytes, then its first
                                    packet dropped as out of window
``repeat_stalls_message``           first packet of a required message twice, its last packet dropped as
                                    overrun, ``SLOT_READ`` of the stuck slot, then ``SLOT_FLUSH`` releases it
                                    with bytes 0 and the error flag
``overrun_before_count``            first packet twice, then a last packet whose own end equals the bytes
                                    counted, dropped as overrun, then ``SLOT_READ`` and ``SLOT_FLUSH``
``flush_behind_window``             message 1 on two slots, the second whole and released, a packet of the
                                    stale context dropped as out of window, ``DOMAIN_INIT`` refused,
                                    ``SLOT_FLUSH`` of the stale context with no record, ``DOMAIN_READ`` before
                                    and after it, and the next message released with the error flag
``bypass_missing``                  two packets on one slot for messages 3 and 2 in consecutive cycles, the
                                    second dropped as tag mismatch
``bypass_on_write_only``            a packet of message 5, a packet out of window on another slot, then a
                                    packet of message 4 on that slot, accepted
=================================== ===========================================================================

Readings of the specification
-----------------------------

The bench takes these readings where the interface document could be read in more than one way.

#. A packet is dropped as overrun when the bytes counted before it plus its length pass the end, where the end is
   the known one or, for a last packet that fixes it, its own offset plus its length.
#. A drop sets the error flag of the descriptor's domain, also for a tag mismatch on a slot that another domain
   holds.
#. A record carries the error flag as it stands after the operation that forms it, so the record released by the
   flush of a required head reports that flush.
#. The cookie and required flag of a message come from the packet that opened it. The bench sends the same values
   in every packet of a message.
#. ``CMD_STATUS`` reads 0 after ``DOMAIN_READ`` and ``SLOT_READ``. Results that a command does not define
   (``RESULT3`` after ``DOMAIN_READ``, all results after ``DOMAIN_INIT`` and ``SLOT_FLUSH``) are not checked, and
   neither are ``CMD_STATUS`` and the results before the first command after a core reset.
#. ``CMD_ARG`` and ``CMD`` read 0 after a core reset. Only ``CMD_ARG[15:0]`` is compared. ``SLOT_READ`` fields of a
   slot that has not been used since the core reset, and the end of a message whose end is not known, are not
   compared.
#. Writes to read-only registers are ignored. ``STATUS`` is compared on bit 0 only and ``SLICE_STATUS`` on bit 0
   only, because the busy flags depend on timing that the specification does not fix. The busy flag check
   above reads bit [1] only for a gap while one message passes.
#. The latency of 12 cycles holds for every uncontended head message whose descriptor is accepted while the spine
   runs, and the bound of 14 cycles after a sleep is counted from the edge at which the descriptor is first
   offered.
#. The host drops ``reg_req`` when it asserts ``reg_rst_n``, because the host belongs to the register clock
   domain.
#. The clocks stop within 64 cycles of the last activity at the ports, counted from the last edge at which a
   descriptor or record was offered, a record was still due from the model, or ``reg_req`` or ``reg_ack`` was
   high. The bench sees the stop as both descriptor lanes not ready.
#. A lane passes over a slice each time it transfers a record of another slice while the model still has a
   record of that slice due. The records that the held lane holds are taken to be its first three transfers
   once it is ready again, and the slices of those records are left out of the merge fairness check.

Running the bench
-----------------

The sign-off configuration names the RTL and bench files and the runs. For a run of our own, from the root of the
repository, Verilator builds the bench with

::

   verilator --binary --timing -Wno-fatal --top-module oct_top_tb CELL_MODELS macros/*.sv \
       rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv tb/oct_ref_model.sv tb/oct_top_tb.sv

where ``CELL_MODELS`` is a file with simulation models of ``ICGx1_ASAP7_75t_R`` and ``BUFx4_ASAP7_75t_R``, and each
run is started as ``obj_dir/Voct_top_tb +test=ordering +period_ns=0.943``. A build with ``--x-initial unique``, run
with ``+verilator+rand+reset+2`` (or ``+1`` for all ones), starts the design from a random state, as the netlist
runs of sign-off do.

The merge fairness check must fail on a copy of the RTL with
``tests/cases/bench_merge_lane1_fixed_priority.patch`` applied, in which lane 1 searches from station 0 in every
cycle. The top's sign-off configuration plants it as a fault, so every whole run checks that the bench then fails.
By hand, the ``backpressure`` run (seed 2) reported that lane 1 passed over slice 4 64 times, while the lane 0
check still passed.

Each run takes under a second of processor time on the RTL and simulates less than 60 us. The six runs together
take about 2 s on the RTL and about 40 s on the final netlist.

Release 1.1
-----------

The bench patch of release 1.1 (``eco/drop_flag_bench.patch``, applied by ``make eco-sources``) adds two runs,
which the ECO's sign-off configurations list:

- ``drop_seen`` (seed 5): drops of each class in some slices, then ``SLICE_STATUS`` of all eight slices, a clearing
  write and a read; a clearing write while one slice is sent a malformed descriptor every cycle; a write with bit
  [2] at 0; a core reset, and a register reset alone. The exact same-cycle case of a drop and a clearing write is
  asserted in the RTL patch (``drop_wins_over_clear``), since the bench cannot place a write on a given core cycle.
  The top's configuration plants ``tests/cases/eco_drop_seen_clear_wins.patch``, and the run must fail on it.
- ``fairness`` (seed 6): the busy slices (eight, six, then three) build a backlog with both release lanes held, and
  then both lanes are always ready. For each lane and slice the bench counts the lane's transfers of other slices
  while the slice has records due and the other lane's port shows none of them; serving the slice, or its running
  out of records, starts the count again. Every count must stay at 16 or under. The top's configuration plants
  ``tests/cases/eco_merge_no_urgency.patch``, which leaves the merge's pass counts without effect, and the run must
  fail on it.

With the ``fairness`` run, release 1.1 checks merge fairness with both lanes ready as well; the last point on merge
fairness under *What is not covered* holds for release 1.0's bench only.

Release 1.2
-----------

The bench patch of release 1.2 (``eco/release_1.2/merge_rules_bench.patch``, applied by ``make eco2-sources``
after the 1.1 patches) checks the merge's rules as the specification's *Completion merge* states them. The bench
sees only the ports, so it places each take of a lane in an interval of cycles: no later than two cycles before
the record first shows at the port, no earlier than one cycle before the last cycle in which the port was empty,
after the lane's previous take and after the transfer three records back. A pass over slice C is counted only
where, all through that interval, a record of C certainly waits (the model has at least eight records of C due)
and the other lane can neither hold C nor, for lane 1, take it in the same cycle. Any take of C by the other lane
that might fall in between starts the count again. The bench's count is therefore never above the
specification's, and the bound it checks is 7. For work conservation, a lane whose port is empty in a cycle had
space and took nothing two cycles before, and a slice that it could then certainly take is a miss.

"Certainly waits" rests on the return station's depth and on the slice refilling its station at one record a
cycle, which the ports do not show. A probe of the merge's internal signals, run outside the bench on the 1.1 and
1.2 RTL, found every real grant inside its interval, no slice with eight or more records due and an empty station,
and the bench's count never above the exact count in 8,255 comparisons.

- ``fairness`` (seed 6) keeps the 1.1 traffic (eight, six and then three busy slices, backlog built with both
  lanes held, then both lanes always ready) and now counts passes and idle cycles as above.
- ``merge_toggle`` (seed 7): three or more busy slices with one lane's ready toggling every cycle, then at periods
  of 2 to 5 cycles, then at random, and the other lane always ready (review case M1).
- ``merge_deep`` (seed 8): three to eight deep stations, backlog built with both lanes held, then both lanes always
  ready. It counts the cycles in which a lane takes nothing while it could take a record (review case M2).
- ``merge_held`` (seed 9): lane 1 held with records of slice A and then slice C queued, while lane 0 is ready and
  busy with other slices. C must not count as passed while lane 1 holds it, and must be transferred soon after
  lane 1 is released (review case M4).

The top's 1.2 configuration plants ``tests/cases/eco2_merge_fixed_pointer.patch`` (lane 1 searches from station 0
in every cycle), which must fail ``merge_toggle``, and ``tests/cases/eco2_merge_release_1_1.patch`` (the 1.1 merge
itself), which must fail ``merge_deep``. The 1.1 fault without urgency has no counterpart, since 1.2 has no
urgency. Each run prints its figures in lines that begin with ``merge``. The 1.1 fault that turns urgency off
leaves the two plain round robins of 1.0, which meet every rule of the specification as it now stands, so no
bench may fail it. A bounded search of the proof below on that merge found no broken rule in 30 cycles.

Merge proof
~~~~~~~~~~~

The merge's rules are also proved with SBY (``make merge-proof``, under two minutes). The harness
(``formal/merge/merge_harness.sv``) connects the merge to its two release lanes as the top does and drives them
from eight return stations with free pushes and free host ready on both lanes. A station is modelled with two
entries: the merge sees only whether a station holds one record or two or more, and a two-entry station with a
free push can give every such sequence that an eight-entry one gives. The records of one watched slice, free and
fixed after reset, carry a sequence number, so the proof covers every slice.

The harness keeps its own count of the records that each lane holds and computes *could take* and *pass* as the
specification's *Completion merge* defines them. The assertions are the four rules and the bookkeeping behind
them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - assertions
   * - order
     - A lane takes only where it may, at most one station a cycle, and only with space. The watched slice's
       records leave in sequence, and never on both lanes in one cycle.
   * - conservation
     - Every pop follows a take, every push into a lane follows its take, and the records pushed into the
       watched station equal those waiting, held and transferred.
   * - work conservation
     - A lane that could take any slice takes one.
   * - pass bound
     - A lane never passes the watched slice an eighth time.

Invariants on the station counts, the lanes' queues and the pointers (each pass leaves the pointer no further
from the watched slice than seven less the passes) make the rules inductive. The tasks and what they gave in run P1 of
the runs record:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - task
     - engine
     - result
   * - ``prove_1_2``
     - k-induction, depth 3 (Yices)
     - proved, 5 s
   * - ``prove_1_0``
     - k-induction, depth 3 (Yices)
     - proved, 5 s
   * - ``reach_lane0_1_2``, ``reach_lane1_1_2``
     - bounded search to 24 cycles (ABC ``bmc3``)
     - each lane reaches six passes in cycle 9, so the harness's assumptions leave the pass rules
       something to check
   * - ``bound_lane0_1_2``, ``bound_lane1_1_2``
     - ABC ``pdr``, with every rule's assertion as well
     - proved, 491 s and 497 s: no lane reaches seven passes, so six is exact
   * - ``search_1_1``
     - bounded search to 30 cycles (ABC ``bmc3``)
     - work conservation of lane 0 fails in cycle 10
   * - ``replay_1_2``, ``replay_1_1``
     - simulator
     - the 1.1 counterexample replayed: 1.2 keeps every rule, 1.1 breaks work conservation in cycle 10

A proof that times out (600 s a task, 1,500 s for the bound tasks) or ends undecided fails. The bound tasks
assert what the reach tasks assert, one pass higher, so the reach tasks are the failing input that shows the
assertion can fail. They take about eight minutes each and run side by side in ``make merge-bound-proof``, which
``make signoff`` runs and CI leaves out. The 1.1 merge cannot be proved by induction (its forced pointers
break the pointer invariant), so ``make merge-proof-fault`` runs the bounded search on it and must find a
failure. On the fixed-pointer fault of the 1.2 bench, ``prove_1_2`` ends with its induction failing on the pointer
invariant, which the make rule reports as not proved.

The counterexample of the 1.1 merge, as ``make merge-proof-fault`` writes it and as
``tests/cases/merge_counterexample_1_1.txt`` keeps it for the replay:

.. code-block:: text

   cycle rst_n   valid deep  push grant0 grant1 pop push0 push1 ready0 ready1 slice0 slice1 backlog0 backlog1
       8     1 0,2,3,4    -     -      2      3   0     0     1      1      1      6      0        1        0
       9     1   2,3,4    - 0,3,6      4      -  2,3    1     1      1      0      7      0        0        0
      10     1 0,3,4,6    -     -      -      6   4     1     0      0      0      2      0        0        1

In cycle 10 lane 0 has space, and station 6 holds a record that lane 0 may take, since lane 1 holds slices 0 and 3
only. The 1.1 bars keep lane 0 from slice 6, so it takes nothing and lane 1 takes slice 6 instead.

The 2.3 merge has a harness of its own (``formal/merge/merge_harness_2_3.sv``), since its output queues take the
count of records to wait for and the other lane's transfer. It drives the merge and both queues as the top does,
from eight stations of two entries each, with free pushes and free host ready. Every record carries the number
of its slice's records that entered the station before it, so order is checked on every slice, and passes are
counted on one watched slice with the 2.3 terms of *may take* and *space*. Its rules are the order of each slice's
records across both lanes and one lane a slice at the ports, conservation of every record, lanes apart, work
conservation, the rate rule, valid held until the transfer and no queued record behind two empty ports.

PDR proves two groups of these rules on the 2.3 merge from reset, with no invariant of ours (``make
merge-proof-2-3``, five minutes, run P11): lanes apart, work conservation of both lanes and the rate rule in one
task, and valid held and no queued record behind two empty ports in another. The same proof of the first group
fails on the 2.2 merge, whose rate rule breaks in cycle 3. The order, conservation and pass rules are not proved
for 2.3: PDR on each of them, and on all rules at once, was stopped unfinished after 70 minutes (run P11),
and on the pass bound of 13 on either lane, and of 16 on lane 0, likewise.

The bounded searches (``make merge-search-2-3``, under two minutes, run P9) find no break of any rule within
eight cycles of reset. The pass searches reach eight passes on lane 0 in cycle 15 and on lane 1 in cycle 14, which
is why the specification's bound for 2.3 is 13 and not the round robin's seven. The 2.2 merge breaks the rate rule
in cycle 3, and the 2.3 merge with the output queue's wait taken out (``tests/cases/eco3_order_ignored.patch``)
breaks the one-lane-a-slice order rule in cycle 5. Searches of the separate rule groups found no break up to 10
cycles for order and conservation and 12 for work conservation before they were stopped (run P7), and PDR on the
bound of 16 passes had not finished after 14 minutes on either lane when it was stopped (run P8). CI runs the
proofs and not the searches, and ``make signoff`` runs neither.

The 2.3 proof of the rate rule asks for two takes only in cycles in which both lanes have space, so it leaves out
whether two takes a cycle come back after a host has held ready low, which they need not in 2.3. The 2.4 harness
(``formal/merge/merge_harness_2_4.sv``) is the 2.3 one with the 2.4 *may take* term, written from the harness's own
record of each held record's wait, and a recovery rule: in every cycle after four in which both hosts held ready
high, both lanes are in step and take records of two slices whenever two or more slices have records waiting.
``make merge-proof-2-4`` (run P12) proves the work rules with the 2.3 rate rule, the valid rules and the
recovery rule by PDR from reset, with no invariant of ours. The recovery rule after two cycles fails in cycle 7, and the 2.3 merge in the
same harness fails it in cycle 9, as they must. The rule after three cycles was proved once in 400 s and timed out
after half an hour on the same model under heavier load, so the target proves four. The four-cycle proof takes
seconds on the committed files, but with one comment line fewer in the proof file, which renumbers its cells, it
ran for more than four minutes before it was stopped. ``make merge-search-2-4``
finds no break of the order, conservation, work, rate, valid and recovery rules within eight cycles of reset and
reaches seven passes on lane 0 in cycle 10 and on lane 1 in cycle 13. A search for eight passes found none within 16 cycles and was stopped. The order,
conservation and pass rules of 2.4 are not proved.

Mutants
~~~~~~~

Each sign-off configuration draws its mutants from the RTL as it stands. At the top every slice instance is a
separate copy of the slice logic, so a mutant there changes one slice only, while the slice configuration
changes the slice module and so all eight slices at once. The top bench serves both.

The busy flag in ``SLICE_STATUS`` [1] is checked in the ``latency`` run. For each slice the bench offers one
whole message at every offset from 10 cycles before to 7 cycles after the register edge that takes a read of
``SLICE_STATUS``, keeping the spine awake with malformed descriptors to another slice so that every trial sees
the same wake-up. A trial whose register edge falls within 20 ps of a core edge is repeated, since the
synchronizer may then take either cycle. From the cycle in which the descriptor reaches the slice until its
record's credit comes back, the slice holds traffic, so the reads of 1 must form one run without a gap. In the
RTL they run from offset -6 to 3 in every slice. The check was added for a surviving mutant that drops the record
stage from the busy term, which leaves the flag low for the one cycle in which a lone record moves from the
pipeline into the output queue. It reads 0 at offset 0 in every slice and fails the run.

Four mutants change nothing that the top's ports can show. Each has proofs with SBY (ABC ``pdr``) in the context
that hides it, run by ``make mutant-proofs`` in about two minutes, in CI as well. The 1.1 tasks also
cover 1.2, which keeps the 1.1 slice, register core, stations and return stations.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - mutant
     - why no test can show it
     - proof
   * - end test of the table clear stuck at true for ``clear_done`` alone, in one slice (top)
     - the slice reports its clear done after the first address and returns its initial credits early, but it
       still clears all 128 addresses, and the spine waits for every slice's credits before it lets any access
       or descriptor through
     - ``clear_done``: behind a spine that sends nothing until an unmutated slice has returned its eighth
       credit, the mutated slice equals the slice as written at every output in every cycle, over any sequence
       of resets. Lemmas on each slice alone show that the slice holds no traffic and no access in that window,
       and that the clear and the credits are complete after it
   * - capture of ``cfg_we`` (top) or ``cfg_addr`` (slice) at the slice's pins inverted
     - the mutated pin register loads the field one cycle late and then through the access, and the spine holds
       every field from the request until its next access
     - ``cfg_capture``: the spine's register core and station hold the fields at the slice's pins from the
       request to the acknowledge, and the mutated slice equals the slice as written on a bus that does so
   * - bit 21 of ``out_rec`` cleared in cycles without ``out_valid`` (slice)
     - the return station takes ``out_rec`` only with ``out_valid``
     - ``out_record``: the mutated slice equals the slice as written where ``out_valid`` is high, and two
       return stations whose records differ only where ``out_valid`` is low stay equal
   * - load of ``out_rec`` in every cycle (slice)
     - as above
     - as above

The ``clear_done`` equivalence is an induction over the two slices (depth 4), which takes about 20 seconds for
each release. The tables, the update and record stages, the counters and the output queue are left out of the
pair: both slices share their outputs, and their inputs are compared. Every other register of the two slices is
compared in every cycle except the six that the mutation changes, which are ``clear_done``, the initial credit
count, the issue enable, the credit and busy pin registers and the window's credit count. These are compared
outside the window only. Inside it, each slice's values are given as a function of the reference clear, since
the mutant returns its credits at clear addresses 1 to 8. That the slice is idle in the window is taken from the
lemma tasks. It cannot be proved in the pair itself, because the stages left out of the pair are free there. The
pair starts from the all-zero state with the reset asserted, as every other proof here does, and the stages left
out are taken to start equal in both slices.

Each proof was also seen to fail: without the record mask, without the held fields, with eight credits claimed
as seven, with no credit allowed in the window, and, for the ``clear_done`` equivalence, with the window one cycle
short and with ``clear_done`` stuck at 0 as the mutant. With the short window the induction step fails, and a
search of 150 cycles from reset finds the busy flag high in the slice as written and low in the mutant in the
cycle after the last credit. With ``clear_done`` stuck the base case fails in cycle 3, and a search of the plain
pair finds the window's credit count at 8 against 0 when the window closes. These failing inputs were run by hand
on copies of the task and are not make targets.

The bench reads no signal inside the design, so the hold of ``out_rec`` between records, which the slice meets,
is not checked by any run. The two ``out_rec`` mutants and the ``cfg_addr`` one therefore stay survivors of the
slice configuration, and the ``clear_done`` and ``cfg_we`` ones of the top. The bars allow for them: in runs E7
and E8 the slice configuration caught 29 of 30 mutants and 18 of 20 in control logic, and the top 29 of 30 and
19 of 20 (1.1: 28 of 30 and 19 of 20 at the top).

Release 2.2
-----------

The bench patches of release 2.2 (``eco/release_2.2/error_seen_bench.patch`` and ``record_room_bench.patch``,
applied by ``make metal-sources`` after the 1.1 and 1.2 patches) follow the specification's ``ERROR_SEEN``, the
register map revision and the rule that register accesses do not wait for the release lanes. The model expects
``ID`` to read 0x4F435402 in every run and keeps ``ERROR_SEEN`` as it keeps ``DROP_SEEN``: set by each drop of the
four classes that set an error flag, fixed once the slice's drops have settled, and open after a clearing write
that raced such a drop. A read of ``SLICE_STATUS`` during which the model took a drop leaves that drop's bits
unchecked, since the read may have sampled the slice on either side of it. The 2.2 configuration lists one more
run than 2.1, ``register_port`` (seed 10), which runs ``error_seen``, a core reset and ``held_records`` one
after the other, since the sign-off command takes at most twelve runs. Each case can also be run alone by its own
name.

- ``error_seen``: over five rounds, drops of each class in five of the slices, where the four error
  classes set both bits and a malformed drop sets ``DROP_SEEN`` alone; ``SLOT_FLUSH`` of required messages behind
  and at the head, which set the domain's error flag (read back with ``DOMAIN_READ`` and in the next record) and
  neither bit; writes that must leave ``ERROR_SEEN`` set (bit [2] alone, bit [3] at 0 with every other bit at 1,
  other offsets, the top space) and clears by bit [3] alone, by bits [3:2] and by words with other bits set, one
  slice at a time; a clear of bit [3] while the slice drops a descriptor in every cycle, from one lane and from
  both; the register reset alone and in traffic, which leave both bits, and a clear cut off by it; the core reset
  alone and in traffic, which clears them; an access in the first cycle after each reset; and ``ID`` after
  power-on and after each reset.
- ``held_records``: both hosts hold ready low. Slice 4 gets two open heads (local domains 1 and 2, slots 60
  and 61, last packet missing) and then 40 single-packet heads of their own domains on alternating lanes, until
  the release lanes, its station and its output queue are full and the descriptor lanes stop. A watch times
  every access from the rise of ``reg_req`` to the rise of ``reg_ack`` and fails one that takes over 20
  ``reg_clk`` cycles: a ``DOMAIN_READ`` of another slice, reads of ``ID``, ``STATUS`` and ``DESC0_COUNT``, and on
  slice 4 a ``DOMAIN_READ``, a ``SLOT_READ``, a ``DOMAIN_INIT`` and the ``SLOT_FLUSH`` of the head on slot 60,
  each checked against the model. The ``SLOT_FLUSH`` of the head on slot 61 must then wait past the bound, the
  case that the specification leaves, and be acknowledged within 20 cycles once the hosts are ready. Every
  record, the flushed heads' included, is then checked as it leaves.

The same-cycle case is checked from the ports. A write of bits [3:2] is swept against a stream of four
out-of-window drops in one slice, so that the last drop falls in each core cycle from 12 before to 12 after the
register edge that takes the request, with trials near a core edge repeated as in the busy flag sweep. A drop sets
both bits in the same cycle and the write clears both in the same cycle, so after every trial they must read equal:
both clear up to some offset and both set from it on. A clear that wins over a drop leaves one bit clear and the
other set at that offset. In the RTL both bits read set from offset 0 on, in slices 2 and 5. The sweep also fails
the 1.1 fault in which the clear wins for ``DROP_SEEN``, by the bench's own check and not only by the RTL's
assertion.

The ``error_seen`` case was first run with the simulator on the patched copy and on a further copy with each of
its planted faults below, which must end in a ``BENCH FAIL`` of the bench's own and not in a crash or an
assertion alone (run X7). All runs passed, and each fault failed. The ``held_records`` case passed on the 2.2
sources (slice 4 took 29 of the 40 heads, the 23 timed accesses took at most 4 register cycles, and the second
flush was acknowledged 4 cycles after the hosts became ready) and failed on the same sources without
``record_room_rtl.patch``: "no reg_ack 20 register cycles after the request" at the ``DOMAIN_READ`` of slice 4
(run B1). Sign-off's ``bench`` passed all twelve runs of the top configuration on the 2.2 sources in 447 s. In the
slice's release run G10-so, ``bench``, ``gatesim``, ``coverage`` and ``mutants`` (96.7%, 90% in control logic)
passed, and each of the four planted faults below failed the ``register_port`` run. The faults name their files under
``build/metal/src``, so that the 2.2 sign-off configurations can plant them.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - fault in ``tests/cases/``
     - change
     - first failing check
   * - ``metal_error_seen_clear_wins.patch``
     - a clearing write wins over an error drop in the same cycle, with the flag's assertion taken out
     - the sweep in slice 2, offset 0
   * - ``metal_error_seen_malformed.patch``
     - a malformed drop sets ``ERROR_SEEN``
     - ``SLICE_STATUS`` after the first round
   * - ``metal_error_seen_register_reset.patch``
     - the register reset, taken into the core clock domain, clears the bit in every slice
     - ``SLICE_STATUS`` in the first cycle after the idle register reset
   * - ``metal_record_room_waits.patch``
     - every command and descriptor waits for room for a record, as in 2.1
     - the ``DOMAIN_READ`` of slice 4 with the records held

A variant of the last fault that clears the bit only on a slice clock edge fails the run too, but only at the
register reset in traffic, because an idle slice's clock is stopped. Built by hand in Verilator, the twelve runs
passed on the RTL in 12 to 14 s together, about 2 s of it in ``error_seen``, and the clear-wins fault failed there
as well. These were runs by hand on scratch copies.

Release 2.3
-----------

The bench patch of release 2.3 (``eco/release_2.3/merge_rate_bench.patch``, applied by ``make eco3-sources``
after the RTL patch) adds rate phases to the ``fairness`` run, after its merge cases, and brings the merge checks
to the 2.3 terms of the specification's *Completion merge*. No run is added, since the sign-off command takes at
most twelve. The phases are sustained workloads at two descriptors a cycle, and they stay out of the ``workload``
run so that its activity, which gives the sign-off's power and drop figures, is that of 2.2. In every phase both hosts are
ready and each lane offers a descriptor in every cycle, lane 0 to one slice and lane 1 to another. Every
descriptor is a whole message at its domain's head, so the slices form two records a cycle and the release lanes
must carry them at that rate. Lane 0 uses local domain 5 of a slice and lane 1 local domain 10. The phases, 3,000
cycles each, are:

- slice 0 on lane 0 against slices 1 and 2 in turn on lane 1 (domains 40, 81 and 82), then slice 2 against 5 and
  7, then slice 4 against 1 and 6;
- one slice on lane 0 against a random other slice on lane 1 in every cycle;
- both lanes on random different slices in every cycle;
- lane 0 sending messages of one to four packets of one domain, each message's packets in random order, against
  head messages to random other slices on lane 1. Here only the packet that completes a message forms a record.

Each window opens in the cycle after both lanes have transferred their first descriptor of the phase, because the
block may be asleep before it. A phase fails if ``desc0_ready`` or ``desc1_ready`` is low in any cycle of its
window, or if it takes fewer than two descriptors a cycle, and it prints its rate in a ``NOTE`` line. The figure
``desc_per_cycle`` of the ``workload`` run is measured as before, and a value below two now fails that run as well.
Every record is checked by the model and the scoreboard.

The merge checks keep their 1.2 form with the 2.3 terms. A lane is kept from a slice by the other lane only in a
cycle in which the other lane may hold a record of the slice and its host had ready low in the cycle before, and
lane 1 is still kept from a station that lane 0 may take in the same cycle. A record can wait behind an empty
port until the other lane has transferred every record that it held when the record was taken. The bench does
not see the take itself, so where the other lane transferred a record of the same slice before the record was
shown, an empty port up to the other lane's last transfer before it no longer bounds the take or counts as an
idle lane.

Run B3, the ``fairness`` run (seed 6) in the simulator: on the 2.2 RTL the first three phases read 1.504
descriptors a cycle, with ``desc0_ready`` low in 1,486 of 3,000 cycles, and the random-partner phase has it low
in 3 cycles, so the run fails. On the 2.3 RTL every phase reads 2.000 and all twelve runs pass. The 2.3 top
configuration plants three faults, each run on a patched copy of the 2.3 sources:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - fault
     - change
     - run that fails
   * - ``eco3_merge_lanes_apart.patch``
     - the merge's 2.2 rule, a lane never takes a slice that the other lane holds
     - ``fairness`` (seed 6), at its merge cases and its first rate phase
   * - ``eco3_order_ignored.patch``
     - the output queue moves a record to the port without waiting for the other lane's records
     - ``backpressure`` (seed 2), on record order
   * - ``eco3_ahead_stale.patch``
     - the count of records to wait for keeps the other lane's transfer in the grant cycle
     - ``fairness`` (seed 6), on records that never arrive within the drain's 20,000 cycles

Release 2.4
-----------

The bench patch of release 2.4 (``eco/release_2.4/merge_step_bench.patch``) adds the recovery cases at the end of
the ``merge_held`` run (seed 9), since the sign-off command takes no thirteenth run. Each case sends the stream of
the throughput case: lane 0 a whole message at the head of one domain of slice 0 in every cycle, lane 1 those of
slices 1 and 2 in turn, both lanes from the same cycle and with ``required`` clear. Cycle 0 is the one in which the
first two descriptors transfer, and the bench fails if they do not transfer together. One host then holds ready
low for an exact stretch, and the bench watches the 3,000 cycles after it. A case fails if either descriptor ready
is low before the hold, or later than ``RECOVERY_CYCLES`` (96) after its last cycle, or if a lane runs out of
descriptors. Every record is checked by the model and the scoreboard. Each case ends with the drain and lets the
block fall asleep, so that every case starts as the first does after the power-on clear. The cases are
``cmpl0_ready`` low in cycle 301 alone, and holds of each host for 1, 2, 3, 5, 8, 13, 21, 34 and 60 cycles from
cycles 300, 301, 302 and 303, 73 in all. Each prints its recovery, the cycles of low ready on each lane and the
rate after the recovery time in a ``NOTE`` line.

Run B4 ran the cases, one run for each held host, in the simulator. On the 2.3 RTL 35 of them fail: the single low
cycle, every hold of ``cmpl0_ready`` from an odd cycle and every hold of ``cmpl1_ready`` of two cycles or more from
an even cycle, each at 1.337 to 1.339 descriptors a cycle to the end of its window. A single low cycle of
``cmpl1_ready`` did not set the fault off from any start. On the 2.4 RTL all pass, the latest low ready falling 79
cycles after holds of 34 and 60 cycles (75 for ``cmpl1_ready`` from even cycles), so the stated 96 leaves 17 cycles.
A wider sweep in scratch runs, whose logs were not kept, took holds of 1 to 64 cycles and of 80 to 2,000 from
cycles 300 to 307 on both hosts. There the recovery grew by about three cycles for each held cycle and stopped at
79 from holds of 23 cycles on, because the slices' queues are then full.

The merge checks take the 2.4 *may take* term. The bench cannot see from the ports whether a lane is in step, so it
takes rule 5 as the bound: the other lane keeps lane L from slice C in a cycle t in which it may hold a record of C
and either host had ready low in some cycle from t - 4 to t - 1. This excuses more than the 2.3 checks did. With
both hosts always ready nothing changes, but under toggling or random ready a lane is now excused in the second to
fourth cycles after the other host's ready low and in the first to fourth after its own host's. With one host
ready every other cycle, the other lane's takes are never judged for a slice that the toggling lane may hold. The
2.4 top configuration plants four faults on patched copies of the 2.4 sources: the three of 2.3 and
``eco4_step_ready_only.patch``, the 2.3 term, which must fail the ``merge_held`` run. All twelve runs take 17.9 s
together in the simulator, 9.0 s of them in ``merge_held``.

What is not covered
-------------------

The bench checks the busy flag of ``SLICE_STATUS`` only around a single message in each slice, and the busy bits
of ``STATUS`` not at all. It does not check whether the clocks actually stop (it sees only that the descriptor
lanes drop ready), scan, or timing. It puts one message on two slots only in the ``flush_behind_window`` sequence, and
never sends an offset near 2^32, where the end of a message would not fit in 32 bits. A ``SLOT_FLUSH`` or
``DOMAIN_INIT`` against traffic of its own domain, whose outcome depends on when it runs, is not sent. Counter wrap
at 2^32 is not reached. In the 1.0 and 1.1 benches, merge fairness is checked only with one release lane ready and
every slice backlogged, and with both lanes ready in 1.1 under the old pass count. Records with ``WINDOW`` below 64 are predicted by the model but have only been run with the
default of 64. The fill of each slice checks the records that follow, not how many descriptors the slice holds,
because the specification does not give its queue depths. Register accesses against held records are timed in
one slice, with one pattern of traffic and the lanes full, and only in the 2.2 bench. The bound of 20
``reg_clk`` cycles is the bench's reading of "about ten", and no other run times an access. A flush that waits
behind two or more earlier flushes' records is not sent. The rate phases run only with both hosts
always ready, and the rule that no record then waits behind a port is seen only through descriptor ready, since
the ports do not show the merge. Their random phases run once, at the fairness run's seed; on the 2.2 RTL the
random-pairs and packet phases passed at that seed, so only the directed phases and the random-partner phase are
known to catch the 2.2 merge. They send no drops, commands or resets. The 2.3 and 2.4 merge checks excuse an empty
port up to the other lane's last transfer wherever that lane transferred a record of the same slice before, which
is looser than the specification's rule where the take came after that transfer. The 2.4 recovery cases run the one traffic
pattern of the throughput case and hold one host at a time. Holds of both hosts at once, holds under other traffic
and the recovery of the merge alone, which only the proof covers, are not run in the bench. The bench cannot
see whether a lane is in step, so a merge that refuses a slice held by a lane in step within four cycles of a low
ready is caught by the proof alone. The pass check compares with seven a count that runs on across cycles in which
the other lane may keep the lane from the slice, where the specification allows 13, so a correct merge could in
principle fail it; no run has done so.
