Izar-DSP release notes
======================

Version 1.6
-----------

Version 1.6 is the design at commit 7536a2a, and it is signed off
(*Sign-off* below). It mends a fault of every earlier release and is a new
layout at the same clock, outline, pins and pin order, with a LEF
byte-identical to 1.5's.

- A ``LOOP`` body whose last instruction sits at halfword 2047 (end address
  0), or that crosses to halfword 0 and ends at halfword 0 or 1 (end 1 or 2),
  now runs its full count. Before, the fetch side compared the end with the
  pair it read without the wrap, went on past the end, and the body ran once
  while ``PC`` went back to the top (specification, *State* and *Control
  flow*, and design review, DR-24).

Every other behaviour at the ports is 1.5's. ``make lockstep`` still finds
every output port equal to 1.3's in every cycle of its traffic, which holds no
loop at the top of program memory. The record is ``runs/release_1_6.rst``.

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout of 7536a2a in an empty build folder,
beside the locked limits, on 4 threads and with ``HOME`` an empty folder (run
``release_1_6``), built every level to the views in 87 minutes and gave
``SIGNOFF PASS`` for ``izar_dsp`` with 32 checks passed, ``lock``,
``rebuilt``, ``goals``, ``faults`` (18 of 18) and ``record`` among them. Every
own check passed, ``lockstep`` among them. ``signoff run --release`` on that
build gave ``SIGNOFF PASS`` with 32 checks passed. The figures below are that
run's.

=======================================  ===================  ===================
Figure                                   1.5                  1.6
=======================================  ===================  ===================
``power_mw``, FIR window, typical        30.21 mW             30.35 mW
(estimate)
filterbank window, total / cells         15.59 / 10.13 mW     15.80 / 10.34 mW
(own script, estimate)
idle over sustained workload, cells      14.2%                12.9%
setup WNS, slow corner, 5% OCV           +0.531 ns            +0.574 ns
hold WNS, every corner                   +0.093 ns            +0.100 ns
slew, capacitance, fanout                no pin over          no pin over
core_clk insertion / skew, slow          2.276 / 0.454 ns     2.333 / 0.543 ns
bus_clk insertion / skew, slow           2.116 / 0.093 ns     2.141 / 0.113 ns
cell area                                613,349 um2          620,430 um2
static IR drop, VDD / VSS                0.46 / 0.50 mV       0.44 / 0.48 mV
flops behind clock gates                 98.6%                98.6%
FIR cycles per output sample             37.62                37.62
DRC, LVS                                 clean                clean
=======================================  ===================  ===================

Views
~~~~~

The LEF is byte-identical to 1.5's. The Liberty views under ``views/`` are
those of the 1.6 layout and are named under ``[[rebuilt]]``. Against 1.5's,
251 of 806 timing tables of the slow view moved by more than 0.1 ns, the
largest by 0.98 ns, and 113 of the fast view's, the largest by 0.39 ns, so
the top level must time the block again.

Open items
~~~~~~~~~~

- The core_clk skew is 0.543 ns, 0.057 ns under its limit (0.454 ns in
  1.5).
- The assembler checks loop bodies on linear addresses and rejects a body
  that wraps from halfword 2047 to 0, which the specification allows. The
  bench writes such programs by halfword.
- The bench covers a host halt at a waiting ``IN`` or ``OUT`` in either slot
  of a taken or untaken branch, with a ``PC`` write, a step from a slot and a
  halt during a step. It does not cover ``INX`` or ``OUTR`` in a slot, a
  branch with a waiting slot inside a loop body, a program write that
  changes the pending slot or target, a halt accepted while the first slot
  issues and the second then waits, or a FIFO that moves at the edge at which
  the halt is accepted.
- The workload run's second FIR phase restores the 16 X words that the first
  changes and checks them against the model; a word that the first run left
  wrong and the second writes correctly would not be seen.
- The default mutant draw leaves the same four mutants uncaught as in 1.5.
  Three survive: ``instruction[20]`` stuck at 1 in ``izar_decode`` and
  ``allowed`` stuck at 1 in ``izar_host_port``, 1.0's kinds, and the
  control mutant ``'4'(position) < total`` stuck at 1 in ``izar_fetch``.
  Sign-off now sets the fourth, ``y_access`` stuck at 1 in ``memory_issue &&
  y_access``, aside by its rule for RAM idle pins, without proof. Both
  control mutants change power only, and no check of clock edges or bank
  enables has been written.
- The 107 survivors of seeds 1 to 24 and the five seeds under sign-off's
  26-of-30 bar, counted on earlier RTL, are not answered. Those seeds were
  not drawn again on the 1.6 RTL.
