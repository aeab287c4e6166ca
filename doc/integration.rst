Integration notes
=================

Izar-DSP is delivered as one flat hard block, ``izar_dsp``, with its GDS, LEF
abstract, Liberty views at the slow and fast corners, the scan-inserted
netlist, the SDC files of both modes and the SPEF of the final layout. This
note lists what the SoC top level must provide and check, and what it can rely
on. The ports and registers are in the interface document, and the timing
figures are derived in the timing constraints document.

Views
-----

================================  ==============================================
View                              Built by
================================  ==============================================
GDS, LEF abstract                 ``make views`` from the final database
Liberty, slow and fast            one OpenSTA session per corner, so that the
                                  fast view never carries slow delays
Netlist with scan                 the final database, written by the flow
SDC (``func``, ``shift``)         ``flow/izar_dsp_func.sdc``,
                                  ``flow/izar_dsp_shift.sdc``
SPEF                              extraction of the final database
================================  ==============================================

The Liberty views contain only the port-to-register paths of the block. The
block's own register-to-register paths, and the paths between its two clock
domains, are signed off inside the block under the assumptions below.

Clocks
------

Both clock pins come from one source. ``bus_clk`` is ``core_clk`` divided by
two, and its rising edges must coincide with rising edges of ``core_clk`` at
the pins. The block's constraints allow at most 0.10 ns of skew between the two
pins in either direction. The top level must check this skew at every corner,
because the block's Liberty view cannot show a violation of it. A larger skew
breaks hold on the handshake between the AXI slave and the core, and no check
inside the block would see it.

The clock trees inside the block start at the pins and hold their insertion
delay to at most 2.7 ns at every corner. The port budgets count from the mean
clock arrival at the block's registers, so the top level should balance its
own registers to the block's pin plus that insertion delay, which the Liberty
view gives.

Resets
------

``core_rst_n`` and ``bus_rst_n`` are asynchronous and active low. Each must be
held low for at least 16 ``core_clk`` cycles (8 ``bus_clk`` cycles) with both
clocks running. The block synchronizes them itself, and the reset paragraph of
the specification gives the cycle at which each internal reset asserts and is
released. Either reset may be asserted alone.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clock pins carry
the tester's 25 MHz clock. There are eight chains: ``scan_in[0]`` to
``scan_out[0]`` holds the ``bus_clk`` flops, and the other seven hold the
``core_clk`` flops. ``test_mode`` bypasses the reset synchronizers, so the
resets must be held inactive while shifting.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS). TopMetal2
belongs to the top level, which feeds the block from TopMetal2 straps running
east-west across it, at a pitch of 150 um with one VDD and one VSS strap per
pitch (VDD at 37.5 um above the block's south edge, VSS 75 um above VDD). The
block's static IR drop is analysed with sources at the crossings of those
straps with the block's TopMetal1 straps of the same net. A top level with a
coarser TopMetal2 grid must analyse the drop again, and the top level's own
drop adds to the block's, so the 3% budget is shared between the two levels.

Placement and pins
------------------

The sample streams enter and leave on the west edge, next to the audio front
end. The AXI4-Lite slave, the interrupts, the event output, the clocks, resets
and test pins are on the south edge, in the gaps between the south-row SRAMs.
Signals use Metal2 to Metal5. Over the block, the top level may route on
TopMetal2 only.
