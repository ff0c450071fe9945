Tolima-OCT interface
====================

Tolima-OCT sits between the receive parsers and the host queue engine of the NIC. The parsers hand it one header
descriptor for every packet, in any order within a message, and the tracker hands the queue engine one release
record whenever the oldest open message of an ordering domain, and possibly a run of messages behind it, may be
delivered. Payload never passes through the block. This document describes everything that is visible at the
ports and registers of ``oct_top``, and is meant to be complete enough to write a testbench from.

Ports
-----

Every lane is valid/ready on the rising edge of ``core_clk``. A transfer happens on an edge where valid and ready
are both high. Once valid is raised it stays high, with its data unchanged, until the transfer. Ready may rise and
fall at any time and does not wait for valid.

=================== ===== ======= ==========================================================================
port                dir   width   description
=================== ===== ======= ==========================================================================
``core_clk``        in    1       core clock, 943 ps in releases 1.0 to 1.2, 833 ps from release 2.0
``core_rst_n``      in    1       core reset, active low, asynchronous assertion
``desc0_valid``     in    1       descriptor lane 0 valid
``desc0_data``      in    128     descriptor lane 0 data
``desc0_ready``     out   1       descriptor lane 0 ready
``desc1_valid``     in    1       descriptor lane 1 valid
``desc1_data``      in    128     descriptor lane 1 data
``desc1_ready``     out   1       descriptor lane 1 ready
``cmpl0_valid``     out   1       release lane 0 valid
``cmpl0_data``      out   96      release lane 0 record
``cmpl0_ready``     in    1       release lane 0 ready
``cmpl1_valid``     out   1       release lane 1 valid
``cmpl1_data``      out   96      release lane 1 record
``cmpl1_ready``     in    1       release lane 1 ready
``reg_clk``         in    1       register clock, 100 MHz, asynchronous to ``core_clk``
``reg_rst_n``       in    1       register reset, active low, asynchronous assertion
``reg_req``         in    1       register request
``reg_we``          in    1       write when high, read when low
``reg_addr``        in    12      word address
``reg_wdata``       in    32      write data
``reg_ack``         out   1       register acknowledge
``reg_rdata``       out   32      read data, valid while ``reg_ack`` is high
``scan_en``         in    1       scan shift enable, low in functional operation
``scan_in``         in    36      scan chain inputs
``scan_out``        out   36      scan chain outputs
=================== ===== ======= ==========================================================================

The descriptor lanes, the clock and the scan ports are on the south edge of the die. The release lanes and the
register port are on the north edge.

Port timing
-----------

The block comes in two speed grades with the same ports, pins and function: releases 1.0 to 1.2 for a core clock
of 943 ps (1.06 GHz), and releases 2.0 to 2.4 for 833 ps (1.2 GHz). Each budget below is the share of the period that the
chip may use outside the block, counted from the mean clock arrival at the block's own port registers on the
rising edge of the port's clock. An input budget is how late after that edge an input may arrive, and an output
budget how much of the period before the next edge the chip needs after an output. Every top port also has a minimum
delay of 0 ps against the same reference. The block therefore meets hold for inputs that change no earlier than
that arrival, and promises no more for its outputs. Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 10 20

   * - ports
     - clock
     - 1.x, 943 ps: input / output (ps)
     - 2.0, 833 ps: input / output (ps)
     - output load (fF)
     - shift mode, both grades (ps)
   * - ``desc*_valid``, ``desc*_data``, ``desc*_ready``
     - ``core_clk``
     - 380 / 380
     - 336 / 336
     - 4
     - 4,000
   * - ``cmpl*_valid``, ``cmpl*_data``, ``cmpl*_ready``
     - ``core_clk``
     - 470 / 470
     - 426 / 426
     - 10
     - 4,000
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 5,000 / 5,000
     - 5,000 / 5,000
     - 4
     - 5,000
   * - ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``core_clk``
     - 380 / 380
     - 336 / 336
     - 4
     - 4,000
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``reg_clk``
     - 5,000 / 5,000
     - 5,000 / 5,000
     - 4
     - 4,000
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - at most 943 from the pin
     - at most 833 from the pin
     -
     - as in functional mode

