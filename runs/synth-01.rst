.. ============================================================================
.. synth-01.rst : first synthesis at full size
.. ============================================================================

=======================================
synth-01: First Synthesis at Full Size
=======================================

1. Run
======

``make synth`` was run on the RTL as first committed (every unit at full size,
8 banks, commit f07b713) at the slow corner, under the functional SDC, on 8
threads. It took 2 minutes. The tool reports its own steps as proved
(PROOF-001). The figures below come from ``build/synth/cells.txt`` and the
tool's estimate.

2. Size
=======

The netlist is about half as large again as planned. It was neither padded nor
cut. The plan's figures and this run's are compared below.

==============================  ==========  ==========
Figure                          Plan        synth-01
==============================  ==========  ==========
standard cells                  78,000      118,776
flip-flops                      -           30,848
standard-cell area (um2)        12,500      17,894
macro area (um2)                7,486       7,237
core at 62% utilization (um2)   32,400      40,500
==============================  ==========  ==========

The flip-flops lie almost all in the banks: 14,244 in the eight bank pipelines
and 14,120 in the eight coalescers (entry masks of 8 x 64 x 2 bits and the
lane FIFOs). The sign-off size bar (1.5 times the specification's 156,000
cells) is met, but the sign-off command was seen to fit this machine up to
about 110,000 cells on ASAP7 in one level, and the layout will add scan, clock
and repair cells.

3. Cell classes
===============

The cell classes of the netlist are listed below.

==============================  =========
Class                           Count
==============================  =========
instances                       118,801
logic cells                     118,358
buffers                         416
tie cells                       2
macros                          25
flip-flops                      30,848
flip-flops behind a clock gate  29,504 (95.6%)
clock gates                     157
flip-flops with async reset     1,714
latches                         0
RVT / LVT / SLVT cells          98,251 / 14,147 / 6,378
SLVT share                      5.4% (cap 35%)
==============================  =========

Every flop but those with an asynchronous reset is ``DFFHQNx1`` to ``x3``,
whose scan twins are ``SDFHx1`` to ``x3``. The 1,714 flops with an
asynchronous reset are ``DFFASRHQNx1``, which has no scan twin, so they cannot
be swapped into a chain as they stand.

4. Timing
=========

The tool's estimate of the layout misses the 714 ps clock by 43 ps (6.1%):

::

    Note: [FLOW-040] 118801 cells, 30848 of them registers, area 25131.6;
    the clock of 714 ps is missed by 43 ps, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from reply_arbiter.priority_index[0]
    to reply_arbiter.arbiter_data[44]

The next paths are a configuration counter's increment and a bank's context
macro enable through an adder, each about 41 ps short. With ideal clocks and
wires by fan-out, OpenSTA at SS gives -109 ps on the coalescer entry update
(``staged_record`` to ``entry_nack``), which passes two nets of 100 and more
pins that are left to layout. The reset nets are unbuffered too, so the core
reset misses recovery by 4.9 ns until the layout buffers it. Hold is not timed
by synthesis. With ideal clocks it reads -23 ps at the lane and request port
registers, whose inputs have a minimum delay of 0 and reach D through no cell.

5. Constraints
==============

``signoff run --early`` on this netlist passed the checks sdc (23 items),
constrained (19) and exceptions (3) in both modes, with 16 exceptions over
7,024 endpoints and no blanket. Its verdict is PARTIAL, as for every early
run.

6. Crossings
============

The crossing check was run on an unplaced DEF of this netlist. It fails both
resets in functional mode:

::

    fail reset/rst_n: rst_n reaches configuration.counter[0].count_gate.icg.ENA,
    which is no flip-flop ... and 1542 more
    fail reset/tick_rst_n: tick_rst_n to timer.tick_count[0]: stage 1 of 2
    (timer.tick_count[0]) must feed one flip-flop of its own clock and nothing else

The cause is the test-mode bypass in ``maa_reset_sync``, written as
``test_mode ? reset_in_n : stage2``. Synthesis builds it as one OA222 with the
consensus term ``reset_in_n | stage2``, so the raw reset still has a path to
every reset pin and clock gate enable when ``test_mode`` is 0. Written as
``stage2 | (test_mode & reset_in_n)``, which does the same in both modes, it
becomes an AO21 that ``test_mode`` = 0 blocks. A synthesis of the same RTL
with only that line changed passed, as compared below.

===================  ==================  ==================
Item                 As committed        With the AO21 form
===================  ==================  ==================
reset/rst_n          fail (1,545 pins)   pass
reset/tick_rst_n     fail (timer flops)  pass
crossings            7 of 9              9 of 9
standard cells       118,776             118,453
===================  ==================  ==================

The RTL change is left to the owner of the reset synchronizer.

7. Equivalence
==============

``make synth-equiv`` proved the netlist equal to the RTL in one minute:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one) ...
    golden_x: dont_care ... control_rule: off ... boxes, compared at their
    pins alone: 25

8. Not checked
==============

The netlist was not simulated and not laid out.
Power and hold at the fast corner are unmeasured. The crossing check ran on an
unplaced netlist without scan, so the chains' ends are not judged yet.
