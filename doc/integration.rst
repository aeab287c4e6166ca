Integration notes
=================

Izar-DSP is delivered as one flat hard block, ``izar_dsp``, of 1610.40 x
1247.40 um. Its signal pins sit on the west and south edges, its supply pins
are TopMetal1 straps over the whole block, and the SoC feeds them from its own
TopMetal2 grid. This note gives what the top level must provide and check, and
what it can rely on. The ports and registers are in the interface document, and
the timing figures are derived in the timing constraints document.

The committed views under ``views/`` are those of release 1.6, a new layout
that mends loops whose end wraps past halfword 2047, and the section *Release
1.6* at the end gives what it changes for the top level and its figures.
Release 1.6 is signed off by ``make signoff`` on a clean checkout (run
``release_1_6``, release notes, version 1.6). Where a section below names release
1.2, its figures come from the layout of release 1.2, built by ``make signoff``
on a clean checkout of commit ebbe247 (run ``release_1_2`` in the run table).
Release 1.3 was a metal-only change of that layout (section *Release 1.3*).

Views
-----

``make views`` builds every view from the final database into
``build/izar_dsp/views/``, and ``make signoff`` depends on it.

========================  ============================  =============================================
View                      File                          Built by
========================  ============================  =============================================
GDS                       ``izar_dsp.gds``              stream of the final layout, the one that
                                                        sign-off checks for DRC and LVS
LEF abstract              ``izar_dsp.lef``              ``write_abstract_lef`` in ``flow/views.tcl``
Liberty, slow corner      ``izar_dsp_slow.lib``         ``write_timing_model``, one session with only
                                                        the slow libraries and parasitics
Liberty, fast corner      ``izar_dsp_fast.lib``         the same in a session of its own, so the fast
                                                        model never carries slow delays
Netlist with scan         ``izar_dsp.v``                the final stage, without filler cells
SDC, each mode and        ``izar_dsp_func_slow.sdc``,   ``write_sdc`` in ``flow/views_sdc.tcl``, one
corner                    ``izar_dsp_func_fast.sdc``,   session for each file with that corner's
                          ``izar_dsp_shift_slow.sdc``,  libraries and parasitics
                          ``izar_dsp_shift_fast.sdc``
SPEF, slow and fast       ``izar_dsp_slow.spef``,       extraction of the final layout, capacitance
                          ``izar_dsp_fast.spef``        scaled by 1.12 and 0.88
Spare-cell map            ``izar_dsp_spares.csv``       ``scripts/spare_map.py``: instance, cell, x, y
                                                        (um, lower-left corner) and group of every
                                                        free spare cell, ties included
Manifest                  ``manifest.txt``              ``scripts/manifest.py``: size, sha256 and the
                                                        commit that built each view
========================  ============================  =============================================

The LEF and both Liberty views are also committed under ``views/``, each with
its generator named on its first line, and the sign-off check ``rebuilt``
compares them with the ones that a clean build writes. The committed copies
are release 1.2's, from commit ebbe247. The LEF has not changed since
release 1.0, so a top level placed around 1.0 or 1.1 takes 1.2 without a
change to its floorplan, but it must time the block again with the new Liberty
views. The views of releases 1.0 and 1.1 stay at commit 6f426ff, under
``views/`` and ``views/release_1_1/`` there.

Against 1.1 the Liberty arcs moved most at the inputs that now carry hold
buffers (``sg13g2_dlygate4sd3_1``), where at the slow corner the setup
requirement rose and the hold requirement fell by up to 1.47 ns on the AXI
address inputs (``s_axi_araddr[7]``, setup from -1.33 to +0.14 ns) and 1.12 ns
on ``sample_in_data`` (0.60 and 0.45 ns at the fast corner). Every other input
moved by at most 0.66 ns (``scan_in``) and every clock-to-output delay by at
most 0.65 ns (``irq[2]``, now earlier), and the input capacitance of
``scan_en`` rose from 0.141 to 0.240 pF.

