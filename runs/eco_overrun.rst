Release 1.1: the input overrun flag as a functional ECO
=======================================================

Release 1.1 adds ``STATUS.OVERRUN`` and ``CTRL.CLEAR_OVERRUN`` (interface
document, input overrun flag). Release 1.0 stays exactly buildable: its RTL,
bench, flow scripts and sign-off configuration are unchanged, and
``make signoff`` rebuilds its database first. The change is the patch
``eco/overrun.patch``, which make applies to a copy of the RTL, bench and test
programs under ``build/izar_dsp_eco/src/``. The ECO stages then work on 1.0's
routed database ``build/izar_dsp/6_final.odb``.

The figures below come from the development build, which started from the
release 1.0 layout itself (run ``eco_dev``, commits d300973 to 6440fd8). The
release run on a clean checkout of 6440fd8 rebuilt 1.0 first, and its layout
differed slightly (see the end).

The patch
---------

The RTL part of the patch adds 27 lines and changes 5 in three files: a sticky flop in
``izar_host_port``, bit 3 of the ``CTRL`` write data into it, and the held-off
condition (``sample_in_valid & ~sample_in_ready``) from the top through the
core. The bench part adds the directed run ``overrun`` and its vectors.

Synthesis of the patched copy with the same script gave 27,240 logic cells
against 1.0's 27,396. ABC reshapes logic far from the change, so 4,581
register, macro and port inputs are driven by logic of another shape than in
1.0 (6,272 pins, when clock pins count apart). ``flow/eco_cones.py`` therefore
compares the next-state function of every register, with its clock gates
folded in, over 16,384 random states of the shared registers, ports and macro
outputs (four blocks with different densities of ones). Only one old endpoint
changed, ``host_read_data[3]``'s next state, and one register is new,
``u_core.u_host_port.overrun_reg``. Their cones need 20 new gates. Every other
input of the cones is an old net, found by structure or, for 11 of them, by
equal simulated values (never for nets that are nearly constant). Random
simulation can miss a difference, so sign-off's ``equiv`` check, which proved
the final netlist equal to the resynthesized one register by register, is what
shows the transplant correct.

The ECO stage
-------------

``flow/eco_functional.tcl`` reads 1.0's final database, starts incremental
global routing, adds the 21 cells (the flop as its scan twin), connects them
and moves ``host_read_data[3]_reg/D`` to the new cone. Each new input that
reads a net with repair buffers takes the buffered branch nearest to its cell,
with room under the fanout limit of 8. The flop takes its clock, reset and
scan enable from the nearest register of the host port whose nets have room,
and it follows ``in_count[2]_reg`` in scan chain 5, which grows to 640 flops.
Ten cells that then drove nothing were swept: seven gates and three repair
buffers of the old read path for bit 3.

Targets come from a few rounds in which every net pulls its new cells toward
the mean of its other pins. Each cell then takes the nearest run of filler
wide enough for it, and the detailed placer only checks the result with every
start cell locked. 28 fillers gave way, and 44 new fillers closed the gaps.

=====================================  ===========================================
Cell                                   Place (um)
=====================================  ===========================================
``u_core.u_host_port.overrun_reg``     755.04, 495.18
set and clear cone, 7 gates            x 414.24 to 1042.08, y 260.82 to 544.32,
                                       from the ``sample_in_valid`` logic in the
                                       west to the host address flops
read cone of ``host_read_data[3]``,    x 838.08 to 1112.16, y 306.18 to 725.76,
13 gates                               between the X and Y read registers and
                                       ``host_read_data[3]_reg`` (1026.24, 268.38)
=====================================  ===========================================

Routing
-------

The wires of the 71 nets whose pins changed were destroyed, and global and
detailed routing took them up again. One antenna (``net17563``, a host address
branch that gained a load) needed one round of diodes, and detailed routing
ended with no violation. The router also moved 32 neighbouring nets, so 103
nets differ from 1.0 in their wiring. Extraction and timing found nothing to
repair::

    after the functional ECO: setup 0.362 ns, hold 0.031 ns, 0 slew, load or fanout misses
    nothing to repair

Changed layers
--------------

