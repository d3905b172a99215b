.. ============================================================================
.. design_review.rst : plan review findings and their fixes
.. ============================================================================

==========================
Lamphuna-MAA Design Review
==========================

1. Findings on the plan
=======================

The plan was read by reviewers who had no part in it, with only the
requirements and the plan in hand. Each finding below was shown with a
failing case. The fixes are part of the specification. The last column names
the testbench runs (``+test=NAME``) and the directed cases of tests/cases/
that cover the finding. Every check of R1 to R14 passes on the RTL and
testbench of commit afe270b at 4 banks (``make sim``).

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4-entry completion FIFO with reservation for five stages lets a bank
       issue at most 4 operations in 5 cycles (2.26 records per cycle at 4
       banks).
     - high
     - 8 entries, derived in the specification, section 5.5.
     - ``workload``, ``r1_one_bank_replies``
   * - R2
     - A record one cycle behind a scanner operation that exhausts its row
       merges into the old row and raises a second reply.
     - high
     - The two slots behind a scanner operation stay empty.
     - ``timeout``, ``r2_last_ack_exhausting_visit``, ``r2_nack_after_retry``
   * - R3
     - A duplicate open of a live context overwrote its sequence and port, so
       its later records were dropped as stale.
     - high
     - The open writes in S3, only when S2 found the row closed.
     - ``errors``, ``r3_duplicate_open``
   * - R4
     - After a long idle the gated request data register still held the last
       packet, so an old open was replayed.
     - high
     - Input port registers on the ungated clock.
     - ``idle``, ``r4_first_cycle_after_idle``
   * - R5
     - A timer reset restarted time at zero, so about 92% of open contexts
       looked expired.
     - high
     - The core keeps its own time and holds it during a timer reset.
     - ``resets``, ``timeout``, ``r5_timer_reset``
   * - R6
     - A duplicate last ACK one cycle behind the completing one raised a
       second completion from a stale open flag.
     - high
     - Completion needs the selected row open and the written row zero.
     - ``r6_repeated_last_ack``, ``model_three_updates_one_row``
   * - R7
     - Opens alternating over two banks ran out of 2-entry open queue credits,
       giving 0.67 opens per cycle.
     - high
     - 4-entry open queues, derived in the specification, section 5.2.
     - ``workload``, ``r7_open_burst``
   * - R8
     - A registered ready on an output port presented a taken reply again, or
       dropped one.
     - medium
     - The incoming ready drives the output register's load enable directly.
     - ``backpressure``, ``r8_reply_ready_toggle``
   * - R9
     - A scanner step waited only for empty re-replication buffers, so a
       counted retry was lost at a short interval.
     - medium
     - A step waits until every bank has retired its operation through S4.
     - ``timeout``, ``r9_shortest_interval``
   * - R10
     - The planned core was 60.8% utilized and the macro field did not fit
       the core width at 62%.
     - medium
     - Core and channel widths derived from the trial netlist at 62%.
     - floorplan check in CI

2. Findings of the second review
================================

A second reading of the plan raised four more cases. Each is settled in the
specification and has a directed test. All four held for the plan as
written.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A scanner operation one slot behind an open of the same row took the
       new pending row by bypass but the old timestamp and retry count from
       the macro, so a new context was closed with a NACK status.
     - high
     - The whole context data word is bypassed from S3, only when the open in
       S3 writes it.
     - ``timeout``, ``reopen_after_exhaustion``, ``rejected_open_sequence``
   * - R12
     - The timer count and the timer's reset state cross in separate
       synchronizers, so a cleared count seen first made time jump by up to
       65,535 ticks.
     - high
     - Time advances only on a count exactly one Gray step ahead, and holds
       on any other change.
     - ``resets``, ``timer_reset_near_timeout``
   * - R13
     - With an unbounded timeout (60,000 ticks) and a 256-tick interval, every
       visit could see an age below the timeout, so a context was never
       answered.
     - medium
     - ``TIMEOUT`` and ``NACK_HOLDOFF`` are clamped to 32,767 ticks.
     - ``config``, ``timeout``, ``timeout_clamp``
   * - R14
     - An open accepted behind a configuration read waited for a reply stall
       while its ACK arrived and was dropped as stale.
     - high
     - ``request_ready`` reserves open queue and read reply space for every
       packet that the port can hold.
     - ``backpressure``, ``reply_stall_then_ack``

