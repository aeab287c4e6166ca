First full sign-off pass on the frozen RTL
==========================================

The frozen RTL (commit 6341786) went through synthesis, the fixed floorplan,
placement with scan stitching, the clock tree, global and detailed routing
with antenna diodes, the ECO stage, extraction, the GDS and the hand-off
views, with the back-end scripts as they stood during the run. They were being
revised while it went through its stages, and commit 532b38f is the nearest
committed state of them. We then ran the whole
sign-off on it, with feed points for static IR drop regenerated for the fixed
outline, and the project's own checks.

Sign-off
--------

Every check ran. These passed: lock, design, bench, coverage, mutants (four
survivors, see below), gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions and goals. The run took 25 minutes on
the shared machine, DRC alone 1473 s. Three checks fail::

    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -1.149 ns (at least 0), u_core.read_select[37]_reg/Q
          to sample_in_ready_reg/D; 291 of 9772 endpoints miss, by 89.4 ns in all
    FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 39 pins over; worst _46585_/A1 1.344 ns (at most 1)
          fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
          u_core.u_pmem1.u_macro/A_DOUT[13] 67.36 fF (at most 64)
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/slow_1p08V_125C/bus_clk: 0.51114 ns (at most 0.50844)

Hold is met at every corner (worst +0.003 ns). The workload's power is
36.3 mW at the typical corner, macros included. Static IR
drop, at the workload's power with sources at the crossings of an assumed
150 um TopMetal2 grid, is 0.04% on VDD and 0.24% on VSS::

    Worstcase IR drop: 2.84e-03 V
    Percentage drop  : 0.24 %

Own checks
----------

=================  ==========================================  ========
Check              Figure                                      Result
=================  ==========================================  ========
utilization        53.0%, aspect 1.298                         pass
clock tree, slow   core_clk 2.48 ns, skew 0.58 ns              pass
clock tree, slow   bus_clk 2.89 ns, skew 0.81 ns               fail
clock tree, fast   core_clk 1.12 ns, bus_clk 1.17 ns           pass
gated flops        98.7%                                       pass
idle power         2.09 mW of 21.16 mW, 9.9% (typical corner)  pass
reset X            no unknown control output after reset       pass
scan shift         8 chains, 96 and 639 to 640 flops           pass
=================  ==========================================  ========

Diagnosis and what is next
--------------------------

Placement of this RTL met -0.19 ns. After detailed routing the flow's own
report read -1.60 ns, and the ECO stage brought sign-off's figure to -1.15 ns. We have not read the paths of the final run yet, so the split between
clock skew, hold padding, wire and repair buffers is open. The bus_clk tree is
too long at the slow corner: the tree builder delayed it to meet core_clk at
the handshake flops, which pushed its insertion delay past 2.7 ns and its
skew past 0.6 ns. Both misses are listed in ``signoff/pending``.

The mutant check left four survivors, which get better tests in the bench.

========================  ===================  ====================
Figure                    placement (3_place)  routed (first pass)
========================  ===================  ====================
core_clk setup WNS        -0.187 ns            -1.149 ns
hold WNS                                       +0.003 ns
DRC, LVS                                       clean
router violations                              0
utilization               53.0%
========================  ===================  ====================