1.0 has no spare cells, so this is not a metal-only change. The base layers
(Activ, GatPoly and the cells' Metal1) changed at the 21 new cells, at one
antenna diode and at the sites of the ten removed cells and 28 fillers, all
within x 414 to 1226 um and y 260 to 730 um. The routing changed on Metal1 to
Metal5 (vias and pin patches on Metal1). TopMetal1 and TopMetal2, with the
power grid on them, are unchanged. ``scripts/eco_layers.py`` compares the two
DEF files:

=========  ====  ================  ===============
Layer      Nets  Before (um)       After (um)
=========  ====  ================  ===============
Metal2       96  1,510             2,636
Metal3       91  2,983             6,810
Metal4       61  3,844             4,565
Metal5       27  3,031             1,917
=========  ====  ================  ===============

The changed wiring lies within x 11 to 1380 um and y 123 to 1008 um, because
the set cone reaches the ``sample_in_valid`` input buffer on the west edge and
the read cone the X and Y read registers.

Before and after
----------------

Sign-off at the slow corner with extracted parasitics and 5% OCV, and the own
clock-tree, gated-flop and idle-power checks:

=========================================  =============  =============
Figure                                     1.0            1.1
=========================================  =============  =============
setup WNS (slow)                           +0.358 ns      +0.362 ns
hold WNS (fast)                            +0.030 ns      +0.031 ns
core_clk insertion / skew (slow, own)      2.334 / 0.558  2.331 / 0.555
bus_clk insertion / skew (slow, own)       2.258 / 0.059  2.258 / 0.059
core_clk skew (fast, own)                  0.233 ns       0.233 ns
cell area                                  608,526 um2    608,673 um2
workload power (typical, estimate)         35.54 mW       35.60 mW
idle over workload (cells)                 8.6%           8.6%
flops behind clock gates                   98.7%          98.7%
static IR drop, worst rail                 0.23%          0.23%
cells added / removed / resized / moved                   21 / 10 / 0 / 0
nets rerouted                                             103
=========================================  =============  =============

Neither margin was used up: hold at the fast corner and the core_clk skew both
moved slightly the right way, and no hold repair was needed at the new cells.

What failed on the way
----------------------

- Removing filler within a radius of each target left no gap wide enough for
  the scan flop (``DPL-0036``). The cells now take whole runs of filler.
- The first plan reused a 1.0 gate (``_48865_``) at the X bank, 440 um from
  its new load, whose repair buffers had been swept: 1.55 ns slew against the
  1.0 ns limit. New inputs now take the nearest branch of the old buffer tree.
- That moved three loads onto buffer nets that already had 8, which broke the
  fanout limit (9 and 10). Candidates must now have room.
- With those misses, the repair stage ran ``repair_design`` without estimated
  parasitics (``EST-0027``) and began to insert 4,746 buffers over the whole
  block. It was stopped. The repair stage now holds every cell and net except
  the nets with a miss, estimates from the global routes and places new
  buffers in filler runs. It was not exercised, since nothing needed repair.
- The scan chain report did not count the new flop, because its walk stopped
  at the hold delay cells on some scan paths. The own scan-shift check caught
  the count (4,573 listed, 4,574 in the netlist).
- Sign-off's ``frozen`` check failed on the ten swept cells until they were
  named under ``except`` with their reason.

Release run
-----------

``make signoff`` ran on a clean checkout of 6440fd8 beside the locked limits,
in an empty build folder on 4 threads, for 93 minutes. It rebuilt 1.0, signed it
off, ran its own checks, and built and signed off 1.1 on that database::

    SIGNOFF FAIL izar_dsp (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults
    SIGNOFF FAIL izar_dsp_eco (not signed off): 31 passed; failed: rebuilt; not applicable: levels, faults

Every other check passed on both, goals and record among them, and every own
check passed on both layouts. The one failure is the comparison of the
committed Liberty views with the rebuilt ones::

    fail views/izar_dsp_slow.lib: 1 entries differ from build/izar_dsp/views/izar_dsp_slow.lib:
      izar_dsp/bus/sample_in_data[7]/capacitance (0.0229 against 0.0233)

The rebuilt 1.0 has the same cells in the same places as the release layout,
but 444 nets are routed differently (``scripts/eco_layers.py`` on the two DEF
files). The databases agree in cells, places and connections up to global
routing. The guide file of global routing holds the same boxes, but for two
nets in another order, and detailed routing started from there (30,622
vertical wires in track assignment against 30,629). The runs of c58fcf7 and
5b65d58 had matched exactly, so the flow repeats only most of the time. This
run shared the machine with a CI run and a sign-off run, which may change the
order in which global routing's threads finish. Release 1.0's flow must stay as
it is, so the fix, sorting each net's guides before detailed routing, is left
open, and both rows stand in ``signoff/pending``. On the release 1.0 layout
itself, the ECO passed every check, and ``signoff run --release`` on it gave
SIGNOFF PASS with 32 checks passed.

The guides turned out to carry an earlier difference. The clock stage ordered
the bank read registers by memory address, which changes with the size of the
process environment (``runs/rebuild_order.rst``). Commit 4b70dfd orders them
by name, and the views of both releases were committed again from the rebuilt
layouts. On the rebuilt 1.0 the ECO's list of changes
(``reports/eco_changes.txt``) equals the one of the earlier clean run, and 105
nets were rerouted.

Second release run
------------------

``make signoff`` ran on a clean checkout of 6f426ff in an empty build folder
on 4 threads, with ``HOME`` set to an empty folder (run
``release_1_1_final``)::

    SIGNOFF PASS izar_dsp: 31 passed; not applicable: frozen, levels, faults
    own checks passed
    SIGNOFF PASS izar_dsp_eco: 32 passed; not applicable: levels, faults
    own checks passed

It took 96 minutes. Its 1.0 and 1.1 layouts have the same DEF and views as the
working build of 4b70dfd, and the record check passed against the rows that
``signoff run --record`` had written from that build. ``signoff run --release``
on the working build gave SIGNOFF PASS for both configurations (31 and 32
checks passed).

==========================  ==============  ==============
Figure                      1.0             1.1
==========================  ==============  ==============
setup WNS (slow)            +0.358 ns       +0.363 ns
hold WNS (fast)             +0.032 ns       +0.033 ns
core_clk skew (slow, own)   0.555 ns        0.553 ns
cells added / removed                       21 / 10
nets rerouted by the ECO                    105
==========================  ==============  ==============

The table above is run ``release_1_1_final``. The next one compares the two
layouts before the order fix: release 1.0 as signed off at 5b65d58 with the ECO
on it (run ``eco_dev``), and the first clean rebuild of 6440fd8 (run
``release_1_1``). Times are in ns.

==========================  ==========  ==============  ==========  ==============
Figure                      1.0         1.0             1.1         1.1
                            eco_dev     release_1_1     eco_dev     release_1_1
==========================  ==========  ==============  ==========  ==============
setup WNS (slow)            +0.358      +0.358          +0.362      +0.362
hold WNS (fast)             +0.030      +0.032          +0.031      +0.033
core_clk skew (slow, own)   0.558       0.556           0.555       0.553
nets rerouted by the ECO                                103         106
==========================  ==========  ==============  ==========  ==============
