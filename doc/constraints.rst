Izar-DSP timing constraints
===========================

The block is timed in two modes, each with its own SDC file in ``flow/``.
The functional mode (``func``) runs ``core_clk`` at 118 MHz and ``bus_clk`` at
59 MHz. The scan shift mode (``shift``) runs both pins from the tester's
25 MHz clock. Sign-off reads both files at the slow and fast corners with 5%
on-chip variation, and the flow reads the functional file again once the clock
tree is built, so that the port budgets count from the real clock arrival.

Clocks
------

Both clocks are defined on their own ports. They come from one source, so
their rising edges coincide at the pins and every path between them is an
ordinary single-cycle path with no exception.

==========  ===========  ============  =================  ================
Clock       ``func``     ``shift``     Setup uncertainty  Hold uncertainty
==========  ===========  ============  =================  ================
core_clk    8.474 ns     40 ns         0.25 ns            0.05 ns
bus_clk     16.948 ns    40 ns         0.40 ns            0.05 ns
==========  ===========  ============  =================  ================

The tightest relation between the clocks is one ``core_clk`` period, either
from a ``core_clk`` edge that falls between two ``bus_clk`` edges to the next
``bus_clk`` edge, or from a ``bus_clk`` edge to the next ``core_clk`` edge.

The SoC may deliver the two clock pins slightly apart, and we allow 0.10 ns of
pin skew for that. Paths between the clocks take the larger of the two setup
uncertainties plus this skew, which gives 0.50 ns for setup and 0.15 ns for
hold in both directions. The handshake paths between the AXI slave and the host
bridge are plain flop-to-flop paths, so the extra 0.10 ns costs nothing that
matters. The skew inside the block (the ``bus_clk`` tree against the
``core_clk`` tree at the handshake flops) is seen by the propagated clocks and
is not part of this allowance.

Ports
-----

Every budget is the outside world's share of the period, counted from the mean
clock arrival at the block's registers rather than from the clock pin. Minimum
delays are 0 ns, and every input is driven by ``sg13g2_buf_4``.

===============  =================================  ==================  ===========  ============  =====
Group            Ports                              Clock               Input (max)  Output (max)  Load
===============  =================================  ==================  ===========  ============  =====
Sample streams   ``sample_in_*``, ``sample_out_*``  core_clk            3.4 ns       3.4 ns        10 fF
AXI4-Lite        ``s_axi_*``                        bus_clk             8.5 ns       8.5 ns        20 fF
Interrupts       ``irq``, ``event_out``             core_clk                         4.6 ns        20 fF
Scan (func)      ``scan_in``, ``scan_out``          core_clk, bus_clk   4.6 ns       4.6 ns        20 fF
Scan (shift)     ``scan_in``, ``scan_out``          core_clk, bus_clk   10 ns        10 ns         20 fF
===============  =================================  ==================  ===========  ============  =====

Chain 0 holds the ``bus_clk`` flops, so ``scan_in[0]`` and ``scan_out[0]`` are
timed on ``bus_clk`` and the other seven on ``core_clk``. The chains run
through functional flops, so the scan ports have real paths in the functional
mode too. They sit on the south edge beside the interrupts and take the same
4.6 ns budget there. In shift, the tester and the SoC's test routing get a
quarter of the 40 ns period on each side, which leaves 20 ns for the block's
own part of a shift path, a few times what it needs. The functional ports keep
their functional budgets in shift, where the tester holds them steady.

Test controls
-------------

============  ========  =========  ============================================
Port          ``func``  ``shift``  Effect
============  ========  =========  ============================================
scan_en       0         1          clock gates open, scan data pins selected
test_mode     0         1          reset synchronizers bypassed
============  ========  =========  ============================================

Both are held by case analysis. Scan capture is not a timed mode. It runs at
the shift frequency on paths that are already closed at 118 MHz, and the only
path that ``test_mode`` changes, the reset bypass, is timed in shift.

Resets
------

``core_rst_n`` and ``bus_rst_n`` are asynchronous. In the functional mode they
reach only the first stages of their synchronizers, and we bound that wire to
4.0 ns from the pin with the clock latency left out. This is just under half a
``core_clk`` period, so the synchronizers of one pin (``core_rst_n`` has them on
both clocks) always see a change within one ``core_clk`` cycle of each other.
In shift, ``test_mode`` routes the pins past the synchronizers to every flop's
asynchronous reset, and the bound is 20 ns, half the shift period. Hold is cut
on both pins in both modes, since an asynchronous edge has no launching clock
to hold against. The pins carry an input delay of 0 ns only so that the
timer counts their endpoints as constrained.

Electrical limits
-----------------

The maximum fanout is 8, as in the kit's Liberty, and applies to clock nets
too. The maximum transition is 1.0 ns, tighter than the Liberty's 2.5 ns, so
that slow-corner delays stay well inside the cell tables and long nets get
repeaters early. The SRAM inputs keep their own Liberty limit of 0.595 ns. We
set no separate limit on clock paths.

Power sources for static IR drop
--------------------------------

The top level owns TopMetal2 and feeds the block where its straps cross the
block's TopMetal1 straps. We assume east-west TopMetal2 straps at a pitch of
150 um, with VDD at 37.5 um plus every 150 um from the block's south edge and
VSS half a pitch above. Each crossing with a TopMetal1 strap of the same net
is a source. No point of a strap is then more than 75 um from a feed.
``signoff/power_sources.tcl`` derives the points from the database and prints
them for the ``[power]`` table of the sign-off configuration. It must be run
again whenever the outline or the straps move.

Integration
-----------

The SoC must meet these figures for the block's timing to hold.

=========================================  ====================================
Item                                       Requirement
=========================================  ====================================
``core_clk`` to ``bus_clk`` at the pins    rising edges aligned, at most
                                           0.10 ns apart
Reset pins                                 asynchronous, held for the minimum
                                           length in the specification
Reset pins in shift                        held inactive while the tester shifts
TopMetal2 straps                           east-west, 150 um pitch, VDD at
                                           37.5 um and VSS at 112.5 um from
                                           the block's south edge
=========================================  ====================================

Sign-off holds the block's static IR drop to 3% with sources at those points.
The top level's own drop adds to this figure, so the SoC's budget must leave
room for it. The drop has not been measured yet, since no routed layout exists.
