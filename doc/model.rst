Protocol models
===============

Release order is the main job of the tracker, so we model-checked it in Murphi before writing the slice pipeline.
There are two models. The message model, ``model/oct_messages.m``, runs descriptors, commands and release records
against one slice at the smallest size where requests collide, and treats every descriptor as processed whole.
The pipeline model, ``model/oct_pipeline.m``, runs the slice pipeline cycle by cycle with its three tables and
bypass registers, and compares every operation with an atomic tracker held in the same state. Both are checked
with Rumur.

``make model`` generates, compiles and runs both models into ``build/model/`` and fails if either finds an error
or cannot run. ``make model-faults`` applies each planted fault in ``tests/cases/model_*.patch`` to a copy of the
models and fails unless every faulty copy reports an error. Neither target is part of CI. Rumur comes from the
Debian package ``rumur``. Its C output is compiled with ``-O2 -mcx16`` and runs on two threads.

Message model
-------------

The model holds one slice with the tracker state of the specification (Tolima-OCT interface, sections Messages,
Drops and Flushing a message), a sender and the queue engine.

=============================== =====================================================================================
item                            size in the model
=============================== =====================================================================================
domains, slots                  2 and 2
window                          2 positions
messages                        2 in domain 0, 1 in domain 1, each of two packets
packets                         (offset 0, length 1) and (offset 1, length 1, last) in domain 0, (0, 2) and (2, 1,
                                last) in domain 1
required                        the head of domain 0 is not required, the other two are
slot choice                     every assignment of slots to messages, with message 0 on slot 0 by symmetry
sequence numbers                modulo 8, so a ``DOMAIN_INIT`` to 7 wraps inside the window
repeats                         2 repeats in a run, each of any packet already counted, at any time
commands                        ``SLOT_FLUSH`` of any domain and slot at any time, one ``DOMAIN_INIT`` to 0 or 7
malformed descriptors           any number, each dropped without a change of state
=============================== =====================================================================================

Packets arrive in any order. A packet that was dropped may arrive again without counting as a repeat, which stands
for the sender's retransmission. An accepted ``DOMAIN_INIT`` starts the domain's messages again from the new start
sequence.

The queue engine checks every record as it leaves. A record must start at the next sequence number of its domain,
release only messages that are done or flushed and never released before, and carry the slot, cookie, byte count
and error flag of its first message. The sender states the outcome it relies on for each packet. A packet of a
released message is dropped as out of window, a packet of a done message that waits behind an earlier one is
dropped as duplicate, and the first arrival of a packet of an open message, or of a message whose slot is free,
is accepted. A packet of another message on the same slot may be dropped as tag mismatch instead.

Invariants over every reachable state:

* ownership: an open context holds exactly one message in progress, and every message in progress holds its slot
* data: the context counts exactly the bytes accepted for its message, knows the end once the last packet is
  accepted, and stays below that end while open
* done window: a position is done exactly when its message is complete or flushed and not yet released, and
  position 0 is never left done
* order: the queue engine and the tracker agree on ``next_seq``, and the released messages are exactly those
  before it
* counts: the open count equals the messages in progress, and the error flag equals the drops and required
  flushes seen since the last record

Deadlock freedom is a liveness property. At any time the traffic may settle, after which only packets that were
never counted arrive. From every reachable state some continuation must release every message that is not
stalled. A message is stalled when a repeat was counted while it was open and its count can no longer meet its
end, when an earlier message of its domain is stalled, or when its slot is held by a stalled message. A
``SLOT_FLUSH`` of the stuck message clears all three cases.

Pipeline model
--------------

The model follows the slice pipeline of the Tolima-OCT implementation plan, section Pipeline. One operation enters
P0 in each cycle, or a bubble. P0 reads the context at its slot and the scoreboard and done words at its domain,
and compares both addresses with the operation in P1. P1 selects each word from the SRAM or from the table's bypass
register, computes the update, and writes each table only when its word changes. The SRAM read of an address that
P1 writes on the same edge returns the old word. Every bypass register is loaded in every cycle with the P1
address and the word left there, written or not. The context is stored as the slice stores it, with the bytes
still missing once the end is known, and the done word is head aligned.

The atomic tracker holds the specification's state: per domain ``next_seq``, the open count, the error flag and
the set of done sequence numbers, and per slot the open message with its received bytes and end. When an
operation leaves P1 the tracker applies it whole, and the outcome, the release record and any command result must
match. After every edge the SRAM words must map onto the tracker's state, and a bypass register that is selected
must hold the current word of its address.

=============================== =====================================================================================
item                            size in the model
=============================== =====================================================================================
domains, slots                  2 and 2, symmetric
window                          2 positions
sequence numbers                modulo 3, one position outside the window
descriptors                     any domain, slot and sequence number, a first packet (offset 0, length 1, required),
                                a last packet (offset 1, length 1, not required) or a whole message (offset 0,
                                length 2)
other operations                malformed descriptor, ``SLOT_FLUSH``, ``DOMAIN_INIT`` to 1, ``DOMAIN_READ``,
                                ``SLOT_READ``
