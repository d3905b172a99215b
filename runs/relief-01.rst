.. ============================================================================
.. relief-01.rst : relief slot for records that do not merge
.. ============================================================================

===============================================================
Run relief-01: Relief Slot for Records That Do Not Merge, Trial
===============================================================

1. Cause
========

With records of a context that arrive further apart than the coalescer
holds an entry, release 1.5 carried fewer than the stated 3.0 records per
cycle at 4 banks. The slot two behind an open (the relief slot) was given to
a coalescer update only when the coalescer's oldest entry lay on the other
macro set. With contexts spread evenly the oldest entry was on the open's
own set most of the time while entries of the other set waited, so each
open cost two slots. The testbench run ``pipeline`` measures these records
(verification plan, sections 3 and 4). On the RTL of release 1.5 it gives:

::

    unmerged, interval 64, IDs in pairs: 2.974 records and 0.742 contexts per cycle over 4000 cycles
    unmerged, interval 3, IDs in pairs: 2.767 records and 0.703 contexts per cycle over 4000 cycles
    backlog, interval 64: 3622 records waiting, 3562 still waiting at the limit of 18110 cycles

After the 1,500-cycle reply stall the block took exactly the
offered 2.8 records per cycle and the backlog of about 900 records per lane
stayed.

2. Change
=========

In the trial the coalescer takes a new record into its lowest free entry
and keeps the age of every pair of entries, the oldest entry of each set,
and which of the two is older, in registers. The bank tells it one cycle
ahead when the next slot is a relief slot and for which set, and the
coalescer then offers its oldest entry on that set. The bank's rule is
unchanged: the update takes the slot only when its row matches no queued
open. The bank pipeline model took the same rule, and its four sizes passed
(the relief size with 7,349,794 states), while its two relief rule breaks
still failed. The trial's change to the RTL, the model and the flow is
``runs/relief-01.patch``, which applies to commit 0ecc083 with ``git
apply``. With it the testbench gave the figures below at 667 ps, all 12
sign-off runs passed, and the sign-off command's mutant check caught 28 of
30 and 20 of 20 once the completion order check of ``backpressure`` was
added (three survivors in the choice between the sets' oldest entries had
escaped every run before it).

=============================================  ===========  ===========
Case, 667 ps                                   Release 1.5  Trial
=============================================  ===========  ===========
held back, interval 64, IDs in order           2.991        3.188
held back, interval 64, IDs in pairs           2.974        3.190
held back, interval 3, IDs in order            2.820        2.992
held back, interval 3, IDs in pairs            2.767        2.981
steady, interval 64, cycles to drain           never        7,375
steady, interval 3, cycles to drain            never        7,489
workload, merge ratio (records an update)      1.59         1.41
=============================================  ===========  ===========

The workload still carried 4.000 records and 1.000 new contexts per cycle,
but the relief slot now took updates that had waited and merged before, so
the banks issued about 13% more updates for the same records.

One reviewer who had no part in the change read it with the requirements
and the plan. The reviewer found no fault in the relief slot's timing
against the context data macros, R16's sequence, the order within a set,
the merge rules, scanner operations, a full coalescer or completion FIFO,
resets or the 8-bank build. The findings were that the 3.2 records per cycle
come with about 0.8 new contexts, not 1.0; that a relief slot stays empty
when the only entry of its set is the record taken in that cycle or when
the oldest entry of the set matches a queued open; and that completions of
one bank can then leave out of record order, which the port behaviour
leaves free. A record accepted with its open was also shown to pass it
outside a relief slot, but an open is queued in cycle 2 and its record
offered in cycle 3 (specification, sections 5.2 and 5.7), so that case does
not arise.

3. Layout trials
================

The change was laid out in all three outlines from synthesis. Three
netlists were tried before T3, which went on to the sign-off checks. The
figures at the routed stage are the flow's at 667 ps.

======  =====================================================  =======  ===========  ===========================================
Trial   RTL of the offer                                       Cells    Area (um2)   Result
======  =====================================================  =======  ===========  ===========================================
1.5     ring with one head (release 1.5)                       65,310   17,560.7     reference
T1      next offer straight from the grant                     66,872   17,749.4     landscape -0.3 ps, portrait +3.5 ps
T2      whole next state for a grant and for none              68,088   17,891.9     utilization 63.29% and 72.90%
T2b     next offer alone for a grant and for none              66,408   17,817.9     utilization 63.04% and 72.61%
T3      offer from the grant, allocation kept off its path     67,112   17,750.9     section 5
======  =====================================================  =======  ===========  ===========================================

In T1 the worst path ran from an entry's row through the read multiplexer,
the bank's compare with its open queue and the grant, then through nine
more gates to the offer register (landscape, ``offer_select[2]``, 944.7 ps
against 944.5 ps required). T2 cut that path to one multiplexer after the
grant but grew the cells by 0.8%, and the floorplan check, which holds the
starting utilization to 1 point of the outline's own (62% for the landscape
and portrait, 71.5% for the compact), failed on both. T3 computes the next
offer from the grant directly, but leaves the allocation of the same cycle
out of it. A record taken into an empty coalescer is still offered in the
next cycle. When other entries are held, an older one is offered first in
any case, and the only loss is a relief slot in the very next cycle for a
new record whose set held nothing else. That cost 0.001 records per cycle
at interval 3 and gave 62.82% (landscape), 62.78% (portrait) and 72.36%
(compact).

