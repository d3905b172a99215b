.. ============================================================================
.. signoff-07.rst : release 1.1 ECO and both sign-off runs
.. ============================================================================

===================================================
signoff-07: release 1.1 metal-only ECO, both runs
===================================================

1. Run
======

Release 1.1 is made in the metal layers alone on the layout of release 1.0.
A clean clone of commit 050eb8a was made beside the project checkout, where
the sign-off command finds the locked limits, with its build folder linked
to an empty folder. ``make signoff SIGNOFF_FLAGS="--record -j 2"`` then
rebuilt release 1.0 (``final.def`` 359bf40afb02 exactly), built the patched
copy, its synthesis and the ECO on the routed database (``final.def``
aadccc3dbc8e), built the views of both releases, compared the masks, and
ran both sign-off configurations side by side and then both sets of own
checks, in 174 minutes. The run wrote both configurations' rows of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lamphuna_maa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS lamphuna_maa-eco: 30 passed; not applicable: antenna, levels, faults, record
   compare_masks: 13 layers differ, all of them in M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7: pass
   own checks of release 1.0: 10 passed, 0 failed, 0 without a limit
   own checks of release 1.1: 10 passed, 0 failed, 0 without a limit

``signoff run --release -j 4`` on the configuration of the ECO then ran in
the same clone on the same build, after the whole run had written its rows
of ``runs/signoff.csv``, and took 70 minutes.

.. code-block:: text

   PASS  record       21 of 21 items passed
   PASS  goals        8 of 8 items passed
         note: nets_rerouted = 57, with no bound
   SIGNOFF PASS lamphuna_maa-eco: 31 passed; not applicable: antenna, levels, faults

Both runs of the whole run passed the lock check inside the run. ``antenna`` is not
applicable because the kit has no antenna rules, ``levels`` because the
block is one level, ``faults`` because no ``[[fault]]`` is configured, and
``record`` because the runs wrote ``runs/signoff.csv`` themselves. Release
1.0's configuration has no ``[frozen]`` table. Its figures equal those of
signoff-06 to the last digit, and its rows of ``runs/signoff.csv`` did not
change.

2. The change
=============

The edit list ``flow/lamphuna_maa/metal_eco.tcl`` reconnects 24 spare cells
and 15 pins of existing cells. The stage routed the 57 touched nets (24 new,
33 with changed pins) with every other routed net held as fixed metal, and
its compare of the two DEF files found no other net changed, no router or
DRC marker, no open and no touched wire closer to a clock trunk than the
trunk's spacing rule. The frozen check of the sign-off run gave the figures
below.

================  =====
Figure            Value
================  =====
cells_added       0
cells_removed     0
cells_moved       0
cells_resized     0
nets_rerouted     57
================  =====

The spare cells used are listed below by set.

========  ======================================================  =======================================
Set       Cells (function)                                        Logic
========  ======================================================  =======================================
bank0_0   nand2_0, nand2_1, nor2_0, buf_0                         write data [15:0] all zero
bank1_1   nand2_0 to nand2_3, nor2_0, nor2_1, oai21_0, nor2_2     interval equal to 0 (the pause)
          aoi21_0                                                 pause write into interval bits 0 and 1
          nor2_3                                                  scanner step enable
bank1_2   nor2_1, inv_3, nor2_2                                   core time held at bit 0's carry and
                                                                  at bit 0 and ``time_step``
          nor2_0, nand2_0, inv_0, inv_1, inv_2, nand2_1,          ``ID`` bits 8 and 9 of the reply word
          aoi21_0
========  ======================================================  =======================================

3. Runs of the stage that decided something
===========================================

Four edit lists were routed before this one, each in about two minutes.

* The first gated the core time's advance net at the input of its inverter
  (``rebuffer5502``) with a NOR2 and an inverter from set ``north_3``. The
  pause decode lies 125 um away, and the path from the interval register
  through it to the high time bits missed by 70.3 ps at SS in the stage's
  timing (``signoff --only slack`` read -61.2 ps).
* The second took the pause into the D input of the timer's
  ``running_aligned`` flag, which has slack to spare, and buffered the
  write-data decode, and met timing with +2.0 ps in the stage and +15.3 ps
  in a partial sign-off run. Its RTL lets the time advance once more in the
  cycle after the pause write, and the testbench's pause in every cycle of a
  tick failed on it (``TIME read 28 3 ticks after a pause written in cycle
  13 of a tick, held at 27``). It was dropped, and the RTL went back to
  gating the advance.
* The third gated the advance at ``running_aligned``'s input of the OR5
  that forms it, at the timer. The pause arrived 870 ps after the clock,
  ahead of four OR stages and the carry chain, and missed by 241.7 ps.
* The fourth takes the pause into the carry terms at bit 0's inputs, which
  arrive early, and into the advance only where it feeds bit 0 and
  ``time_step``, all in set ``bank1_2`` beside the core time. It met timing
  with +6.4 ps, but two rerouted nets ran 32 and 24 nm from a clock trunk
  whose spacing rule asks 64 and 48 nm, because the held trunks kept only
  the layer's own spacing. The stage now holds a net with a wider spacing
  rule with its shapes grown by the extra spacing, and only router markers
  on touched nets count. This is the edit list of the release.

4. Timing through the change
============================