``reg_clk`` is 10 ns in both grades, and shift mode runs every clock at 10 ns with ``scan_en`` high. In functional
mode ``scan_en`` is held low and the scan data ports keep only their hold checks. The resets are asserted
asynchronously, so they have no hold check. The completion budget is the descriptor budget plus 90 ps of wire
across the chip, which does not scale with the clock, so a chip floorplan built for 1.x keeps its route to the
queue engine with a 2.0 block.

Descriptor
----------

Fields are listed from bit 0 upwards.

========== ======== ============================================================================
bits       field    meaning
========== ======== ============================================================================
8:0        domain   ordering domain, 0 to 511
15:9       slot     message slot, 0 to 127, chosen by the sender for the whole message
31:16      seq      message sequence number within the domain, modulo 2^16
63:32      offset   byte offset of this packet in the message
79:64      length   bytes in this packet, 1 or more
80         last     this packet ends the message
81         required the message must be delivered (see Flushing a message)
105:82     cookie   sender's tag, returned in the release record
127:106    reserved must be zero
========== ======== ============================================================================

Domain ``d`` is served by slice ``d % 8``. Slot numbers are private to a slice, so slot 9 of domain 3 and slot 9
of domain 4 are different contexts, while slot 9 of domain 3 and slot 9 of domain 11 are one context.

Release record
--------------

========== ========== ==============================================================================
bits       field      meaning
========== ========== ==============================================================================
8:0        domain     ordering domain
24:9       first_seq  sequence number of the first message released
31:25      count      number of consecutive messages released, 1 to ``WINDOW``
38:32      slot       slot of the first message
70:39      bytes      the end of the first message modulo 2^32, or 0 for a flushed message whose last
                      packet never arrived
94:71      cookie     cookie of the first message
95         error      the domain saw a drop or a flushed required message since its previous record
========== ========== ==============================================================================

A record releases messages ``first_seq`` to ``first_seq + count - 1`` of its domain. The slot, bytes and cookie
fields describe the first of them only. The queue engine keeps the slot and cookie of the others from the
descriptors it has seen.

Messages
--------

A message is named by its domain, slot and sequence number. The first of its packets to arrive, in whatever order,
opens the slot's context. A packet with ``last`` set fixes the message's end as its offset plus its length. The
message is done when the sum of the lengths of its accepted packets equals its end, and at that moment its slot is
free again.

Each domain has a release position ``next_seq`` and a window of ``WINDOW`` positions starting there. Message
``next_seq + i`` occupies position ``i``. The window moves only when the message at position 0 is done: the record
then releases it together with every done message directly behind it, and ``next_seq`` advances by the record's
count. A message is released only when it and every earlier message in its domain are done, so records of one
domain come out in sequence order without gaps or overlaps. ``WINDOW`` is 64 in this build; the register
``WINDOW`` reads it.

Example, with ``next_seq`` = 5 in domain 3:

#. Message 6 arrives whole in one packet (``last`` set, offset 0). It is done, and position 1 is marked.
#. The first packet of message 5 arrives (offset 0, length 100). The context of its slot is opened.
#. The last packet of message 5 arrives (offset 100, length 28, ``last``). Message 5 is done at position 0. The
   record is domain 3, ``first_seq`` 5, ``count`` 2, with the slot, 128 bytes and cookie of message 5.
   ``next_seq`` becomes 7.

``required`` does not change the release order. Every message waits for every earlier one, which meets the rule
that a message is released only after each earlier required message, and it keeps every record to a single run.
The flag decides what happens when software flushes the message.

Drops
-----

