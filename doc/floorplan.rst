Izar-DSP floorplan
==================

Izar-DSP is placed flat in a core about 1.5 mm wide and 1.16 mm tall. The six
SRAM banks stand in two rows of three against the north and south core edges,
with their pins facing the band of logic between the rows. Program memory takes
the centre column, X the west and Y the east, so each bank pair of one memory
is stacked in its own column. The sample streams enter on the west edge, and the
AXI4-Lite port, clocks, resets, test pins and interrupts leave through the two
gaps of the south row. The flow scripts in ``flow/`` build all of this by
querying the netlist, and ``scripts/check_floorplan.py`` holds the placed
database to it.

Outline
-------

The utilization is the standard-cell area plus the macro area over the core
area, measured on the placed database (``3_place.odb``, after scan insertion,
electrical repair and setup repair). It must be 53% on a 1.3:1 outline. We
derived the core at RTL freeze (commit 6341786) from the netlist of that RTL,
and the outline is fixed from then on (``CORE_WIDTH`` and ``CORE_HEIGHT`` in
``flow/config.mk``):

.. math::

   A_{core} = \frac{A_{cells} \cdot k + A_{macros}}{0.53}

Here :math:`A_{cells}` is the cell area after the ABC buffers are removed, ties
are made one per load and the flops are swapped for scan flops, and :math:`k`
(``PLACE_AREA_ALLOWANCE``) allows for the buffers and upsizing of placement
repair. The width is :math:`\sqrt{1.3 \, A_{core}}` rounded up to whole sites
(0.48 um), and the height is the rest rounded up to whole rows (3.78 um). The
clock tree and hold repair come later and are not in the 53%.

==========================================  ======================
Figure at RTL freeze                        Value
==========================================  ======================
cell area with scan flops, ties             502,387 um2
allowance :math:`k`                         1.10
macro area (6 x 79,720 um2)                 478,319 um2
core                                        1590.24 x 1224.72 um
core area                                   1.948 mm2
die (core plus 10.08 um and 11.34 um)       1610.40 x 1247.40 um
die area                                    2.009 mm2
cell area at placement                      554,120 um2
utilization at placement                    53.01%
==========================================  ======================

Placement repair added 10.3% to the cell area, close to the allowance.

Macros
------

A bank is 416.64 um wide and 191.34 um tall, with all signal pins on one long
edge in Metal2 and its supplies on Metal4. The north row keeps orientation R0,
which puts the pins on its lower edge. The south row is mirrored (MX), so its
pins face north.

=======  ===============  ===========  ========================================
Row      Banks            Orientation  Position
=======  ===============  ===========  ========================================
north    X0, P0, Y0       R0           upper edge on the core's upper edge
south    X1, P1, Y1       MX           lower edge on the core's lower edge
=======  ===============  ===========  ========================================

X stands on the west core edge and Y on the east one, and P is centred to the
nearest site. With the current outline that leaves two gaps of 132 um in each
row. Rows are cut back 20 um from every macro (the halo), so no cell sits closer.
The mouth of each gap, from the halo line in front of the pins to 40 um into the
gap, carries a soft placement blockage. Global placement leaves it empty, so the
pin channels along the banks keep their routing room, while legalization and
repair may still put a buffer there.

Pins
----

=================================  ======  ====================  ======  ============
Group                              Edge    Stretch               Layer   Pitch
=================================  ======  ====================  ======  ============
``sample_in_*``, ``sample_out_*``  west    centred on the core   Metal3  4.2 um
``s_axi_*``                        south   P1 to Y1 gap          Metal2  about 1.2 um
clocks, resets, ``scan_*``,        south   X1 to P1 gap          Metal2  about 5.1 um
``test_mode``, ``irq``,
``event_out``
=================================  ======  ====================  ======  ============

Each group is placed in bus order and spread evenly over its stretch on the
routing grid. The clock pins sit at the east end of the X1 to P1 gap, nearest
the centre column.

Power grid
----------

The grid is built on three layers, and TopMetal2 is left to the top level.

================  =========================================================
Layer             Shapes
================  =========================================================
Metal1            rails of 0.44 um along every row
TopMetal1         north-south straps of 5 um over the whole die, one VDD and
                  one VSS every 60 um, 30 um apart, stacked down to the rails
Metal5            east-west stripes of 2 um at a 10 um pitch over each bank,
                  crossing its Metal4 columns and joined to TopMetal1
================  =========================================================

The TopMetal1 straps are the block's supply pins. The banks' VDD! columns are
only 38.8 um tall, so the 10 um stripe pitch puts at least two VDD stripes
across them in either orientation. VDDARRAY! joins VDD. Every stage that adds
cells connects their supplies again.

Rails beside the banks
~~~~~~~~~~~~~~~~~~~~~~

