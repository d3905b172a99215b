.. ============================================================================
.. route-01.rst : first clock tree, routing and stream of the block
.. ============================================================================

=====================================
Run route-01: Clock Tree to GDS
=====================================

1. Run
======

``make route`` took the netlist of the RTL then in the tree (119,802 cells,
31,820 registers) from synthesis through the floorplan, placement, the clock
tree, global routing with repair and detailed routing on 8 threads, and
``make finish views layout-image`` wrote the final database, DEF, netlist,
parasitics, constraints, GDS, LEF abstract and the three timing views. From
the floorplan to the routed database the flow takes about 11 minutes, of
which detailed routing takes 89 s. Timing after the tree and at global
routing is read at SS and FF with estimated wires, and after detailed routing
with extracted wires. The RTL changed four times while the run was prepared,
and every change re-ran synthesis, so the figures below are those of the last
netlist only.

The routed block is shown below.

.. image:: ../doc/layout.png
   :width: 600

The figures of each stage are listed below. Hold at placement is with ideal
clocks. The overflow of placement and the clock tree is that of a trial global
route with no capacity held back, which is not kept.

==============  ========  ========  =========  ===========  =====  ==========  ===========
Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow     DRC    Area (um2)  Utilization
==============  ========  ========  =========  ===========  =====  ==========  ===========
placement       +23.5     0         -13.4      1 track      -      29,375      64%
clock tree      +10.3     0         +10.0      4 tracks     -      30,758      67%
global route    +6.3      0         +10.0      0            -      30,998      67%
detailed route  +4.2      0         +9.8       -            0      30,998      67%
==============  ========  ========  =========  ===========  =====  ==========  ===========

The area is that of the standard cells, taps and macros, without the 136,317
fill and decap cells. The routed block holds 154,066 instances besides them.

2. Clock tree
=============

Ahead of the tree, 248 input and 166 output ports got a ``BUFx2`` buffer. The
tree of ``clk`` has 2,349 buffers on 12 levels, a latency of 425.8 to 447.0 ps
and a skew of 21.2 ps by its builder (84.4 ps by the timer with the derates),
and a largest register clock slew of 37.2 ps at SS. The 157 clock gates were
not moved or copied. The farthest stands 45.9 um from the centre of its
registers (``ingress.dispatch_gate``). Hold repair with ``scan_en`` free added
11,314 buffers at the tree (3.1% of the cell area) and 2,493 at global
routing, most on the shift paths into the scan inputs.

3. Routing
==========

The congestion of the global route after repair is listed below. No gcell is
over or at its capacity.

=====  ============  ==========  =====
Layer  Capacity      Demand      Usage
=====  ============  ==========  =====
M2     1,204,232     210,692     17.5%
M3     1,352,304     459,923     34.0%
M4     1,344,133     442,340     32.9%
M5     1,140,770     204,671     17.9%
M6     1,065,773     328,223     30.8%
M7     1,088,978     234,219     21.5%
=====  ============  ==========  =====

The router reported the tightest spot at (128.8, 115.1 um), beside bank 3's
NACK bitmap, at 140% of what detailed routing can fill. The antenna check
found nothing, since the kit has no antenna rules. Detailed routing ended
after its first call with no marker and every net routed.

4. Worst paths
==============

The worst setup path after extraction runs from bank 6's local time through
the timeout compare into the write enable of its pending bitmap:

::

    Startpoint: banks[6].pipeline.time_local[0]$_DFF_P_
    Endpoint: banks[6].pipeline.g_macro[0].pending_memory.macro
                               4.2   slack (MET)

The next are the reply data register from ``reply_ready`` (+9.1 ps) and bank
5's reply valid register (+11.1 ps). The tightest hold checks are scan inputs
of the reply and re-replication data registers at +9.8 ps.

The sign-off command's slack and electrical groups on the final DEF, with
its own extraction, passed every item in both modes at SS, TT and FF. Its
figures are compared with the flow's below.