The stage times both layouts in both modes at SS and FF with their own
extraction and lists the worst paths through a touched net or a used spare.
Its figures are below, with the sign-off command's for the whole design.

==========================================  ==============  ==============
Path                                        Release 1.0     Release 1.1
==========================================  ==============  ==============
setup through the change, func SS (stage)   +36.1 ps        +6.4 ps
hold through the change, func FF (stage)    +22.4 ps        +31.0 ps
setup, whole design, func SS (stage)        +13.3 ps        +6.4 ps
hold, whole design, FF (stage)              +10.3 ps        +10.3 ps
setup, whole design, func SS (sign-off)     +17.4 ps        +14.7 ps
hold, whole design, FF (sign-off)           +10.1 ps        +10.1 ps
==========================================  ==============  ==============

The worst setup path through the change runs from address bit 11 of the
ingress's packet register through the configuration read decode into bit 9
of a reply queue entry, where the spare inverter and AOI21 of set
``bank1_2`` now set the ``ID`` bit. The release column gives the worst
path through the same nets before the change. The worst hold path through the change is a scan shift
from write data bit 0 of the packet register, a net that the change
extended to set ``bank0_0``.

.. code-block:: text

   start  ingress.dispatch_packet[95]$_DFF_P_ (clock 394.0 ps)
   end    configuration.queue_data[2][9]$_DFFE_PP_/D (required 996.1 ps)
          ...
          _113235_/Y            AO21x2     905.8 ps  reply word bit 9, inverted
          spare_bank1_2_inv_2   INVx2      921.9 ps
          spare_bank1_2_aoi21_0 AOI21x1    955.0 ps  4 loads, 6.0 fF
          _113957_/Y            OAI22x1    989.6 ps
   slack  +6.4 ps (stage), +14.7 ps (sign-off)

5. Before and after
===================

The release 1.0 part of this run and the ECO compare as follows with
signoff-06.

================================  ======================  ======================  ======================
Figure                            signoff-06              signoff-07, 1.0         signoff-07, 1.1
================================  ======================  ======================  ======================
commit, layout                    e2fda4b, 359bf40afb02   050eb8a, 359bf40afb02   050eb8a, aadccc3dbc8e
verdict                           SIGNOFF PASS, 29        SIGNOFF PASS, 29        SIGNOFF PASS, 30
setup slack, func SS              +17.4 ps                +17.4 ps                +14.7 ps
hold slack, FF                    +10.1 ps                +10.1 ps                +10.1 ps
port register skew, SS            23.7 ps                 23.7 ps                 23.8 ps
clock pin slew, TT                33.0 ps                 33.0 ps                 33.0 ps
power at the workload             83.56 mW                83.56 mW                83.57 mW
static drop, VDD and VSS          0.99%, 0.90%            0.99%, 0.90%            0.99%, 0.90%
wire length                       590,011 um              590,011 um              590,486 um
vias                              870,928                 870,928                 871,214
router violations, DRC            0, 0                    0, 0                    0, 0
stock DRC markers (not judged)    63,456                  63,456                  63,469
coverage, lines and branches      99.76%, 96.98%          99.76%, 96.98%          99.76%, 96.99%
mutants, all and control          28/30, 19/20            28/30, 19/20            28/30, 19/20
cells added, removed, moved       -                       -                       0, 0, 0
nets rerouted                     -                       -                       57
SLVT share, final (own)           4.3%                    4.3%                    4.3%
gated flops (own)                 93.7%                   93.7%                   93.7%
idle power share (own)            10.9%                   10.9%                   10.9%
capacitance error (own)           7.6% (M2)               7.6% (M2)               7.5% (M2)
global-route drift (own)          6.3 ps                  6.3 ps                  3.6 ps
port register skew (own)          23.3 ps                 23.3 ps                 23.4 ps
clock-tree slew, SS (own)         71.8 ps                 71.8 ps                 71.8 ps
================================  ======================  ======================  ======================

Power and drop hold the macros' stated 46.0 mW, and paths through the SRAMs
are timed on their typical-only views, so these figures are estimates.

6. Report excerpts
==================

The frozen check of the ECO's configuration:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
      ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
      layer/V7, layer/M8, layer/V8, layer/M9: 0 changes

The stage's compare of the two layouts:

.. code-block:: text

   nets compared                                      82642
   nets changed                                       57         57 touched   pass
   untouched nets with changed wiring                 0          0            pass
   touched nets with wiring outside M1 to M7          0          0            pass
   open touched nets                                  0          0            pass
   touched wires closer to a clock net than its rule  0          0            pass
   drc markers                                        0          0            pass
   spares used                                        24         24 listed    pass

The mutant draw of the ECO's configuration left release 1.0's three
survivors and put one mutant on the changed logic, which was caught:

.. code-block:: text

   9,all,caught,test=latency,"rtl/lamphuna_maa.sv:101: scan_paused stuck at 1"


7. What was not run or not checked in full
==========================================

The list of the release notes (section 8) holds for this run: DRC ran on 66
of 330 windows, where the ECO adds 13 markers to stock rules that the
command does not judge, the clock trunks' wider spacing is checked by the
stage alone, the drift and correlation checks of the ECO read release
1.0's stage reports, the full-length pauses run outside the sign-off runs,
and the test-mode reset bypass stays untimed.