The Liberty views model the functional mode with ``scan_en`` and ``test_mode``
held at 0. They contain the port-to-register and register-to-port arcs and the
insertion delay of each clock pin, and no power data. The block's own
register-to-register paths, and the paths between its two clocks, are signed
off inside the block under the assumptions below. ``write_timing_model``
leaves out the SDC's timing derates, so the arcs carry no on-chip variation and
the top level must derate them as it does its own cells. The block itself is
signed off with 5%.

Constraints
-----------

The SDC views serve to time the block on its own, from its netlist and SPEF,
in any SDC timer. The top level times it through the Liberty views. Each file
holds one mode at one corner with every value written out, so it needs
neither the flow nor the sign-off tool. ``flow/views_sdc.tcl`` writes it from
the final database with that corner's libraries and parasitics loaded. It
reads the mode's own SDC from ``flow/`` and writes back what the timer then
holds with ``write_sdc``. The clocks, uncertainties, derates, case analysis,
exceptions, limits, driving cells and loads are those of the mode's file, the
clocks are propagated, and the first lines state the units and on-chip
variation.

The mode's SDC counts every port budget from the clock arrival at one register
of the port's clock, the one nearest the mean arrival on the routed tree. The
views name that register as the reference pin, for example at the slow corner:

.. code-block:: tcl

   set_input_delay 3.400000 -clock [get_clocks {core_clk}] -max -add_delay \
     -reference_pin [get_pins {u_core.u_y_agu.modifier_register[41]_reg/CLK}] [get_ports {sample_in_data[0]}]

The register nearest the mean need not be the same at both corners, which is
why each corner has a file of its own. On release 1.2 they are:

=============  ==============================================  ==========================================
Clock          Reference register, slow                        Reference register, fast
=============  ==============================================  ==========================================
``core_clk``   ``u_core.u_y_agu.modifier_register[41]_reg``    ``u_core.u_fetch.buffer[65]_reg``
``bus_clk``    ``request_strobe[0]_reg``                       ``request_write_data[27]_reg``
=============  ==============================================  ==========================================

We keep the reference pin rather than turn it into a number, so that the
budget follows the reference register's clock arrival as the timer computes
it at each corner. It gives the output paths no credit for the clock path that
they share with that register, because OpenSTA times the reference arrival at
the same derate as the launching clock, and run ``output_crpr`` read 0.000 ns
of reconvergence pessimism on every output path at both corners.

Three settings of the timer cannot be written in SDC, and the figures below
need them: common clock path pessimism removal, and the recovery, removal and
clock-gating checks. OpenSTA has all three on by default.

``make own-views-sdc`` times each file in a plain OpenSTA session that reads
only the corner's Liberty files, ``izar_dsp.v``, the corner's SPEF and the SDC
view, and compares the worst slacks with those of the sign-off report. Every
one must agree within 1 ps. The check also fails on a line of a view that is
not a timing command, on a Tcl variable or a reference to the sign-off tool,
on a warning of the timer, and on a missing file or figure.
``OWN_VIEWS_BUILD``, ``OWN_VIEWS_DESIGN`` and ``OWN_VIEWS_REPORT`` point it at
another layout's views and sign-off report. On the views of release 1.2 it
gave:

=======  ======  ===========  ===========  ===========  ===========
Mode     Corner  Setup, own   Setup,       Hold, own    Hold,
                 (ns)         sign-off     (ns)         sign-off
                              (ns)                      (ns)
=======  ======  ===========  ===========  ===========  ===========
func     slow    0.363558     0.363558     0.276201     0.276201
func     fast    2.957805     2.957805     0.096427     0.096427
shift    slow    15.702879    15.702879    0.276227     0.276227
shift    fast    18.302452    18.302451    0.096427     0.096427
=======  ======  ===========  ===========  ===========  ===========

The largest difference is 0.001 ps, a rounding in the last digit. The views'
SPEF is the flow's extraction and sign-off extracts the layout again, but both
use the same rules, cut resistances and scaling, and on this layout the two
files differ only in their date line.

Pins
----

All signal pins are 0.30 x 1.00 um, on Metal2 along the south edge and on
Metal3 along the west edge. The table was generated from the LEF abstract of
release 1.2 by ``python3 scripts/pin_table.py views/izar_dsp.lef``.
Pin placement is part of the fixed floorplan, and the same command lists the
final LEF. The centre is the distance along the edge from the block's
south-west corner.

