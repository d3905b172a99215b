.. ============================================================================
.. specification.rst : Lamphuna-MAA block specification
.. ============================================================================

=====================================
Lamphuna-MAA Block Specification
=====================================

1. Design
=========

Lamphuna-MAA is the multicast acknowledgment aggregator of one pipeline slice
of the fabric switch. It holds up to 1,024 open multicast contexts. Each
context has a 64-bit branch mask, an upstream port and a 16-bit sequence. The
block collects ACK and NACK records from four downstream lanes, sends one
completion upstream when every branch of a context has acknowledged, and
re-replicates a context to its missing branches when it times out. When a
context has used its retries, a NACK status goes upstream instead.

The block is one flat level, ``lamphuna_maa``, built on ASAP7 with a core
clock of 1,500 MHz (667 ps) at SS, 0.63 V, 100 C, the speed grade of release
1.3. Releases 1.0 to 1.2 ran at 1,400 MHz (714 ps). Everything that this
specification counts in cycles or ticks is the same at both clocks. Its
sizing parameter is ``BANKS``, which may be 4 or 8. The context ID selects
the bank by its low bits and the row by the rest. From release 1.5 the same
netlist is built in three outlines with the same pins on the same edges:
the landscape (218.592 x 149.04 um), the portrait of the 16-port derivative
(149.04 x 218.70 um, from release 1.4) and the compact of the next revision
(205.20 x 138.24 um). The Lamphuna-MAA Floorplan gives all three, and
nothing in this specification differs between them.

``BANKS`` is 4. The requirements plan 8 banks and accept 4 to 8 after trial
synthesis, and the value nearest the planned 78,000 instances is taken.
Synthesis at 8 banks gave 119,777 standard cells (the netlist of
signoff-03, run synth-03), and at 4 banks 64,525 (run synth-03), because 28,364
of the 30,848 flip-flops lie in the banks and coalescers. The RTL is frozen
at 4 banks. The RTL still builds at 8, but no figure in this document or in
the run records is claimed for 8 unless its run is named.

The following figures set the size of the block.

=====================================  ===========  =========================
Item                                   At 8 banks   At 4 banks
=====================================  ===========  =========================
Open contexts                          1,024        1,024
Branches per context                   64           64
Rows per bank                          128          256
Pending bitmap macros                  8            8 (two per bank)
NACK bitmap macros                     8            8 (two per bank)
Context data macros                    8            8 (two per bank)
Reply queue macro                      1            1
Sustained records per cycle            4            about 3
Sustained new contexts per cycle       1            1
=====================================  ===========  =========================

At 4 banks the figures depend on how the records of a context meet in the
coalescer. The 4 records and 1 new context per cycle of the sustained
workload hold for records of a context that arrive within the coalescer's
residence: there the four records of a context arrive within 15 cycles and
merge about 1.6 to one update. When no two records of a context merge, an
open costs its bank two slots whenever the coalescer's oldest entry is on
the open's own macro set (section 5.5), and the block carries less than 3
records per cycle. The testbench measures it at 667 ps with records 1, 25,
49 and 73 cycles after their open, one branch a lane, and the figures are
given below.

==================================================  =================  =================
Records that do not merge                           SCAN_INTERVAL 64   SCAN_INTERVAL 3
==================================================  =================  =================
one open a cycle, none while 100 records wait for   2.991 records,     2.820 records,
lane 3, IDs 0, 1, 2 and so on                       0.743 contexts,    0.703 contexts,
                                                    lanes stalled 25%  lanes stalled 30%
the same, IDs in pairs per bank (0, 4, 1, 5 and     2.974 records,     2.767 records,
so on)                                              0.742 contexts,    0.703 contexts,
                                                    lanes stalled 26%  lanes stalled 31%
a steady 2.8 (interval 64) or 2.6 (interval 3)      3,622 waiting,     3,583 waiting,
records per cycle, with ``reply_ready`` low for     3,562 after        3,601 after
1,500 cycles: records waiting at the lanes when     18,110 cycles      17,915 cycles
``reply_ready`` rises, and later
==================================================  =================  =================

After such a stall the block carries exactly the offered load and the
backlog stays, so every record of the backlog stays about as late as the
stall left it.

This specification describes the block at release 1.2, whose function and
register map are those of release 1.1. A write of 0 to ``SCAN_INTERVAL``
pauses the scanner and holds the core time (section 6.4), and ``ID`` carries
revision 0x02 (section 3). Both came in release 1.1 and are part of the RTL
and model from then on. Release 1.0 has neither, and the few rules in which
it differs name it.

2. Ports
========

2.1 Port list
-------------

Every data link is valid/ready. A word is transferred in a cycle in which both
valid and ready are high at the rising edge of ``clk``. Every output is driven
from a flip-flop. The ports are listed below with their edge of the outline.

======================  ====  =====  =====  ===========================================
Port                    Dir   Width  Edge   Use
======================  ====  =====  =====  ===========================================
``clk``                 in    1      east   core clock, 667 ps
``rst_n``               in    1      east   core reset, low active, asynchronous assert
``tick_clk``            in    1      east   timestamp tick, 100 MHz, asynchronous
``tick_rst_n``          in    1      east   timer reset, low active, asynchronous assert
``scan_en``             in    1      east   scan shift enable
``test_mode``           in    1      east   test mode
``scan_in``             in    17     east   scan chain inputs
``scan_out``            out   17     east   scan chain outputs
``request_valid``       in    1      west   request handshake
``request_ready``       out   1      west   request handshake
``request_data``        in    98     west   open or configuration packet
``replicate_valid``     out   1      west   re-replication handshake
``replicate_ready``     in    1      west   re-replication handshake
``replicate_data``      out   96     west   re-replication word
``lane0_valid``         in    1      south  record handshake, lane 0 (lanes 1 to 3 alike)
``lane0_ready``         out   1      south  record handshake, lane 0
``lane0_data``          in    33     south  ACK or NACK record, lane 0
``reply_valid``         out   1      north  reply handshake
``reply_ready``         in    1      north  reply handshake
``reply_data``          out   46     north  reply word
======================  ====  =====  =====  ===========================================