4. Flow changes of the trial
============================

The flow changes below are part of the patch and were not needed by
release 1.5's layouts, so they were not kept either. The compact's clock
tree stage stopped in the scan reorder of T1, because
placement repair had put a clock inverter (``CKINVDCx16``) between a scan
multiplexer and its flop, where the trace back from the flop accepted only
buffers and inverters by name. The trial's trace passes clock inverters
and hold buffers too.

On T1 the landscape left two clock slew violations at the inputs of the
copies of one leaf buffer that clock bank 0's context data macros, 81.0
and 80.4 ps against 80 ps. Both hung on a level-5 net of 16 loads, from y
24.8 to 121.5 um, whose driver was already the largest clock buffer (82.7
ps at placement). In the trial a net still over the 60 ps aim at that size
is split:
a second buffer of the same cell on the same input net takes the farther
half of its loads. A split of the root buffer put two large buffers on the
clock port's net (231 ps at the port), a split right below the root gave
the root's net 115 ps at placement, and a split behind a clock gate 212 ps
at the gate's output, so only buffers fed by a buffer below the root are
split.

======================  ==========================  ==========================
Outline, T3             Splits                      Worst net at placement
======================  ==========================  ==========================
landscape               1 (level 8)                 61.3 ps
portrait                0                           61.5 ps
compact                 1 (level 2)                 57.2 ps
======================  ==========================  ==========================

The portrait's reply queue read pointer path took three hold buffers of
about 100 ps together and read +3.1 ps at func SS in sign-off's timing,
under the +5 ps goal, with +6.1 ps at the flow's last extraction. A setup
repair after the electrical repair at 12 ps found nothing, since it sees
the layout before the last route, so the trial's portrait repairs to 20 ps,
which gave +9.5 ps. The trial's views no longer probe ``scan_in[0]`` in
the functional mode, since the portrait's chain 0 starts on a flop with an
asynchronous reset, whose scan multiplexer the functional mode closes.

5. Results
==========

The three layouts of T3 were routed and repaired: the landscape
``final.def`` d4989c86ae3d, the compact b9f60af18f05 and, with the
portrait's setup repair, the portrait 4b36da10447b. The sign-off command's
timing check (``signoff run --only slack``) and the own checks gave the
figures below. The own checks ran on clean clones of the trial, where the
whole runs stopped at once, since the command refuses ``--release`` and
``--record`` together. The portrait's own checks were stopped before its
SLVT, idle and leakage figures.

=========================================  ===========  ===========  ===========  ==========
Figure                                     Landscape    Portrait     Compact      Target
=========================================  ===========  ===========  ===========  ==========
setup, func at SS (sign-off timing)        +11.2 ps     +9.5 ps      +11.2 ps     +5 ps
hold, func at FF (sign-off timing)         +3.5 ps      +4.6 ps      +4.4 ps      0
utilization at floorplan                   62.82%       62.78%       72.36%       1 point
full-load cell power, workload at 667 ps   47.49 mW     47.44 mW     46.76 mW     45.2 mW
repair cells                               12,132       13,403       11,744       12,000
SLVT share                                 4.8%         stopped      4.5%         35%
idle against full load                     11.3%        stopped      10.9%        15%
cell leakage at the workload               87.8 uW      stopped      83.4 uW      -
=========================================  ===========  ===========  ===========  ==========

Against release 1.3's landscape the full-load power rose by 2.64 mW: the
clock tree by 0.90 mW (14.44 mW), the flip-flops by 0.71 mW (24.22 mW), the
logic by 0.33 mW, the slew and capacitance buffers by 0.36 mW and the setup
repair by 0.34 mW. The busier bank pipelines keep their gated clocks
running more of the time, and the 148 flip-flops and about 1,800 cells that
the coalescers gained add the rest. The landscape's 132 repair cells over
its ceiling came with the larger netlist.

The trial therefore met the stated rates for records that do not merge and
missed the full-load power ceiling by 2.3 mW in the landscape, 2.2 mW in
the portrait and 1.6 mW in the compact, and the repair ceiling in the
landscape and the portrait. It was not kept, and the
stated rates stand as a miss (design review, R36).

A variant was simulated on the RTL alone and not laid out: the coalescer
offers the other set's oldest entry in a relief slot only while it holds 7
or more entries, which the workload's short coalescers seldom do. With it
the workload's records merged 1.59 to an update, as in release 1.5, and
the pipeline run gave 3.188 and 2.982 records per cycle and drained the
backlog in 7,489 cycles. At 6 entries the workload merged 1.58, at 5 1.44,
and at 8 the held-back sender stayed at 2.990, since a full coalescer takes
no record. It keeps the trial's 148 flip-flops and about 1,800 cells, so the
landscape's and portrait's repair cells would still need work.