=========================  =========  =====  ======  ==================
Pins                       Direction  Edge   Layer   Centre (um)
=========================  =========  =====  ======  ==================
``scan_in[7:0]``           input      south  Metal2  430.08 to 475.68
``scan_out[7:0]``          output     south  Metal2  482.40 to 528.00
``scan_en``                input      south  Metal2  534.72
``test_mode``              input      south  Metal2  540.96
``irq[2:0]``               output     south  Metal2  547.68 to 560.64
``event_out``              output     south  Metal2  567.36
``core_rst_n``             input      south  Metal2  573.60
``bus_rst_n``              input      south  Metal2  580.32
``core_clk``               input      south  Metal2  587.04
``bus_clk``                input      south  Metal2  593.28
``s_axi_awaddr[15:0]``     input      south  Metal2  1014.24 to 1036.32
``s_axi_awready``          output     south  Metal2  1037.76
``s_axi_awvalid``          input      south  Metal2  1039.20
``s_axi_wdata[31:0]``      input      south  Metal2  1041.12 to 1087.20
``s_axi_wready``           output     south  Metal2  1088.64
``s_axi_wstrb[3:0]``       input      south  Metal2  1090.08 to 1094.88
``s_axi_wvalid``           input      south  Metal2  1096.32
``s_axi_bready``           input      south  Metal2  1097.76
``s_axi_bresp[1:0]``       output     south  Metal2  1099.20 to 1100.64
``s_axi_bvalid``           output     south  Metal2  1102.08
``s_axi_araddr[15:0]``     input      south  Metal2  1103.52 to 1126.08
``s_axi_arready``          output     south  Metal2  1127.52
``s_axi_arvalid``          input      south  Metal2  1128.96
``s_axi_rdata[31:0]``      output     south  Metal2  1130.40 to 1176.96
``s_axi_rready``           input      south  Metal2  1178.40
``s_axi_rresp[1:0]``       output     south  Metal2  1179.84 to 1181.28
``s_axi_rvalid``           output     south  Metal2  1182.72
``sample_in_data[31:0]``   input      west   Metal3  483.00 to 613.20
``sample_in_valid``        input      west   Metal3  617.40
``sample_in_ready``        output     west   Metal3  621.60
``sample_out_ready``       input      west   Metal3  625.80
``sample_out_valid``       output     west   Metal3  630.00
``sample_out_data[31:0]``  output     west   Metal3  634.20 to 764.40
=========================  =========  =====  ======  ==================

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the top
level can cross the block only on TopMetal2. The supply pins are described
under *Power grid* below.

Clocks
------

Both clock pins come from one source. ``bus_clk`` is ``core_clk`` divided by
two, and its rising edges must coincide with rising edges of ``core_clk`` at
the pins. The block's constraints allow at most 0.10 ns of skew between the two
pins in either direction, on top of the clock uncertainties. The Liberty views
cannot show a violation of this allowance, and a larger skew breaks hold on
the handshake between the AXI slave and the core, which no check inside the
block would see. The top level must therefore check it at every corner on its
own routed clock tree, comparing the late arrival of each pin with the early
arrival of the other, for example in OpenSTA:

.. code-block:: tcl

   set core [get_pins u_izar_dsp/core_clk]
   set bus [get_pins u_izar_dsp/bus_clk]
   set apart [expr {max([get_property $bus arrival_max_rise] - [get_property $core arrival_min_rise],
                        [get_property $core arrival_max_rise] - [get_property $bus arrival_min_rise])}]
   # must be at most 0.10 ns at the slow and at the fast corner

The clock trees inside the block start at the pins. The port budgets count
from the mean clock arrival at the block's registers, so the top level should
balance its own registers to the block's pin plus the insertion delay that the
Liberty view gives at each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``). The specification's target is at most 2.7 ns of
insertion delay and 0.6 ns of skew per domain.