3. Findings of the 4-bank review
================================

The plan at 4 banks (sizing, floorplan, budgets and throughput) was read
again after trial synthesis set ``BANKS`` to 4. Five findings were raised.
The last column gives the runs and cases that cover each, with their outcome
on the RTL and testbench of commit afe270b (``make sim``), which carry the
fixes of R15 to R18.

.. list-table:: Findings of the 4-bank review
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - At one open and three records per cycle a bank gives half its slots to
       opens. If the records of a context arrive further apart than the
       coalescer holds an entry at full load (about 16 cycles), none merge,
       and the block carries about 2.2 records per cycle.
     - high
     - The macro set is chosen by row bit 0 (ID bit 2), and the slot two
       behind an open goes to the oldest operation on the other set.
     - ``workload``: 4.000 records and 1.000 contexts per cycle (limits 3.0
       and 1.0), ACK spacing 15 cycles, merge ratio 1.58, passes.
       ``pipeline`` with spread ACKs (spacing 93 cycles): 3.034 records per
       cycle, 2.773 at the shortest interval, merge ratio 1.00, recorded
       (2.658 and 2.481 without the relief slot). Fixed.
   * - R16
     - With that slot, an ACK accepted in the cycle of its open, behind three
       opens of the other set in the same bank, issues ahead of its open, is
       dropped as stale and the context later retries.
     - high
     - An update takes the slot only when its row matches no entry of the
       bank's open queue, and opens keep their order.
     - ``r16_ack_with_open_behind_opens`` (``directed``): one completion,
       nothing stale, passes with the relief slot. The bank model checks the
       same rule (section 9 of the specification), and fails with the
       open-queue compare left out. Fixed.
   * - R17
     - A lone record reaches its bank as a scanner operation issues there, and
       waits for it and its two empty slots, so its reply leaves 14 cycles
       after it against a limit of 12.
     - medium
     - A scanner operation or an open ahead of the record in its bank counts
       as contention, and the specification gives the latency for that case.
     - ``latency``: 11 cycles without contention (limit 12), passes. 14
       cycles behind a scanner operation, the bound that the specification
       gives, recorded. Handled by the specification.
   * - R18
     - At 4 banks an interval of 128 ticks makes a sweep of 32,768 ticks with
       no slack, so a step that waits on ``replicate_ready`` lets an age
       below a 32,767-tick timeout wrap before the next visit.
     - medium
     - ``SCAN_INTERVAL`` is clamped to 3 to 64 ticks at 4 banks, leaving half
       the timestamp range for waits, and ``SCAN_OVERRUNS`` (0x016) counts
       every sweep whose waits exceed that slack.
     - ``overrun`` (``make sim``): no timeout missed after waits within the
       slack, ``SCAN_OVERRUNS`` reads 1 after the sweep that overran, and the
       interval reads back 64 (``config``, ``timeout``, ``timeout_clamp``),
       passes. Fixed.
   * - R19
     - The dequeue behind the re-replication output register reaches the
       far bank's buffer within the west port budget (about 408 ps inside
       the block).
     - low
     - Handled as built, as at 8 banks.
     - Port budgets of the 4-bank sign-off run signoff-04, not the bench:
       every path from ``replicate_ready`` meets its budget at every corner
       (slack check passed, worst setup +17.4 ps over the block). Already
       handled.

4. Findings of the release 1.1 review
=====================================

The plan for release 1.1, a change in the metal layers alone on the spare
cells of release 1.0, was read for faults at limits, errors and mode changes
and against the spare-cell budget. No fault was found in the frozen keep list,
the register set or the spare cells near the configuration unit and the
scanner. Three findings were raised. Their fixes, the scanner pause of the
specification (sections 3 and 6.4), are in the RTL from release 1.1. The runs
in the last column play that RTL with its testbench (Lamphuna-MAA Verification
Plan, section 8), which also records each of them failing on the RTL of
release 1.0.