- ``make lockstep`` starts both copies from all zeros in a two-state
  simulator, compares outputs only, and drives no scan shift.
- The address pins of the X and Y banks still follow the pointer while a bank
  is disabled.
- A core reset pulse shorter than the one that resets the core can close the
  AXI port for up to 3 ``bus_clk`` cycles, and a transfer in flight then gets
  ``SLVERR`` although it took effect. The bench does not cover short pulses.
- Repeatability is tested at 4 threads only, and the hand-off SDC has been
  loaded in OpenSTA only.

Version 1.5
-----------

Version 1.5 is the design at commit 4d6b7ae. It is not signed off, since no
single ``make signoff`` on a clean checkout in an empty build folder has
passed (*Sign-off* below). It mends one fault of 1.4 and is a new layout at
the same clock, outline, pins and pin order, with a LEF byte-identical to
1.4's.

- A host halt now also takes effect at an ``IN``, ``INX``, ``OUT`` or
  ``OUTR`` in a delay slot that waits on its FIFO. In 1.4 such a halt never
  took effect while the FIFO stayed stuck, so ``STATUS.halted`` stayed 0,
  every program write answered ``SLVERR``, and only a core reset recovered.
  The FIR kernel's block ends with such an ``OUTR``. The branch stays pending
  across the halt, a resume or step goes on through the rest of the slots to
  the target, and a ``PC`` write cancels the pending branch (specification,
  *Halt, step and reset*, and design review, DR-22).
- The idle-power figure is judged against the whole sustained workload, the
  filterbank and a FIR phase without host traffic weighted by their cycles,
  and no longer against the FIR window with the throughput test's host reads
  (DR-23). Against the old window the same idle power reads 9.8% (1.613 of 16.445 mW).
- The metal-only ECO stages of 1.3 are out of the build and CI and run at
  98707d0.

Every other behaviour at the ports is 1.4's. ``make lockstep`` still finds
every output port equal to 1.3's in every cycle of its traffic, which holds no
host halt at a waiting delay slot. The record is ``runs/release_1_5.rst``.

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout of 98e1995 (design of 4d6b7ae, later
changes documents only) in an empty build folder, beside the locked limits, on
4 threads and with ``HOME`` an empty folder, built every level to the views in
140 minutes. Its LEF and Liberty equal the committed views, and its final
database, netlist, SDC and spare map are byte-identical to those of the
development run ``r15_dev``. Every sign-off check up to ``faults`` passed, DRC,
LVS, timing, IR drop, the goals, the bench and the mutants among them. Then
the kernel's out-of-memory killer stopped sign-off, as ``faults`` started one
bench build per core. With sign-off given 9 cores (062373e), ``make signoff``
at 062373e in the same build folder rebuilt nothing and gave ``SIGNOFF PASS``
for ``izar_dsp`` with 32 checks passed (faults 18 of 18), and every own check
passed (run ``r15_clean``). ``signoff run --release`` on that build gave ``SIGNOFF PASS`` with 32 checks passed. The figures below are that run's.
The passing sign-off was a second ``make signoff`` on the first one's build,
not one run from an empty folder.

=======================================  ===================  ===================
Figure                                   1.4                  1.5
=======================================  ===================  ===================
``power_mw``, FIR window, typical        30.40 mW             30.21 mW
(estimate)
filterbank window, total / cells         15.75 / 10.29 mW     15.59 / 10.13 mW
(own script, estimate)
idle over sustained workload, cells      14.3% (see DR-23)    14.2%
setup WNS, slow corner, 5% OCV           +0.671 ns            +0.531 ns
hold WNS, every corner                   +0.100 ns            +0.093 ns
slew, capacitance, fanout                no pin over          no pin over
core_clk insertion / skew, slow          2.285 / 0.494 ns     2.276 / 0.454 ns
bus_clk insertion / skew, slow           2.150 / 0.080 ns     2.116 / 0.093 ns
cell area                                617,569 um2          613,349 um2
static IR drop, VDD / VSS                1.33 / 0.42 mV       0.46 / 0.50 mV
flops behind clock gates                 98.6%                98.6%
FIR cycles per output sample             37.62                37.62
DRC, LVS                                 clean                clean
=======================================  ===================  ===================

The 1.4 idle figure weights the filterbank (10.287 mW, 4,711 cycles) and the
FIR window with host reads (16.616 mW, 1,156 cycles) of run ``release_1_4`` by
their cycles. The new check was not run on 1.4's final layout. On a rebuild of
1.4 stopped after detailed routing, before the ECO rounds, it gave 14.3% (1.649
of 11.511 mW).

Views
~~~~~

