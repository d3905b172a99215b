.. ============================================================================
.. verification.rst : testbench and test plan
.. ============================================================================

==============================
Lamphuna-MAA Verification Plan
==============================

1. Testbench
============

The top-level testbench ``maa_tb`` drives ``lamphuna_maa`` at its ports only,
with ``BANKS`` at its default of 8. It is written from the block
specification and the port behaviour document. Every check of the sign-off
runs is made at the ports, and none of them looks inside the design.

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
``tb/tb.mk``                Verilator build and the run list (``make sim``)
``tests/cases/*.case``      directed cases, format in their README
==========================  ===================================================

The macro pin check is bound to every pending, NACK and context data macro
and to the reply queue macro. It fails a run in which a macro is read or
written while the bench holds the block idle, which the idle run does for its
three idle periods of 3,000 cycles. This enforces the idle activity of the
specification (section 7), which no port shows. The sign-off runs build the
bench without it, because their bench may not reach inside the design.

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

The bench counts the ticks of ``tick_clk`` while ``tick_rst_n`` is high. This
is never fewer than the ticks the core saw, so a re-replication or NACK status
fails when the context's age in these ticks is below its timeout (or its
holdoff while a NACK may be applied) less 2 ticks. In runs where both output
ports are always ready, a context that is still open one sweep
(130 intervals) past its timeout fails as well.

At the ports, the bench checks that every output holds from one rising edge
of ``clk`` to the next while the inputs change, so that each is driven from a
flip-flop. It checks that an output word, once valid, stays valid
and unchanged until it is taken, that no ready or valid is high while
``rst_n`` is low, that no port becomes ready within 128 cycles of the release
of ``rst_n``, and that no ready or valid is unknown after the reset.

3. Runs
=======

The runs below make up the bench. Each ends with ``BENCH PASS`` only when
every check held. Random choices come from the bench's own generator, seeded
by ``+seed``, so a run repeats in any simulator.

==============================  ==================================================  ============
Run                             Stimulus and checks                                 Covers
==============================  ==================================================  ============
``+test=workload``              four lanes every cycle and one open every cycle,    R1, R7
                                IDs 0, 8, 1, 9 and so on, four branches a context,
                                default registers, 4,096-cycle window
``+test=latency``               one record at a time on every lane into every       latency
                                bank, three rounds, best of each pair
``+test=idle``                  traffic, 3,000 idle cycles, then an open with four  R4
                                records in the first cycle, a read with stale
                                records, and an open alone
``+test=resets``                core reset in traffic with words held at the        resets,
                                outputs, timer reset in traffic, both together,     timer reset
                                each at its minimum length, core reset in each
                                cycle of a tick, timer reset in each cycle and
                                phase, an access in the first ready cycle after
                                each core reset
``+test=backpressure``          random traffic with retries under random            R8, stall
                                ``reply_ready`` and ``replicate_ready``, then the
                                reply path full with reads queued and an open
                                followed by its ACK
``+test=timeout``               timeout, holdoff, retry and exhaustion with late    R2, R5, R9,
                                ACKs, records in every slot around a visit, timer   scanner
                                resets in every phase and near the timeout, every   cases, clamp
                                row timing out at the shortest interval with
                                re-replication held, a reopen one slot ahead of a
                                visit, ``TIMEOUT`` clamped at the longest
                                interval, the holdoff in every bank with opens in
                                every cycle delaying the scanner
``+test=errors``                duplicate open of a live context, a rejected open   R3, stale
                                with records around it, reserved kind, empty
                                masks, stale records, unmapped addresses, then
                                in every bank four runs (two of ACKs, two of
                                NACKs) of seven copies of a stale record on each
                                branch in turn, met in seven coalescer entries
                                held by a full completion FIFO, with ``STALE``
                                checked exactly
``+test=config``                defaults, every clamp, read-only writes, read       registers
                                order, mixed packets at one a cycle, ``TIME``,
                                counters at rest and during traffic, reset
                                defaults
``+test=pipeline``              opens back to back to one bank, one completion a    R1, R6, R7
                                cycle from each bank in turn, repeated last ACK
                                zero to five cycles behind
``+test=directed``              every file of ``tests/cases/cases.lst``             R1 to R9
``+test=random +seed=N``        mixed traffic with timeouts, exhaustion, random     all
                                readies, two seeds
==============================  ==================================================  ============

``make sim`` adds two runs to these: the resets run from a random start of
every flip-flop and memory, and the timeout run with ``+long_timeout``, which
writes 60,000 to ``TIMEOUT`` at an interval of 256 ticks and waits the full
32,767 ticks (about 460,000 cycles) for a context to time out. That run takes
longer than the sign-off runs allow, so they carry the scaled form alone.
``make sim-four-state`` runs a short smoke run in the four-state simulator, from
unknown and from random flip-flop states, and fails on any unknown ready or
valid after the reset or any failed assertion.

The workload run prints ``FIGURE records_per_cycle`` and
``FIGURE contexts_per_cycle`` over its window, which must reach 4 and 1, and
the latency run prints ``FIGURE ack_to_reply_cycles``, which must not exceed
12. The idle run prints ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``
around its first idle period.

4. Directed cases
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
``reopen_after_exhaustion``         reopened context not timed out
``rejected_open_sequence``          rejected open's sequence not applied
``timer_reset_near_timeout``        exactly one retry
``timeout_clamp``                   clamped ``TIMEOUT`` and ``SCAN_INTERVAL``
``reply_stall_then_ack``            completion after the stall, nothing stale
``errors_and_stale``                error codes, empty mask, stale counts
``scanner_steps_after_retry``       two retries and a NACK status per context
==================================  ===================================================

5. Limits of the bench
======================

The following is not covered by the bench.

- ``BANKS`` at 4, because the bench does not override parameters. R1 at 4
  banks is therefore not measured.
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

6. Mutants
==========

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and runs the sign-off runs against each. In run signoff-03b
(commit 2f52f5b) it caught 28 of 30 and 20 of 20. The two survivors are
listed below with the reason that no sign-off run catches them.

=======================================  ==============================================
Survivor                                 Reason
=======================================  ==============================================
context macro of bank 6 enabled every    the extra reads change the macro's output only
cycle (``maa_sram_1rw_128x64``, chip     in cycles where nothing uses it, so no port
enable)                                  shows it. The macro pin check of ``make sim``
                                         fails it in the idle run, but the sign-off
                                         bench may not reach inside the design.
first stage of the Gray synchronizer     not observable at the ports (section 5)
never reset (``maa_sync``)
=======================================  ==============================================
