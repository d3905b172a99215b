.. ============================================================================
.. technology.rst : ASAP7 technology set-up of lamphuna_maa
.. ============================================================================

======================================
Lamphuna-MAA Technology Set-up
======================================

1. Kit
======

The block is built in ASAP7 with the 7.5-track cell library (asap7sc7p5t) of
the installed OpenROAD-flow-scripts platform and the ASAP7 PDK under
``$PDK_ROOT/asap7``. ``scripts/tech_setup.py`` reads the platform's own
settings, Liberty, LEF and GDS files and writes the set-up into
``build/tech``. The set-up only removes cells and tightens limits against the
platform's settings. It never frees a cell that the platform bars, and the
script stops if a chosen cell or layer falls outside the kit. Run it with
``make tech``.

2. Libraries and corners
========================

The libraries are the platform's NLDM files of three threshold flavours, RVT,
LVT and SLVT, at the corners below. The SRAM flavour is not used.

=======  ======  =========  ===========  ===========================================
Role     Corner  Supply     Temperature  Use
=======  ======  =========  ===========  ===========================================
slow     SS      0.63 V     100 C        synthesis, setup sign-off
typical  TT      0.70 V     25 C         clock slew and power
fast     FF      0.77 V     0 C          hold sign-off
=======  ======  =========  ===========  ===========================================

The three macros (``fakeregfile_128x64``, ``fakeram7_128x64`` and
``fakeregfile_32x46``) have one typical view each, with the kit's LEF. The
constraints derate their cell delays by 10% early and late, and every timing
figure that rests on them is an estimate.

The specification fixes the power of each macro for the drop analysis at
2 mW for a 1R1W macro and 1.5 mW for the single-port macro. The sign-off
command adds that figure to the power that a macro's view declares, and the
kit's views declare 7.7 mW for each 1R1W macro of the block. Sign-off
therefore reads copies of the kit's views with their power groups removed
(``make macro-views``, written to ``build/macros/``). Their timing, pins and
area are those of the kit's views, and the layout flow keeps the kit's views.

3. Threshold flavours
=====================

SLVT cells are limited to 35% of the instances (``SLVT_MAX_SHARE`` = 0.35).
Synthesis checks its netlist against this share, and the layout flow reads the
same number before any threshold swap. RVT and LVT are free.

4. Barred cells
===============

The don't-use list (``DONT_USE_CELLS``) names every barred cell of every
flavour explicitly. Its classes are listed below with their reasons.

==============================  =====  =================================================
Class                           Cells  Reason
==============================  =====  =================================================
``*x1p*``, ``*xp*``             189    the platform's list: small cells that crowd the
                                       pin tracks
``SDF*``                        24     the platform's list: scan flops enter only by the
                                       scan swap after the floorplan
``ICG*``                        30     the platform's list: clock gates enter only where
                                       the RTL instantiates them
``DFFHQx4``, ``DFFLQx4``        6      Q output; the scan flops have QN only, so the
                                       scan swap has no twin of this polarity
``DHL*``, ``DLL*``              18     latches have no scan twin, and the design has none
``TIEHIx1``, ``TIELOx1`` L, SL  4      a faster tie cell only leaks more
==============================  =====  =================================================

The script also bars a cell that lacks a LEF macro, a GDS structure or a view
at any of the three corners. The installed release has no such cell.

``DFFASRHQNx1`` stays free. It is the only flop with an asynchronous clear and
set, and the RTL asserts its resets asynchronously. It has no scan twin, so
these flops cannot be swapped into a chain as they stand.

5. Clock-tree cells
===================

The clock tree is built from the LVT buffers below. Buffers keep the tree's
polarity, and LVT keeps the insertion delay, and with it the 5% derate on the
tree, lower than RVT without spending the SLVT share.

=========================  =======================
Setting                    Cells
=========================  =======================
``CTS_BUF_LIST``           ``BUFx4_ASAP7_75t_L``,
                           ``BUFx8_ASAP7_75t_L``,
                           ``BUFx12_ASAP7_75t_L``
``CTS_ROOT_BUF``           ``BUFx16f_ASAP7_75t_L``
=========================  =======================

6. Hold-fix cells
=================

Hold repair uses the RVT buffers ``BUFx2``, ``BUFx3`` and ``BUFx4``
(``HOLD_BUF_CELLS``, the first also as ``HOLD_BUF_CELL``). RVT is the slowest
flavour in use, so it gives the most delay per cell. The kit's delay cells
(``HB1xp67`` to ``HB4xp67``) stay barred by the platform's list.

7. Routing layers
=================

Signal routing is confined to M2 to M7, the platform's range. M1 carries only
cell pins and rails, and the router reaches it through the pins. M8 and M9
carry nothing but the supply straps, which are the block's supply pins.

=========================  =====  =====================
Setting                    Value  Use
=========================  =====  =====================
``MIN_ROUTING_LAYER``      M2     lowest signal layer
``MAX_ROUTING_LAYER``      M7     highest signal layer
``MIN_CLK_ROUTING_LAYER``  M4     lowest clock layer
``SUPPLY_TOP_LAYERS``      M8 M9  supply straps only
=========================  =====  =====================

8. Generated files
==================

The script writes the files below. They are build outputs and are not
committed.

==========================  ==============================================
File                        Contents
==========================  ==============================================
``build/tech/tech.mk``      make include of every setting, for the flow
``build/tech/tech.tcl``     the same settings as the Tcl array ``tech``
``build/tech/tech.json``    the same settings for scripts
``build/tech/cells.tsv``    every cell of the three flavours, its kind,
                            area and whether it is barred, and why
==========================  ==============================================