===========================  ===================  ===================
Insertion delay, rising      Slow                 Fast
===========================  ===================  ===================
``core_clk``                 1.785 to 2.327 ns    0.791 to 1.014 ns
``bus_clk``                  2.104 to 2.175 ns    0.899 to 0.932 ns
===========================  ===================  ===================

The earliest ``core_clk`` sinks are the SRAM clock pins, which are balanced to
arrive about 0.15 ns ahead of their read registers. The project's own
clock-tree check gives 0.543 ns of ``core_clk`` skew and 0.071 ns of
``bus_clk`` skew at the slow corner on this layout.

Resets
------

``core_rst_n`` and ``bus_rst_n`` are asynchronous and active low. Each must be
held low for at least 16 ``core_clk`` cycles (about 136 ns at 118 MHz) with both
clocks running, and either may be asserted alone or both together. The block
synchronizes both edges of each pin on its own always-on clocks, so the top
level needs no timing relation between a reset and the clocks. Inside the
block the pin reaches its synchronizers within 4.0 ns. The cycle at which each
internal reset asserts and is released is tabulated in the specification,
section *Clocks, resets and modes*. No port accepts a transfer while the logic
behind it is in reset.

With ``test_mode`` at 1 the resets bypass the synchronizers and act on every
flop directly, so both reset pins must be held high while the tester shifts.

Scan test
---------

In the functional mode the SoC must hold ``scan_en`` and ``test_mode`` at 0,
which the block's constraints assume. For scan shift both are 1, the clock
gates are transparent, and both clock pins carry the tester's 25 MHz clock
with their edges together. Capture runs at the shift frequency with
``scan_en`` at 0 and ``test_mode`` still at 1. It is not a timed mode, since its
paths are closed at 118 MHz already.

There are eight chains, each from ``scan_in[n]`` to ``scan_out[n]``. Their
lengths follow from the 4,574 scan flops of the RTL and the flow's rule of
equal core chains, and the numbers below are those of the flow's chain report
on release 1.2.

=============  ==========  =======
Chain          Clock       Flops
=============  ==========  =======
0              bus_clk     96
1, 4           core_clk    639
2, 3, 5, 6, 7  core_clk    640
=============  ==========  =======

In release 1.3, chain 5 holds the two new flops and 642 in all.

One load therefore takes 640 shift cycles, or 25.6 us at 25 MHz. The scan ports
are timed with 10 ns of the 40 ns period outside the block on each side in
shift, and with 4.6 ns in the functional mode. The 72 spare flops described
below are scan flops too, but they belong to no chain and their scan inputs
are tied low.

Spare cells
-----------

From release 1.2 the block holds 36 groups of spare cells on a 200 um grid,
for changes that the top level makes later on Metal1 to Metal5 alone. A group
has two inverters, a NAND2, a NOR2, an XOR2, a MUX2, an AOI21, an OAI21, an
``sg13g2_buf_8`` and two scan flops with reset (``sg13g2_sdfrbpq_1``), with
four ``sg13g2_tielo`` and one ``sg13g2_tiehi`` that hold their inputs. The
floorplan document, section *Spare cells*, gives the grid and why the group
holds what it does.

The map ``izar_dsp_spares.csv`` lists every free spare cell with its instance
name, cell, the lower-left corner of its placement in um and its group, and on
release 1.2 it holds all 576 cells. A gate or flop drops out of the map once a
change uses it, while the ties stay listed, so the map of the current layout is
always the stock that is left. Every spare input sits on a tie net of its own
group, and every output is open. To use a gate, the change cuts the input's tie
connection and routes the new nets to its pins. A spare flop also needs its
``RESET_B`` moved from the tie to the reset of its domain and its ``CLK`` to a
clock leaf of that domain with room under the fanout limit of 8, and the
block's timing, clock and scan figures must then be taken again.

Power grid
----------

The block's supply pins are its TopMetal1 straps (VDD and VSS), which run
north-south over the full height of the block. Each is 5 um wide, and each net
has a strap every 60 um, with VDD and VSS 30 um apart. The VDD centres lie at
60.08 um plus multiples of 60 um from the west edge (26 straps) and the VSS
centres at 30.08 um plus multiples of 60 um (27 straps). Below them are Metal1
rails along every row and, over each SRAM bank, Metal5 stripes of 2 um at a
10 um pitch that pick up the banks' Metal4 supply columns. ``flow/pdn.tcl``
builds the grid, and the ``STRAP_*`` and ``MACRO_STRIPE_*`` settings in
``flow/config.mk`` give its sizes.

