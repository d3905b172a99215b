.. ============================================================================
.. floorplan.rst : lamphuna_maa floorplan and power grid
.. ============================================================================

=====================================
Lamphuna-MAA Floorplan
=====================================

1. Outline
==========

The block is one flat level with a 1.5:1 core, wider than tall. The core is
sized by the flow from the netlist it is given: the cells (with their scan
flops), the taps and the macros make up 62% of the core area. The core width
is a multiple of 0.432 um (8 placement sites, 9 M5 tracks) and its height a
multiple of 2.16 um (8 rows, 45 M4 tracks), so that rows, tracks and macros
share one origin. A margin of 2.16 um separates the core from the die edge.

The figures below are those of the run that placed the block (netlist of
118,801 instances, 30,848 of them flip-flops).

=================================  ====================
Item                               Value
=================================  ====================
Standard cells with scan flops     20,018.2 um2
Macros (25)                        7,485.7 um2
Taps and endcaps (5,584)           162.8 um2
Core                               258.336 x 172.800 um
Aspect ratio                       1.495
Utilization at floorplan           61.98%
Die                                262.656 x 177.120 um
=================================  ====================

2. Macro field
==============

2.1 Bank pairs
--------------

The 24 bank macros form a field across the middle of the core, in four bank
pairs from west to east. Each bank stacks its pending, NACK and context data
macros from south to north, and the two banks of a pair share a channel
between them. The even bank of a pair stands on its west side mirrored (MY),
so that its pins face east into the channel. The odd bank stands on its east
side unmirrored (R0), with its pins facing west. Neighbouring pairs meet back
to back, where no pins are.

The macros of one bank are listed below.

==================  ======================  ===============  ===========
Memory              Macro                   Size (um)        Position
==================  ======================  ===============  ===========
pending bitmap      ``fakeregfile_128x64``  8.36 x 33.60     south
NACK bitmap         ``fakeregfile_128x64``  8.36 x 33.60     middle
context data        ``fakeram7_128x64``     16.72 x 21.60    north
==================  ======================  ===============  ===========

2.2 Channel width
-----------------

The pairs fill the core width and stand flush with the west and east core
edges. With core width *W*, context macro width *w*\ :sub:`c` and bitmap width
*w*\ :sub:`b`, a pair is *W*/4 wide, and its channel is

    *c* = *W*/4 - 2 *w*\ :sub:`c`

beside the context macros and *c* + 2 (*w*\ :sub:`c` - *w*\ :sub:`b`) beside
the bitmaps, since the macros of a bank share their back edge. A row piece
beside a macro gets taps only when it is at least 14 um long. A channel
therefore needs *c* of at least 14 um plus the two keep-outs of 2.16 um,
18.32 um, which holds for any core wider than 207 um. A gap at the west and
east ends of the field would need 16.16 um (14 um and one keep-out) to carry
tapped rows, which would take about 8 um from each channel, so the field has
none.

The channel widths of the run are given below.

=================================  ==========
Item                               Value
=================================  ==========
Pair width                         64.584 um
Channel beside context macros      31.144 um
Channel beside bitmap macros       47.864 um
Row piece beside context macros    26.824 um
=================================  ==========

2.3 Bands and reply queue
-------------------------

The field stands 55% of the remaining height from the south edge of the core,
since the south band holds the lane ports, the crossbar, the ingress, the
configuration unit and the south ends of the coalescers, while the north band
holds the completion FIFOs and the arbiters. The reply queue macro
(``fakeregfile_32x46``, 6.08 x 16.80 um, R0) stands on the north edge of the
field at the middle of the core, where the two middle pairs meet back to
back.

=================================  ======================
Item                               Value
=================================  ======================
Field                              y 48.384 to 137.184 um
South band                         46.200 um
North band                         37.776 um
Reply queue                        x 128.304 to 134.384 um
=================================  ======================

2.4 Grid
--------

Every macro is placed with its pins on the M4 tracks (0.048 um pitch) and its
pin column on an M5 track, so its origin lies on the 0.001 um manufacturing
grid and moves by less than one track from the derived position. The field's
south edge is rounded up to the track grid.

3. Keep-outs and taps
=====================

