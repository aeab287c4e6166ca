Release 1.2: spare cells, the overrun flag in the RTL and the full VSS grid
===========================================================================

Release 1.2 is a new layout of the block with the function of release 1.1,
the same outline, pins, pin order and port budgets, 36 groups of spare cells
for later metal-only changes, and the VSS via stacks that 1.0 and 1.1 missed
beside the bank rows. It starts from the released flow and placement settings,
and it changes the flow in three places: the bank grid's halo, the spare-cell
step of the placement stage, and the checks that must know the spares.

The working build ran on 4 threads in a build folder of its own, from the working tree of
07:14 to 08:30 (its views' manifest names b5017fb with uncommitted changes),
whose stage scripts and settings are those of the release commit ebbe247. Its
views and sign-off record were committed at ebbe247, and the release run
repeated the layout from a clean checkout of that commit.

RTL
---

The overrun flag of release 1.1 is now part of ``rtl/``, ``tb/`` and the
model (commit f5c26e0), with the same RTL and bench as 1.1's patched copy, file
for file. Synthesis gives 27,240 logic cells, as the ECO's resynthesis did,
and 4,574 flops. ``signoff run --only lock,design,bench,coverage,mutants`` on
the merged RTL passed all 11 bench runs, with coverage 99.4% of lines and
98.3% of branches and 28 of 30 mutants caught. The two survivors are 1.0's
(record of the mutant runs).

Spare plan
----------

The groups sit on a 200 um grid centred on the core, wherever a group fits
three placement rows. That gives 8 x 4 groups in the band of logic and one in
each of the four gaps between the banks (floorplan document, spare cells).

==========================  ================================================
Group                       2 inv_1, nand2_1, nor2_1, xor2_1, mux2_1,
                            a21oi_1, o21ai_1, buf_8, 2 sdfrbpq_1, with
                            4 tielo and 1 tiehi
Groups                      36 (32 in the band, 4 in the gaps)
Spare gates and flops       396, 1.45% of 27,240 logic cells
Cells with ties             576, 9,470 um2
Largest neighbour distance  200.3 um (floorplan check)
Inputs, outputs             1,008 inputs on 180 ties, at most 7 pins a tie;
                            no output on a net
==========================  ================================================

The group follows release 1.1's change (inverters, NAND2, NOR2, NOR3, OAI21,
AOI22 and one scan flop). AND2 and OR2 are left out, since a NAND2 or NOR2 and
a spare inverter make them, and with them the count would have passed 1.5%.

Grid fix
--------

The bank grid's halo is 19 um (``SRAM_GRID_HALO``). ``scripts/grid_vias.py``
compared every special via of the grids of 1.0 (which 1.1 keeps) and 1.2 by net, via and
position (``2_floorplan.odb`` of both builds)::

    VDD old 19706 new 19706 lost 0 added 0
    VSS old 20537 new 20747 lost 0 added 210
      added by via: {'via5_6_5000_440_1_5_840_840': 42, 'via4_5_5000_440_1_12_410_410': 42,
                     'via2_3_5000_440_1_12_410_410': 42, 'via1_2_5000_440_1_12_410_410': 42,
                     'via3_4_5000_440_1_12_410_410': 42}
      added at y: {223.02: 105, 1024.38: 105}

That is the 42 stacks on the two VSS rails beside the bank rows, and nothing
else changed. Sign-off now reads 0.386 mV on VSS and 0.57 mV on VDD, both at a
clock buffer in the logic.

Placement and global route
--------------------------