In the RTL the scan outputs are driven low and the scan inputs are unread.
Scan chains are stitched into the netlist after placement (section 8.3).

2.2 Request packet
------------------

The request packet has three kinds, given by bits 97:96.

=====  ======================  ==========================================================
Kind   Name                    Fields
=====  ======================  ==========================================================
0      open                    [95:86] context ID, [85:22] branch mask (bit 22 + b is
                               branch b), [21:16] upstream port, [15:0] sequence
1      configuration write     [95:84] register address, [83:52] write data
2      configuration read      [95:84] register address
3      reserved                answered with a request error (code 2)
=====  ======================  ==========================================================

Bits that a kind does not name are ignored. A configuration write is posted
and gets no reply. A configuration read gets exactly one read reply.

2.3 Lane record
---------------

Each lane carries 33-bit records: [32:23] context ID, [22:17] branch, [16:1]
sequence, [0] NACK flag (1 for a NACK, 0 for an ACK).

2.4 Re-replication word
-----------------------

The re-replication word is [95:86] context ID, [85:70] sequence, [69:64]
upstream port, [63:0] branch mask (bit b is branch b). The mask holds the
branches whose bit was still pending when the context timed out.

2.5 Reply word
--------------

The reply word has four kinds, given by bits 45:44.

=====  ======================  ==========================================================
Kind   Name                    Fields
=====  ======================  ==========================================================
0      completion              [43:34] context ID, [33:28] upstream port, [27:12] sequence,
                               [11:0] status
1      NACK status             as completion
2      configuration read      [43:32] register address, [31:0] read data
3      request error           as completion
=====  ======================  ==========================================================

The status field is defined below.

=============  =========  ==================================================
Reply kind     Bits       Meaning
=============  =========  ==================================================
completion     [3:0]      retry count of the context when it completed
completion     [11:4]     zero
NACK status    [3:0]      stored retry count (at least the retry limit)
NACK status    [4]        1 if the NACK bitmap was not zero when it closed
NACK status    [11:5]     zero
request error  [1:0]      code: 1 duplicate open, 2 reserved kind
request error  [11:2]     zero
=============  =========  ==================================================

A request error for a duplicate open carries the ID, port and sequence of the
rejected open. A request error for a reserved kind carries bits [95:86],
[21:16] and [15:0] of the packet in the ID, port and sequence fields.

3. Registers and counters
=========================

Registers are read and written by configuration packets. Addresses are word
addresses. A read of an unmapped address returns zero, and a write to it or to
a read-only register is ignored. The core reset loads every register with its
default and clears every counter.

======  =================  ====  =======  =======================================
Addr    Name               Type  Default  Contents
======  =================  ====  =======  =======================================
0x000   ``ID``             RO    note 1   0x4D41 in [31:16], revision in
                                          [15:8], ``BANKS`` in [7:0]
0x001   ``SCAN_INTERVAL``  RW    64       ticks between scanner steps, 3 to
                                          16,384 / rows per bank, or 0 for a
                                          pause (note 2)
0x002   ``TIMEOUT``        RW    1000     ticks, 1 to 32,767
0x003   ``NACK_HOLDOFF``   RW    100      ticks, 1 to 32,767
0x004   ``RETRY_LIMIT``    RW    3        retries per context, 0 to 15
0x005   ``TIME``           RO    0        core time in ticks, [15:0]
0x006   ``OPEN_COUNT``     RO    0        open contexts, [10:0]
0x010   ``OPENS``          RO    0        open packets accepted, rejected
                                          ones included
0x011   ``COMPLETIONS``    RO    0        completion replies sent
0x012   ``NACK_STATUSES``  RO    0        NACK status replies sent
0x013   ``REPLICATIONS``   RO    0        re-replication words sent
0x014   ``STALE``          RO    0        records dropped as stale
0x015   ``ERRORS``         RO    0        request error replies sent
0x016   ``SCAN_OVERRUNS``  RO    0        scanner sweeps that overran their
                                          slack (section 6.3)
0x018   ``LANE0_RECORDS``  RO    0        records accepted on lane 0
0x019   ``LANE1_RECORDS``  RO    0        records accepted on lane 1
0x01A   ``LANE2_RECORDS``  RO    0        records accepted on lane 2
0x01B   ``LANE3_RECORDS``  RO    0        records accepted on lane 3
======  =================  ====  =======  =======================================

Note 1: the revision is 0x02, so with 4 banks ``ID`` reads 0x4D410204
(0x4D410208 with 8 banks). Release 1.0 carries revision 0x01 and reads
0x4D410104. Release 1.2 keeps revision 0x02, because ``ID`` names the
function and register map that software sees. The mask revision is given in
the release notes.

Note 2: the upper bound is 64 at 4 banks and 128 at 8.

Release 1.0 differs from release 1.1 and later in the registers as follows,
at 4 banks.

