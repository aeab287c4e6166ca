RTL timing closure at placement
===============================

After the first restructure of the core (predecoder, Booth multiplier,
prefix adders), placement still missed core_clk by 1.55 ns at the slow corner
with 5% OCV (``make place`` at commit e841bcf, same flow). The worst paths
were logic depth in four places: round and saturate into the output FIFO's
data register, the register-file read into the MAC and ALU operands, load
data through write-through into the branch condition and on to the fetch
address, and the X/Y bank enables behind the pre-modified address. We fixed
them in the RTL in five placement runs, each a full ``make place`` in a
separate build folder.

==== ================================================================ ========= ======== ============
Run  Change                                                           WNS (ns)  TNS (ns) logic cells
==== ================================================================ ========= ======== ============
base commit e841bcf                                                   -1.554    -61.74   28,675
1    round_sat split over E1/E2, one-hot read selects from the        -0.209    -2.68    27,564
     aligner, zero flags beside the registers, fetch rows before the
     redirect select
2    ``keep`` on every prefix adder, bank enables from the pointer    -0.972    -29.38   29,768
3    ``keep`` removed, AGU end address as one carry-save add          -0.600    -16.96   27,691
4    sign flag beside the zero flag, fetch launch formed for both     -0.348    -6.43    27,528
     issue outcomes
5    run 4's logic, comments and line wrapping only                   -0.187    -2.62    27,396
==== ================================================================ ========= ======== ============

Runs 4 and 5 carry the same logic and land 0.16 ns apart, so we read any
difference below about 0.2 ns between runs as noise of placement and repair.
Run 2 showed that keeping every adder's prefix nets costs 2,200 cells and
makes timing worse, because repair then strung 30 to 50 ``rebuffer`` buf_1
cells onto the output FIFO's data path. Run 3 showed a miss that run 2 had
made: the sign of a rounded result came after the incrementer and reached
issue. The sign is now formed beside the zero flag.

Run 5 is commit 6341786, at 53.01% utilization. The worst paths left are the
E1 multiplier's final adder, which ABC relaxes into a ripple chain because
synthesis maps exactly to the period (-0.19 ns), a pre-modified address into
the store alignment (-0.15 ns), the ALU operand read (-0.12 ns) and the AGU end
address after a ``SETA`` from a write-through value (-0.10 ns). On several runs
the worst path was a chain of repair buffers rather than logic. Behaviour was
checked after every run: the bench passes with unchanged figures, and 800
random programs match the model with the same issue cycles.
