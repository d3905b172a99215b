.. ============================================================================
.. verification.rst : testbench and test plan
.. ============================================================================

==============================
Lamphuna-MAA Verification Plan
==============================

1. Testbench
============

The top-level testbench ``maa_tb`` drives ``lamphuna_maa`` at its ports only,
with ``BANKS`` at its default of 4. The bench package holds the same size
(``BANKS``), and every bank, row, sweep length and interval bound of the
bench is derived from it. The bench is written from the block specification
and the port behaviour document. Every check of the sign-off runs is made at
the ports, and none of them looks inside the design.

``clk`` takes its period from ``+period_ns``, and ``tick_clk`` runs at 10 ns
with a random phase. Inputs change 1 ps after the falling edge of ``clk`` and
handshakes are sampled at the rising edge. Each run starts both resets at
once, releases the timer reset first and waits for the ports to become ready.

``+trace_all`` prints every transfer at the ports, and ``+trace_id=N`` those of
context N. ``+case=FILE`` plays one case file in the directed run.

The files are listed below.

==========================  ===================================================
File                        Contents
==========================  ===================================================
``tb/maa_tb_pkg.sv``        packet and reply formats, register map and clamps
``tb/maa_tb.sv``            clocks, drivers, monitors, scoreboard and runs
``tb/maa_macro_check.sv``   macro pin check, compiled by ``make sim`` only
``tb/maa_bank_probe.sv``    slot counts and update order, ``make sim`` only
``tb/tb.mk``                Verilator build and the run list (``make sim``)
``tests/cases/*.case``      directed cases, format in their README
==========================  ===================================================

The macro pin check is bound to every pending, NACK and context data macro
and to the reply queue macro. It fails a run in which a macro is read or
written while the bench holds the block idle, which the idle run does for its
three idle periods of 3,000 cycles. This enforces the idle activity of the
specification (section 7), which no port shows. The bank probe counts, at
every bank's interface, the opens, scanner operations and coalescer updates
issued and the cycles in which an update waited, during the measurement
window of the throughput runs. The bench turns them into the merge ratio and
the bank slot shares.

The bank probe also checks the order of updates and opens in every bank, in
every run. It keeps the rows of the bank's open queue from the opens written
into it and issued from it. A run fails when an update issues while an open
of its row is queued, or when it issues in the relief slot (two behind an
issued open) while an open of its row is being written into the queue. The
second rule is the relief slot rule of the specification (section 5.5).
Outside the relief slot an update may pass an open that is being written,
because its record was then accepted before the open, and the port behaviour
document leaves that order free. The probe also counts the updates that meet
the relief slot in the cycle in which their open is written. With
``+relief_expected`` a run of one case prints that count and fails when it is
zero, or when the probe is not compiled in, so the check cannot go idle
unnoticed if the case timing drifts.

The sign-off runs build the bench without both files, because their bench
may not reach inside the design, and the throughput runs then print that the
merge ratio was not measured.

2. Scoreboard
=============

2.1 Context model
-----------------

The scoreboard keeps every context as the ports see it. An open that is
accepted on a closed context opens it with its mask, port and sequence. A
record accepted while the context is open and its sequence matches clears or
NACKs its branch, and otherwise counts as stale. When the last pending branch
is cleared the context owes exactly one completion, which must carry its port,
sequence and retry count. A context closes in the model only when its closing
reply is taken at the reply port, and the bench opens an ID again only after
that.

The random traffic sends a duplicate open only to a live context that still
has a pending branch with no ACK queued at a lane, and never while another
open of that ID waits. The records of the context are then held back until
the open is accepted, so the open meets the context open and is answered
with a request error, however long ``request_ready`` stays low. Only a retry
limit can still close the context first, so the run fails as a bench fault
if such an open is accepted on a context one retry from its limit a holdoff
(or a timeout, if shorter) or more after it was sent.

Replies that no context owns, request errors and completions of empty opens,
are kept as a multiset of expected words. Read replies are matched in request
order. Every reply or re-replication word that the model does not expect
fails at once. At each drain point every owed word must have arrived, so a
lost or repeated word fails.

2.2 Outcomes left free
----------------------

Where the port behaviour document leaves an outcome free, the scoreboard
accepts each allowed outcome and no other. The cases are listed below.

=============================================  ===============================================
Case                                           Accepted
=============================================  ===============================================
NACK, or repeated ACK, applied after the        ``STALE`` may count it
closing ACK from another lane
NACK accepted after the ACK of its branch,      NACK row set first, the holdoff then bounds
from another lane                               the context's age at the next visit
last ACK and a visit that exhausts              completion or NACK status, exactly one
last ACK and a visit with retries left          completion with retry count n or n + 1, and the
                                                word of retry n + 1 then follows
NACK and a visit with retries left              NACK bit kept or cleared, the holdoff is then
                                                used or not at the next visit
counter read during traffic                     between the counts 8 cycles before the read
                                                and at its reply
reply order                                     free, except read replies
=============================================  ===============================================

2.3 Timing checks
-----------------

The bench counts the ticks of ``tick_clk`` while ``tick_rst_n`` is high and
the scanner is not paused (section 8). This is never fewer than the ticks the
core saw, so a re-replication or NACK status fails when the context's age in
these ticks is below its timeout (or its holdoff while a NACK may be applied)
less 2 ticks. In runs where both output ports are always ready, a context that
is still open one sweep (``ROWS`` + 2 intervals, 258 at 4 banks) past its
timeout fails as well. A run that holds ``replicate_ready`` low on purpose
adds the ticks it held to that bound.

At the ports, the bench checks that every output holds from one rising edge
of ``clk`` to the next while the inputs change, so that each is driven from a
flip-flop. It checks that an output word, once valid, stays valid and
unchanged until it is taken, that no ready or valid is high while ``rst_n`` is
low, that no port becomes ready within the init sweep (256 cycles at 4 banks)
after ``rst_n`` rises, and that no ready or valid is unknown after the reset.

3. Runs
=======

The runs below make up the bench. Each ends with ``BENCH PASS`` only when
every check held. Random choices come from the bench's own generator, seeded
by ``+seed``, so a run repeats in any simulator.

==============================  ==================================================  ============
Run                             Stimulus and checks                                 Covers
==============================  ==================================================  ============
``+test=workload``              four lanes every cycle and one open every cycle,    R1, R7, R15
                                IDs 0, 4, 1, 5 and so on, four branches a context
                                with their records 1, 4, 9 and 16 cycles after the
                                open, default registers, 4,096-cycle window
``+test=latency``               one record at a time on every lane into every       latency, R17
                                bank, three rounds, best of each pair, then a lone
                                record sent at every cycle offset across a
                                scanner interval of 3 ticks
``+test=idle``                  traffic, 3,000 idle cycles, then an open with four  R4
                                records in the first cycle, a read with stale
                                records, and an open alone
``+test=resets``                core reset in traffic with words held at the        resets,
                                outputs, timer reset in traffic, both together,     timer reset
                                each at its minimum length, core reset in each
                                cycle of a tick, timer reset in each cycle and
                                phase, an access in the first ready cycle after
                                each core reset
``+test=backpressure``          random traffic with retries under random            R8, stall,
                                ``reply_ready`` and ``replicate_ready``, then the   order
                                reply path full with reads queued and an open
                                followed by its ACK, then in every bank 96
                                one-branch contexts whose ACKs, sent on one lane
                                in a mixed macro set order while the reply path
                                is stalled, must complete in ACK order with no
                                open issuing
``+test=timeout``               timeout, holdoff, retry and exhaustion with late    R2, R5, R9,
                                ACKs, records in every slot around a visit, timer   scanner
                                resets in every phase and near the timeout, every   cases, clamp
                                row timing out at the shortest interval with
                                re-replication held, a reopen one slot ahead of a
                                visit, ``TIMEOUT`` clamped at the longest
                                interval, the holdoff in every bank with opens in
                                every cycle delaying the scanner, then the
                                scanner pause checks (section 8)
``+test=errors``                duplicate open of a live context, a rejected open   R3, stale
                                with records around it, reserved kind, empty
                                masks, stale records, unmapped addresses, then
                                in every bank four runs (two of ACKs, two of
                                NACKs) of seven copies of a stale record on each
                                branch in turn, met in seven coalescer entries
                                held by a full completion FIFO, then two copies of
                                a stale ACK or NACK on two lanes in one cycle
                                behind a first record of the same key, with
                                ``STALE`` checked exactly
``+test=config``                defaults, every clamp (``SCAN_INTERVAL`` 3 to 64    registers
                                at 4 banks), read-only writes, read order, mixed
                                packets at one a cycle, ``TIME``, counters at rest
                                and during traffic, reset defaults, then the
                                interval writes and ``ID`` (section 8)
``+test=pipeline``              opens back to back to one bank, one completion a    R1, R6, R7,
                                cycle from each bank in turn, repeated last ACK     R15, R36
                                zero to five cycles behind, then the workload with
                                records 24 cycles apart (1, 25, 49 and 73 cycles
                                after the open), opens held until their ID is
                                free, at the longest and the shortest interval,
                                then at both intervals, with the same record
                                times and one branch a lane, a held-back sender
                                (one open a cycle, IDs 0, 1, 2 or 0, 4, 1, 5 and
                                so on, none while 100 records wait for lane 3)
                                and a steady sender at 2.8 and 2.6 records per
                                cycle whose backlog after ``reply_ready`` is low
                                for 1,500 cycles is followed
``+test=directed``              every file of ``tests/cases/cases.lst``             R1 to R9,
                                                                                    R16
``+test=random +seed=N``        mixed traffic with timeouts, exhaustion, random     all
                                readies, two seeds
==============================  ==================================================  ============

``make sim`` adds six runs to these: the resets run from a random start of
every flip-flop and memory, the timeout run with ``+long_timeout``, which
writes 60,000 to ``TIMEOUT`` at the longest interval (64 ticks) and waits the
full 32,767 ticks (about 460,000 cycles) for a context to time out, the
overrun run (``+test=overrun``, R18), the long pause (``+test=pause
+long_pause``), the relief case run and the pause case run (section 8). The
long timeout, overrun and long pause runs and the pause case take longer than
the sign-off runs allow, so the sign-off runs carry the scaled timeout and the
short pause alone. The relief case run plays ``relief_record_before_open``
alone with ``+relief_expected``, so that the bank probe watches it (section
5).

The overrun run sets the longest interval and ``TIMEOUT`` to 32,767, and
stalls the scanner by holding ``replicate_ready`` low from the first retry
word of a row whose contexts in every bank were NACKed. The retry words of
that row fill the output register and the buffers behind it, so the next step
waits. A sweep at 64 ticks a row takes 16,384 ticks and leaves a slack of
16,384 ticks. The run first holds the port twice in one sweep for 7,792
ticks each, with one context open in every other row of bank 1 from the
start, and checks that every one of them times out once the port is
released and that ``SCAN_OVERRUNS`` reads 0. After a core reset it holds the
port twice in one sweep for 8,692 ticks each, so that the waits beyond the
interval add up to about 17,250 ticks, and checks that ``SCAN_OVERRUNS`` reads
1 after that sweep and still 1 one sweep later.

Every run of ``make sim`` at release 1.0 passed on its release commit
e2fda4b, the overrun, long timeout and relief case runs included, and
``make sim-relief-mutant`` catches the mutant there.

``make sim-relief-mutant`` copies ``rtl/`` into the build folder, sets the
compare of the offered update's row with the open being written into the
open queue to 0 in the copy of ``maa_bank.sv``, and builds the bench with the
bank probe against that copy. It then plays ``relief_record_before_open``
and passes only when the probe's relief slot check fails the run. The target
fails if the change does not apply to exactly one line, if the run passes,
or if the run fails without that check.

``make sim-four-state`` runs a short smoke run in the four-state simulator, from
unknown and from random flip-flop states, and fails on any unknown ready or
valid after the reset or any failed assertion.

The workload run prints ``FIGURE records_per_cycle`` and
``FIGURE contexts_per_cycle`` over its window, which must reach 3.0 and 1.0 at
4 banks, and the latency run prints ``FIGURE ack_to_reply_cycles``, which must
not exceed 12. The idle run prints ``FIGURE idle_start_ns`` and
``FIGURE idle_end_ns`` around its first idle period. The sign-off command
reads these as ``bench_records_per_cycle`` and so on. Every throughput run
also prints its ACK spacing (the mean number of cycles from the first to the
last accepted record of a context), the share of lane cycles in which a lane
was stalled, and, under ``make sim``, the merge ratio (records per bank
update) and the bank slot shares. The spread runs and the scanner collision
are recorded as plain lines, with no limit.

The pipeline run also prints the three figures below, of records that do
not merge. They are recorded beside the rates that the specification
states for such records, which the block does not reach (specification,
section 1), and no run fails on them.

==============================  ==============================================  ==========
Figure                          Value                                           Stated
==============================  ==============================================  ==========
``unmerged_records_per_cycle``  records per cycle of the held-back sender at    3.0
                                interval 64, the lower of the two ID orders
``unmerged_records_shortest``   the same at interval 3                          2.8
``backlog_drain_cycles``        cycles from the rise of ``reply_ready`` until   backlog /
                                the records waiting at the lanes are back at    0.2
                                their level before the stall, the longer of
                                the two intervals, 999999 when a backlog has
                                not drained by the stated time
==============================  ==============================================  ==========

The level before the stall is the peak number of records waiting at the
lanes in the last 1,000 cycles before it, and at least one a lane.

4. Figures
==========

The figures below come from ``make sim`` on the RTL and testbench of commit
afe270b (``BANKS`` = 4), which carries the relief slot, and ``make sim`` on
the release commit e2fda4b gave the same figures. Shares of bank slots are per bank and cycle, and an open
takes two slots.

.. list-table:: Throughput and latency at 4 banks
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - Records per cycle
     - Contexts per cycle
     - ACK spacing (cycles)
     - Merge ratio
     - Lanes stalled
   * - ``workload``
     - 4.000
     - 1.000
     - 15.0
     - 1.58
     - 0.0%
   * - ``pipeline``, spread, interval 64
     - 3.034
     - 0.759
     - 93.1
     - 1.00
     - 24.1%
   * - ``pipeline``, spread, interval 3
     - 2.773
     - 0.694
     - 102.3
     - 1.00
     - 30.7%

In the workload run a bank issues 0.250 opens, 0.634 updates and 0.001
scanner operations per cycle, and an update waits in the other 0.366 of the
cycles. Records of a context merge 1.58 to an update, so the banks carry
every record offered. In the spread runs no two records of a context meet in
the coalescer, and each record costs a slot. Opens and updates then fill
every slot of every bank (0.190 opens and 0.759 updates, and 0.173 opens,
0.024 scanner operations and 0.693 updates at the shortest interval), and the
lanes stall in a quarter to a third of their cycles. The relief slot raised
the spread figure from 2.658 to 3.034 records per cycle (2.481 to 2.773 at
the shortest interval), against the same testbench on the RTL of commit
5313666, which left the slot two behind an open empty.

The held-back and steady senders of the pipeline run give the figures
below, from ``+test=pipeline +period_ns=0.667`` on commit 0ecc083. The
held-back sender's IDs come round only when their context has completed, so
its open rate settles at what the banks carry. In every case the block
stays below the rates that the specification states for records that do
not merge, because an open costs its bank two slots whenever the
coalescer's oldest entry is on the open's own macro set, and the relief
slot behind it then stays empty.

=========================================  =========  ==========  =============
Run, 667 ps                                Records    Contexts    Lanes stalled
=========================================  =========  ==========  =============
held back, interval 64, IDs in order       2.991      0.743       25.2%
held back, interval 64, IDs in pairs       2.974      0.742       25.6%
held back, interval 3, IDs in order        2.820      0.703       29.5%
held back, interval 3, IDs in pairs        2.767      0.703       30.8%
=========================================  =========  ==========  =============

The steady sender left 3,622 records waiting at the lanes after the stall
at interval 64 and 3,583 at interval 3, and 18,110 and 17,915 cycles later,
the times in which the stated rates would have drained them, 3,562 and
3,601 were still waiting: the block carried exactly the offered load. The
pipeline run prints ``FIGURE backlog_drain_cycles 999999``.

The latency run gives 11 cycles from a record to its reply without
contention (``FIGURE ack_to_reply_cycles``, limit 12). Of 88 lone records
sent at every cycle offset across two scanner intervals, the slowest took 14
cycles, which is the case of a scanner operation issuing in the cycle in
which the record reaches its bank, followed by its two empty slots.

5. Directed cases
=================

Each finding of the design review has a case file, and each case of the
scanner and reply stall checks has one too. The cases are listed below.

==================================  ===================================================
Case                                Outcome checked
==================================  ===================================================
``r1_one_bank_replies``             twelve completions from one bank
``r2_last_ack_exhausting_visit``    one reply, completion or NACK status, then stale
``r2_nack_after_retry``             no second retry before ``TIMEOUT``
``r3_duplicate_open``               request error, live context completes unchanged
``r4_first_cycle_after_idle``       open and records in the first cycle after idle
``r5_timer_reset``                  retry only after the timeout in core ticks
``r6_repeated_last_ack``            one completion
``r7_open_burst``                   opens two to a bank in a row
``r8_reply_ready_toggle``           every reply once under a toggling ready
``r9_shortest_interval``            one retry and one NACK status per context
``r16_ack_with_open_behind_opens``  ACK accepted with its open, behind three opens
                                    of the other macro set, applied once
``relief_record_before_open``       ACK one cycle ahead of its open, offered in the
                                    relief slot as the open is written, one
                                    completion and one stale record
``reopen_after_exhaustion``         reopened context not timed out
``rejected_open_sequence``          rejected open's sequence not applied
``timer_reset_near_timeout``        exactly one retry
``timeout_clamp``                   clamped ``TIMEOUT``, and ``SCAN_INTERVAL`` at 64
``reply_stall_then_ack``            completion after the stall, nothing stale
``errors_and_stale``                error codes, empty mask, stale counts
``scanner_steps_after_retry``       two retries and a NACK status per context
==================================  ===================================================

In ``relief_record_before_open`` an open of one macro set issues in a bank,
and an ACK of a row of the other set is accepted two cycles after that
open, one cycle ahead of its own open. The coalescer offers the ACK in the
relief slot two behind the first open, in the cycle in which its own open is
written into the open queue. The outcome of a record accepted before its
open is free, so the case sends the same branch again 30 cycles after the
open. Whichever ACK is applied, the context completes once and ``STALE``
counts one record. The sequence is played in banks 1, 2 and 3, and the first
open is on set 0 in the first two and on set 1 in the third. The ports give
the same words whether or not the bank compares the update with the open
being written, so a missing compare is caught by the bank probe under
``make sim`` (section 1) and not by the case itself. The case is listed in
``cases.lst``, so the directed run checks its port outcome in the sign-off
runs, and the relief case run of ``make sim`` (section 3) plays it once more
with the probe watching. Continuous integration runs ``make
sim-relief-mutant``.

6. Limits of the bench
======================

The following is not covered by the bench.

- ``BANKS`` at 8, because the bench does not override parameters. The bench
  package follows the block's default, and no figure at 8 banks comes from
  this bench.
- The merge ratio and the bank slot shares in the sign-off runs, whose bench
  builds without the bank probe. Only ``make sim`` prints them.
- Which step a held ``replicate_ready`` stalls. The overrun run relies on the
  retry words of one row in every bank (4 at 4 banks) filling the
  re-replication path with one left in its bank, which the specification does
  not fix. The waits are then counted from the first retry word less one
  interval, and the margin to the slack is about 900 ticks either way.
- The order of an ACK and its own open inside the bank, which no port shows
  unless the ACK is dropped. ``r16_ack_with_open_behind_opens`` checks the
  outcome (one completion, nothing stale) for the sequence that puts the ACK
  in the slot two behind an open. Played with its ACK 40 cycles ahead of its
  open, the case fails on the missing completion and on ``STALE``. Under
  ``make sim`` the bank probe checks that order in every run.
- Counter wrap at 32 bits, which no run of this length reaches.
- That ``request_ready`` and ``laneN_ready`` do not depend on the valid of
  the same cycle, which is a structural rule and not observed.
- Scan shift, which a separate simulation through every chain covers.
- The full-length clamped ``TIMEOUT`` in the sign-off runs, which carry the
  clamp read-back and a scaled timeout at the longest interval.
- Records sent before their open, whose outcome is free.
- Whether a repeated record of an open context that meets its entry in the
  coalescer counts as stale. The specification leaves this open, so
  ``STALE`` is checked as a range wherever such a record repeats a branch.
  Repeated records of a closed context are each counted, and the errors run
  checks that count exactly.
- A repeated record in coalescer entry 7 on most branches. Entry 7 has the
  highest index, so it can take a repeated record in place of the right
  entry only when that record should open a new one. A run opens seven
  entries, so entry 7 is checked on the first branch of a run alone. The
  entry that a run leaves unused holds the last record placed, so an entry
  that reads the unused one in place of its own is not always shown.
- A core reset of the first stage of the timer's Gray synchronizer. The core
  time cannot advance in the first four cycles after a core reset, and by
  then both stages hold the timer's count, so no port shows whether that
  stage was reset.
- The hazard slots of a scanner operation are reached by timing records
  around a visit predicted from earlier visits. A continuous record stream
  covers the slots behind a retry and an exhausting visit, but the last ACK
  exactly one slot behind an exhausting visit is reached only if the
  prediction holds within the spread of the eight contexts.

7. Mutants
==========

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and runs the sign-off runs against each. In the whole run
signoff-04 (RTL and testbench of commit afe270b) every sign-off run passed,
coverage reached 99.8% of lines and 97.0% of branches, and the mutant check
caught 28 of 30 and 19 of 20. The clean-clone run of continuous integration
on the same commit drew the same mutants with the same outcome.

A mutant run (``--only bench,coverage,mutants``) was repeated after the
relief case and the bank probe's order check were added (sections 1 and 5),
and the whole run signoff-06 on the release commit e2fda4b drew the same
mutants with the same outcome. Its sign-off runs build without the probe,
and its results are listed below.

======================  ============================================
Result                  signoff-06 (commit e2fda4b)
======================  ============================================
sign-off runs           12 of 12 pass
line coverage           99.76% (833 of 835)
branch coverage         96.98% (289 of 298)
mutants, all modules    28 of 30 caught, 1 more proved equivalent
mutants, control logic  19 of 20 caught, 1 more proved equivalent
======================  ============================================

It left three survivors, the first, second and last of the table below,
which are those of signoff-04. The whole run signoff-16, whose testbench
adds the runs of records that do not merge and the completion order check
(commit 0ecc083), drew the same mutants in its three runs with the same
outcome, and reached the same coverage.

An earlier draw on a copy of the RTL of commit 5313666 left a survivor in
the coalescer's entry match (``same_record`` with its NACK term stuck at 0),
under which a repeated NACK that meets the held merge of its first copy
shares that copy's entry. The errors run now sends two copies of one stale
record on two lanes in one cycle behind a first record of the same key, in
every bank, and checks that ``STALE`` counts three. It catches that mutant.
The survivors are listed below with the reason that no sign-off run
catches them. The first, second and last are those of signoff-04, and the
third is from the earlier draw.

=========================================  ==============================================
Survivor                                   Reason
=========================================  ==============================================
first stage of the Gray synchronizer       not observable at the ports (section 6)
never reset (``maa_sync``)
reply slot released by init operations     the 4-bit reservation count falls by one for
(``maa_bank``, ``s4_kind != KIND_INIT``    each of the 256 init operations and wraps back
stuck at 1)                                to zero before the ports are ready, so no
                                           operation after the init sweep sees it
timer advance without the middle running   it differs only when the synchronized timer
sample (``maa_timer``,                     running flag is low for one cycle between two
``running_aligned`` stuck at 1)            high ones, which a timer reset of at least
                                           the specified two ticks never gives
relief slot without the compare against    the compare acts only on a record that reaches
the open written into the queue in the     its coalescer as its own open is written into
same cycle (``maa_bank``,                  the open queue, which needs the record to be
``open_row == update_row`` stuck at 0)     accepted before its open. The port behaviour
                                           document leaves that order free (applied or
                                           stale), so no port test can require either
                                           outcome. The bank probe catches it under
                                           ``make sim-relief-mutant``, outside the
                                           sign-off runs
=========================================  ==============================================

The relief slot compare cannot be reached from the ports by a record
accepted with or after its open. An open is written into its bank's open
queue in the second cycle after its handshake, behind the request port
register and the dispatch register. A record is offered to its bank no
earlier than the third cycle after its handshake, behind the lane port,
crossbar and staging registers (specification, section 5.7), and a record that merges into a held coalescer entry is offered one cycle
later still. A record that the compare holds back was therefore accepted at
least one cycle before its open, and either outcome is allowed for it. The
only other effect of the missing compare is that such an update issues
earlier, in a relief slot that would otherwise stay empty. Under ``make sim-relief-mutant`` the probe fails the relief case in
all three banks, first with the line below.

::

    bank 1: update of row 1 issued in the relief slot as its open is written

8. Scanner pause and revision
=============================

The scanner pause and revision 0x02 in ``ID`` came in release 1.1 and are
part of the RTL, the model, the testbench and the cases from then on
(specification, sections 3 and 6.4). The scoreboard counts ages, timestamps
and ``TIME`` in core time, which stops while the bench's copy of the
interval is 0, and fails on any re-replication word or NACK status more than
100 cycles into a pause, after the words of the last step have drained. The
register model stores 0 for a write whose data bits [15:0] are all zero and
expects ``ID`` 0x4D410204. The runs and the case that check the pause and
the revision are listed below.

==============================  ==================================================  ============
Run                             Stimulus                                            Covers
==============================  ==================================================  ============
``+test=pause``                 a pause of 3,990 ticks with contexts past their     R20, R21
                                timeout and one with no retry left, with
                                ``replicate_ready`` low for 1,000 of them while
                                opens, records, reads and completions go on; a
                                pause at the last row of a sweep; a core reset
                                and a timer reset during a pause; a pause
                                written in every cycle of a tick; ``TIME`` held
                                and ``SCAN_OVERRUNS`` unchanged
``+test=revision``              writes of 0, 1, 2, 3, 64, 65, 0x1FF, 0x200,         R22
                                0xFFFF0000 and 0x400 to ``SCAN_INTERVAL``, each
                                read back, ``ID``, and 0x400 keeping the scanner
                                running
``+test=pause +long_pause``     the pause of ``+test=pause`` at 65,990 ticks,       R20, R21
                                past the 16-bit time range, with
                                ``replicate_ready`` low for 33,000 of them
``pause_retry_exhausted``       directed case: a context with no retry left         R20
                                150 ticks old, a pause of 70,000 ticks at
                                interval 3, closed only a sweep after the resume
==============================  ==================================================  ============

The sign-off command runs at most twelve bench runs, which the runs of
section 3 fill. Both the sign-off bench and ``make sim`` therefore run the
pause checks at their short length at the end of ``+test=timeout``, and the
interval and ``ID`` checks at the end of ``+test=config``. ``+test=pause``
and ``+test=revision`` play the same checks alone and are in neither run
list. The long pause and the case take 16 to 19 s each, so they run under
``make sim`` alone, with the long runs (section 3). The case is played by its
own run and is not in ``cases.lst``. The two directed cases that read
``ID`` (``r8_reply_ready_toggle`` and ``reply_stall_then_ack``) expect
0x4D410204 exactly.

Each check was seen to fail on release 1.0's RTL under the release 1.1 bench,
with the lines below. The table is kept as the record of what each check
catches.

==================================  ==========================================================
Check                               Failure on release 1.0's RTL
==================================  ==========================================================
``ID``                              read of 000 returned 4d410104, expected 4d410204
write of 0                          ``SCAN_INTERVAL`` written with 00000000 reads 3,
                                    expected 0 (the same for ffff0000)
time held, long pause               ``TIME`` read 2845 with ``replicate_ready`` low, held
                                    at 1845
no timeout during a pause           NACK status for context 336 14025 cycles into a pause
overrun sum, full length            ``SCAN_OVERRUNS`` after the pause: 1
pause at the last row               re-replication of context 11 139 cycles into a pause
core reset during a pause           ``TIME`` read 318 before the core reset, held at 119
timer reset during a pause          ``TIME`` read 435 after a timer reset inside the pause,
                                    held at 419
pause in every cycle of a tick      ``TIME`` read 22 3 ticks after a pause written in cycle 0
                                    of a tick, held at 19
==================================  ==========================================================

The short pause reads ``SCAN_OVERRUNS`` 0 on release 1.0 too, so only the
full-length run shows R21. Four copies of release 1.1's RTL, each with one
change to the new logic, were run against its bench (pause keyed on bits
[8:0], zero still clamped to 3, steps taken during a pause, time running
during a pause), and each failed at least two runs.

Release 1.1 made the change in the metal layers alone on release 1.0's
routed database and is built from its release commit 050eb8a. Its results
were measured on that ECO and are listed below as release 1.1's figures. The
sign-off figures come from the ECO's configuration in the whole run
signoff-07, and the simulation runs were made on commit 050eb8a.

======================================  ============================================
Result                                  Release 1.1 (ECO)
======================================  ============================================
sign-off runs on release 1.1's RTL      12 of 12 pass (bench, signoff-07)
sign-off runs on the synthesized and    pass from random starts (gatesim, signoff-07)
ECO netlists
simulation, the full run list           18 of 18 runs pass, the long pause
                                        (18.9 s) and the case (15.8 s) among them
four-state run and random start         pass (own check, signoff-07)
line coverage                           99.76%
branch coverage                         96.99%
mutants, all modules                    28 of 30 caught, 1 more proved equivalent
mutants, control logic                  19 of 20 caught, 1 more proved equivalent
======================================  ============================================

The three survivors are those of release 1.0 (section 7). One mutant of the
draw lay in the pause logic (``scan_paused`` stuck at 1), and the latency
run caught it. The figures of release 1.2 are in its run record and release
notes.

At release 1.3 the core clock is 667 ps. The sign-off command runs every
bench run at ``design.json``'s period (``+period_ns=0.667``), ``make sim``
passes ``CORE_PERIOD_PS`` to the same setting, and the own power check
simulates its workload and idle runs at it, so the activity for power is
that of 1.5 GHz (review finding R26). The bench toggles ``clk`` every half
period rounded to the picosecond, so its runs apply 0.668 ns, within the
sign-off command's 1%. No testbench file changed. The results of
the whole run signoff-10 are listed below.

======================================  ============================================
Result                                  Release 1.3 (667 ps)
======================================  ============================================
sign-off runs on the RTL                12 of 12 pass at 0.667 ns (bench, signoff-10)
sign-off runs on the synthesized and    pass from random starts (gatesim, signoff-10)
routed netlists
simulation, the full run list           18 of 18 runs pass at 667 ps (``make sim``),
                                        the long runs among them
four-state run and random start         pass (own check, signoff-10)
line coverage                           99.76% (835 of 837)
branch coverage                         96.99% (290 of 299)
mutants, all modules                    28 of 30 caught, 1 more proved equivalent
mutants, control logic                  19 of 20 caught, 1 more proved equivalent
======================================  ============================================

Release 1.4 changes no RTL or testbench file, so the bench runs on the RTL
are those of release 1.3. Each outline's whole run times, simulates and
proves its own routed netlist: the gate-level runs from random starts, the
proof of the routed netlist against the RTL, the scan shift through all 17
chains and the own power runs at 667 ps. The results of signoff-12 are
listed below.

======================================  =====================  =====================
Result                                  Landscape              Portrait
======================================  =====================  =====================
sign-off runs on the RTL                12 of 12 pass (bench)  12 of 12 pass (bench)
gate-level runs from random starts      24 of 24 (gatesim)     24 of 24 (gatesim)
routed netlist against the RTL          proved (equiv)         proved (equiv)
four-state run and random start         pass (own check)       pass (own check)
scan shift, 17 chains                   17,265 flops, 0 loose  17,265 flops, 0 loose
line coverage                           99.76% (835 of 837)    99.76% (835 of 837)
branch coverage                         96.99% (290 of 299)    96.99% (290 of 299)
mutants, all modules                    28 of 30 caught        28 of 30 caught
mutants, control logic                  19 of 20 caught        19 of 20 caught
======================================  =====================  =====================

The survivors are the three of release 1.0 in both runs (section 7).