=========================================  =====================  ===========================
Item                                       Release 1.0            Release 1.1 and later
=========================================  =====================  ===========================
``ID``                                     0x4D410104             0x4D410204
``SCAN_INTERVAL`` written with data bits   stored as 3            stored as 0, which pauses
[15:0] all zero                                                   the scanner (section 6.4)
``SCAN_INTERVAL`` written with any other   bits [8:0] kept, then  as release 1.0
value                                      clamped to 3 to 64
=========================================  =====================  ===========================

A write outside a register's range is clamped to the nearest end of the range
(bits above the register's width are ignored first: 9 bits for
``SCAN_INTERVAL``, 16 for ``TIMEOUT`` and ``NACK_HOLDOFF``, 4 for
``RETRY_LIMIT``). The one exception is a ``SCAN_INTERVAL`` write whose data
bits [15:0] are all zero (0 or 0x00010000, for example), which is stored as 0
without a clamp. A value whose low 9 bits alone are zero, such as 0x200 or
0x400, is clamped to 3, as at release 1.0. ``TIMEOUT`` and
``NACK_HOLDOFF`` are bounded by half the timestamp range, so that an age of at
least the bound is seen at some visit (section 6.3). Counters are 32 bits wide
and wrap. A counter counts a reply or a word when it is transferred at its
port, a record when it is accepted at its lane and a stale record when its
bank drops it.

4. Operation
============

4.1 Opening a context
---------------------

An open names a context ID, a branch mask, an upstream port and a sequence.
The open reaches its bank, which reads the pending row. If the row is zero
(the context is closed), the open writes the branch mask as the pending row,
zero as the NACK row, and port, sequence, the current time and a retry count
of zero as the context data. If the row is not zero, the open changes nothing
and a request error (code 1) is sent. An open whose branch mask is zero, on a
closed row, writes nothing and is answered at once with a completion of retry
count zero.

A context is open exactly when its pending row is not zero. There is no valid
bit. A request error is sent only when the bank finds the row open, so a
second open that reaches the bank after the context has closed opens a new
context. Contexts of one ID are told apart by their sequence alone, so an ID
must be reopened only with a sequence that no record still in flight for that
ID carries.

4.2 Records
-----------

A record names a context ID, a branch, a sequence and an ACK or NACK flag. It
is applied when the context is open and its sequence equals the stored one.
Otherwise it is dropped and counted as stale. An applied record changes the
rows as follows, with ``ack`` and ``nack_mask`` holding the record's branch
bit::

    pending' = pending & ~ack
    nack'    = (nack | nack_mask) & pending'

A record accepted in the cycle in which its open is accepted, or later, is
applied. An ACK of a branch that is no longer pending changes nothing and is not
stale. A NACK does not clear a pending bit. When an applied record clears the
last pending bit, one completion is sent with the stored port and sequence.

4.3 Timeouts and retries
------------------------

The scanner visits every row of every bank in turn. At a visit of an open
context, its age is the 16-bit difference between the current time and its
stored timestamp. It has timed out when its age is at least ``TIMEOUT``, or at
least ``NACK_HOLDOFF`` if its NACK row is not zero.

A timed-out context whose retry count is below ``RETRY_LIMIT`` is
re-replicated: a re-replication word carries its pending row as branch mask,
the NACK row is cleared, the retry count is incremented and the timestamp is
set to the current time. A timed-out context whose retry count equals (or
exceeds) the limit is closed: both rows are cleared and a NACK status is sent.

Software can pause timeouts by writing 0 to ``SCAN_INTERVAL``. The scanner
then takes no new step and the core time holds, so ages freeze and no context
times out, is retried or is closed because of the pause, however long it
lasts. A write of a nonzero interval or a core reset ends the pause, and the
scanner goes on from the row where it stopped (section 6.4). Release 1.0
clamps a write of 0 to 3 and has no pause.

4.4 Configuration
-----------------

Configuration reads are answered in request order among themselves. Their
order against completions, NACK statuses and request errors is free. A write
takes effect for every operation that reaches its bank or the scanner after
the write leaves the request port register. No configuration packet delays an
open that follows it (section 5.2).

5. Data path
============

5.1 Context store
-----------------

The context ID selects bank ``ID % BANKS`` and row ``ID / BANKS``. Each bank
holds the three memories below. At 4 banks each memory is two macros, which
form two macro sets of a pending, a NACK and a context data macro each. Row
bit 0 (ID bit 2) selects the set, so consecutive contexts of a bank alternate
sets, and row bits 7:1 address the macro. At 8 banks the row addresses the
single set directly.

================  ========================  ======================================
Memory            Macro                     Row contents
================  ========================  ======================================
pending bitmap    ``fakeregfile_128x64``    one bit per unacknowledged branch
NACK bitmap       ``fakeregfile_128x64``    one bit per branch NACKed since retry
context data      ``fakeram7_128x64``       [63:42] zero, [41:36] upstream port,
                                            [35:20] sequence, [19:4] timestamp,
                                            [3:0] retry count
reply queue       ``fakeregfile_32x46``     one reply word (one macro per block)
================  ========================  ======================================

The macros are clocked by the core clock and have a synchronous read: the data
of a read issued at one edge is valid after the next. A read of a row that is
written at the same edge returns the old data. Write masks are tied high and
whole rows are written. SRAM contents are undefined after reset, so every bank
clears all pending and NACK rows in an init sweep (128 cycles at 8 banks, 256
at 4) before any port becomes ready.

5.2 Request ingress
-------------------