A descriptor is dropped if any of the conditions below holds. They are tested in this order, and the first that
holds is counted in its own counter. A dropped descriptor changes no context, done position or open count. All but
the first set the error flag of the descriptor's own domain, also for a tag mismatch whose slot belongs to another
domain. The flag is reported in the domain's next record and then cleared. A record carries the flag as it stands
after the operation that forms it.

================ =================================================================================== =========
class            condition                                                                           error
================ =================================================================================== =========
malformed        a reserved bit is set, or ``length`` is zero                                        no
tag mismatch     the slot is open for another domain or another sequence number                      yes
out of window    the message's position ``seq - next_seq`` (modulo 2^16) is ``WINDOW`` or more        yes
duplicate        the packet would open a message whose position is already done                      yes
overrun          the bytes counted so far plus the packet's length would pass the message's end.     yes
                 For a packet that fixes the end, the end is its own offset plus length
================ =================================================================================== =========

The window test applies to every packet, not only to the one that opens a message. An open message always lies
inside the window, because the window never moves past a message that is not done, so the test only catches a
message that the sender has put on two slots. The duplicate test catches a repeated packet of a message that is
done but waits behind an earlier one, and the window test a repeat after release.

The tracker counts bytes and does not track which ranges it has seen, so a repeated packet of a message that is
still open is counted again unless it passes the end. After the end is known, such a repeat can complete the
message with bytes missing. Before the end is known, it can leave the count where it never meets the end, and the
message then stalls until software flushes it. Senders therefore repeat a packet only after its message has been
released, or flush the message first. Apart from such a repeat, a message whose packets have each been accepted
once is released as soon as every earlier message of its domain is done.

The cookie and the required flag of a message are those of the packet that opened its context.

A packet with ``last`` set for a message whose end is already known is counted like any other packet, and its own
end is ignored. The end is the packet's offset plus its length in full, so a message may end past 2^32, and the
overrun and done tests compare the byte count with it in full. Before the end is known the count wraps at 2^32.
``SLOT_READ`` and the record's ``bytes`` give the end and the count modulo 2^32.

Flushing a message
------------------

``SLOT_FLUSH`` frees a slot whose message will not complete. The message's position is then marked done, so that
later messages are not held behind it. If the message was required, the domain's error flag is also set. If the
flushed message is at position 0, the flush releases the run at once, and the record carries the flushed
message's slot and cookie, with ``bytes`` set to its end (0 if its last packet never arrived).

A message that the sender put on two slots can leave a context open whose position the window has already passed.
Flushing such a context frees the slot, lowers the open count and sets the error flag if the message was required,
but marks no position and releases nothing, because its position now belongs to another message.

Ordering where requests meet
----------------------------

=============================================== ================================================================
case                                            outcome
=============================================== ================================================================
packets of one message back to back on a lane   processed in lane order, with no bubble between them
packets of one domain on both lanes, same cycle both are transferred in that cycle. The slice processes them
                                                one after the other, in either order, each whole.
two lanes to one slice                          the slice takes one descriptor a cycle from the two lanes, by
                                                round robin. Each lane holds two descriptors, and its ready is
                                                low while both places are full.
two lanes to different slices                   both accepted in the same cycle
descriptors on the two lanes in different       each lane keeps its own order, and the order between the lanes
cycles                                          is free
a command against traffic of its domain or slot the command is processed whole between two descriptors. Which
                                                descriptors in flight come before it is free. Software that
                                                needs a fixed outcome stops the domain's traffic first.
two records of one domain                       leave in release order, across both lanes (see below)
register accesses                               one at a time, in order
a drop and a clearing write to ``SLICE_STATUS`` each bit that the drop sets reads set afterwards, ``DROP_SEEN``
in the same slice cycle                         for every drop and ``ERROR_SEEN`` for a drop that sets an error
                                                flag. The drop wins, because the write clears only what
                                                software has already seen.
=============================================== ================================================================

