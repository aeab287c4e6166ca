First pass to GDS and sign-off
==============================

We took the placed database of the RTL revision with -1.55 ns at placement
through the new clock tree, global and detailed routing, the ECO stage and the
final views, streamed the GDS and ran the whole sign-off on it. The run was
meant to shake out the scripts, so it went ahead with the setup miss that the
RTL still had.

Stage times on 4 threads were 386 s for the clock tree and its repair, 555 s
for global routing with repair and antenna diodes, 1403 s for detailed routing
with three antenna rounds, 40 s for extraction, 1085 s for the ECO, 60 s for
the final stage and 6 s for the GDS. The sign-off run took 22 minutes, of
which DRC took the most.

What worked
-----------

Global routing had no overflow, detailed routing ended with no violation, and
after the third round of diodes check_antennas found nothing. Sign-off passed
placement, macros, grid, antenna, routing, DRC, LVS, clocks, sdc, constrained,
exceptions and goals::

    PASS  routing      6 of 6 items passed, 284 s
    PASS  lvs          10 of 10 items passed, 481 s
    PASS  drc          3 of 3 items passed, 1339 s

The GDS needed no change of pin datatypes. The kit's layer map puts pin
shapes on datatype 2 and labels on 25, which is what LVS reads for IHP.

What failed
-----------

The tree builder named each new net after its buffer. A SPEF reader then takes
the inner nodes of such a net (``core_clk_buffer_840:10``) for pins of the
buffer, and Yosys refuses a netlist in which a cell and a wire share a name::

    ERROR: Cannot add cell `\bus_clk_buffer_1299' because a signal with the
    same name was already created
    fail slow_1p08V_125C: 1123 of 38100 loaded nets have no or partial parasitics

That one fault failed rtl, structure, equiv, crossings, gatesim, power, ir and
parasitics. The nets are now named ``<buffer>_output``.

The electrical check found 73 ports without a buffer, 15 pins at up to
1.19 ns of slew against the 1.0 ns limit, and two macro outputs over their
64 fF (``u_pmem1.u_macro/A_DOUT[10]`` at 67.8 fF). The clock stage now runs
buffer_ports before the tree, and every repair_design from the tree on keeps
15% margin on slew and load, since sign-off reads the slow corner's
capacitance at 1.12 times nominal.

Extraction of the routed stage hung for 30 minutes in a Tcl regular expression
with a back-reference over the technology LEF. The cut resistances are now
read line by line.

The tree was balanced on placement parasitics and lost much of it in routing.
The spread of the register clock arrivals at the slow corner grew from about
0.35 ns to 0.56 ns, and with the macros and OCV report_clock_latency read
0.82 ns of skew. Part of that came from the clock nets that the SPEF left
unannotated, so the next pass measures it again with correct names.

Figures
-------

============================  ==========  ===========  ===========
Figure                        4_cts       5_1_grt      6_final
============================  ==========  ===========  ===========
core_clk setup WNS / TNS      -2.12 / -63  -0.94 / -36  -1.82 / -278
hold WNS (slow, fast)         0.00        0.00         0.19, 0.05
global-route overflow                     0
router violations                                      0
antenna violations                        0            0
utilization                   55.4%       55.7%        55.7%
core_clk insertion (slow)     1.47-2.19                0.96-1.78
core_clk skew (slow, OCV)     0.72                     0.82
============================  ==========  ===========  ===========

The final column is sign-off's own figures where it gave them (setup, hold,
utilization). Setup is the RTL's, and the next revision moved it to -0.19 ns at
placement. Not judged in this pass: power and IR drop, which could not run on
the broken netlist.