The request port has a port register on the ungated clock and a registered
``request_ready``. Opens are decoded and sent over one register stage to the
open queue of their bank (4 entries). The ingress keeps a credit count of each
open queue. Configuration packets go to the configuration unit, which holds a
queue of read replies.

``request_ready`` is high only when both packets that can still arrive while
it falls (the one in the port register and the one accepted in the same
cycle) would find room: an entry in every bank's open queue, and an entry in
the configuration reply queue. The port register therefore drains in the
cycle after it is loaded and needs no skid buffer. An accepted packet never
waits for a reply stall, and an open is never held behind a configuration
read.

The open queue depth is derived from its credit round trip. The ingress
spends a credit when it dispatches an open in cycle t. The open is in the open
queue register at t+1 and issues there when the queue is empty. The bank
returns the credit by a register at t+2, and the ingress counts it by a
register at t+4, so a credit is away for four cycles. Two entries of every
queue are held back for the two packets that can arrive while
``request_ready`` falls. Opens in the order 0, 4, 1, 5 give each bank two
opens in consecutive cycles and then none for 6 cycles, so two more entries
cover the opens in flight, and 4 entries keep the port at one open per cycle.

5.3 Lanes and crossbar
----------------------

Each lane has a port register and a 4-entry FIFO, bypassed when empty. The
crossbar broadcasts the head record of each lane to all banks over one
register stage. Each bank keeps one 4-entry FIFO per lane, and the crossbar
holds a credit counter for each of them, so ``laneN_ready`` never depends on a
far bank in the same cycle. A lane's head waits while its bank has no credit,
and the other lanes go on.

5.4 Coalescer
-------------

Each bank takes at most one record per cycle from its four lane FIFOs, round
robin, into its coalescer. The coalescer has 8 entries, each keyed by row and
sequence and holding an ACK mask and a NACK mask. A record that matches an
entry sets its branch bit there. Otherwise it takes a free entry. When the
coalescer is full, the bank stops taking records. The oldest entry issues to
the bank pipeline when the bank arbiter grants it. An entry can hold an ACK
and a NACK of the same branch. The ACK still wins regardless of their order,
because the merge masks the NACK row with the new pending row (section 4.2).

5.5 Bank pipeline
-----------------

The bank arbiter issues at most one operation per cycle, in the priority
order: init, open, scanner operation, coalescer update. The pipeline stages
are listed below.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
S0     operation register (kind, row, sequence, masks, port)
S1     read address to the macros of the row's set; row compare with S2 and
       S3, registered
S2     read data; one-hot select from S3, S4 or either macro set; zero detect
       of the selected pending row; sequence check; merge
S3     write pending and NACK rows; zero detect of the written row; completion,
       duplicate-open and timeout decisions; context data write of an open or a
       scanner operation
S4     completion entry to the bank's 8-entry completion FIFO; re-replication
       entry to the bank's 1-entry re-replication buffer
=====  ==========================================================================

A write in S3 lands at the same edge as the read of the operation two behind,
so an operation in S2 takes its rows from S3 when S3 holds the same row,
else from S4 when S4 holds it, else from the macros of its set. The row
compares and the set are known in S1 and registered as four one-hot selects
(S3, S4, set 0, set 1), so no set multiplexer sits between the macros and the
S2 select. The zero detect and the sequence check are made on each set's read
data before the select.

The context data macros are single-port and are written in S3. The operation
one behind an open takes the whole context data word (port, sequence,
timestamp and retry count) from S3, and only when the open in S3 writes it. A
rejected open in S3 passes nothing on. A scanner operation decides in S3,
after its rows could be bypassed, so the arbiter leaves both slots behind it
empty.

The slot two behind an open is a relief slot. It is given only to an
operation on the other macro set, because the open will write its set's
context data macro in S3 while that operation reads in S1. The arbiter takes
the oldest such operation in this order:

* the head of the open queue, if its row is on the other set (opens keep
  their order, so no later open is taken)
* the held scanner operation, if its row is on the other set
* the coalescer's update, if its row is on the other set and matches no open
  in the bank's open queue or in the open being written into the queue in
  that cycle

The last rule keeps a record from passing its own open. Otherwise the record
would find the row closed and be dropped as stale. If no operation qualifies,
the slot stays empty. At 8 banks there is one set, so the slot is always
empty. In each cycle, each set's context data macro takes the S3 row when S3
holds an open or a scanner operation on that set, else the S1 row.

A completion is raised only when the pending row selected in S2 was not zero
and the row written in S3 is zero. A record one cycle behind the completing one
therefore sees a zero row and raises nothing.

Every operation except init can raise a reply. The arbiter issues no such
operation unless the completion FIFO has room for it and for every operation
in S0 to S4 and the FIFO. With 8 entries, five operations in flight still
leave room for replies that wait for the reply arbiter, so a bank issues one operation per cycle.

5.6 Replies and re-replication
------------------------------

The reply arbiter takes one entry per cycle, round robin, from the banks'
completion FIFOs and from the configuration unit, into the reply queue. The
queue is bypassed when it is empty. The re-replication arbiter takes one entry
per cycle, round robin, from the banks' re-replication buffers. An output
port's incoming ready drives its output register's load enable and the dequeue
behind it directly.

5.7 Latency
-----------

The specification's limit is 12 cycles, counted from the cycle in which the
record is accepted at its lane to the first cycle in which ``reply_valid``
carries its reply. Without contention the block takes 11, spent as listed
below.