Cross-lane order rule. A record is offered on either release lane only after every earlier record of its domain
has been transferred. Records of different domains carry no order between them, so the queue engine may take the
two lanes independently, but from release 2.3 it must not make ready on one lane wait for a record on the other
(see below). The completion merge below keeps this rule and spreads the slices' records over both lanes.

Completion merge
~~~~~~~~~~~~~~~~

Each slice's return station holds up to eight of the slice's records in order. In each cycle the merge may move
one record from a station into each release lane, never from one station into both. A lane holds up to three
records, the one at its port and two in its queue behind it, and transfers them in the order it took them. A
lane *takes* a record in the cycle in which the merge grants it the record's station. The record enters the
lane's queue in the next cycle and, in an empty lane, is valid at the port one cycle after that.

Either lane may take records of any slice, so a slice that forms a record in every cycle can use both lanes. To
keep a slice's records in order, a record that a lane takes while the other lane holds records of the same slice
waits in the lane's queue until the other lane has transferred every record that it held at the start of that
cycle, whatever their slices. Only then does it move to the port, and the lane's later records wait behind it.
A record at a port therefore never has to wait, and its valid stays high until the transfer. For example, lane 0
takes a record of slice 2 in cycle 10 and lane 1 the next one of slice 2 in cycle 11. Lane 0 holds one record
at the start of cycle 11, so lane 1's record waits for one transfer on lane 0. With both hosts ready, lane 0
transfers its record in cycle 12, lane 1's record moves to its port in the same edge and is transferred in
cycle 13, one cycle after the first, as in an empty lane.

The merge's rules use these terms, each for one cycle:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - term
     - meaning
   * - waits
     - A record of slice C waits while C's station holds it and no lane has taken it.
   * - holds
     - A lane holds a record from the cycle after it took it up to the cycle in which the host transfers it.
   * - space
     - A lane has space while at most one of its records is in its queue behind the port, counting a record
       that it took in the cycle before. Host ready never reaches the merge.
   * - in step
     - A lane is in step while its host had ready high in the cycle before, its queue holds no record but the
       one that it took in the cycle before, and that one is held back behind its port for no record of the
       other lane but the one at the other lane's port.
   * - may take
     - Lane 0 may take a record of C unless lane 1 holds records of C and lane 1 is not in step. Lane 1 may
       take one on the same terms with the lanes swapped, and not in a cycle in which lane 0 takes one.
   * - could take
     - Lane L could take C when a record of C waits, L has space, and L may take C.
   * - pass
     - Lane L passes over C when it takes a record of another slice in a cycle in which it could take C. The
       passes of L over C are counted from the last cycle in which either lane took a record of C.

The merge meets five rules, for any pattern of host ready on either lane:

1. Order. The records of a slice are transferred in the order in which they entered its station, across both
   lanes.
2. Conservation. Every record that enters a station is transferred exactly once, on one lane.
3. Work conservation. In every cycle in which a lane could take a record of some slice, it takes one.
4. Pass bound. A lane passes over a slice at most 13 times before a record of the slice is taken, and at most
   seven times in a stretch of cycles in which it may take the slice throughout. The specification's bound is
   16.
5. Rate. In every cycle that follows four cycles in which both hosts held ready high, both lanes are in step,
   so each has space, and the lanes take records of two slices if records of two or more slices wait. This
   holds after any pattern of host ready before those four cycles.

The rate rule rests on the "in step" term. A lane in step holds at most the record at its port and the one that
it took in the cycle before. While both hosts stay ready, it transfers the first in this cycle, and the second
moves to its port at the same edge, since the one record of the other lane that it may wait for is at that
lane's port, and it is transferred in the next cycle. A record that the other lane takes of one of its slices
therefore has nothing left to wait for by the edge at which it would move to its own port, and moves there as in
an empty lane, two cycles after its take. A record that is held back longer puts its lane out of step, and the
other lane then takes no record of a slice that it holds. A new record thus waits only for records that reach
their ports in time, and every chain of waits ends at a record at a port, which never waits. The four cycles
after which both lanes are in step again come from the merge proof, which shows rule 5 for every pattern of
host ready and every order in which the slices form records. A bound of two cycles is broken, and three was not
proved.