The bank grid (``sram``) has a halo of 19 um, 1 um less than the placement
halo (``SRAM_GRID_HALO`` in ``flow/config.mk``). pdngen treats the halo as an
obstruction and leaves out any via stack that comes too close to it. The rail
nearest each bank row (y = 223.02 um above the south row, y = 1024.38 um below
the north row) has its centre line 0.34 um outside the 20 um halo line, and the
Metal5 pad of its stack would be only 0.03 um from that line, less than the
Metal5 spacing of 0.21 um. With a 20 um halo, as in releases 1.0 and 1.1, these
two rails got stacks only in the gaps between the banks (six each instead of
27), and both are VSS, since the rails alternate from VSS at the core's lower
edge. Sign-off then read 2.70 mV on VSS against 0.40 mV on VDD, with the worst
node at the east end of the rail above Y1, 430 um from its last stack.

At 19 um the grid gets exactly the 42 missing stacks (210 vias from Metal1 to
TopMetal1), and no other stack of either net is added or lost (a comparison of
every special via of the two grids). The stacks come back for any halo up to
19.8 um and are still missing at 19.9 um, which fits the Metal5 spacing. Cells
stay 20 um from the banks, since the rows are cut by the placement halo.
Sign-off of release 1.2 (run ``release_1_2``) reads 0.39 mV on VSS and 0.57 mV
on VDD, both with the worst node at a clock buffer in the logic.

Each of the 234 VDD and 216 VSS feed points lies on a TopMetal1 strap of its
own net. The solver ignores a feed point whose 5 um square covers no node of
its net, so sign-off stretches such a square along its strap to the nearest
node. That stretches 94 of the VDD squares by at most 1.3 um and none of the
VSS squares.

Scan chains
-----------

All flops are swapped for scan flops before the grid is built, and the eight
chains are stitched after global placement. Chain 0 holds every bus_clk flop,
and chains 1 to 7 share the core_clk flops in seven strips of equal count from
west to east. Within a strip the chain climbs the western half and returns down
the eastern half in 20 um bands, so both ends lie near the scan pins on the
south edge. A chain never ends on a synchronizer's first stage.

======  ========  =============
Chain   Clock     Flops
======  ========  =============
0       bus_clk   96
1 to 7  core_clk  639 or 640
======  ========  =============

The bus side holds fewer flops than planned, so chain 0 is a seventh as long as
the others. The shift time is set by the core_clk chains (the own scan-shift
check counts 639 and 640 flops on the routed layout).

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a later change can be
made on Metal1 to Metal5 alone. They sit in 36 identical groups on a grid of
200 um by 200 um centred on the core. A grid point gets a group wherever the
group fits whole in three placement rows, which gives 8 columns by 4 rows in
the band of logic and one group in each of the four gaps between the banks. No
two neighbouring groups are more than 200 um apart, so no standard cell lies
more than about 140 um from a group, and the gap groups serve the AXI slave and
the logic at the bank pins.

A group is sized on release 1.1's change, which needed 20 gates (inverters,
NAND2, NOR2, NOR3, OAI21, AOI22) and one scan flop with reset. Two or three
neighbouring groups hold such a change.

==================  =====  =================================================
Cell                Count  Inputs
==================  =====  =================================================
sg13g2_inv_1        2      A low
sg13g2_nand2_1      1      A, B low
sg13g2_nor2_1       1      A, B low
sg13g2_xor2_1       1      A, B low
sg13g2_mux2_1       1      A0, A1, S low
sg13g2_a21oi_1      1      A1, A2, B1 low
sg13g2_o21ai_1      1      A1, A2, B1 low
sg13g2_buf_8        1      A low, the strong driver for a long new net
sg13g2_sdfrbpq_1    2      CLK, D, SCD, SCE low, RESET_B high
sg13g2_tielo        4      drive the low inputs, at most eight each
sg13g2_tiehi        1      drives both RESET_B pins
==================  =====  =================================================

AND2 and OR2 are left out, because a NAND2 or NOR2 with a spare inverter gives
them. The 396 spare gates and flops are 1.45% of the 27,240 logic cells, and
with their 180 tie cells the groups take 9,470 um2 (69.6 um of cells in three
rows of 3.78 um each).

``flow/spares.tcl`` places the groups after global placement and before the
clock tree, snapped to sites in the rows' own orientation. The cells are
``FIRM``, so the detailed placer legalizes the logic around them and never
moves them, and ``dont_touch``, so that no repair, resizing or sweep takes
them. Their outputs are open. A spare flop's clock input is tied low, so it is
off both clock trees and costs neither clock power nor skew, and its reset is
held inactive. Spare flops are in no scan chain. Cells and tie nets are named
after their group (``spare_r1_c3_nand20``, ``spare_r1_c3_tielo2_net``), with
row 0 at the south and column 0 at the west.

To use a spare, the top level's ECO cuts the input's tie connection on Metal1
or Metal2 and routes the new net to it. A spare flop needs a clock leaf with
room under the fanout limit of eight, since the tree fills many leaves to that
limit, and the clock-tree, gated-flop and scan checks count it again once it is
clocked. ``make views`` writes the map of every spare cell (instance,
cell, x, y, group) as ``izar_dsp_spares.csv`` beside the other views.