=====  =============================================================
Cycle  Register that holds the record or its reply
=====  =============================================================
0      none: the handshake at the lane port
1      lane port register
2      crossbar broadcast register (lane FIFO bypassed when empty)
3      coalescer staging register, offered to the bank arbiter
4-8    S0 to S4
9      completion FIFO head
10     reply arbiter register
11     reply output register, ``reply_valid`` high
=====  =============================================================

A scanner operation or an open that is issued in the record's bank from two
cycles before the update is first offered (cycle 3) until the update issues
counts as contention. A scanner operation takes its slot and blocks the two
behind it, so it delays the update by at most 3 cycles. An open takes its
slot and can close the relief slot behind it to an update on its own set, so
it delays the update by at most 2 cycles. A lone open delays it by at most 1,
because the slot one behind an open is always free. The latency is therefore
at most 11 + 3 x (scanner operations) + 2 x (opens) cycles, which gives the
following bounds for one operation ahead.

=====================================  ==============
Ahead of the record in its bank        Latency bound
=====================================  ==============
nothing                                11 cycles
one open (its own included)            12 cycles
one scanner operation                  14 cycles
=====================================  ==============

The bounds assume that the record is the only entry of its coalescer and that
no reply waits for the reply arbiter.

6. Clocks, resets and time
==========================

6.1 Clocks and modes
--------------------

The clocks and modes are listed below. ``clk`` and ``tick_clk`` are
asynchronous. ``clk`` must be faster than ``tick_clk``.

=========  ========  =========  ===========================================
Mode       clk       tick_clk   Held
=========  ========  =========  ===========================================
func       667 ps    10 ns      ``scan_en`` = 0, ``test_mode`` = 0
shift      10 ns     10 ns      ``scan_en`` = 1, ``test_mode`` = 1,
                                ``rst_n`` = 1, ``tick_rst_n`` = 1
=========  ========  =========  ===========================================

The reset pins are held inactive in shift mode, because the flops with an
asynchronous reset are in the scan chains behind a scan multiplexer and must
not be reset while they shift. With ``test_mode`` at 1 the reset pins bypass
their synchronizers and reach every asynchronous pin directly. That path is
not timed in either mode. On the 4-bank layout of signoff-05 it reads 687 ps
from ``rst_n`` to the farthest pin at SS, which a tester must allow for
between a reset release and the first capture.

The only crossings are the Gray-coded timer count (``tick_clk`` to ``clk``),
the timer's reset state (``tick_clk`` to ``clk``) and the two asynchronous
reset inputs. Each goes through a two-flop synchronizer.

6.2 Resets
----------

Each reset is asserted asynchronously and released through a reset
synchronizer in its own domain, two cycles of its clock after the input
rises. The minimum lengths are below, with both clocks running.

==============  =================  =====================================================
Reset           Minimum length     Reason
==============  =================  =====================================================
``rst_n``       4 ``clk`` cycles   covers the synchronizer and the port registers
``tick_rst_n``  2 ``tick_clk``     the timer's reset state is then seen by the core
                cycles             through its synchronizer in every phase
==============  =================  =====================================================

A core reset alone drops every context, clears every counter, loads every
register with its default and runs the init sweep. While ``rst_n`` is low, and
until the init sweep ends, ``request_ready`` and ``laneN_ready`` are low and
``reply_valid`` and ``replicate_valid`` are low. Every port becomes ready at
the 264th rising edge of ``clk`` after ``rst_n`` rises (the 136th at 8 banks).
The core time restarts at zero. It counts from the release of ``rst_n``,
through the init sweep. The timer keeps counting.

A timer reset alone restarts the timer count at zero at the next edge of
``tick_clk``, so these flops need no asynchronous reset and can be scanned.
The core time holds from the cycle in which the core first sees the timer's
reset state or a count that is not one step ahead of the last, until the
count advances by one step again. The timer count moves again at the fourth
rising edge of ``tick_clk`` after ``tick_rst_n`` rises, and the core time
resumes with it, so the ticks from the first edge after ``tick_rst_n`` falls
to the third after it rises are not counted. At a ``tick_clk`` period of two
``clk`` periods or less, the tick of the last edge before ``tick_rst_n`` falls
can be lost as well. Time then resumes from where it held, so open contexts
never look older than they are. Ports and contexts are not affected.

A core reset ends a scanner pause, because it loads ``SCAN_INTERVAL`` with 64,
and a timer reset during a pause leaves the held time as it is (section 6.4).

6.3 Time and the scanner
------------------------

The timer counts ``tick_clk`` in a 16-bit Gray counter. The core samples it
through a synchronizer and keeps its own 16-bit time. The core time advances
by one tick when the sampled count is exactly one Gray step ahead of the last
sample. It holds for any other change, which follows only from a timer reset
or a capture during one, and the new sample is taken as the last. Because
``clk`` is faster than ``tick_clk``, the sampled count moves at most one step
between samples in normal operation. The time also holds while
``SCAN_INTERVAL`` is 0, and the last sample still follows the count then
(section 6.4).

The scanner makes one step every ``SCAN_INTERVAL`` ticks of core time while at
least one context is open, and only while the interval is not zero. A step is
due when the ticks of core time counted since the previous step reach the
interval in force, so a new interval applies to the step that is waiting. A
step sends one scanner operation to every bank for the same row, and moves to
the next row. A step waits until every bank has retired the previous step's
operation through S4 and emptied its re-replication buffer, which in practice
means waiting on ``replicate_ready``. While no context is open, the scanner
keeps its row and its count of ticks since the last step. A sweep is the run
of steps from row 0 to the last row of a bank.