The "may take" term also keeps a host that holds ready low from stopping the other lane. From the second cycle of
a hold of lane 1's host on, lane 0 takes no record of a slice that lane 1 holds, so no record that it takes after
the first cycle of the hold waits behind lane 1. A record of such a slice that lane 0 took in the first cycle of
the hold or in the cycle before it can still wait for a record that the hold keeps on lane 1, and lane 0 then
stops behind it until lane 1's host is ready again. This holds where lane 0's own host had ready high before the
hold. If it had ready low in the cycles just before, lane 1's records can be late already, and a record that
lane 0 took earlier can wait for the held lane in the same way. The queue engine must therefore never hold one
lane's ready low until a record arrives on the other lane, since that record can wait for the held lane.

The bound comes from the round robin. Each lane has a pointer, takes the first station at or after it that it
could take, and then moves the pointer to the station after the one it took. While lane L may take C, a record of
C keeps waiting until a lane takes it, so L can take C until then. A cycle in which L has no space is no pass.
Each pass moves L's pointer past the station taken but never past C, so after at most seven passes the pointer is
at C. For example, with L's pointer at station 3 and a record of slice 2 that L could take, L can take at most
stations 3, 4, 5, 6, 7, 0 and 1 before it comes to 2. The "may take" term breaks such a stretch only while the
other lane holds records of C, all of them taken before the count began, and then L's pointer can pass C. The
other lane holds at most three records and transfers those old ones first. A pass in a cycle in which it holds
records of C needs it to be in step, so its host was ready in the cycle before, and in that cycle the other lane
either transferred one of its old records, which happens at most three times, or its port was empty. Its port is
empty only while its oldest record waits for records that L took before it. L holds at most three records, those
old ones leave first, and each take needs a free place, so L takes at most three records while any of them is
left. Once the other lane holds no record of C, L may take C in every cycle and passes over it at most seven more
times. That gives at most 3 + 3 + 7 = 13 passes. In release 2.3 the merge proof's search finds eight on each lane,
and in 2.4 seven, with no eighth within 16 cycles of reset. A proof of the bound by the proof tools has not
finished for either. A lane transfers its records in the order it took them, so the count is also one of the
lane's own transfers, whatever the host's ready does.

These are the rules of release 2.4. Release 2.3 has no "in step" term: there lane 0 may take a record of C
unless lane 1 holds records of C and lane 1's host had ready low in the cycle before. It meets rules 1 to 4 and
rule 5 while both hosts have held ready high since reset, but after a host has held ready low its lanes can stay
out of step with both hosts ready, each with an empty port in one cycle of three. Releases 1.0 and 1.2 to 2.2
let a lane take a record of C only while the other lane holds none of C's records, and no record waits in a
queue. They meet rules 1 to 4, with a bound of seven passes, but not rule 5, since a slice whose records one lane
holds can be served only by that lane.
Release 1.1 added pass counts, urgency and bars to that merge, and it meets the order rule and conservation only.
The integration notes give what each release loses.

Throughput
----------

While both hosts hold ready high, the block accepts two descriptors in every cycle when they go to different
slices, and one descriptor per slice per cycle, with no bubble between back-to-back descriptors of one domain,
whatever records the slices form. Each slice forms at most one record per cycle, and the release lanes carry the
records at the rate at which they are formed, up to two a cycle, one slice's records on both lanes in turn where
it forms one in every cycle (rule 5 of *Completion merge*).

