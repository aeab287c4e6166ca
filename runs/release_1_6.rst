Release 1.6: loops that end at halfword 2047, and the new layout
================================================================

The fault
---------

The fetch-side loop check in ``izar_fetch`` found the end of the active loop
in the pair in flight with two 12-bit compares::

    ({1'b0, end_address} > pair_start) && ({1'b0, end_address} <= pair_end)

with ``pair_start`` the flight address and ``pair_end`` its even half plus 4.
The pair read at 2044 ends at 2048, and the pairs read at 2046 and 2047 go on
at halfwords 0 and 1, so an end of 0, 1 or 2 in them never compared inside the
pair. Fetch went on past the end, while the issue-side copy of the loop stack,
which compares 11-bit addresses, took the end and sent ``PC`` back to the top.
From then on fetch and ``PC`` disagreed: the body ran once and the program
ended with ``PC`` pointing into the body. The fault is in every release since
1.0.

The new cases of the bench's ``directed`` run place eleven loops at the top of
program memory. On the 1.5 RTL (bench at c03eae9) ten of them fail, and every
other directed program passes::

    ERROR at cycle 359804: loop wrap end 0, body 2040 to 2047: PC: read 0x000007fb, expected 0x00000003
    loop wrap end 0, body 2040 to 2047: words 1 7, PC 2043, 38 cycles
    ERROR at cycle 360646: loop wrap end 1, body 2047 to 0: PC: read 0x00000000, expected 0x00000004
    ERROR at cycle 361706: loop wrap nested, inner end 2047, outer end 0: PC: read 0x000007fa, expected 0x00000004

=====================================================  ================  =================  =======
Case (loop count, end, body, pair that holds the end)  Expected          1.5 RTL            1.6 RTL
=====================================================  ================  =================  =======
``#3``, end 0, body 2040 to 2047 (pair 2044)           3 21, PC 3        1 7, PC 2043       pass
``#5``, end 0, body 2047 (pair 2047)                   5, PC 2           1, PC 2047         pass
``#2``, end 0, body 2034 to 2047 (pair 2046)           2 52, PC 3        1 26, PC 2037      pass
``#4``, end 0, 32-bit instructions at 2044 and 2046    4 12 20 28, PC 5  1 3 5 7, PC 2047   pass
``#3``, end 1, body 2047 to 0 (pair 2047)              3 6, PC 4         1 2, PC 0          pass
``#4``, end 1, 32-bit instruction at 2047 (pair 2046)  4 16 400, PC 5    1 4 100, PC 2046   pass
``#2``, end 2, body 2046 to 1 (pair 2046)              2 6, PC 5         1 3, PC 1          pass
``#5``, end 2, body 2047 to 1 (pair 2047)              5 35, PC 5        1 7, PC 2047       pass
``#3``, end 3, body 2046 to 2 (pair 2)                 3 12, PC 6        pass               pass
nested, inner ``#2`` ends 2047, outer ``#3`` ends 0    3 36 3, PC 4      1 12 1, PC 2042    pass
nested, inner ``#3`` ends 0, outer ``#2`` ends 4       2 30 4 20, PC 9   1 5 2 10, PC 2047  pass
=====================================================  ================  =================  =======

The end-3 case passes on both, since its end lies in the pair read at
halfword 2. It stays in as a guard on the first pair after the wrap.

The fix
-------

The check now takes the distance of the end from the pair's start modulo 2048
and finds the end when the distance is 1 to the pair's length (4 from an even
start, 3 from an odd one). The inner and the outer loop's checks use it. Where
no pair wraps, it gives the old compares' result. The issue side's compare and
the lengths of the cut pair were already taken modulo 2048 and are unchanged.

With the fix (759bafe) every bench run passes, ``directed`` among them. A
scratch build of the same bench with ``SAMPLE_FIFO_DEPTH`` at 16 ran
``directed`` with the same eleven results and ``BENCH PASS``. ``make
lockstep`` against 1.3's RTL passed (3,004,766 cycles, 6 seeds), since its
traffic holds no loop at the top of program memory.

Layout run ``r16_dev``
----------------------

``make views`` in an empty build folder, on 4 threads, in a clone of 450dee0
with the ``izar_fetch`` change of 759bafe applied. Synthesis gives 36,197
cells against 1.5's 35,696, since ABC maps the whole netlist afresh, and the
layout moves with it.

===================  ===========  =========  ============================
Stage                core_clk     hold       notes
                     setup WNS    WNS
===================  ===========  =========  ============================
placement            -0.024 ns    -0.223 ns  utilization 54.2%
clock tree           0.000 ns     -0.137 ns
global route         -0.128 ns    0.000 ns   no overflow, 29 minutes
detailed route       +0.574 ns    +0.026 ns  0 violations, 33 minutes,
                                             7 slew, load or fanout misses
ECO round 1          +0.574 ns    +0.100 ns  108 hold buffers, 3 resized,
                                             3 buffers, 704 nets rerouted
ECO round 2          +0.574 ns    +0.100 ns  no miss, no change
final                +0.574 ns    +0.100 ns  620,430 um2, 56.42% routed
===================  ===========  =========  ============================