The spares went in after global placement with no trouble for the detailed
placer (average displacement 3.2 um). At placement core_clk read -0.053 ns
against 0.000 ns for 1.0, with the worst path into X1's address, and no
overflow. The tree's placement estimate of core_clk skew (own check on
``4_cts.odb``) was 0.373 ns against 0.356 ns for 1.0, and the extra 17 ps
comes from one more balance pad on the far-west path to ``sample_out_valid``.
Global routing ran with no overflow. Hold repair there met 595 endpoints
against 332 for 1.0, and the flow's report after repair read -0.246 ns of
setup (1.0: -0.044 ns). A fresh global route of both databases read +0.09 ns
for 1.2 (X1's ``A_ADDR[7]``) and 0.00 ns for 1.0, so the difference was in
the repair's estimate, and detailed routing started from there.

After routing, the flow's ECO stage found work for the first time. Its own
parasitics read setup +0.363 ns and hold +0.011 ns, with 4 slew pins and one
fanout pin over. It resized 3 cells, added 5 buffers and 133 hold buffers (to
the 0.10 ns hold margin), and routed 926 nets again with no violation left.
For 1.0 the same stage had found nothing to repair.

Before and after
----------------

Sign-off at the slow corner with extracted parasitics and 5% OCV, and the own
checks. The 1.0 and 1.1 columns are run ``release_1_1_final`` (clean checkout
of 6f426ff), the 1.2 column the working build, which the release run
repeats.

=========================================  ============  ============  ============
Figure                                     1.0           1.1           1.2
=========================================  ============  ============  ============
setup WNS, slow                            +0.358 ns     +0.363 ns     +0.364 ns
setup WNS, fast                            +2.996 ns     +2.996 ns     +2.958 ns
setup WNS, shift mode, slow                +16.049 ns    +16.049 ns    +15.703 ns
hold WNS, fast                             +0.032 ns     +0.033 ns     +0.096 ns
core_clk insertion / skew, slow (own)      2.332 / 0.555 2.330 / 0.553 2.327 / 0.543
bus_clk insertion / skew, slow (own)       2.258 / 0.059 2.258 / 0.059 2.175 / 0.071
port skew, core_clk (sign-off)             0.106 ns      0.105 ns      0.143 ns
IR drop VDD / VSS                          0.40 / 2.70   0.41 / 2.73   0.57 / 0.39
                                           mV            mV            mV
cell area                                  608,526 um2   608,673 um2   622,816 um2
placed cells                               36,469        36,481        37,431
workload power, typical (estimate)         35.54 mW      35.60 mW      35.54 mW
idle over workload, cells                  8.6%          8.6%          8.8%
flops behind clock gates                   98.7%         98.7%         98.7%
DRC, LVS                                   clean         clean         clean
=========================================  ============  ============  ============

No margin of the functional mode fell by more than 50 ps. Setup at the fast
corner fell by 38 ps and the port skew rose by 38 ps, both far from their
bounds. The shift mode's worst setup path fell by 346 ps (and 148 ps at the
fast corner). It is the timed reset path from ``core_rst_n`` through the
reset buffer tree to the output FIFO's ``RESET_B`` pins, which arrives at
3.99 ns instead of 3.64 ns in a 20 ns budget, since repair built that tree
again for the new placement. Hold gained 63 ps from the ECO's hold repair, and
the core_clk skew gained 10 ps. VDD rose by 0.17 mV, with its worst node now at
a clock buffer. The area grew by 14,143 um2, of which the spares take 9,470 um2
and the rest is repair and hold buffers.

Release run
-----------

``make signoff`` ran on a clean checkout of ebbe247 beside the locked limits,
in an empty build folder on 4 threads, with ``HOME`` set to an empty folder
(run ``release_1_2``). It took 81 minutes::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS izar_dsp: 31 passed; not applicable: frozen, levels, faults
    own checks passed

Its final DEF, netlist, LEF, both Liberty views and the spare-cell map are
byte-identical to those of the working build, and its SPEF differs in the date
line only, so every figure above is also the release run's. ``signoff run
--release`` on its result gave ``SIGNOFF PASS`` with 31 checks passed, and
``signoff run --record`` on it wrote ``runs/signoff.csv``.

What failed on the way
----------------------

- odb refuses to connect a pin of a ``dont_touch`` cell (``ODB-0369``), and
  ``global_connect`` skips such cells, so the spare step connects ties and
  supplies first and sets ``dont_touch`` last.
- Tcl's integer division gave 7 columns and 28 groups, and the flops' clock
  pins, whose LEF use is CLOCK, were first left untied (3 low ties a group
  instead of 4). The floorplan check caught both on the database of that
  version.
- check_setup reports the 72 tied-off spare clock pins as unclocked, and the
  clock-tree check counted them as sinks without a clock. Both now count the
  spare flops apart and fail on an unclocked working flop (``check-sdc-bad``,
  ``own-clock-tree-bad``).
- ``make image`` on the final database seemed to hang for 30 minutes and was
  stopped. It was rebuilding the stages: the working build had been made with
  ``BUILD_DIR`` spelled as its cache folder, and the image was asked for through
  the ``build/izar_dsp`` link. The stage stamps hashed ``sha256sum``'s output,
  which names each file by its path, so every stamp from the floorplan on
  changed and the stages ran again, from 08:35 to 4_cts at 08:39, until the
  global-route stage was stopped. The final database, its views and the
  sign-off run of the working build date from before (08:28) and are the ones
  recorded here. Since the release commit the stamps hash the contents alone
  (a flow fix that changes no result), and the image target has a time-out.

Not done: the ECO stages of 1.1 (cone plan, transplant, locked placement,
incremental route, repair) were not run again on 1.2, since ``eco/`` holds no
patch, and they place new cells in free sites rather than using the spares.
A metal-only change on the spares needs its own transplant step.