The interval bounds follow from this. At 3 ticks (45 cycles at 667 ps)
scanner operations take at most a tenth of a bank's slots, because
each one costs three. The upper bound is 16,384 ticks divided by the rows per
bank (64 at 4 banks, 128 at 8), so a sweep without waits takes at most
16,384 ticks, a quarter of the timestamp range. ``TIMEOUT`` and
``NACK_HOLDOFF`` are at most 32,767, so a context is seen timed out before its
age wraps as long as the gap between two visits is at most 32,768 ticks. The
other 16,384 ticks are left as slack for steps that wait on the banks.

The wait of a step is the number of ticks of core time that pass after its
interval has elapsed and before the step is taken. The slack of a sweep is
32,768 - rows per bank x ``SCAN_INTERVAL`` ticks, with the interval in force.
When the waits of the steps of one sweep add up to more than its slack,
``SCAN_OVERRUNS`` counts the sweep once, a few cycles after the tick that
crossed the slack, or after the write that lowered the slack below it. The sum restarts at zero with the step of the last row.
In a sweep that overran, a timeout can be missed by up to one wrap of the
time. Because the core time holds during a pause, a pause adds nothing to the
sum (section 6.4).

6.4 Scanner pause
-----------------

A write to ``SCAN_INTERVAL`` whose data bits [15:0] are all zero stores 0 and
pauses the scanner. The pause lets the switch firmware stop timeouts during a
fabric reconfiguration, while re-replication is held off, without closing,
retrying or losing any open context. It lasts until a write of any other value
or a core reset. The pause came in release 1.1. Release 1.0 has none, since it
clamps such a write to 3.

While the interval is 0 the scanner takes no new step, and the core time does
not advance after the edge that stores the write, just as while the timer
domain is in reset. A step that is due but still waits for the banks is not
taken. This includes a step that waits on ``replicate_ready``, in which case
the words of the previous step are sent once ``replicate_ready`` rises. A
step that the scanner has already sent to the banks completes through S4 and
its re-replication buffer, so each bank can still send a re-replication
word or a NACK status for it. Ages therefore freeze. No context times out,
loses a retry or has its age wrap because of a pause, however long it lasts.

The rest of the block runs as outside a pause. The state of each part during
a pause is listed below.

===================================  ==================================================
Part                                 During a pause
===================================  ==================================================
scanner                              no new step, the next row is kept
core time                            held, and ``TIME`` reads the held value
timer                                counts ``tick_clk``, and the core keeps sampling it
opens                                accepted, with the held time as timestamp
records and completions              applied and sent as outside a pause
request errors                       sent as outside a pause
configuration reads and writes       as outside a pause
counters                             count as outside a pause
re-replication words and NACK        only for the step already sent to the banks
statuses
===================================  ==================================================

A write of a nonzero value ends the pause and is masked and clamped as in
section 3. The core kept its sample of the timer count through the pause, so
the time resumes from its held value by single steps with the next tick that
the core sees. The ticks of the pause are never added. The scanner resumes at
the row after its last step. Its next step is due when the ticks of core time
since the last step, those before the pause included, reach the new interval,
which is when the rest of the interval has elapsed. If they have reached it
already, the step is due at once. The other conditions of a step (section
6.3) apply as usual.

Waits are counted only on ticks of core time, so a pause adds nothing to the
sum of a sweep and never makes a sweep count in ``SCAN_OVERRUNS``. A sweep
that spans a pause is judged as a sweep without one. The waits before and
after the pause add up, and the slack is taken with the interval in force. A
pause that starts after the step of the last row leaves the next sweep with an
empty sum.

A core reset loads ``SCAN_INTERVAL`` with its default of 64, so it ends a
pause. As at any time, it also drops every context and restarts the time at
zero. A timer reset during a pause restarts the timer count and changes
nothing else. The time stays held, and the core takes the new count as its
last sample. Once the pause has ended and the timer runs again, whichever
comes later, the time resumes by single steps from its held value.

7. Clock gating
===============

At least 90% of the flip-flops are behind ``maa_clock_gate``. No gate sits at
the root of the tree. Gates sit at unit and register-group level, and their
enables come from registers. With no traffic and no open context only the
timer, the synchronizers, the input port registers and the gate enables are
clocked. The input port registers of the request and lane ports are on the
ungated clock, so the first transfer after an idle period is never lost. The
test enable of every gate is ``scan_en``.

8. Implementation
=================

8.1 Modules
-----------

The units map onto modules as follows, one module per file in rtl/.

===========================  ==========================  ==============
Unit                         Module                      Count (4 banks)
===========================  ==========================  ==============
top level                    ``lamphuna_maa``            1
request ingress              ``maa_ingress``             1
configuration and counters   ``maa_config``              1
lane port and FIFO           ``maa_lane``                4
lane-to-bank crossbar        ``maa_crossbar``            1
coalescer and lane FIFOs     ``maa_coalescer``           4
bank pipeline and macros     ``maa_bank``                4
timeout scanner              ``maa_scanner``             1
timer and core time          ``maa_timer``               1
reply arbiter and queue      ``maa_reply_arbiter``       1
re-replication arbiter       ``maa_replicate_arbiter``   1
bitmap macro wrapper         ``maa_sram_1r1w_128x64``    16
context data wrapper         ``maa_sram_1rw_128x64``     8
reply queue wrapper          ``maa_sram_1r1w_32x46``     1
clock gate                   ``maa_clock_gate``          per group
synchronizer                 ``maa_sync``                per signal
reset synchronizer           ``maa_reset_sync``          2
===========================  ==========================  ==============

