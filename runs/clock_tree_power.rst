Clock tree power: pad cells and buffer sizes
============================================

In the FIR window of sign-off's power check on the 1.3 layout (run
``so13power``), the ``core_clk`` tree's buffers take 5.68 mW, 16% of
``power_mw``. Most of that is the cells' internal power, which in the typical
Liberty follows a buffer's size and hardly its load: about 0.006, 0.010,
0.019, 0.038 and 0.076 pJ per transition for ``sg13g2_buf_1`` to
``sg13g2_buf_16``. Two groups stood out. The balance pads and the bank clock
chains were ``sg13g2_buf_4`` cells that each drive a single tree cell, and 175
of them run at the full clock rate. The load limits gave ``sg13g2_buf_16`` to
every group over 80 fF, so leaves of eight flops and nodes of eight buffers
mostly got the largest cell.

Method
------

Each run is the clock stage (``flow/clock.tcl``) on the placed database of
release 1.2, in a build folder of its own, at 4 threads. The run ``base``, with
the settings of 1.3, gave a clock-stage database identical byte for byte to
that of 1.2. Every database was then measured three ways:

- our own clock-tree check (func mode) on the placement estimate at nominal
  wire values, with the clocks propagated first;
- the same late arrivals on the flow's own estimate, whose wire capacitance is
  scaled by 1.3 at slow and 0.88 at fast, which the balance passes read;
- power in OpenSTA with the typical Liberty of the cells and the SRAM, the
  placement estimate with the wire capacitance scaled by 1.16 (the slow
  estimate's 1.3 over sign-off's 1.12), and the workload activity of
  ``so13power`` on the flops, gates and banks by name. The tree's buffers are
  new cells, so each takes the activity of the gate or clock pin that drives
  its branch.

The power figures are estimates from a placement and typical-only models. On
1.2's own clock-stage database this estimate reads 5.87 mW for the ``core_clk``
buffers, against sign-off's 5.68 mW on the routed 1.3 (internal 3.32 and
3.31 mW, switching 2.56 and 2.37 mW), so only the differences between runs
count.

Runs
----

The tree column is the ``core_clk`` buffers and clock gates in the FIR window.
Insertion and skew are the latest late rising arrival and its spread over the
registers and bank clock pins of ``core_clk``. The limits are 2.7 and 0.6 ns.

=========  ============  ========  ====  =====  =============  =============  =============  ======
Run        pad, delay    buffer    tree  diff   own check,     own check,     flow,          median
           (ns)          limits    (mW)  (mW)   slow (ns)      fast (ns)      slow (ns)      (ns)
=========  ============  ========  ====  =====  =============  =============  =============  ======
base       buf_4, 0.125  30 / 80   6.31         2.369 / 0.373  1.248 / 0.278  2.627 / 0.436  2.338
pad1       buf_1, 0.100  30 / 80   5.81  -0.50  2.458 / 0.392  1.275 / 0.312  2.712 / 0.493  2.386
pad1b      buf_1, 0.116  30 / 80   5.81  -0.49  2.400 / 0.390  1.220 / 0.254  2.613 / 0.402  2.391
pad2       buf_2, 0.105  30 / 80   5.83  -0.48  2.329 / 0.294  1.212 / 0.249  2.519 / 0.300  2.342
pad2b      buf_2, 0.110  30 / 80   5.83  -0.47  2.362 / 0.327  1.238 / 0.275  2.618 / 0.399  2.338
size50     buf_4, 0.125  50 / 120  5.92  -0.39  2.359 / 0.332  1.222 / 0.297  2.604 / 0.437  2.312
size60     buf_4, 0.125  60 / 150  5.41  -0.89  2.463 / 0.358  1.251 / 0.279  2.658 / 0.358  2.491
size80     buf_4, 0.125  80 / 160  5.37  -0.94  2.631 / 0.404  1.283 / 0.275  2.954 / 0.566  2.610
p1s50      buf_1, 0.116  50 / 120  5.32  -0.98  2.417 / 0.411  1.235 / 0.280  2.624 / 0.453  2.387
p1s60      buf_1, 0.116  60 / 150  4.79  -1.52  2.503 / 0.329  1.244 / 0.263  2.734 / 0.399  2.514
p2s60      buf_2, 0.110  60 / 150  5.05  -1.25  2.471 / 0.390  1.244 / 0.259  2.673 / 0.392  2.481
p2s4518    buf_2, 0.105  45 / 180  5.17  -1.14  2.463 / 0.308  1.227 / 0.256  2.724 / 0.417  2.412
p2s5015    buf_2, 0.105  50 / 150  5.34  -0.96  2.387 / 0.319  1.220 / 0.293  2.660 / 0.441  2.348
p2s4015    buf_2, 0.105  40 / 150  5.61  -0.70  2.325 / 0.309  1.200 / 0.276  2.600 / 0.425  2.314
p2s50      buf_2, 0.105  50 / 120  5.27  -1.03  2.341 / 0.331  1.225 / 0.282  2.587 / 0.417  2.329
p2s50d100  buf_2, 0.100  50 / 120  5.39  -0.92  2.346 / 0.336  1.230 / 0.283  2.594 / 0.425  2.339
p2s50d110  buf_2, 0.110  50 / 120  5.31  -1.00  2.341 / 0.328  1.225 / 0.282  2.565 / 0.393  2.334
=========  ============  ========  ====  =====  =============  =============  =============  ======

