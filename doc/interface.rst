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
and the status field are given in the specification, section 2. The rules of
this document are those of release 1.1 and later. Release 1.0 differs only
in ``ID`` and in ``SCAN_INTERVAL`` writes whose data bits [15:0] are all zero
(section 4).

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
``SCAN_INTERVAL`` written with 0               stored as 0, which pauses the scanner
                                               (section 6), no reply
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
   * - Write of 0 to ``SCAN_INTERVAL`` as a scanner step becomes due
     - Whether that step is taken is free. A step that is taken completes and
       sends its re-replication words and NACK statuses. No later step is
       taken until the pause ends.
   * - Write of 0 to ``SCAN_INTERVAL`` while a step waits on
       ``replicate_ready``
     - The waiting step is not taken. Words already held at the port or in the
       banks are sent once ``replicate_ready`` rises.
   * - Open accepted as a pause starts or ends
     - Its timestamp is either the held time or the running time, and which
       one is free.
   * - Core reset during a pause
     - The reset ends the pause, since ``SCAN_INTERVAL`` returns to 64.
       ``TIME`` restarts at zero and every context is dropped, as for any core
       reset.
   * - Timer reset during a pause
     - ``TIME`` keeps the held value. It resumes from that value by single
       steps once the pause has ended and the timer runs again, whichever
       comes later.
   * - Configuration read of a counter during traffic
     - The value counts every event of two or more cycles before the read is
       accepted and none of four or more cycles after it. A stale record
       counts when its bank drops it.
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
read leaves the request port register, so a read that follows a write in
request order returns the value that the write stored. The counters' events
are defined there too.

``ID`` reads 0x4D410204 with 4 banks, and bits [15:8] hold the revision
0x02. Release 1.0 reads 0x4D410104 (revision 0x01).

A write to ``SCAN_INTERVAL`` keeps bits [8:0] of its data and clamps them to
3 to 64 at 4 banks. A write whose data bits [15:0] are all zero is the
exception. It stores 0 and pauses the scanner (section 6). The values read
back after a write at 4 banks are listed below, with those of release 1.0,
which clamps every write.

================  ===============  ===============
Data written      Read back        Release 1.0
================  ===============  ===============
0                 0, paused        3
1                 3                3
2                 3                3
3                 3                3
64                64               64
65                64               64
0x1FF             64               64
0x200             3                3
0x400             3                3
0x00010000        0, paused        3
================  ===============  ===============

At 8 banks the upper bound is 128, so 65 reads 65 and 0x1FF reads 128.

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

6. Scanner pause
================

A write of 0 to ``SCAN_INTERVAL`` pauses the scanner until a write of another
value or a core reset. During a pause ``SCAN_INTERVAL`` reads 0, and every
read of ``TIME`` that follows the write of 0 in request order returns the same
value, the held time. Ages of open contexts do not grow, so no context times
out because of a pause, however long it lasts. The pause came in release 1.1,
and release 1.0 has none.

Opens, records and configuration packets are handled as outside a pause.
Opens accepted during the pause take the held time as their timestamp. Every
counter counts as outside a pause, and a pause never makes ``SCAN_OVERRUNS``
count. The replies and words that can be sent during a pause are listed
below.

==============================  ==============================================
Output                          During a pause
==============================  ==============================================
completion                      yes, for an applied record or an open with an
                                empty mask
request error                   yes, for a duplicate open or a reserved kind
configuration read reply        yes
re-replication word             only for a visit made before the pause
NACK status                     only for a visit made before the pause
==============================  ==============================================

A visit made before the pause includes the one step that may meet the write
of 0 (section 3). Its words, and any that were waiting at the outputs, are
sent as the ports take them. Each is for a context whose age had reached
``TIMEOUT``, or ``NACK_HOLDOFF`` after a NACK, at that visit. No other
context gets a re-replication word or a NACK status until the pause ends.

A write of a nonzero value ends the pause and is stored as in section 4.
``TIME`` then advances by one for each tick of ``tick_clk`` that the core
sees after the write, starting from the held value. The ticks of the pause are
never added. The scanner goes on at the row after its last step. Its next
step comes when the ticks of core time since the last step, those before the
pause included, reach the new interval. A context whose age at the held time
is A therefore has age A + n at its next visit, where n is the number of
ticks since the resume.