Setup and hold of the detailed route and ECO rows are the flow's on the
extracted parasitics (fast corner for hold). The flow took 90 minutes to the
views. The LEF is byte-identical to 1.5's. Of the 806 timing tables of the
slow Liberty view, 251 moved by more than 0.1 ns against 1.5's, the largest
by 0.98 ns, and 113 of the fast view's, the largest by 0.39 ns (a scratch
comparison of every ``values`` table).

``signoff run --record`` with the bench, size, placement, routing, power,
slack, sdc, constrained, exceptions and clocks checks on that build passed and
wrote ``runs/signoff.csv`` (setup +0.574 ns, hold +0.100 ns, ``power_mw``
30.346). After the views and the record were committed (7536a2a), a whole
``signoff run`` on the same build gave ``SIGNOFF PASS izar_dsp: 32 passed;
not applicable: frozen, levels`` (drc 1608 s, faults 18 of 18 in 489 s), and
``make own-checks`` passed every own check.

The default mutant draw moved with the RTL's line numbers. It leaves the same
four mutants of 1.5 uncaught: three survive (``instruction[20]`` stuck at 1
in ``izar_decode``, ``allowed`` stuck at 1 in ``izar_host_port``, and
``'4'(position) < total`` stuck at 1 in ``izar_fetch``), and sign-off now sets
``y_access`` stuck at 1 in ``memory_issue && y_access`` aside by its rule for
RAM idle pins, without proof, and draws another in its place. The figures are
28 of 30 and 19 of 20, against 28 of 30 and 18 of 20 on 1.5.

Own checks on ``r16_dev``::

    PASS slow func core_clk insertion: 2.333 ns at u_core.e1_result_load_reg/CLK, 4491 sinks, 6 macros
    PASS slow func core_clk skew: 0.543 ns, earliest 1.790 ns at u_core.u_x_port.read_register[0][22]_reg/CLK
    PASS slow func bus_clk insertion: 2.141 ns at request_address[11]_reg/CLK, 96 sinks, 0 macros
    PASS slow func bus_clk skew: 0.113 ns, earliest 2.028 ns at u_reset_ctrl.u_bus_core_detect.first_stage_reg/CLK
    PASS gated share: 98.6%, at least 90%
    PASS idle power: 1.494 mW is 12.9% of the sustained workload's 11.536 mW, at most 15%
    PASS lockstep: every output port equal in every cycle over 3004766 cycles and 6 seeds

=============================  =================  =================
Figure                         1.5 (r15_clean)    1.6 (r16_dev)
=============================  =================  =================
setup WNS, slow                +0.531 ns          +0.574 ns
hold WNS, fast                 +0.093 ns          +0.100 ns
``power_mw`` (typical)         30.21 mW           30.35 mW
filterbank, total / cells      15.59 / 10.13 mW   15.80 / 10.34 mW
idle over sustained workload   14.2%              12.9%
core_clk skew, slow            0.454 ns           0.543 ns
port skew                      0.098 ns           0.165 ns
cell area                      613,349 um2        620,430 um2
static IR drop, VDD / VSS      0.46 / 0.50 mV     0.44 / 0.48 mV
=============================  =================  =================

Power figures are typical-corner estimates on the SRAM's typical-only model.
The idle power falls by 0.119 mW, most of it in the always-on ``core_clk``
branch (1.372 against 1.492 mW). The core_clk skew is back at 1.2's 0.543 ns
and leaves 0.057 ns to its limit. The skew was not worked on, since the
clock stage is unchanged and the limit is met.

Clean-checkout run ``release_1_6``
----------------------------------

``make signoff`` ran on a clean checkout of 7536a2a beside the locked limits,
in an empty build folder on 4 threads, with ``HOME`` set to an empty folder
and nothing else running on the machine. It took 2 hours 6 minutes: 87
minutes to the views (global routing 29, detailed routing 35), 28 for
sign-off on 9 cores and 11 for the own checks::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 509 s
    PASS  mutants      2 of 2 items passed, 710 s
    PASS  drc          3 of 3 items passed, 1375 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       18 of 18 items passed, 315 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS izar_dsp: 32 passed; not applicable: frozen, levels
    own checks passed

The synthesized netlist and every stage's database but one are
byte-identical to those of ``r16_dev``, and so are the final DEF and netlist,
the views' SDC and spare map, the LEF and both Liberty views. The global
route database is 8 bytes shorter than ``r16_dev``'s, with the same strings,
and the detailed route built on it is byte-identical, so the difference did
not reach the layout. It was not traced further. The GDS differs in the date
fields of its library and structure headers only, and the SPEF in its date
line only. Every figure of the report and every own check's result equals
``r16_dev``'s (the tables above). ``signoff run --release -j 9`` on that build
then gave ``SIGNOFF PASS izar_dsp: 32 passed; not applicable: frozen, levels``.

Not done
--------

Repeatability was tested at 4 threads only. The depth-16 bench build was a
scratch build of the ``directed`` run alone, not a sign-off run. The
assembler still rejects a loop body that wraps past halfword 2047, so the new
cases are written by halfword in the bench.