The LEF is byte-identical to 1.4's. The Liberty views under ``views/`` are
those of the 1.5 layout and are named under ``[[rebuilt]]``. Against 1.4's,
276 of 806 timing tables of the slow view moved by more than 0.1 ns, the
largest by 1.09 ns, so the top level must time the block again.

Open items
~~~~~~~~~~

- No single ``make signoff`` from an empty build folder has passed, so 1.5 is
  not signed off (*Sign-off* above). From the stage times of run ``r15_clean``,
  such a run takes about 3 hours 10 minutes on this machine (an estimate).
- The bench covers a host halt at a waiting ``IN`` or ``OUT`` in either slot
  of a taken or untaken branch, with a ``PC`` write, a step from a slot and a
  halt during a step. It does not cover ``INX`` or ``OUTR`` in a slot, a
  branch with a waiting slot inside a loop body, a program write that
  changes the pending slot or target, a halt accepted while the first slot
  issues and the second then waits, or a FIFO that moves at the edge at which
  the halt is accepted.
- A ``LOOP`` whose body ends at halfword 2047 (end address 0) runs its body
  once. Mended in 1.6.
- The workload run's second FIR phase restores the 16 X words that the first
  changes and checks them against the model; a word that the first run left
  wrong and the second writes correctly would not be seen.
- The two control mutant survivors of 1.4 stay (``'4'(position) < total``
  stuck at 1 in ``izar_fetch``, ``y_access`` stuck at 1 in ``memory_issue &&
  y_access``). Both change power only, and no check of clock edges or bank
  enables has been written. The other two survivors are 1.0's kinds.
- The 107 survivors of seeds 1 to 24 and the five seeds under sign-off's
  26-of-30 bar are not answered.
- ``make lockstep`` starts both copies from all zeros in a two-state
  simulator, compares outputs only, and drives no scan shift.
- The address pins of the X and Y banks still follow the pointer while a bank
  is disabled.
- A core reset pulse shorter than the one that resets the core can close the
  AXI port for up to 3 ``bus_clk`` cycles, and a transfer in flight then gets
  ``SLVERR`` although it took effect. The bench does not cover short pulses.
- Repeatability is tested at 4 threads only, and the hand-off SDC has been
  loaded in OpenSTA only.

Version 1.4
-----------

Version 1.4 is the design at commit c85d224. It is a new layout of version
1.3's function at the same clock, outline, pins and pin order, with a LEF
byte-identical to 1.3's, so a top level takes it as a drop-in after timing it
again from the new Liberty. The workload's power falls by 14.4%:

- The X and Y banks' data and mask pins are held at 0 unless a store to that
  memory is decoded, and each address unit's ``SETA`` operand is held at 0
  unless a ``SETA`` for it is decoded.
- Each X and Y bank's read registers load only after a read of that bank, the
  register-file rows see a write port's data only while it selects them, and
  the prefetch positions past the held halfwords keep their value.
- The clock tree uses ``sg13g2_buf_2`` balance pads and smaller drivers for
  small loads.

The function is unchanged at every output port in every cycle, which ``make
lockstep`` checks against the 1.3 RTL. The new enables and holds are in the
specification (*Enables and data holds*). The underrun flag of 1.3 is part of
``rtl/``, ``tb/`` and the model, and ``eco/`` holds no patch. ``main`` builds
version 1.4 only. Version 1.3 (and 1.2 with it) is rebuilt and signed off by
``make signoff`` on a checkout of 98707d0. The records are
``runs/power_breakdown.rst``, ``runs/clock_tree_power.rst`` and
``runs/power_recovery.rst``.

Sign-off
~~~~~~~~

``make signoff`` in a checkout of c85d224 (run ``release_1_4``) gave
``SIGNOFF PASS`` for ``izar_dsp`` with 32 checks passed, ``lock``, ``goals``,
``faults`` and ``record`` among them, and every own check passed, ``lockstep``
among them. ``signoff run --release`` on the same result gave ``SIGNOFF
PASS`` with 32 checks passed. The run's build folder had been filled by ``make
views`` at f908fa5 and, from the routed-layout ECO on, at b6b6981. Between
those commits and c85d224 only documents, records, ``views/`` and the second
ECO round changed, and ``make`` redid every stage whose inputs changed. A
build from an empty folder at c85d224 was not made.