Release 1.3 used 22 gates and 2 flops of eight groups around the host port,
between x 511 and 1116 um (``runs/eco_underrun.rst``). Both flops take the
always-on leaf of ``sample_in_ready_reg`` and sit after it in scan chain 5.
Seven gates of 1.2 that the change left dead keep their places with tied
inputs and open outputs, and its spare map lists them with the 302 gates and
70 flops that are still free. No group has been emptied, so the largest gap
between groups with a free gate is still 200.3 um.

Clock trees
-----------

Both clock pins sit at the east end of the X1 to P1 gap, and ``flow/clock.tcl``
builds both trees from there by querying the clock gates and the banks. The
trees are built bottom-up with at most eight loads per buffer, the kit's fanout
limit. A clock gate joins its parent net at the level that matches the latency
of its own subtree, so gated and free registers of a domain arrive together.
Each gate drives a single buffer beside it, since the gate cells are weak.

==============  ==============================================================
Tree            Structure
==============  ==============================================================
``core_clk``    a trunk of ``sg13g2_buf_16`` repeaters every 450 um from the
                pin to the root, which sits at the centre of the domain's
                registers, then the pipeline gate, the memory gate and the
                always-on branch (FIFO entry gates, reset synchronizers, host
                bridge, control)
memory branch   one gate per bank for its 32 read registers (synthesis's
                own gates for X and Y from release 1.4, a copy of the shared
                gate for the program banks) and a node buffer that drives that
                gate and a chain of balance pads (``CTS_PAD_CELL``) to the
                bank's clock pin, so the bank clock is 0.15 ns early
                (``CTS_MACRO_LEAD``) and never late
``bus_clk``     a chain of ``sg13g2_buf_8`` stages at the pin, a trunk to the
                root beside the AXI slave in the P1 to Y1 gap, then the bus
                gate and the reset synchronizer branch
==============  ==============================================================

The roots are placed at the centre of the registers below them rather than of
the branches, so the four bus-side synchronizer flops near the pins do not pull
the bus root away from the AXI slave and over P1.

Balancing
~~~~~~~~~

A domain's target is the 95th percentile of its register arrivals at the slow
corner, measured once on the first pass. Every subtree whose latest register
arrives more than 0.06 ns ahead of it gets balance pads in front, one for each
0.105 ns of lead (the delay of an ``sg13g2_buf_2`` pad at the slow corner), and
a last buffer whose registers arrive late is made one size stronger. Release
1.3 and earlier used ``sg13g2_buf_4`` pads of 0.125 ns. The pads run at the
full clock rate, and an ``sg13g2_buf_2`` draws about half the internal power
of an ``sg13g2_buf_4``. For the same reason a tree buffer is the smallest size
for its load, with ``sg13g2_buf_4`` up to 50 fF and ``sg13g2_buf_8`` up to
120 fF from release 1.4 (30 and 80 fF before). The
target stays fixed, so a stage that lands slightly late does not raise it for
the next pass. Each pass measures the legalized placement. The first five
passes use the placement estimate, and the last two a global route, which sees
the detours of the clock wires around the banks (up to 0.4 ns on the bus side,
whose branches cross from one south gap to the other).

The two clocks must reach the flops of the request and acknowledge handshake
within 0.3 ns of each other. The bus tree is much shallower than the core tree,
so its pin stages (0.10 ns each) are added in one step from the difference
measured there on a global route, and checked again, until the bus clock is no
more than 0.10 ns ahead (``CTS_HANDSHAKE_MARGIN``). Once built, the tree's
cells are held in place (``FIRM``), since the later legalizations would
otherwise push buffers out of the crowded P1 to Y1 gap and undo the balance of
the bus branch.

Hold is repaired from global routing on, with ``HOLD_MARGIN`` of 0.10 ns. A
margin of 0.05 ns left +0.003 ns at sign-off, since the flow's and sign-off's
parasitics differ by about that much.

Routing layers
--------------

Signals route on Metal2 to Metal5. TopMetal1 carries only the supply straps,
and nothing of the block is drawn on TopMetal2. For the congestion estimate the
global router keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5
in reserve, which keeps Metal2 uncrowded for detailed routing.

Checks
------

``make ci-flow`` places the block through legalization and then runs these
checks on ``3_3_place_dp.odb``:

==========================  ===================================================
Target                      What fails it
==========================  ===================================================
``check-sdc``               an STA warning while reading either mode's SDC, or
                            any check_setup finding (unconstrained endpoints
                            included), where the tied-off clock pins of spare
                            flops are counted apart
``check-sdc-bad``           a damaged copy (``tests/cases/check_sdc_bad``), with
                            an unclocked flop and a spare clocked from logic,
                            that the constraint check does not fail
``check-layout``            check_placement, a macro outside the core, off the
                            grid, unfixed or overlapping, an unconnected supply
                            pin, or check_power_grid on VDD or VSS
``early``                   ``signoff run --early`` on the placed database
``check-floorplan``         utilization, outline, macro rows and orientations,
                            halos and gap mouths, pin sides, scan chains, the
                            spare grid and routing layers against
                            ``flow/config.mk`` and the locked limits
``check-floorplan-bad``     a damaged copy (``tests/cases/floorplan_bad``)
                            that the floorplan check does not fail
==========================  ===================================================