8.2 Bank interface
------------------

The bank and its coalescer meet the rest of the block at the signals below.
``ROW_BITS`` is 7 at 8 banks and 8 at 4 banks.

==========================  ====  ===========  ============================================
Signal (``maa_bank``)       Dir   Width        Use
==========================  ====  ===========  ============================================
``init_done``               out   1            init sweep finished
``open_valid``              in    1            open for this bank, from the ingress register
``open_row``                in    ROW_BITS     row of the open
``open_mask``               in    64           branch mask
``open_port``               in    6            upstream port
``open_sequence``           in    16           sequence
``open_credit``             out   1            one pulse per open queue entry released
``update_valid``            in    1            coalescer entry offered
``update_row``              in    ROW_BITS     row
``update_sequence``         in    16           sequence
``update_ack``              in    64           ACK mask
``update_nack``             in    64           NACK mask
``update_ready``            out   1            entry taken into S0 this cycle
``scan_valid``              in    1            one pulse: scanner operation on ``scan_row``
``scan_row``                in    ROW_BITS     row of the scanner step
``scan_idle``               out   1            no scanner operation held, in flight or buffered
``time_now``                in    16           core time
``timeout``                 in    15           ``TIMEOUT``
``holdoff``                 in    15           ``NACK_HOLDOFF``
``retry_limit``             in    4            ``RETRY_LIMIT``
``reply_valid``             out   1            completion FIFO head valid
``reply_data``              out   46           reply word (kinds 0, 1 and 3)
``reply_ready``             in    1            head taken by the reply arbiter
``replicate_valid``         out   1            re-replication buffer full
``replicate_data``          out   96           re-replication word
``replicate_ready``         in    1            word taken by the re-replication arbiter
``stale_record``            out   1            one pulse per record dropped as stale
``context_opened``          out   1            one pulse per open that wrote its rows
``context_closed``          out   1            one pulse per completion or NACK close
==========================  ====  ===========  ============================================

``maa_coalescer`` takes the crossbar's broadcast records (``record_valid``
[3:0] and ``record_data`` [3:0][32:0]), keeps those whose ID selects its bank,
returns one credit pulse per lane FIFO entry released (``credit_return``
[3:0]), and drives the ``update_*`` signals above.

8.3 RTL freeze
--------------

The RTL is frozen at commit 5313666, which set ``BANKS`` to 4 (section 1).
Every later change to it needs a reason from a sign-off report, a review or
a failing test, and is recorded with that reason in its commit. The changes
after the freeze are listed below.

=============================================  ==============================
Change                                         Reason
=============================================  ==============================
macro set chosen by row bit 0, set select as   review R15 (4-bank slots)
a one-hot input of the S2 select
relief slot two behind an open, closed to an   review R15 and R16
update whose open is queued
``SCAN_INTERVAL`` bound of 16,384 / rows and   review R18
the ``SCAN_OVERRUNS`` counter
scanner pause of section 6.4 and revision      review R20 to R22
0x02 in ``ID`` (release 1.1)
=============================================  ==============================

The pause and the revision touch ``maa_config``, ``maa_scanner``,
``maa_timer`` and ``lamphuna_maa`` and add no flip-flop. Release 1.1 made
them in the metal layers alone, on the spare cells of release 1.0, and is
built from its release commit 050eb8a. Release 1.2 carries them in rtl/.

8.4 Scan
--------

Scan is mux-D with 17 chains. Chains 0 to 15 are on ``clk`` and chain 16 on
``tick_clk``. They are stitched by location after global placement, within
one clock domain each, and none ends on a synchronizer's first stage. The
first stages of the synchronizers and the reset synchronizers are not
scanned (21 flops). ASAP7 has no scan flop with an asynchronous reset, so
each of the 1,314 flops that take a reset asynchronously (valid bits,
pointers and counters) is scanned through a multiplexer ahead of its D pin,
which ``scan_en`` selects. The floorplan document gives the cells.

9. Model checking
=================

9.1 Models
----------

The rules of a context's messages and the bank pipeline are checked with the
explicit-state model checker Rumur, using two Murphi models in ``model/``.
``make model`` builds and runs both (4 threads, C compiled at ``-O2
-mcx16``) and fails on any error. It installs nothing and is not part of CI.
The models and their runs are listed below.

=================  ===========================================  ===========  ========
Model              Size                                         States       Run
=================  ===========================================  ===========  ========
context messages   2 branches, 2 sequences, retry limit 1,      39,839       2 s
                   2 clients sharing one ID
bank, one row      1 row, 2 branches, 2 sequences, 3 held,      4,164,517    40 s
                   open queue 1
bank, two rows     2 rows, 1 branch, 2 sequences, 3 held,       11,528,258   99 s
                   open queue 2
bank, 2 x 2        2 rows, 2 branches, 1 sequence, 2 held,      4,559,730    41 s
                   open queue 1
bank, relief       2 rows, 1 branch, 1 sequence, 4 held,        7,301,866    41 s
                   open queue 2
=================  ===========================================  ===========  ========

"Held" is the number of inputs and operations that the bank may hold at once,
from the open queue and the coalescer to S4. Replies waiting in the
completion FIFO are not counted. The bank model numbers its rows, and row
bit 0 selects the macro set as at 4 banks, so the two rows of a run lie on
different sets. The relief size is the smallest at which a record can meet
the relief slot with its own open queued behind another open. No error is
found in either model.