=======================================  ===================  ===================
Figure                                   1.3                  1.4
=======================================  ===================  ===================
``power_mw``, FIR window, typical        35.53 mW             30.40 mW
(estimate)
filterbank window, total / cells         17.77 / 11.97 mW     15.75 / 10.29 mW
(own script, estimate)
idle over workload, cells                8.8%                 9.9%
setup WNS, slow corner, 5% OCV           +0.353 ns            +0.671 ns
hold WNS, every corner                   +0.097 ns            +0.100 ns
slew, capacitance, fanout                no pin over          no pin over
core_clk insertion / skew, slow          2.326 / 0.542 ns     2.285 / 0.494 ns
bus_clk insertion / skew, slow           2.175 / 0.071 ns     2.150 / 0.080 ns
cell area                                622,816 um2          617,569 um2
static IR drop, VDD / VSS                0.57 / 0.39 mV       1.33 / 0.42 mV
flops behind clock gates                 98.6%                98.6%
FIR cycles per output sample             37.62                37.62
DRC, LVS                                 clean                clean
=======================================  ===================  ===================

Views
~~~~~

The LEF is byte-identical to 1.3's. The Liberty views under ``views/`` at
c85d224 are those of the 1.4 layout and are named under ``[[rebuilt]]``. Against 1.3's
(``views/release_1_3/``) 251 of 806 timing tables moved by more than 0.1 ns
at the slow corner, 136 of them up and 115 down, and the largest moves are
``sample_in_data[10]`` setup by 1.00 ns at the slow corner (0.43 ns at the fast
corner) and the ``s_axi_awaddr[10]`` constraints by 0.84 ns. Every port budget
is still met inside the block, but the top level must time the block again.

Findings of the 1.3 review
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The hand-written faults of the stream flags are sign-off ``[[fault]]``
  entries under ``tests/faults/`` (1.1's ten, and 1.3's on the clear, the read
  path, the arm flop and the overrun rise, 18 in all), and the locked bench
  catches each of them. The mutant record says which draws and faults cover
  each part of the flags' logic.
- The specification's reset section gives the shortest ``core_rst_n`` pulse
  that resets the core (sampled low at 7 ``core_clk`` edges) and what a
  shorter one does, and the AXI port is closed for every pulse that resets the
  core.
- The 107 mutant survivors of seeds 1 to 24 and the five seeds under
  sign-off's 26-of-30 bar need bench changes, and the bench is locked for this
  release. They stay listed in the mutant records.

Open items
~~~~~~~~~~

- The prefetch enable and the Y port's access term each carry a control
  mutant that survives (``'4'(position) < total`` stuck at 1 in
  ``izar_fetch``, ``y_access`` stuck at 1 in ``memory_issue && y_access``).
  Both change power only, so neither the locked bench nor ``make lockstep``
  sees them. They need a check of clock edges or bank enables, which has not
  been written. The other two survivors are 1.0's kinds.
- The 107 survivors of seeds 1 to 24 and the five seeds under sign-off's
  26-of-30 bar wait for the bench to open.
- ``make lockstep`` starts both copies from all zeros in a two-state
  simulator, compares outputs only, and drives no scan shift.
- The core_clk skew is 0.106 ns under its limit, after 0.058 ns in 1.3.
- The address pins of the X and Y banks still follow the pointer while a bank
  is disabled (about 0.001 mW a bank in the FIR window).
- A core reset pulse shorter than the one that resets the core can close the
  AXI port for up to 3 ``bus_clk`` cycles, and a transfer in flight then gets
  ``SLVERR`` although it took effect (specification, reset length). The bench
  does not cover short pulses.
- Repeatability is tested at 4 threads only, and the hand-off SDC has been
  loaded in OpenSTA only. The static IR drop on VDD rose from 0.57 to 1.33 mV
  (0.11%), at a ``bus_clk`` trunk buffer near the south edge, not analysed.

Version 1.3
-----------

Version 1.3 is the design at commit 98707d0. It adds the output
underrun flag and puts both stream flags on the error interrupt, as a
metal-only change of version 1.2's layout:

- ``STATUS`` bit 4, ``UNDERRUN``, sets when the receiver asks for a word
  (``sample_out_ready``) while the output FIFO is empty, once the first word
  has left it after a core reset. ``CTRL`` bit 4, ``CLEAR_UNDERRUN``, clears it
  as ``CLEAR_OVERRUN`` clears ``OVERRUN``.
- ``IRQ_STATUS`` bit 1 (error) also sets at the edge at which ``OVERRUN`` or
  ``UNDERRUN`` goes from 0 to 1, and only at that edge, so it can be cleared
  while an overrun or underrun lasts (design review, DR-15).
- The change uses 22 spare gates and 2 spare flops of 1.2 and Metal1 to Metal5
  and their vias. No cell is added, removed, moved or resized, fill included,
  and the LEF is that of 1.2. Seven gates of 1.2 that the change left dead are
  tied off and join the spare map.

