First placements of the full RTL
================================

We ran ``make place`` on the first RTL that synthesized as a whole, and again
on the next RTL revision with one flow fix. Both runs went through synthesis,
floorplan, grid, global placement with scan stitching, repair_design, detailed
placement and repair_timing at the slow corner with 5% OCV.

Run 1
-----

Synthesis gave 27,255 cells, of which 24,378 are logic (2,869 ABC buffers, 2
ties and 6 macros aside), with 3,300 flops and 124 clock gates. The floorplan
stage sized the core to 1504.32 x 1160.46 um from 403,758 um2 of cells with
scan flops. repair_timing stopped short::

    [INFO RSZ-0094] Found 1968 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    core_clk setup wns -3.189 tns -1574.014

The worst paths start at ``u_core.length32_reg`` and the instruction register
and run some 60 cells deep, through the D-stage decode and address logic, to
the X and Y banks' A_MEN, A_WEN and A_ADDR (setup 0.88 ns), to the fetch
address and to the pipeline enables. The output FIFO's data input
(``out_data``) missed by 3.16 ns from ``e1_accumulator_shift``, and the
accumulators by 2.27 ns. repair_timing also strung 12 rebuffer cells in series
on the worst path, about 1.2 ns of it.

The report also showed ``core_rst_n`` timed straight to the loop stack's reset
pins (-1.086 ns). The flow had freed both test inputs from their case analysis,
so the reset bypass of test_mode was live. The flow now frees only scan_en,
whose net needs buffering, and keeps test_mode at 0 as the functional SDC does.

Run 2
-----

The RTL revision added a predecoder and a prefix adder (25,167 logic cells,
3,404 flops, 132 clock gates), and the flow held test_mode. The core grew to
1514.40 x 1168.02 um::

    [INFO RSZ-0094] Found 1443 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    core_clk setup wns -2.099 tns -714.240

The worst endpoints are now ``out_data`` (from ``e1_accumulator_index``,
-2.10 ns), the program banks' A_MEN and the fetch address (from
``length32_reg``, -1.80 ns), and the X and Y banks' address and data (from
``memory_fields``, -1.75 ns). These are RTL depth, not placement: each needs
a register stage or less logic in front of the macro pins.

Results
-------

=============================  ================  ================
Figure                         Run 1             Run 2
=============================  ================  ================
logic cells                    24,378            25,167
core (um)                      1504.3 x 1160.5   1514.4 x 1168.0
core_clk setup WNS / TNS (ns)  -3.189 / -1574    -2.099 / -714
bus_clk setup WNS (ns)         0.000             0.000
hold WNS, ideal clocks (ns)    -0.165            -0.119
utilization at placement       53.45%            53.35%
global-route overflow          0                 0
repair_design buffers          5,268             5,308
=============================  ================  ================

Run 2 took 23 s in synthesis, 3 s for floorplan and grid, 10 s in global
placement, 30 s for repair_design and legalization and 200 s for repair_timing
and the congestion estimate.

Not checked: hold with a real clock tree, routing, DRC and IR drop. The bus
chain holds only 96 flops against 472 or 473 in each core chain.
