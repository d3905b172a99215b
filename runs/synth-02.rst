.. ============================================================================
.. synth-02.rst : synthesis after the timer's synchronous reset
.. ============================================================================

=======================================================
synth-02: Synthesis after the Timer's Synchronous Reset
=======================================================

1. Run
======

``make synth`` was run on the RTL of commit dff88ce, in which the timer's
tick-domain flops take their reset at the next tick edge, with the same
script and constraints as synth-01. ``make synth-equiv`` proved the netlist equal to the RTL in
one minute. The run took 3.5 minutes.

2. Figures
==========

The timer change moved 33 flops from ``DFFASRHQNx1`` to flops with a scan
twin. The rest of the difference is the tool's own drift under a clock that
it cannot meet, as its notes warn. The two runs are compared below.

==============================  ==========  ==========
Figure                          synth-01    synth-02
==============================  ==========  ==========
standard cells                  118,776     121,947
flip-flops                      30,848      30,848
flip-flops with async reset     1,714       1,681
gated flip-flops                95.6%       95.6%
SLVT share                      5.4%        9.4%
standard-cell area (um2)        17,894      18,237
estimated miss of 714 ps        43 ps       92 ps
==============================  ==========  ==========

The latest path is now the coalescer entry update again:

::

    Note: [FLOW-040] 121972 cells, 30848 of them registers, area 25474.5; the
    clock of 714 ps is missed by 92 ps, at clk ... by a timing of the netlist
    without wires: the estimate, by which it was built, did not hold this path
    Note: [FLOW-046] the latest path runs from banks[2].coalescer.staged_record[22]
    to banks[2].coalescer.entry_nack[7][4]

3. Crossings
============

The crossing check, on an unplaced DEF of this netlist, now passes the timer
reset, since the raw ``tick_rst_n`` no longer reaches a reset pin of the
count. The core reset still fails as in synth-01, through the consensus term
of the test-mode mux in ``maa_reset_sync``. The same RTL with that mux written
as ``stage2 | (test_mode & reset_in_n)`` passes every item.

===================  ==================  ==================
Item                 As committed        With the AO21 form
===================  ==================  ==================
reset/rst_n          fail (1,545 pins)   pass
reset/tick_rst_n     pass                pass
crossings            8 of 9              9 of 9
standard cells       121,947             119,387
===================  ==================  ==================

4. Not checked
==============

The netlist was not simulated and not laid out, and it does not replace the
netlist of synth-01 in ``build/synth``, on which the first placement ran.