=============================== =====================================================================================

The model leaves out two kinds of traffic so that it stays under five minutes. A first packet repeated before the
last one would count past the model's byte range, and a message sent on two slots leaves a context behind the
window. The message model covers the first and the testbench the second.

Results
-------

Both models pass. The figures are from one run of ``make model`` on two threads.

=============== =========== ============= ========== ==========
model           states      rules fired   time       state size
=============== =========== ============= ========== ==========
message         156,312     1,494,744     22 s       136 bits
pipeline        595,854     30,388,554    174 s      181 bits
=============== =========== ============= ========== ==========

Each planted fault is found by ``make model-faults``:

=================================== ========== ======================================================================
patch                               model      error reported
=================================== ========== ======================================================================
``model_bypass_on_write_only``      pipeline   result differs from the atomic tracker
``model_bypass_missing``            pipeline   result differs from the atomic tracker
``model_duplicate_test_missing``    message    packet of a waiting done message not dropped as duplicate
``model_overrun_before_count``      message    count stays below a known end
=================================== ========== ======================================================================

Counterexamples
---------------

Each counterexample is kept as an operation sequence in ``tests/cases/model_cex_*.txt`` and becomes a bench test.

================================ ========================================================================================
case                             outcome
================================ ========================================================================================
``repeat_completes_message``     A repeated last packet of an open message is counted as new bytes and completes it before
                                 its first packet arrives.
``repeat_stalls_message``        A first packet repeated before the end is known leaves the count past the end. The last
                                 packet is then dropped as overrun, and only ``SLOT_FLUSH`` releases the domain.
``overrun_before_count``         A last packet whose end is not below the bytes counted, but below them plus its own
                                 length, must be dropped as overrun.
``flush_behind_window``          A flush of a context whose position lies outside the window must not mark a position.
``bypass_on_write_only``         A bypass register loaded only on writes gives the next operation a word of another slot.
``bypass_missing``               Without a bypass the second of two back-to-back operations on one slot reads the old word.
================================ ========================================================================================

Choices the specification left open
-----------------------------------

The models needed the rules below. Each is what the RTL must do and what the interface document should state.

#. The overrun test counts the packet's own bytes. A packet is dropped as overrun when the bytes counted so far
   plus its length pass the end, where the end is the known one or, for a last packet that fixes it, its offset
   plus its length. Comparing the new end with the bytes counted before the packet leaves the count past the end.
#. A repeat of a packet of an open message is counted like a new packet unless it passes the end. After the end is
   known it can complete the message early, with bytes missing. Before the end is known it can leave the message
   unable to complete, so the message stalls until ``SLOT_FLUSH``. The tracker catches a repeat only after its
   message is done (duplicate or out of window) or when it passes the end.
#. A message whose packets have each been accepted once is released as soon as every earlier message of its
   domain is done. A message is stalled only in the three cases given above, or while its position lies beyond the
   window. Behind a flushed message nothing stalls, because the flush marks the position done.
#. The error flag set by a tag mismatch, or by any other drop, belongs to the descriptor's domain, not to the domain
   that holds the slot.
#. A record carries the error flag as it stands after the operation that forms it. A flush of a required message
   at position 0 therefore reports its own error in the record it releases.
#. The cookie and the required flag of a message are those of the packet that opened its context. Later packets
   of the message are expected to carry the same values.
#. ``SLOT_FLUSH`` of a context whose position lies outside the window, which only a message sent on two slots can
   leave, frees the slot, lowers the open count and sets the error flag if the message was required. It marks no
   position and forms no record. Until that flush, ``DOMAIN_INIT`` of the domain is refused.
#. ``DOMAIN_INIT`` discards done positions of messages that are done but not released, without a record and
   without an error. The models treat an accepted ``DOMAIN_INIT`` as the start of new traffic for the domain.
#. ``DOMAIN_INIT`` and ``DOMAIN_READ`` carry no slot and take no part in the context bypass compare, and
   ``SLOT_READ`` takes no part in the domain compare. We expect the other choice to be correct too, because the
   register is loaded with the word they leave, but the model does not check it.
#. The model's SRAM returns the old word when one address is read and written on the same edge, like the
   behavioural models in ``macros/``. The kit does not say what the macro does then, and the bypass select makes
   the result independent of it.
#. One bypass level is enough. An operation two cycles behind a write reads the SRAM after the write.
#. ``DOMAIN_READ`` reports the done positions head aligned, and ``SLOT_READ`` reports the received bytes as the end
   less the bytes still missing once the end is known.

What the models leave out
-------------------------

The message model has one slice, processes each descriptor whole and keeps no counters. Its messages carry one
cookie and one required flag for all their packets, a message is never put on two slots, and no packet of an
earlier start sequence arrives after a ``DOMAIN_INIT``. The pipeline model has no input queue, credits or output
queue, forms the record at the end of P1 instead of in P2, and does not model ``SLOT_READ`` fields of a closed
slot. Neither model covers the spine, the two lanes, the clock gates, resets or the register port. Sequence
numbers wrap at 8 and at 3 instead of 2^16.