``main`` builds version 1.2 from ``rtl/`` and version 1.3 from the patch
``eco/underrun.patch`` on a copy, and ``make signoff`` signs off both. The
metal-only stages are new: the plan's logic mapped onto the spare types and
proved, spares taken by their connections near their pins, flops clocked from
an always-on ``core_clk`` leaf and stitched into a ``core_clk`` chain, the
changed nets routed with every other net held, and timing checked with no
repair. The record is ``runs/eco_underrun.rst``, and the mutant runs of the
patched bench are in ``runs/mutants_underrun.rst``.

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout of 98707d0 (run ``release_1_3``) gave
``SIGNOFF PASS`` for ``izar_dsp`` (version 1.2, 31 checks passed) and for
``izar_dsp_eco`` (version 1.3, 32 checks passed, ``frozen`` and ``goals``
among them), and every own check passed on both layouts. ``signoff run
--release`` on the 1.3 result gave ``SIGNOFF PASS`` with 32 checks passed. The
1.2 figures are unchanged, and the 1.3 layout, views and spare map are
byte-identical to those of the working build.

=======================================  ===================  ===================
Figure                                   1.2                  1.3
=======================================  ===================  ===================
setup WNS, slow corner, 5% OCV           +0.364 ns            +0.353 ns
hold WNS, every corner                   +0.096 ns            +0.097 ns
slew, capacitance, fanout                no pin over          no pin over
core_clk insertion / skew, slow          2.327 / 0.543 ns     2.326 / 0.542 ns
bus_clk insertion / skew, slow           2.175 / 0.071 ns     2.175 / 0.071 ns
cell area                                622,816 um2          622,816 um2
static IR drop, VDD / VSS                0.57 / 0.39 mV       0.57 / 0.39 mV
workload power, typical (estimate)       35.5 mW              35.5 mW
idle over workload, cells                8.8%                 8.8%
flops behind clock gates                 98.7%                98.6%
FIR cycles per output sample             37.62                37.62
cells added / removed / resized / moved                       0 / 0 / 0 / 0
nets rerouted                                                 112
changed masks                                                 Metal1 to Metal5, Via1 to Via4
spare gates / flops free                 324 / 72             302 / 70, and 7 dead gates
DRC, LVS                                 clean                clean
=======================================  ===================  ===================

Views
~~~~~

The LEF of 1.3 is byte-identical to 1.2's. Its Liberty views are committed
under ``views/release_1_3/`` and named under ``[[rebuilt]]`` in
``signoff/izar_dsp_eco.toml``. The stream handshake's arcs move most
(``sample_in_valid`` hold by up to 0.48 ns at the slow corner,
``sample_out_valid`` clock-to-output by 0.26 ns), and a top level must time the
block again (integration notes, release 1.3). The 1.3 spare map lists the free
spares and the dead gates.

Fixes to the hand-off
~~~~~~~~~~~~~~~~~~~~~

- The integration notes no longer claim about 0.2 ns of shared-clock-path
  credit on output paths. Run ``output_crpr`` measured 0.000 ns of
  reconvergence credit on every output path at both corners, with and without
  the derate (``runs/output_crpr.rst``).
- The ten hand-written overrun faults of 1.1 were run outside the repository
  and cannot be repeated. Instead, sign-off's mutant check ran on the patched
  RTL with the default draw and seeds 1 to 24, and 13 mutants landed in the
  flags' logic (the underrun set, arm and rise terms and the overrun flag's):
  11 were caught and 2 proved equal to the design (record of the mutant runs of
  release 1.3).

Open items
~~~~~~~~~~

- The core_clk skew is 0.058 ns under its limit.
- Random draws reached no mutant in the clear, the read path, the arm flop or
  the overrun rise term. Hand-written faults in a scratch copy covered them,
  and those runs are not part of the repository.
- Seeds 5, 13, 15, 18 and 24 catch only 25 of 30 mutants of the whole design.
  The 107 survivors over all draws lie in 1.2's logic and are grouped by kind,
  not answered one by one.
- The cone plan still takes an unchanged endpoint as unchanged when random
  simulation finds its next state equal and it reads no new register. The
  final netlist's equivalence with the resynthesized one is what proves the
  whole change.
- The metal-only route changes all nine masks of Metal1 to Metal5. A lower
  top layer left antenna violations that no diode may fix.
- Spares are found by their connections, but a spare outside its group's name
  is not taken.
- Repeatability is tested at 4 threads only, and the hand-off SDC has been
  loaded in OpenSTA only.
- A core reset pulse of 7 core_clk edges resets the core in the RTL, although
  the specification asks for 16. It was seen in the bench's scratch runs and
  not followed up.

Version 1.2
-----------

Version 1.2 is the design at commit ebbe247. It is a new layout of the
block with the function of version 1.1, as a drop-in replacement for it: the
same outline, pins, pin order and port budgets, and a LEF equal to the
committed one. Three things change.

