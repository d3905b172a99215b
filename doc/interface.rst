.. ============================================================================
.. interface.rst : behaviour seen at the ports and registers
.. ============================================================================

========================================
Lamphuna-MAA Port and Register Behaviour
========================================

1. Handshakes
=============

Every link transfers a word at a rising edge of ``clk`` at which valid and
ready are both high. The block follows these rules at its own ports.

- An output's valid, once high, stays high with the word unchanged until the
  word is taken. Only a core reset drops it.
- ``request_ready`` and ``laneN_ready`` do not depend on the valid of the same
  port in the same cycle.
- ``reply_ready`` and ``replicate_ready`` may change in any cycle. Each word is
  delivered exactly once, whatever their pattern.
- No port is ready or valid while ``rst_n`` is low or the init sweep runs. The
  first transfer can take place in the first cycle in which ready is high.

The block expects the same of its peers: an input's valid, once high, stays
high with its data unchanged until it is taken.

2. Outcomes per request
=======================

The reply or word that each request produces is listed below. Packet formats
and the status field are given in the specification, section 2.

=============================================  =================================================
Request                                        Outcome
=============================================  =================================================
open, context closed, mask not zero            context opened, no reply
open, context closed, mask zero                completion, retry count 0
open, context open                             request error, code 1, context unchanged
record, context open, sequence equal           applied; completion when the last pending bit
                                               clears
record, context closed or sequence different   dropped, ``STALE`` counts it, no reply
configuration read                             one read reply with the address and data
configuration write                            register written (clamped), no reply
reserved kind                                  request error, code 2
timeout with retries left                      re-replication word with the pending branches
timeout with no retries left                   NACK status, context closed
=============================================  =================================================

3. Requests that meet
=====================

Where two requests meet on one context, row, port or counter, the outcome is
fixed as below, or the order is stated to be free. "Accepted" means the
handshake at the block's port.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Open and a record for it accepted in the same cycle, or the record later
     - The record is applied to the new context, also when other opens of its
       bank are queued ahead of the open.
   * - Record accepted before its open
     - Order is free: the record may be applied or dropped as stale. A sender
       must not send a record before its open.
   * - Duplicate open while the context is open
     - Request error code 1. Stored port, sequence, timestamp, retry count and
       rows are unchanged, so later records of the live context are applied.
   * - Two records for one branch, any spacing
     - The second changes nothing. At most one completion is sent.
   * - ACK and NACK of one branch
     - The ACK wins whatever the order: the branch is no longer pending and its
       NACK bit is clear.
   * - Last ACK and a timeout visit that exhausts the retries
     - Exactly one reply for the context, a completion or a NACK status; which
       one is free. After it, records of that sequence are stale.
   * - Last ACK and a timeout visit with retries left
     - Either a completion, or a re-replication word followed later by the
       completion. The context is not re-replicated after its completion.
   * - NACK and a timeout visit with retries left
     - The NACK is applied either before the retry, and is then cleared by it,
       or after it, and then holds for the next visit.
   * - Scanner visit right after an open of the same row
     - The new context's timestamp and retry count are used, so it is not timed
       out by the visit.
   * - Open of an ID in the cycle its previous context closes
     - Order is free: the open either opens the new context or is answered with
       a request error. Never both contexts' replies for one open.
   * - Configuration write during traffic
     - Operations that reach their bank or the scanner after the write use the
       new value. Which of the operations in flight see it is free.
   * - Configuration read of a counter during traffic
     - The value lies between the counts before and after the read's packet
       leaves the request port register, within the events in flight.
   * - Reply order
     - Configuration read replies keep request order among themselves. Every
       other order between replies, and between replies and re-replication
       words, is free.
   * - Core reset during traffic
     - Every context is dropped, words held at the outputs are lost, and no
       reply or word is sent for them after the reset.
   * - Timer reset during traffic
     - No context times out earlier than its timeout measured in ticks that
       the core saw. Time holds while the timer is in reset.

4. Configuration registers
==========================

Registers, counters, their addresses, defaults and ranges are given in the
specification, section 3. A read returns the register value at the time the
read leaves the request port register. The counters' events are defined there
too.

5. Timing at the ports
======================

The ports are timed from the mean clock arrival at the registers with the
external delays below, which are the specification's.

=======  =============================================  ============
Edge     Ports                                          Outside
=======  =============================================  ============
west     ``request_*``, ``replicate_*``                 285 ps
south    ``lane0_*`` to ``lane3_*``                     390 ps
north    ``reply_*``                                    320 ps
=======  =============================================  ============

Without contention, a record's reply appears at most 12 cycles after the
record is accepted. The bound with scanner operations or opens ahead of the
record in its bank is given in the specification, section 5.7.