.. list-table:: Findings of the release 1.1 review
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - With the defaults, the next row holds a context that has used its 3
       retries and whose timestamp is 200 ticks old. If a pause stopped only
       the steps, a pause of 1 ms (100,000 ticks) resumed at 64 would find
       the context at an age of (200 + 100,000) mod 65,536 = 34,664, close it
       with a NACK status and count its late ACKs as stale. A pause of 65,400
       ticks would have left it alone, so the outcome depends on the pause
       length modulo the time range, and a context with retries left loses
       one.
     - high
     - While ``SCAN_INTERVAL`` is 0 the core time holds, as during a timer
       reset, and the scanner takes no new step, so ages freeze.
     - ``pause +long_pause`` and the case ``pause_retry_exhausted``: pauses
       longer than the 16-bit time range with contexts past their timeout and
       one with no retry left, none retried or closed before the resume plus
       its remaining age. ``pause``, also at the end of ``timeout`` for
       sign-off: the same at 3,990 ticks, a pause written while a step waits
       on ``replicate_ready``, a pause at the last row of a sweep, a core
       reset and a timer reset during a pause, and a pause in every cycle of
       a tick.
   * - R21
     - With the time running through a pause, the sum of a sweep's waits was
       judged with the interval in force at its end. A 28,000-tick pause
       resumed at an interval of 3 hid a sweep of about 34,900 ticks, and one
       resumed at 64 from 3 counted a sweep of about 24,000.
     - medium
     - The held time of R20 adds no waits during a pause, so a pause never
       counts, and a sweep that spans one is judged as at release 1.0.
     - ``pause +long_pause``: ``SCAN_OVERRUNS`` unchanged after a pause of
       65,990 ticks. ``overrun`` on the RTL with the pause.
   * - R22
     - Release 1.0 masks a ``SCAN_INTERVAL`` write to 9 bits and clamps 0 to
       3, so a release 1.0 driver that writes 0x400 gets 3. A pause keyed on
       the low 9 bits would stop timeouts for good on the same write.
     - low
     - A write pauses only when bits [15:0] of its data are all zero, and
       every other value is masked and clamped as at release 1.0. The
       release notes state that 0 no longer clamps to 3.
     - ``revision``, also at the end of ``config`` for sign-off: writes of 0,
       1, 2, 3, 64, 65, 0x1FF, 0x200, 0xFFFF0000 and 0x400, each read back,
       and the ``ID`` read (0x4D410204).

5. Findings of the release 1.3 review
=====================================

The plan for the 1.5 GHz grade (667 ps at SS) was read by one reviewer who
had no part in it, with the requirements and the plan alone. The inside port
budgets (361, 256 and 326 ps), the S2 budget after the derated macro read
(383 ps) and the power ceiling (45.2 mW) were recomputed and found right,
and no fault was found in what the plan counts in cycles or ticks. Four
findings were raised. The last column names the runs that cover each.

.. list-table:: Findings of the release 1.3 review
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - An end with slack s at 714 ps is short by 47 - s at 667 ps, and by
       52 - s with 5 ps kept for a later metal-only change. Release 1.2's
       threshold recovery raised cells until paths fell to its 12 ps
       margin, so a path at +20 ps goes to -27 ps, although it is not among
       the worst paths that the levers were aimed at.
     - high
     - The grade is a new layout from synthesis at 667 ps, with threshold
       recovery last, and the work is sized from a trial through global
       route by the failing ends per unit and cause.
     - Run grade-01: release 1.2's layout at 667 ps has 2,388 ends under 0
       in every unit (1,692 of the 2,578 under +5 ps by clock arrival),
       while the new synthesis through release 1.2's flow has none under
       +5 ps at global route and +10.4 ps at sign-off.
   * - R24
     - In release 1.0 SLVT cells were 3.7% of the cells and held 42.6 of
       the 65.1 uW of leakage, about 14 nW each. A leakage ceiling at
       release 1.0's 0.064 mW leaves room for about 2,800 SLVT cells, near
       4% of the block, where the SLVT ceiling is 35%.
     - medium
     - No leakage ceiling of its own. Full-load cell power, leakage
       included, is held to 45.2 mW and the SLVT share to 35%, and leakage
       is reported by group and threshold.
     - The own power check and the SLVT check of the release run
       signoff-11, and the breakdown of leakage by group and threshold in
       the floorplan document, section 12.
   * - R25
     - Delaying a group of registers by about 39 ps (the S3 row registers,
       512 flops, to relieve the S2 read) leaves their chain neighbours on
       the nominal arrival. Each shift path into the group then needs hold
       for 8 ps of uncertainty and 39 ps of skew against about 20 ps of
       clock-to-output and wire, about 500 shift hold buffers.
     - medium
     - A delayed group gets its own branch of the tree, the chains are
       reordered against the built tree, and a chain steps between
       arrivals only where hold repair or a lock-up latch covers it.
     - No group's arrival was moved in release 1.3 (run units-01). The
       shift-path hold buffer count of the breakdown and the scan shift
       simulation through all 17 chains of the final layout, both in the
       own checks of signoff-10 and signoff-11.
   * - R26
     - The testbench clock defaults to 714 ps, so the workload's toggles per
       nanosecond read 667/714 of the real rate at 1.5 GHz, and switching
       power about 6.6% low against a ceiling raised about 7%.
     - medium
     - The workload for power runs at the design's core period through the
       testbench's ``+period_ns`` setting, without a change to the
       testbench files. The core period is one build setting,
       ``CORE_PERIOD_PS``.
     - The own power check, whose row and record name the period of the
       activity it read (0.667 ns in signoff-10 and signoff-11).