TopMetal2 belongs to the top level. The block's static IR drop is analysed
with the top level's TopMetal2 straps assumed to run east-west across the
block at a pitch of 150 um per net, VDD at 37.5 um plus multiples of 150 um
above the block's south edge and VSS at 112.5 um plus multiples of 150 um. The
block is fed where such a strap crosses a TopMetal1 strap of the same net,
which gives 234 VDD and 216 VSS feed points. ``signoff/power_sources.tcl``
derives them from the database for the ``[power]`` table of the sign-off
configuration. A top level with a coarser TopMetal2 grid must run that script
with its own pitch and analyse the drop again.

The drops of the two levels add, and together they must stay within 3% of the
supply on each rail (36 mV at 1.20 V). We give 1.0% (12 mV) to the block and
keep 2.0% (24 mV) for the top level's TopMetal2 grid, its vias and the supply
network above it. The block's figure is taken with ideal sources at the feed
points at the workload's power.

==================  ==========================
Static IR drop      Release 1.2
==================  ==========================
VDD                 0.05% (0.57 mV)
VSS                 0.03% (0.39 mV)
==================  ==========================

Over the block the top level must keep the kit's TopMetal2 spacing rule
TM2.bR: two TopMetal2 lines need 5 um between them where one is wider than
5 um and they run side by side for more than 50 um, and this holds for power
straps and rings too. The assumed grid puts VDD and VSS straps 75 um apart,
which meets the rule for any strap up to 70 um wide. The block draws nothing
on TopMetal2 (the GDS of release 1.2 has no shape on that layer, by a count
of layer 134/0 over the whole hierarchy), so the rule concerns the top
level's shapes alone, and the top level must check it in its own DRC.

Power
-----

The power figures are taken in the bench's workload run (the filterbank, then
the 64-tap FIR with the host reading X and Y) on the netlist of the layout,
with its extracted parasitics, by OpenROAD ``report_power`` at the typical
corner (1.20 V, 25 C). The workload window is the FIR from its first to its
last output. The idle window is the 3,000 cycles that follow, in which the core
sleeps in a ``WAIT`` for a block that never comes, with both clocks running and
no stream or bus traffic. ``make own-idle-power`` and ``make own-gated-flops``
compute them.

==========================================  ======================
Figure                                      Release 1.2
==========================================  ======================
Standard cells, workload window             20.37 mW
SRAM macros, workload window (estimate)     15.01 mW
Standard cells, idle window                 1.79 mW
Idle over workload, standard cells          8.8% (at most 15%)
Flops behind clock gates                    4,513 of 4,574, 98.7%
Flops stopped throughout the idle window    4,513 of 4,574, 98.7%
==========================================  ======================

Sign-off's own power check gave 35.5 mW for the workload window, macros
included, on the same layout.

In the idle window almost all of the power is the always-on part of the
``core_clk`` tree, which keeps toggling to feed the 57 ungated flops, the FIFO
entry gates and the branch gates. The own check splits the idle power by
clock branch, and on release 1.2 it gave:

==========================  ======  ======  =============  =========  ======
Branch                      Cells   Flops   Clock tree mW  Other mW   Share
==========================  ======  ======  =============  =========  ======
always on (``core_clk``)    11,106  2,313   1.369          0.294      92.8%
memory gate                 4,627   192     0.002          0.001      0.1%
pipeline gate               19,172  1,973   0.002          0.003      0.3%
bus side (``bus_clk``)      372     96      0.110          0.010      6.7%
spare cells (tied off)      576     72      0.000          0.000      0.0%
==========================  ======  ======  =============  =========  ======

A logic cell counts in the branch of the registers that feed it, and in the
most active one where they come from several. The FIFO entries count as always
on, each behind its own gate.

Release 1.3
-----------