- The input overrun flag (``STATUS.OVERRUN``, ``CTRL.CLEAR_OVERRUN``) is part
  of the RTL, bench and model, so ``make`` builds version 1.1's function
  directly. This is the one RTL change since the freeze. ``eco/`` holds no
  patch, and the ECO stages of 1.1 stay in the flow.
- 36 groups of spare cells on a 200 um grid, 396 gates and flops (1.45% of the
  logic cells) with their ties, placed after global placement, ``FIRM`` and
  ``dont_touch``, inputs tied and outputs open (floorplan document, spare
  cells). ``make views`` writes the spare-cell map ``izar_dsp_spares.csv``.
  The own checks count the spare flops apart, and count one again once a
  change clocks it.
- The bank grid's halo is 19 um, which restores the 42 VSS via stacks beside
  the bank rows and changes no other stack (floorplan document, rails beside
  the banks).

Versions 1.0 and 1.1 are rebuilt and signed off by ``make signoff`` on a
checkout of 6f426ff, and ``main`` builds version 1.2 only. The record is
``runs/release_1_2.rst``.

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout of ebbe247 (run ``release_1_2``)
gave ``SIGNOFF PASS`` with 31 checks passed, and every own check passed.
``signoff run --release`` on its result gave ``SIGNOFF PASS`` with 31 checks
passed.

=======================================  ===================  ===================
Figure                                   1.1                  1.2
=======================================  ===================  ===================
setup WNS, slow corner, 5% OCV           +0.363 ns            +0.364 ns
hold WNS, every corner                   +0.033 ns            +0.096 ns
slew, capacitance, fanout                no pin over          no pin over
core_clk insertion / skew, slow          2.330 / 0.553 ns     2.327 / 0.543 ns
bus_clk insertion / skew, slow           2.258 / 0.059 ns     2.175 / 0.071 ns
cell area                                608,673 um2          622,816 um2
static IR drop, VDD / VSS                0.41 / 2.73 mV       0.57 / 0.39 mV
workload power, typical (estimate)       35.6 mW              35.5 mW
idle over workload, cells                8.6%                 8.8%
flops behind clock gates                 98.7%                98.7%
FIR cycles per output sample             37.62                37.62
spare groups / cells                                          36 / 576
DRC, LVS                                 clean                clean
=======================================  ===================  ===================

The hold margin grew because the flow's ECO stage repaired hold to its 0.10 ns
margin on the routed layout (133 buffers), which it had not needed in 1.0. No
functional margin fell by more than 50 ps. The worst shift-mode setup path,
the timed reset from ``core_rst_n``, fell by 346 ps to 15.70 ns, because the
reset buffer tree was built again for the new placement.

Views
~~~~~

The LEF is byte-identical to that of 1.0 and 1.1. The Liberty views move with
the new layout and are committed again under ``views/``, named under
``[[rebuilt]]``. The largest moves against 1.1 are at inputs that now carry
hold buffers, up to 1.47 ns of setup requirement at ``s_axi_araddr[7]`` at the
slow corner (integration notes, views), and every port still meets its budget
in sign-off. A top level must therefore time the block again with the new
views. The SDC views are written and checked in a plain timer as in 1.1. The
views of 1.0 and 1.1 stay at 6f426ff.

Fixes to the hand-off
~~~~~~~~~~~~~~~~~~~~~

- ``.ci/run`` fetches the package lists before it installs a missing Debian
  package, so it works on a bare image.
- The Makefile includes its parts plainly, so a missing one is an error.
- The last table of the 1.1 ECO record names the run behind each column.

Open items
~~~~~~~~~~

- The core_clk skew is 0.057 ns under its limit.
- The ECO stages place new cells in free sites. A metal-only change on the
  spares needs a step that maps the new gates onto spare cells, which is not
  written yet.
- A spare flop needs a clock leaf with room under the fanout limit of 8, and
  the tree fills many leaves to that limit.
- Spares are found by name and by their tie connections. A renamed spare
  counts as an ordinary cell.
- Two mutants of the default draw survive, both of 1.0's kinds.
- Repeatability is tested at 4 threads only.
- The hand-off SDC has been loaded in OpenSTA only.
- The integration notes keep the output paths' credit of about 0.2 ns for the
  clock path shared with the reference register. Its explanation was not
  reproduced in OpenSTA on the 1.2 views, which show no reconvergence credit
  on those paths.

Version 1.1
-----------