9.2 Context messages
--------------------

The context model holds one context row, two clients that open the same ID,
the request channel, the copies sent to the branches, the records in flight
(unordered) and the reply channel. A branch answers a copy with an ACK or a
NACK, or loses it. A scanner visit may time out an open context at any time
after its copies are sent, because age is not modelled. A message that the
receiving state does not expect is an error. The model checks the following:

* every accepted open gets exactly one completion or NACK status, and every
  rejected open exactly one request error (ownership)
* a record is applied only to the context that sent its copy (data)
* a reply follows its cause and carries the sequence of its open (order)
* from every state, a state with every open answered is reachable (deadlock)

It leaves out the pipeline, the coalescer, port and timestamp, and a second
ID.

9.3 Bank pipeline
-----------------

The bank model steps one bank's pipeline cycle by cycle, with the open queue
(1 or 2 entries), the coalescer (2 entries, with the ACK-wins merge), S0 to
S4, the completion FIFO, the 1-entry re-replication buffer, the scanner
handshake, the two macro sets, and the pending, NACK and context rows. Only
the stalls, bypasses and the relief slot of section 5.5 are modelled. Each
operation is also applied, in issue order, to a reference copy of the rows.
Every row written in S3, and every reply and re-replication decided there,
must equal the reference. A row may be opened only after its previous
context was closed, and closed once. A record may arrive as soon as its open
is in the open queue, and it must never be dropped as stale while its own
open still waits there. The completion FIFO and the re-replication buffer
must never overflow, the context data macro of a set is never read and
written in one cycle, and an input that waits while no reply or
re-replication is held must issue within 5 cycles.

The completion FIFO has 3 entries in the model. Three operations of one row
must be in flight together for S2 to find the row in both S3 and S4, and
under the reservation of section 5.5 the third is issued only with 3 free
entries. A smaller FIFO never shows that case, and a larger one adds states
without new cases.

The bank model leaves out the following:

* time, which is replaced by a choice of timed out or not at each scanner
  step
* the timestamp and port, which travel in the context word with the
  sequence and the retry count
* the init sweep, the lane FIFOs, the crossbar and the ingress credits
* records for rows that the reference holds closed and that have no open
  queued when they arrive (they can still reach a closed row after waiting)
* the compare of the update's row with the open being written into the open
  queue, because the model's open enters the queue when it arrives, which is
  no later than the coalescer can offer its records
* two rows of one macro set, since every run with two rows has one row per
  set (a relief run with three rows did not finish within five minutes)
* a run with two rows, two branches and three operations held at once, which
  did not finish within five minutes

A context data word of a closed row is left undefined in the model, so any
decision that reads it fails the run.

9.4 Findings and decisions
--------------------------

The following were found or decided with the models.

==  ======================================================================
No  Finding or decision
==  ======================================================================
1   A record of a closed context is applied to a later context of the same
    ID and sequence, because the block tells contexts apart by sequence
    alone. An ID must be reopened only with a sequence that no record still
    in flight for that ID carries. The context model assumes this.
2   An open of an ID whose context is still open when the open is sent is
    accepted if the context closes before the open reaches its bank. A
    request error is sent only when the bank finds the row open, so it
    cannot be relied on to catch every second open.
3   The copies of an open are sent no earlier than the open is accepted,
    and a record accepted in the cycle of its open or later is applied.
4   Every operation (open, update, scanner operation) can raise a reply, so
    every one reserves a completion FIFO entry.
5   The S2 select takes S3 before S4. Taking S4 first, dropping the S4
    bypass, bypassing a different row, or issuing one slot behind a scanner
    operation each writes a wrong row (section 9.5).
6   An update in the relief slot can pass its own open. An open of a row on
    set 0 is in S1, the head of the open queue is another open on set 0,
    and the open of a set 1 row waits behind it with its record already in
    the coalescer. The update would issue first, find the row closed and be
    dropped as stale. The update therefore takes the relief slot only when
    no open of its row is queued. At 4 banks the case is, in bank 0, opens
    of IDs 0, 8, 16 and 4 in consecutive cycles with the ACK of ID 4
    accepted with its open, which must complete ID 4 with no stale record.
==  ======================================================================

Findings 1, 2, 3 and 5 have directed cases: ``model_reuse_same_sequence``
(1), ``model_open_behind_close`` (2), ``model_record_with_open`` (3) and
``model_three_updates_one_row`` (5).

9.5 Model faults
----------------

Each model was shown to fail by checking a copy with one rule broken. The
copies and their results are listed below.

===============================================  ===========  ==================================
Change                                           Size         Error found
===============================================  ===========  ==================================
no S4 bypass                                     one row      pending row differs from reference
S4 selected before S3                            one row      pending row differs from reference
S4 bypass of any row                             two rows     pending row differs from reference
operation one behind a scanner operation         one row      reply differs from reference
relief slot given to an operation on any set     relief       context data read and written
relief slot without the open queue compare       relief       record issued ahead of its own open
no completion FIFO reservation                   one row      completion FIFO overflow
completion without the selected row open         one row      read of a closed row's context
no context word bypass from an open in S3        one row      read of a closed row's context
ID reused with a sequence still in flight        context      record applied to a later context
sequence check dropped                           context      record applied to a later context
duplicate open overwrites the live context       context      an open is never answered
retry count not checked against the limit        context      retry count out of range
===============================================  ===========  ==================================