The rows are cut around every macro with a keep-out of 2.16 um to the east and
west and 1.08 um to the north and south, so that no cell stands next to a
macro pin. Macros of one bank abut each other, and the back edges of two
pairs are less than 0.06 um apart, so no row remains between them.

Tap cells (``TAPCELL_ASAP7_75t_R``) stand every 50 um in each row, staggered
by 25 um from row to row, with an endcap at each end of a row piece. Along
each well a tap therefore follows every 25 um, and no cell is more than about
12.5 um from one. The limit of the kit is 30 um along both wells.

4. Pins
=======

Pins on the west and east edges use M4, pins on the north and south edges
M5. They are placed by edge as follows.

===========================================  ======  =============================================
Ports                                        Edge    Stretch
===========================================  ======  =============================================
``request_*``                                west    beside the south band
``replicate_*``                              west    beside the north band
``lane0_*`` to ``lane3_*``                   south   middle 60% of the core, one quarter a lane,
                                                     lane 0 westmost
``reply_*``                                  north   middle 30% of the core
``clk``, ``rst_n``, ``tick_clk``,            east    beside the south band
``tick_rst_n``, ``scan_en``, ``test_mode``
``scan_in``, ``scan_out`` [0:7] and [16]     east    beside the south band, in chain order
``scan_in``, ``scan_out`` [8:15]             east    beside the north band, in chain order
===========================================  ======  =============================================

5. Power grid
=============

The grid runs from the M1 and M2 rails to straps on M8 and M9, which are the
block's supply pins. Signals are routed on M2 to M7, the clock on M4 to M7.

The layers of the grid are listed below. Above M2 each pitch holds one VDD
and one VSS strap.

=====  ===========  ==========  ==========  =====================================
Layer  Direction    Width (um)  Pitch (um)  Use
=====  ===========  ==========  ==========  =====================================
M1     horizontal   0.018       row         rails on the row edges
M2     horizontal   0.018       row         rails on the row edges
M5     vertical     0.120       2.16        straps, also across every macro
M6     horizontal   0.288       4.32        straps
M7     vertical     0.544       21.6        straps to M8
M8     horizontal   1.600       10.8        straps and block pins
M9     vertical     1.600       10.8        straps and block pins
=====  ===========  ==========  ==========  =====================================

Every macro has its supplies on M4 stripes, which the M5 straps cross and
join by V4 vias in a grid of their own over each macro. The vias between M6
and M7 have a cut pitch of 0.34 um by 0.08 um, and those between M8 and M9
of 0.114 um, since the default via arrays break the cut spacing rules of the
kit there. The kit gives M8 and M9 no resistance, so every stage of the flow
sets the values of the extraction rules (8.4e-3 and 8.9e-3 in the units of the
kit's layer settings) before any drop analysis.

6. Scan
=======

Scan is mux-D. After the netlist is read, every flip-flop with a scan twin in
the library (``DFFHQN`` to ``SDFH``, ``DFFLQN`` to ``SDFL``, both with the QN
output) is swapped for it, and its scan enable is tied to ``scan_en``. The
first stages of the synchronizers and the reset synchronizers stay plain.
Flip-flops with an asynchronous reset have no scan twin and stay plain too.

After global placement the clk flops are cut into 16 bands of equal count from
south to north, one chain a band. A chain runs west through the lower half of
its band and back east through the upper half, so that both ends lie near its
pins on the east edge. Chain 16 holds the ``tick_clk`` flops. The chains are
listed in ``scan_chains.tsv`` of the flow's output.

7. Checks
=========

``scripts/check_floorplan.py`` holds the placed block to this floorplan in CI.
It fails on any of the following:

* utilization at floorplan more than 1 point from 62%
* a port on an edge other than that of section 4, or on a layer above M7
* signal or clock layers above M7 in the technology set-up
* a bank macro in the wrong orientation, out of stacking order, off its back
  edge or out of the west-to-east order, or the reply queue away from the
  north middle of the field
* a cell inside a macro keep-out
* a cell more than 30 um from a tap along either well, or on a row piece
  shorter than 14 um
* fewer than 17 chains, an empty chain, core chains that differ by more than
  one flop, or a synchronizer stage in a chain