Release 1.3 adds the output underrun flag and puts both stream flags on the
error interrupt (interface document, output underrun flag and error interrupt
from the stream flags). It is made on release 1.2's spare cells with Metal1 to
Metal5 and their vias alone, so the top level keeps its floorplan and the
block's base layers.

- The LEF of 1.3 is byte-identical to 1.2's, and the base layers, TopMetal1,
  TopMetal2 and their vias are unchanged in the GDS. The masks of Metal1 to
  Metal5 and Via1 to Via4 change (``runs/eco_underrun.rst``, changed layers).
- The Liberty views of 1.3 are committed under ``views/release_1_3/``, and
  ``make signoff`` at 98707d0 builds every view of 1.3 into
  ``build/izar_dsp_eco/views/``.
  The top level must time the block again with them. Only the stream
  handshake's arcs move by more than 50 ps, since the new logic reads the
  handshake: ``sample_out_valid``'s clock-to-output by up to 0.26 ns (its flop
  drives the new logic too), ``sample_out_ready``'s setup and hold by up to
  0.20 ns, and ``sample_in_valid``'s hold by up to 0.48 ns, all at the slow
  corner and about a third of that at the fast one. Sign-off met every port
  budget on 1.3.
- Software finds ``UNDERRUN`` in ``STATUS`` bit 4 and clears it with
  ``CTRL`` bit 4. ``IRQ_STATUS`` bit 1 now also sets when ``OVERRUN`` or
  ``UNDERRUN`` rises from 0 to 1. While the flag stays 1, a further loss
  raises no interrupt. The interface document, section *Error interrupt from
  the stream flags*, gives the handler.
- Scan chain 5 holds the two new flops and grows to 642 flops, so one load
  takes 642 shift cycles. The other chains keep their lengths.
- The spare map of 1.3 lists 302 free gates and 70 free flops with their ties,
  and the seven gates of 1.2 that the change left dead, in group ``dead``.
  Those have their inputs on tie nets and their outputs open, like the spares.

Release 1.4
-----------

Release 1.4 keeps the function of 1.3 at every port in every cycle and cuts
its power (release notes, version 1.4). It is a new layout at the same
outline, pins and pin order, so the top level keeps its floorplan, and its
views are under ``views/`` at commit c85d224 (run ``release_1_4``).

- The LEF is byte-identical to 1.3's and 1.2's. The GDS is a new layout: every
  layer changes, and the top level must take the new GDS, netlist and SPEF
  with it.
- The top level must time the block again with the new Liberty views. 251 of
  the 806 timing tables of the slow view moved by more than 0.1 ns against
  1.3's, in both directions, and the largest are ``sample_in_data[10]`` setup
  (1.00 ns at the slow corner, 0.43 ns at the fast one) and the
  ``s_axi_awaddr[10]`` setup and hold (0.84 ns). Sign-off met every port
  budget on 1.4.
- The power grid, its VSS via stacks and the 150 um TopMetal2 feed points are
  those of 1.2. Sign-off gives a static drop of 1.33 mV on VDD (0.11%) and 0.42 mV on VSS at the workload's power, against 0.57 and 0.39 mV for 1.2 and 1.3.
- The workload power at the typical corner is 30.40 mW in the FIR window
  (sign-off, with the host reading X and Y back to back) and 15.75 mW in
  the filterbank window (own script), against 35.53 and 17.77 mW for 1.3, and
  the idle window takes 1.650 mW of standard-cell power. These rest on
  the SRAM's typical-only power model and are estimates.
- Scan shifts in eight chains as before, chain 0 on ``bus_clk``. The ``core_clk`` chains hold 640 or 641 flops and chain 0 holds 96, and every chain shifts with no wrong bit (own check).
- The spare grid is 1.2's, 36 groups with 396 gates and flops and their ties,
  all free, and the spare map ``izar_dsp_spares.csv`` lists them. The spare
  cells of 1.3's change are free again in this layout.
- Software sees no change. ``STATUS``, ``CTRL`` and ``IRQ_STATUS`` and every
  cycle count are 1.3's.

Release 1.5
-----------