6. Findings of the release 1.4 review
=====================================

The portrait derivative (149.04 x 218.70 um) was read by one reviewer who
had no part in it, with the requirements and the plan alone. The outline,
core, channel and band widths, the channel and band areas, the pin
stretches and the wires between units at SS were recomputed and found
right, and no fault of high severity was found. Four findings were raised.
The last column names the runs that cover each.

.. list-table:: Findings of the release 1.4 review
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - The record broadcast to banks 2 and 3 grows from about 210 to 280 um
       per bit and the open bus from about 218 to 300 um, about 17,000 um of
       wire and 0.38 to 0.52 mW at full load with repeaters, against the
       0.35 mW that release 1.3 leaves under its 45.2 mW ceiling. The trial
       did not judge power.
     - medium
     - The trial through global route also reads full-load power at the
       667 ps workload before the flow is set, the long vertical runs go on
       the upper signal layers, and the flow recovers power on its slack.
     - Run portrait-01: 12,600 um more global route than the landscape,
       58% of the long vertical length on M5 and M7, and 43.86 mW at global
       route against the landscape's 45.40 mW by the same method. The own
       power check of the portrait's whole run (signoff-12) read 43.709 mW at full load with the workload at 667 ps, 1.14 mW below the landscape and 1.49 mW under the ceiling.
   * - R28
     - An attempt that ends at -6 ps at 667 ps would pass at 714 ps, and
       the plan called the portrait signed off there without saying what
       became of the 667 ps target.
     - low
     - The grade is a goal of the portrait's own sign-off configuration. If
       three attempts miss it, its best figure and cause stay listed, its
       default period is 714 ps, and the README offers it at 1.4 GHz only.
     - The goals of the portrait's configuration in signoff-12 (+8.2 ps
       at SS), so its default period is 667 ps and no part of the grade
       stays open. The portrait's release run signoff-13 gave SIGNOFF PASS
       with nothing open.
   * - R29
     - The reply queue's M4 pins lie on one vertical edge, so a keep-out on
       its south side only would let cells stand against its pins over the
       whole 16.8 um.
     - low
     - Only the north keep-out is dropped, against the core edge. The queue
       keeps 2.16 um east and west and 1.08 um south.
     - The floorplan check of the portrait (every cell outside the
       keep-outs, the queue within 0.5 um of the north core edge), which
       refuses a cell in the queue's south keep-out in its bad case.
   * - R30
     - The chip's own grid drops voltage before the block's M9 pins, so a
       3% limit that is not placed could be read as the whole budget to
       the cells.
     - low
     - The 3% per rail is the block's limit, counted from its M8 and M9
       supply pins with ideal supplies there. The integration datasheet
       says so, so that the chip budgets its grid to those pins.
     - The drop analysis of each outline's whole run in signoff-12
       (landscape 1.01% on VDD and 0.94% on VSS, portrait 0.65% and 0.71%), and the integration datasheet, sections 4.3 and 16.

7. Findings of the release 1.5 review
=====================================

The compact outline (205.20 x 138.24 um) was read with the requirements,
the plan and the released floorplan records. The slot, the core, the bands,
the west pin stretches, the spares' reach and the static drop were
recomputed and found right. Five findings were raised. The last column
names the runs that cover each.