Version 1.1 is the design at commit 6f426ff. It adds the input overrun flag,
``STATUS.OVERRUN`` with ``CTRL.CLEAR_OVERRUN`` (interface document, input
overrun flag), as a functional ECO on the routed database of version 1.0.
Version 1.0's RTL, bench, model and configuration are unchanged, and
``make signoff`` still builds it first. The RTL and bench change is the
patch ``eco/overrun.patch``, the ECO is the stage ``flow/eco_functional.tcl``
on 1.0's final database, and its sign-off configuration is
``signoff/izar_dsp_eco.toml``, which includes the same locked limits, freezes
ports, pins, pin order, outline and placement against 1.0, and bounds the size
of the ECO by goals. The record is ``runs/eco_overrun.rst``.

The ECO was first built at 6440fd8 on the release 1.0 layout. A clean rebuild
then showed that 1.0's layout depended on the size of the process environment,
through the order in which the clock stage took the bank read registers
(``runs/rebuild_order.rst``). Commit 4b70dfd fixes that order, so 1.0 is now
rebuilt with the same cells, places and clock tree as the release layout but
571 nets routed differently, and the views of both versions were committed
again from the rebuilt layouts.

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout of 6f426ff (run ``release_1_1_final``)
gave ``SIGNOFF PASS`` for 1.0 and for 1.1, and every own check passed on both
layouts. ``signoff run --release`` on the same layouts gave ``SIGNOFF PASS``
for both, with 31 and 32 checks passed.

=======================================  ===================  ===================
Figure                                   1.0                  1.1
=======================================  ===================  ===================
setup WNS, slow corner, 5% OCV           +0.358 ns            +0.363 ns
hold WNS, every corner                   +0.032 ns            +0.033 ns
slew, capacitance, fanout                no pin over          no pin over
core_clk insertion / skew, slow          2.332 / 0.555 ns     2.330 / 0.553 ns
bus_clk insertion / skew, slow           2.258 / 0.059 ns     2.258 / 0.059 ns
cell area                                608,526 um2          608,673 um2
static IR drop, worst rail               0.23% (VSS)          0.23% (VSS)
workload power, typical (estimate)       35.5 mW              35.6 mW
idle over workload, cells                8.6%                 8.6%
flops behind clock gates                 98.7%                98.7%
FIR cycles per output sample             37.62                37.62
cells added / removed / resized / moved                       21 / 10 / 0 / 0
nets rerouted                                                 105
DRC, LVS                                 clean                clean
=======================================  ===================  ===================

On the release 1.0 layout the same ECO had passed every check as well (run
``eco_dev``), with 103 nets rerouted, and ``signoff run --release`` on it gave
``SIGNOFF PASS`` with 32 checks passed.

The ECO adds 20 gates and one scan flop in free sites and removes ten cells of
the old read path. Every start cell stays in place, but the base layers change
at the new cells, so this is not a metal-only change. The wiring of 105 nets
changed on Metal1 to Metal5, and TopMetal1 and TopMetal2 are untouched.

Views
~~~~~

``make eco-views`` writes version 1.1's views to ``build/izar_dsp_eco/views/``
with the same set and manifest as version 1.0. Its LEF and Liberty views are
committed under ``views/release_1_1/`` and named under ``[[rebuilt]]`` in its
configuration. The LEF equals version 1.0's, since pins and outline are frozen.

From this release on, the SDC views of both versions are written with every
value resolved, one file per mode and corner, and load in a plain timer. The
own check ``views-sdc`` times each view netlist with its SPEF and SDC alone in
OpenSTA and compares setup and hold WNS with sign-off's, within 1 ps.

Fixes to the hand-off
~~~~~~~~~~~~~~~~~~~~~

- ``make signoff`` called the own checks only when ``make -q own-checks`` did
  not exit with 2, so an error there could pass without a word. It now calls
  them plainly, for both versions, and any failure fails the target.
- The 8:1 difference of IR drop between VSS and VDD comes from 42 via stacks
  that the grid generator left out on the two VSS rails beside the bank rows
  (floorplan document, power grid). The fix, a bank-grid halo of 19 um, needs
  a rebuilt grid, so it is not part of this ECO. The drop stays within the
  block's 1% share.

Open items
~~~~~~~~~~

- Version 1.0's flow changed in one place (the order of the bank read
  registers in the clock stage), although 1.1 was meant to leave it alone.
  Without it, 1.0 could not be rebuilt the same in every environment. The
  rebuilt 1.0 layout is therefore not the release layout, and the views handed
  off with 5b65d58 differ from the committed ones by up to 4.3 ps
  (``runs/rebuild_order.rst``).
- ``make signoff`` needs ``HOME`` to be set, since Magic crashes at start-up
  in the ``lvs`` check without it. The target stops at once in that case.
- The two margins of 1.0 remain thin in 1.1: the core_clk skew is 0.047 ns
  under its limit, and hold has 0.033 ns at the fast corner.