Release 1.5 changes one behaviour of 1.4 and is a new layout at the same
outline, pins and pin order (release notes, version 1.5). Its views are under
``views/`` at 450dee0 (run ``r15_clean``). It is not signed off.

- A host halt now takes effect while an ``IN``, ``INX``, ``OUT`` or ``OUTR``
  in a delay slot waits on its FIFO, so a host can always halt the core and
  load a new program, also when the output interpolator stops while the FIR
  kernel's last ``OUTR`` finds the output FIFO full. The branch stays pending
  and a resume finishes the program as it would have run. A ``PC`` write
  cancels the pending branch (specification, *Halt, step and reset*).
- The LEF is byte-identical to 1.4's. The GDS is a new layout, and the top
  level must take the new GDS, netlist and SPEF with it.
- The top level must time the block again with the new Liberty views. 276 of
  the 806 timing tables of the slow view moved by more than 0.1 ns against
  1.4's, the largest by 1.09 ns. Sign-off met every port budget on the 1.5
  layout.
- Sign-off gives a static drop of 0.46 mV on VDD and 0.50 mV on VSS (0.04%
  each) at the workload's power, with the grid and feed points of 1.2.
- The workload power at the typical corner is 30.21 mW in the FIR window with
  the host reading X and Y back to back (sign-off). The sustained workload,
  the filterbank and the FIR without host traffic weighted by their cycles,
  takes 11.35 mW of standard-cell power, and the idle window 1.613 mW, which
  is 14.2% of it (own check, limit 15%). These rest on the SRAM's
  typical-only power model and are estimates.
- Scan shifts in eight chains as before. The ``core_clk`` chains hold 640 or 641 flops and chain 0
  holds 96, and every chain shifts with no wrong bit (own check).
- The spare grid is 1.2's, 36 groups with 396 gates and flops and their ties,
  all free.

Release 1.6
-----------

Release 1.6 changes one behaviour of 1.5 and is a new layout at the same
outline, pins and pin order (release notes, version 1.6). Its views are under
``views/`` (run ``release_1_6``), and it is signed off.

- A ``LOOP`` body that ends at halfword 2047, or that crosses to halfword 0
  and ends at halfword 0 or 1, now runs its full count, as the specification
  gives. Software that keeps its loops below the top of program memory sees
  no change.
- The LEF is byte-identical to 1.5's. The GDS is a new layout, and the top
  level must take the new GDS, netlist and SPEF with it.
- The top level must time the block again with the new Liberty views. 251 of
  the 806 timing tables of the slow view moved by more than 0.1 ns against
  1.5's, the largest by 0.98 ns. Sign-off met every port budget on the 1.6
  layout.
- Sign-off gives a static drop of 0.44 mV on VDD and 0.48 mV on VSS (0.04%
  each) at the workload's power, with the grid and feed points of 1.2.
- The workload power at the typical corner is 30.35 mW in the FIR window with
  the host reading X and Y back to back (sign-off). The sustained workload
  takes 11.54 mW of standard-cell power, and the idle window 1.494 mW, which
  is 12.9% of it (own check, limit 15%). These rest on the SRAM's
  typical-only power model and are estimates.
- Scan shifts in eight chains as before. The ``core_clk`` chains hold 640 or
  641 flops and chain 0 holds 96, and every chain shifts with no wrong bit
  (own check).
- The spare grid is 1.2's, 36 groups with 396 gates and flops and their ties,
  all free.

Estimates
---------

These views and figures rest on models that are not exact, and are estimates:

- The SRAM's Liberty has timing at the slow, typical and fast corners, but its
  internal power is one figure per pin toggle, with no dependence on slew or
  load. Every macro power figure, and the block's total power, is an estimate.
- The SRAM's fast corner is characterized at -55 C and the standard cells'
  at -40 C, so the fast Liberty view of the block mixes the two temperatures.
- The slow and fast SPEF are one extraction with the capacitance scaled by
  1.12 and 0.88, since the kit gives one set of extraction rules.
- The Liberty views are timing models of the block's boundary, and the LEF is
  an abstract that blocks every layer up to TopMetal1 over the whole outline.