After a host has held ready low, the release lanes are back at that rate four cycles after both hosts are ready
again (rule 5). The records that the hold left in the return stations and in the slices' queues then drain only in
cycles in which the slices form fewer records than the lanes carry, so a descriptor lane that sends to one slice in
every cycle sees ready low now and then until that slice's queues are below their limits. In the throughput case
of one slice that takes a descriptor in every cycle on lane 0, beside two slices that take one every other cycle
in turn on lane 1, both descriptor lanes are ready in every cycle from 96 cycles after both hosts are ready again.

Both paragraphs hold from release 2.4. Release 2.3 meets the first only while both hosts have held ready high
since reset. After a hold its lanes can stay out of step, and in the throughput case the block then accepts 1.33
descriptors a cycle for good.

Latency
-------

A descriptor that completes the message at position 0 of its domain produces its record at the top output 12
cycles after it was accepted, counted from the edge that transfers the descriptor to the edge at which the record
is first valid, when no other traffic contends for its slice or its lane. When the block has been idle long enough
for its clocks to stop, the first descriptor waits two more cycles for ready, so 14. The specification's bound is
16 cycles.

Clocks and idle
---------------

When no descriptor, record, credit or register access is in flight, the block stops the clocks of its slices and
spine. Once no record is valid on either release lane and no register access is open, it does so within 64
cycles of the later of the last transfer on any port, the fall of ``reg_ack`` and the end of a core reset's
clear, and it drops ``desc0_ready`` and ``desc1_ready`` first. While the spine is stopped, ``desc0_ready`` and
``desc1_ready`` are low. A descriptor offered in that state wakes the block and is accepted after two cycles. No
transfer is lost by this, and the release lanes keep their records valid across it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - what it clears
     - ports while it acts
   * - ``core_rst_n``
     - 16 cycles of ``core_clk``
     - every context, domain, queue, record in flight, counter and command register, then the clear of 128
       contexts and 64 domains in each slice
     - ``desc*_ready`` and ``cmpl*_valid`` low from assertion until the clear ends. Register accesses wait.
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - the register clock side of the register port: the request in flight and its acknowledge
     - ``reg_ack`` low from assertion until the reset is released

Both resets are asserted asynchronously and released through a synchronizer in their own clock domain. Each
clock must run for the minimum length while its reset is low. From the moment a reset is asserted, every ready,
valid and acknowledge that its domain drives is low, so no port accepts a transfer while the logic behind it is in
reset.

Core reset alone. All descriptors and records in flight are lost, every context and domain is cleared to free,
``next_seq`` = 0, no done position, no error, and every counter to zero. After the release each slice clears its
tables, one address a cycle. ``desc0_ready`` and ``desc1_ready`` rise once every slice has finished, within 200
cycles of the release. A register access whose request is held during the reset or the clear is performed after
the clear, on the cleared state. An access that was running when the reset came is performed again from the start
once the clear ends, since ``reg_req`` is still high.

Register reset alone. The host drops ``reg_req`` while it asserts ``reg_rst_n``. ``reg_ack`` drops at once and
the register clock side forgets the request. An access that
had already reached the core side is completed there: a write takes effect and read data is discarded. An access
that had not yet reached it is never performed. Software therefore treats a write cut off by a register reset as
done or not done. A new request, even in the first ``reg_clk`` cycle after the release, waits until the core side
has finished the old one, and is then performed normally. A late acknowledge of the old access never answers it.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The host
then drops ``reg_req``, and ``reg_ack`` falls after it. A new request may be raised once ``reg_ack`` is low. An
access takes about ten ``reg_clk`` cycles, more while the core is in its clear. Reads of unmapped addresses return
zero and writes to them are ignored, and both are acknowledged. ``reg_clk`` may stop while no access is open
(``reg_req`` and ``reg_ack`` low).