=================================  ============  ============
Figure                             Flow, routed  Sign-off
=================================  ============  ============
Setup WNS, func, SS                +4.2 ps       +12.2 ps
Hold WNS, func, FF                 +9.8 ps       +9.5 ps
Setup WNS, shift, SS               not timed     +4,620 ps
Worst slew, SS (limit 320 ps)      -             274 ps
=================================  ============  ============

Its worst setup path reads bank 4's pending bitmap into ``s3_nack``, which
rests on the macro's typical-only view, so it is an estimate.

5. Cause and fix
================

With the macro clock pins hung straight on the nearest leaf of the register
tree, two bitmap macros 27 and 37 um away shared one leaf, whose slew rose to
369 ps. The registers on it were clocked 130 ps late, and the setup skew to
the clock gates read 287 ps. Each macro now gets a copy of the nearest leaf
buffer beside its clock pins, fed from the leaf's own input.

With 50% to 20% of the capacity held back, the global route ended with 24
gcells over capacity in the north band, under the M7 straps and over the
reply queue, where M6 is the only free horizontal layer. Each later netlist
overran any reserve on a horizontal layer there by one track, last in the
dense reply logic near x = 178 um, so only the vertical layers keep one now.

The first detailed route stopped after six rounds with 5,723 markers, all but
two at the 17 register file macros. Their M4 obstruction stops 0.1 um inside
the pin edge, so the router dropped vias onto the pins, 24 nm from the ends of
the macros' supply stripes. A routing blockage over that strip made it worse
(10,399 markers), since the wires then broke spacing to the blockage. Widening
the macros' own obstruction over their pins in the session's library, as the
RAM macro's already is, left 253 markers, and a second call of the router left
31. Of those, 28 lay where the widened obstruction reached the first pin of the
macro stacked above, and 3 between the RAM macros of neighbouring pairs, whose
obstructions stood 40 nm apart. The obstruction now ends one spacing past the
outer pins, and the pairs stand at least 72 nm apart. The route then closed in
one call.

That layout missed setup by 2.4 ps in the flow, and hold repair had taken the
setup slack that the repair before it made at each stage (from +18.1 to +1.0 ps
at the tree). The sign-off run on it (slack, electrical and clocks) passed
setup and hold in both modes at every corner, but failed on 63 pins of the
``scan_en`` tree over the 320 ps slew limit and on 7 ports that met logic or a
flop with no buffer. Repair passes the nets of a port under case analysis, and
hold repair had buffered the ``scan_en`` tree after the last repair that saw
it. The routing stage now repairs slew with the case lifted, ports are
buffered ahead of the tree, and hold repair keeps the stage's setup margin.

The results before and after are compared below.

=================================  ===============  ===============
Item                               First route      This run
=================================  ===============  ===============
Overflow at global route           24 gcells        0
Router markers                     5,723            0
Unrouted nets                      0                0
WNS at SS, routed                  not extracted    +4.2 ps
Hold at FF, routed                 not extracted    +9.8 ps
=================================  ===============  ===============

6. Last run
===========

A change to the scan stitching script (the constant cone on each
``scan_out`` port now goes with its tie cell) re-ran the flow from placement
once more. That layout routed clean as well, with no marker, no unrouted net
and no gcell over capacity, but the flow reads setup at -2.7 ps at SS after
extraction (hold +9.5 ps, clock gate farthest 87.0 um from its registers).
On the layout above the sign-off setup figure was 8 ps better than the
flow's, but the sign-off command was not run on this one, and the netlist
now keeps the port names of ``scan_out``.

7. Open items
=============

The following failed or were not checked in this run:

* The widened macro obstruction lives only in the routing sessions. The
  router's own check, run again on the final DEF with the kit's LEF in a
  session of its own, found no marker (on the first route's DEF it found the
  same 5,723). The sign-off routing check was not run.
* The flow times the functional mode alone. The shift paths are padded by
  lifting the case on ``scan_en`` for hold repair, but shift mode is only
  timed by the sign-off command.
* The kit has no layout for the three macros, so they are empty cells in the
  GDS. The block's pins are on datatype 251 in the kit's layer map, and the
  stream copies them to the drawn datatype.
* DRC, LVS, drop and power were not run.