The buffer limits are the loads in fF up to which ``sg13g2_buf_4`` and
``sg13g2_buf_8`` are taken. The flow column and the median are the slow
corner on the flow's estimate. ``p1s60`` was run twice and gave the same
database. The last two runs, at 2 threads, show how the chosen settings move
with the pad delay.

Smaller pads cut the pads' power by a third to a half. With ``sg13g2_buf_1`` the chains
overshoot, because such a pad in front of an ``sg13g2_buf_16`` input takes
0.22 ns at the slow corner against the 0.12 ns between two pads, and the
median arrival rose by 0.05 ns. ``sg13g2_buf_2`` takes 0.13 ns between two pads
and 0.17 ns in front of a large buffer on the same estimate, where
``sg13g2_buf_4`` takes 0.15 and 0.19 ns, so its stage delay is set to 0.105 ns
in the same proportion as the 0.125 ns of ``sg13g2_buf_4``. The median
arrival then stays where it was.

Larger limits also move node buffers, which drive up to eight buffer inputs,
to the smaller sizes, so every level gets slower. At 60 fF for
``sg13g2_buf_4`` the whole distribution moved 0.15 to 0.18 ns later. At 50 fF
for ``sg13g2_buf_4`` and 120 fF for ``sg13g2_buf_8`` the median did not move.

Fix
---

``flow/clock.tcl`` takes the pad cell of the balance passes and the bank clock
chains from ``CTS_PAD_CELL``, and a late leaf pad can now be made stronger
from ``sg13g2_buf_1`` or ``sg13g2_buf_2`` too. ``flow/config.mk`` sets
``CTS_PAD_CELL`` to ``sg13g2_buf_2``, ``CTS_PAD_DELAY`` to 0.105 ns and
``CTS_BUFFERS`` to ``sg13g2_buf_4 50 sg13g2_buf_8 120 sg13g2_buf_16 1000``.
The flow of commit f908fa5, run on the same placement at 2 threads, gave the
same database as ``p2s50`` byte for byte.

===============================================  ===================  =====================
Figure (clock stage)                             base                 p2s50
===============================================  ===================  =====================
``core_clk`` buffers and gates, FIR window (mW)  6.307                5.274
``bus_clk`` buffers and gates (mW)               0.141                0.135
flops, clock and data (mW)                       7.009                6.995
``core_clk`` own check, slow (ns)                2.369 / 0.373        2.341 / 0.331
``core_clk`` own check, fast (ns)                1.248 / 0.278        1.225 / 0.282
``core_clk`` flow estimate, slow (ns)            2.627 / 0.436        2.587 / 0.417
``core_clk`` flow estimate, fast (ns)            1.218 / 0.256        1.194 / 0.259
``bus_clk`` own check, slow (ns)                 2.241 / 0.106        2.334 / 0.159
``bus_clk`` own check, fast (ns)                 1.070 / 0.077        1.105 / 0.098
register clock slew, typical, 99% / worst (ns)   0.055 / 0.171        0.069 / 0.169
clock-tree pin slew, slow, worst (ns)            0.804                0.811
largest fanout in the trees                      8                    8
setup WNS after the stage's repair, slow (ns)    +0.007               +0.015
hold WNS and endpoints before repair, fast (ns)  -0.114, 94           -0.111, 90
``core_clk`` buf_2 / buf_4 / buf_8 / buf_16      0 / 591 / 252 / 516  597 / 240 / 260 / 346
===============================================  ===================  =====================