An access does not wait for the release lanes, whatever the hosts' ready, with one exception. Each slice has an
output queue of eight places for its records, which fills while the hosts hold ready low, and its traffic alone
never takes the last two places. ``DOMAIN_INIT``, ``DOMAIN_READ`` and ``SLOT_READ`` form no record and need no
place, and a ``SLOT_FLUSH`` needs one for the record that it may form. A ``SLOT_FLUSH`` therefore waits for the
hosts only when records of earlier flushes of its slice, which the hosts have not yet taken, and the slice's
traffic fill seven places. It is then acknowledged once the hosts take a record from that slice, and every
access behind it waits as well. This holds from release 2.2. In
releases 1.0 to 2.1 every command waits until its slice has a free place for a record from each operation in
flight, so a command to a slice whose records the hosts hold back, and every access behind it, waits until the
hosts take records.

Addresses are word addresses. ``reg_addr[11]`` = 0 selects the top registers. ``reg_addr[11]`` = 1 selects slice
``reg_addr[10:8]``, and ``reg_addr[7:0]`` is the register within it.

Top registers
~~~~~~~~~~~~~

=========== ================ ====== ===========================================================================
address     name             access content
=========== ================ ====== ===========================================================================
0x000       ``ID``           RO     [31:8] 0x4F4354, [7:0] revision of the register map (see below)
0x001       ``STATUS``       RO     [0] every slice has finished its clear, [15:8] busy flag of each slice
0x002       ``WINDOW``       RO     [6:0] messages per domain window
0x004       ``DESC0_COUNT``  RO     descriptors accepted on lane 0, modulo 2^32
0x005       ``DESC1_COUNT``  RO     descriptors accepted on lane 1
0x006       ``CMPL0_COUNT``  RO     records transferred on lane 0
0x007       ``CMPL1_COUNT``  RO     records transferred on lane 1
=========== ================ ====== ===========================================================================

Slice registers
~~~~~~~~~~~~~~~

Offsets within a slice's space. Domains in commands are given by their local number ``domain / 8`` in the slice
``domain % 8``.

=========== ======================= ====== =================================================================
offset      name                    access content
=========== ======================= ====== =================================================================
0x00        ``SLICE_STATUS``        RO/W1C [0] the clear has finished, [1] the slice holds traffic, a
                                           command or an outstanding credit (the read itself is not counted),
                                           [2] ``DROP_SEEN``, the slice has dropped a descriptor since the
                                           bit was last cleared, [3] ``ERROR_SEEN``, a drop has set the
                                           error flag of one of the slice's domains since the bit was last
                                           cleared, [31:4] zero (see below)
0x01        ``CMD_ARG``             RW     [15:0] start sequence for ``DOMAIN_INIT``
0x02        ``CMD``                 RW     [1:0] opcode, [13:8] local domain, [22:16] slot. A write runs
                                           the command, reads return the last word written
0x03        ``CMD_STATUS``          RO     [1:0] 0 done, 1 refused, 2 no match
0x04        ``RESULT0``             RO     command result, see below
0x05        ``RESULT1``             RO
0x06        ``RESULT2``             RO
0x07        ``RESULT3``             RO
0x08        ``ACCEPTED``            RO     descriptors taken by the slice, dropped ones included
0x09        ``RELEASED``            RO     records formed by the slice
0x0A        ``DROP_MALFORMED``      RO     descriptors dropped as malformed
0x0B        ``DROP_TAG_MISMATCH``   RO     descriptors dropped as tag mismatch
0x0C        ``DROP_OUT_OF_WINDOW``  RO     descriptors dropped as out of window
0x0D        ``DROP_DUPLICATE``      RO     descriptors dropped as duplicate
0x0E        ``DROP_OVERRUN``        RO     descriptors dropped as overrun
=========== ======================= ====== =================================================================

Writes to read-only registers are ignored. Counters are 32 bits, wrap, and are cleared only by the core reset,
which also clears ``CMD_ARG``, ``CMD``, ``CMD_STATUS`` and the results. ``CMD_ARG`` keeps bits [15:0] and reads
zero above them. ``CMD`` keeps the whole word written.