.. list-table:: Findings of the release 1.5 review
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - At a 200.88 um core each bank is 50.22 um wide, so the context data
       macros of a bank face each other across 16.78 um, and the row
       pieces between their keep-outs (12.46 um) are too short to tap.
     - high
     - The sets of a bank are staggered: set 1 stacks context data, NACK
       and pending from south to north, so that a context data macro
       always faces a bitmap, and every row piece is tapped.
     - The floorplan check of the compact (narrowest channel 24.98 um,
       shortest row piece 20.57 um, every piece tapped), which refuses the
       unstaggered compact with its 12.3 um pieces in its bad case. Run
       compact-01's endpoint table of set 1's context data reads (8 ends
       under 120 ps, the worst +37.4 ps over 68 um). Set 1's context data
       macros then needed a 0.288 um gap to the NACK macro on them, since
       abutted they left 16 router faults (run compact-01).
   * - R32
     - The plan's unit places, taken as a rule, repeat the landscape's
       trials that broke the power and repair ceilings, in bands about 20%
       lower.
     - high
     - The units are placed first without regions, then one region by
       query per unit that stands away from the data flow, each judged on
       routed slack, repair cells and full-load power.
     - Run compact-02's table of four region variants: each cost 1.0 to
       1.3 mW and 680 to 1,760 repair cells, three passed the power ceiling
       and three the repair ceiling, so no region is kept. The floorplan
       document, section 14.2, gives each unit's place and reason.
   * - R33
     - The fallback to the smallest 1.5:1 outline that closes every target
       gives a die of 211.68 x 142.56 um, larger than the slot and over its
       28,400 um2 goal.
     - medium
     - The compact stays in the slot. A missed grade would make its
       default period 714 ps with the 667 ps figure listed, and a larger
       outline appears only as a measured figure in a run record.
     - The compact's whole run signoff-14 (SIGNOFF PASS, die 28,367 um2
       under both goals) and its release run signoff-15 (SIGNOFF PASS with
       nothing open). The grade is met
       in the slot (+6.0 ps at func SS), so its default period is 667 ps
       and no larger outline was measured.
   * - R34
     - A trial that stops at global route sees no pin access, and one that
       overflows gives no repaired netlist, endpoint table or power.
     - medium
     - The trial reports overflow instead of stopping
       (``ROUTE_OVERFLOW=report``) and runs through detailed routing. The
       release flow keeps its stop.
     - Run compact-01: no overflow, the share of gcells above 100% by layer
       beside the landscape's, the congestion map, 16 router faults on M4
       at set 1's context data macros, the endpoint table and 45.69 mW at
       global route.
   * - R35
     - Three outlines side by side ask 24 router threads of 15 cores,
       and the router threads cannot change without breaking the byte-equal
       rebuilds.
     - medium
     - CI and ``make signoff`` build the layouts two at a time, the third
       as soon as one of the first two ends, with each router at its own
       8 threads; the sign-off runs then go side by side.
     - ``.ci/run`` with an empty HOME on a clean clone of commit 028f77f:
       pass in 34.6 minutes with the three outlines (24.5 minutes with
       two in release 1.4), beside the whole run signoff-14 at low
       priority, all three layouts rebuilt to the byte. The whole run
       signoff-14 took 94 minutes.

8. Finding after release 1.5
============================

A testbench run whose records do not merge showed the fault below after
release 1.5. A change of the relief slot rule was tried in all three
outlines (run relief-01), and was read by one reviewer who had no part in
it, with the requirements, the plan and the change alone. It met the stated
rates but not the power ceiling, so it was not kept, and the fault stands as
a known limitation.

.. list-table:: Finding after release 1.5
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - With records that do not merge, the relief slot goes only to the
       coalescer's oldest entry, which is on the open's own set most of the
       time while entries of the other set wait, so each such open costs
       two slots. With the IDs in pairs per bank the block carries 2.974
       records per cycle (2.767 at the shortest scanner interval), and a
       backlog left by a 1,500-cycle reply stall does not drain at a load
       of 2.8 records per cycle.
     - high
     - None in this release. Giving the relief slot to the oldest entry on
       the other set (run relief-01) carried 3.188 and 2.981 records per
       cycle and drained the backlog in 7,489 cycles, but its updates
       merged less in the workload (1.41 records an update against 1.59),
       which raised full-load cell power to 47.49 mW in the landscape and
       46.76 mW in the compact, over the 45.2 mW ceiling. The miss is listed
       in the README, the specification (section 1), the release notes and
       the integration notes.
     - ``pipeline``: the held-back and steady senders in both ID orders at
       both intervals, whose figures are recorded beside the stated 3.0 and
       2.8 records per cycle.