The pads now draw 0.69 mW against 1.25 mW, and the sized leaves and nodes
another 0.47 mW less. Of the 597 ``sg13g2_buf_2`` cells, 252 sit behind
gates that stay closed in the FIR window. The worst register clock slew is the
same group of five ``u_x_port`` registers in both runs, 470 um from the buffer
beside their gate. The worst tree pin is in both runs on the net from the
memory gate's buffer to the six bank nodes.

The commit rule was a cut of at least 0.3 mW with skew under 0.57 ns and
insertion under 2.6 ns at every corner at the clock stage. ``p2s50`` meets it
on both estimates. ``p1s60`` saved more but read 2.734 ns on the flow's
estimate.

Global route
------------

The clock stage does not see the detours of routed clock wires, which weigh
more on smaller drivers, so we also took five of the databases through the
global route stage of the current flow, at 2 threads each. The arrivals are
on the global route with the flow's scaled estimate.

=====================================  =============  =============  =============  =============
Figure (global route)                  base           pad2           p1s60          p2s50
=====================================  =============  =============  =============  =============
``core_clk`` late arrivals, slow (ns)  2.458 / 0.308  2.446 / 0.300  2.749 / 0.393  2.455 / 0.348
``core_clk`` late arrivals, fast (ns)  1.070 / 0.168  1.053 / 0.147  1.118 / 0.159  1.053 / 0.179
``core_clk`` flow report, slow (ns)    2.423 / 0.530  2.443 / 0.607  2.731 / 0.599  2.479 / 0.578
``bus_clk`` late arrivals, slow (ns)   2.375 / 0.097  2.384 / 0.166  2.580 / 0.117  2.512 / 0.142
setup WNS / TNS after repair (ns)      -0.246 / -4.2  -0.217 / -6.0  -0.147 / -2.5  -0.200 / -3.3
hold WNS after repair (ns)             0.000          0.000          0.000          0.000
hold cells (``sg13g2_dlygate4sd3_1``)  528            361            421            441
=====================================  =============  =============  =============  =============

The flow report takes the early arrival of the earliest sink against the late
arrival of the latest, so its skew carries the derates. ``p2s50d110`` read
2.495 / 0.334 ns late at slow and 0.615 ns in the flow report. Setup ended
within 0.01 ns of the base's WNS or better in every run, and hold was met with
fewer hold cells. The skew with the derates rose in every candidate, ``pad2``
included, while our own check of the limit reads late arrivals only. In
``p1s60`` the median register arrived 0.21 ns later than in the base (2.538
against 2.328 ns), as the clock stage's flow estimate had shown.

Risks and what was not checked
------------------------------

On the routed and extracted layout of 1.2, which 1.3 keeps, our own check read
a ``core_clk`` skew of 0.543 ns, set by bank P0's clock pin against the
register-file words. The same tree read 0.373 ns at the clock stage and
0.308 ns at global route. At global route ``p2s50`` reads
0.040 ns more skew than the base (0.026 ns for ``p2s50d110``), again with a
bank clock pin as the earliest sink. If routing adds as much as it did for
1.3, the routed skew lands near 0.58 ns, inside the limit by a thin margin.
``pad2`` alone held the base's late-arrival skew at global route (0.300 ns)
and saves 0.48 mW, so it is the fallback (``CTS_BUFFERS`` back to 30 and
80 fF).

Nothing was detail-routed or extracted with the new trees, and sign-off's
power, timing and clock checks were not run on them. The power estimate uses
the activity of 1.3's workload run and 1.2's placement. The layout of 1.4 will
be placed afresh, so its trees, and these differences, will move.