``DROP_SEEN`` lets software poll one word per slice instead of its five drop counters. It is set in the cycle in
which the slice drops a descriptor of any class, that is, whenever one of ``DROP_MALFORMED`` to ``DROP_OVERRUN``
counts.

``ERROR_SEEN`` shows that traffic has set the error flag of one of the slice's domains. A domain reports its flag
only in its next record, so without this bit the error of a domain whose next message never arrives would stay
hidden. The bit is set in the cycle in which one of ``DROP_TAG_MISMATCH``, ``DROP_OUT_OF_WINDOW``,
``DROP_DUPLICATE`` and ``DROP_OVERRUN`` counts, which is the cycle in which that drop also sets ``DROP_SEEN``. A
malformed drop does not set it, because it sets no error flag. Neither does ``SLOT_FLUSH`` of a required message,
which sets the domain's error flag on a command that software has issued itself.

A write to ``SLICE_STATUS`` clears each of bits [2] and [3] whose bit in the write data is 1, both in the same
cycle, so software can clear ``DROP_SEEN`` or ``ERROR_SEEN`` alone or both together. The other bits of the write
are ignored and bits [1:0] stay read-only. A drop in the same cycle as the clearing write leaves its bits set, so
a drop is never lost between a read and the clear that follows it. The core reset clears both bits and the
register reset does not.

Commands
~~~~~~~~

A write to ``CMD`` runs one command in the slice's pipeline. The register access is acknowledged after the command
has been processed, so ``CMD_STATUS`` and the results may be read straight away. Results of an earlier command stay
until the next one. Result words that a command does not define read zero, so ``DOMAIN_INIT`` and ``SLOT_FLUSH``
leave all four at zero.

====== ================= ================================ ===================================================
opcode command           effect                           result
====== ================= ================================ ===================================================
0      ``DOMAIN_INIT``   if the domain has no open        status 0. If messages are open, status 1 (refused)
                         message, ``next_seq`` =          and nothing changes
                         ``CMD_ARG[15:0]``, no done
                         position and no error
1      ``DOMAIN_READ``   none                             ``RESULT0`` [15:0] ``next_seq``, [23:16] open
                                                          messages, [24] error flag. ``RESULT1`` done
                                                          positions 31 to 0, ``RESULT2`` 63 to 32
2      ``SLOT_READ``     none                             ``RESULT0`` [0] open, [1] required, [2] end known,
                                                          [13:8] local domain, [31:16] seq. ``RESULT1``
                                                          bytes received. ``RESULT2`` end (0 until a last
                                                          packet fixes it). ``RESULT3`` [23:0]
                                                          cookie. Fields other than [0] are those of the last
                                                          message of the slot when it is not open
3      ``SLOT_FLUSH``    if the slot is open for the      status 0, or status 2 (no match) and nothing
                         given domain, see Flushing a     changes
                         message
====== ================= ================================ ===================================================

``DOMAIN_INIT`` discards done positions that wait behind a missing message, without a record or an error, so
software reads the domain with ``DOMAIN_READ`` first when it needs them. It is refused while the domain has open
messages, because an old context would otherwise complete
against the new window and mark a position that belongs to another message. Software flushes or completes the open
slots first.

Register map by release
~~~~~~~~~~~~~~~~~~~~~~~

The ports and pins are the same in every release. The register map has grown twice, and ``ID`` [7:0] gives its
revision, so software that reads revision 0x02 knows that ``ERROR_SEEN`` is there. A bit that a release lacks
reads zero, and a write to it is ignored.

============== ============ ===================== ======================
release        ``ID``       ``DROP_SEEN`` [2]     ``ERROR_SEEN`` [3]
============== ============ ===================== ======================
1.0            0x4F435401   reads zero            reads zero
1.1 to 2.1     0x4F435401   as described above    reads zero
2.2 to 2.4     0x4F435402   as described above    as described above
============== ============ ===================== ======================