- The patch's cone plan judges most unchanged endpoints equal by random
  simulation, not by proof. Sign-off's ``equiv`` check proves the final
  netlist equal to the resynthesized one, so a wrong plan would fail there.
- The ECO's repair stage, which holds every cell and net but those with a miss,
  was not exercised, since the ECO left nothing to repair.
- The router moved nets that the ECO did not touch, so 105 nets differ from
  1.0 in their wiring.
- Two mutants of the default draw survive, both of 1.0's kinds (record of the
  mutant runs). The bench of 1.0, which stays as it is, does not check that
  the AXI slave waits for the edge after a write response is taken before the
  next transfer. A slave that breaks this passes every 1.0 run, and 1.1's
  bench catches it.
- The IR-drop fix for the VSS rails beside the banks needs a rebuilt grid and
  is left for a full rebuild.
- The hand-off SDC keeps each port budget relative to a reference register's
  clock pin (``-reference_pin``), since a plain number would lose the clock
  path that the port and the register share. It has been loaded in OpenSTA
  only.
- 1.0's other open items stand.


Version 1.0
-----------

Version 1.0 is the design at commit 5b65d58: the frozen RTL of commit 6341786,
hardened flat at the fixed outline of 1610.40 x 1247.40 um by the flow of
commit c58fcf7, with the views of that layout committed under ``views/``. The
commits after 5b65d58 change documents and records only.

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout of 5b65d58 gave ``SIGNOFF PASS`` with 31
checks passed and none open, and every own check passed. ``signoff run
--release`` on its result gave ``SIGNOFF PASS`` as well. The layout is the one
first built at c58fcf7, and both runs repeated its figures exactly. The runs
are recorded in ``runs/signoff_closure.rst``.

=======================================  ==========================================
Figure                                   Value
=======================================  ==========================================
setup WNS, slow corner, 5% OCV           +0.358 ns (core_clk 8.474 ns)
hold WNS, every corner                   +0.030 ns
slew, capacitance, fanout                no pin over
core_clk insertion / skew, slow          2.334 / 0.558 ns
bus_clk insertion / skew, slow           2.258 / 0.059 ns
utilization at placement / routed        53.2% / 55.8%
die                                      1610.40 x 1247.40 um, 2.009 mm2
static IR drop, worst rail               0.23% (VSS, 2.70 mV)
workload power, typical                  35.5 mW (20.4 mW cells, 15.0 mW macros)
idle over workload, cells                8.6%
flops behind clock gates                 98.7%
FIR cycles per output sample             37.62
branch to target issue                   4 cycles
dependent MAC stalls                     0
DRC, LVS                                 clean
=======================================  ==========================================

Rebuilt layout
~~~~~~~~~~~~~~

From commit 4b70dfd on, the clock stage takes the bank read registers in
name order. Before, their order followed memory addresses, and a clean rebuild
matched the release layout only in an environment of a suitable size. The
rebuilt layout has the same cells, places and clock tree as the release one,
and 571 nets are routed differently. Its figures are those of the table above
except hold (+0.032 ns at fast) and the core_clk clock tree (2.332 / 0.555 ns).
Its LEF is unchanged, and its Liberty views, committed at 36b4fd2, differ from
those handed off with 5b65d58 by at most 4.3 ps (``runs/rebuild_order.rst``).

Views
~~~~~

``make views`` writes all of them to ``build/izar_dsp/views/`` with a manifest
of sizes, checksums and the building commit: the GDS, the LEF abstract, Liberty
at the slow and fast corners, the scan-inserted netlist, the SDC of the
``func`` and ``shift`` modes, and SPEF at both corners. The LEF and both
Liberty files are committed under ``views/`` and proved equal to the rebuilt
ones by sign-off's ``rebuilt`` check. The integration notes describe their
use.

Open items
~~~~~~~~~~

- Two mutants of the default draw survive, and more on other seeds, all of
  them without an effect at the ports that the specification allows (a
  memory-gate term that only opens the gate early, an accumulator index that
  nothing reads). They are listed with their reasons in ``runs/mutants.rst``.
- Two margins are thin: the core_clk skew is 0.042 ns under its 0.6 ns limit,
  and hold has 0.030 ns at the fast corner.
- The Liberty views carry no on-chip variation, since the timing-model writer
  ignores the SDC's derates. The top level must derate the block's arcs itself.
- The SDC files of the views used the sign-off tool's procedures for the port
  budgets (``/opt/signoff/sdc.tcl``), so they needed that environment to load.
  Release 1.1 resolves them for both releases (below).
- The SRAM macros have a typical-only power model, so every macro power figure
  and the block's total power are estimates.
- The split of the 3% IR-drop budget between block and top level (1% and 2%)
  is the project's own, given in the integration notes. The block uses 0.23%.
