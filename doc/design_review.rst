Design review
=============

The architecture was reviewed before any design work against the
requirements alone. Each finding below is a case that fails on the plan as it
stood, with the change made and the test or run that shows the change. A
second reading of the plan added the cases R-1 to R-6. The plan of release
1.3, which adds the output underrun flag as a metal-only ECO on the spare cells
of release 1.2, was reviewed in the same way and gave DR-12 to DR-16. The plan
of release 1.4, a new layout of the function of 1.3 with at least 10% less
workload power, was read for failures at limits, mode changes and budgets
before it was filed, and gave DR-17 to DR-21. Two failing cases found on
release 1.4 are kept as DR-22 and DR-23, and one found on release 1.5 as
DR-24.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The host halts the core and writes a program word. With one root gate
       for pipeline and macros, P0 never sees a clock edge while halted and
       the write response never comes. X and Y reads during ``WAIT`` hang the
       same way.
     - serious
     - A separate memory gate clocks the six banks and their read registers.
       It opens while the core runs or a host request is pending.
     - bench run ``debug`` (load while halted, X and Y reads during ``WAIT``)
   * - DR-2
     - During ``WAIT`` the FIFO write pointer advances but the entries sit
       behind the closed pipeline gate, so the core wakes to stale samples.
       A push frozen in E2 by a halt repeats every cycle.
     - serious
     - FIFO entries are on the always-on branch, each behind its own gate.
       Pipeline pushes and pops only take effect in cycles when the
       pipeline advances.
     - bench runs ``workload`` and ``streams`` (halt during output traffic)
   * - DR-3
     - A word patched at ``PC`` while halted is ignored because the old word
       is still in the prefetch buffer. A plain flush on a ``PC`` write loses
       a taken branch whose delay slots are in flight.
     - serious
     - A ``PC`` write or host program access invalidates the instruction
       register, prefetch buffer and fetch words. Halt and step wait for an
       instruction boundary with no delay slot or redirect pending.
     - bench run ``debug`` (patch at ``PC``, step across a taken branch)
   * - DR-4
     - ``bus_rst_n`` falls just before the core edge that writes a host
       request into X0. The asynchronous clear of the request flops lands
       inside the bank's setup window.
     - serious
     - Reset pins pass two-flop synchronizers for both edges. Flops that feed
       the other domain change only on their own clock, and only core-side
       copies of a host request reach a bank.
     - reset runs, each reset asserted in every cycle of a transfer
   * - DR-5
     - With the bus root gate closed, the bus side learns of a core reset two
       edges late and accepts a transfer while the core is already in reset.
     - serious
     - The core reset is synchronized on the always-on ``bus_clk`` branch.
       The bus side closes the port and answers a transfer in flight with
       SLVERR before the core's internal reset asserts.
     - reset run ``reset_core`` (AXI access in every cycle around assertion
       and in the first cycle after release)
   * - DR-6
     - A 64-halfword delay line with an odd start: the pair at relative
       halfwords 63 and 0 reads a word outside the buffer, so every second
       FIR output is wrong.
     - serious
     - In modulo mode the second halfword of a pair wraps to ``B``. Buffers
       for 32-bit access start on a word boundary and span an even number of
       words, so the wrapped pair still uses both banks in one cycle.
     - bench runs ``addressing`` and ``workload``
   * - DR-7
     - A plain loop around the 32 dual MACs costs seven more cycles, 39 per
       output against the bound of 38.
     - minor
     - A software-pipelined kernel with two outputs per loop body and a
       pre-modified ``INX`` takes 35 cycles per output.
     - ``FIGURE fir_cycles_per_sample`` in the ``workload`` run
   * - DR-8
     - The macro read path margin assumed a 0.25 ns setup. The scan flop needs
       0.34 ns, and a bank clock 0.6 ns late against its read registers
       leaves almost nothing.
     - minor
     - Each bank's clock pin and its read registers hang on one small
       sub-tree, so the bank clock may be early but not late.
     - slow-corner timing of the sign-off run, clock skew report
   * - DR-9
     - ``A_MEN`` and ``A_WEN`` have positive setup and address hold is up to
       1.0 ns, and a ``bus_clk`` flop driving a bank pin would need 1.65 ns of
       hold padding.
     - minor
     - Corrected budgets, no ``bus_clk`` flop drives a bank pin, and the
       ``bus_clk`` insertion delay is held close to ``core_clk``'s.
     - hold at the slow and fast corners in the sign-off run
   * - DR-10
     - The unit estimates sum to about 23,500 cells, and the FIFO depth moves
       only about 2,100 cells over its range, so the planned 31,000 cannot be
       reached by sizing alone.
     - minor
     - The outline follows the area measured at RTL freeze. A count still off
       after setting the FIFO depth corrects the planned size, with no
       padding and no cut.
     - first synthesis cell count, RTL-freeze utilization
   * - DR-11
     - About 2 mm from the clock pins to the north-east read registers, with
       repeaters every 200 um and two gate levels, gave 2.57 ns against the
       2.7 ns limit.
     - minor
     - Trunk repeaters every 400 to 500 um and no hold cells in the trunk.
     - insertion delay report at every corner
   * - R-1
     - After a halt the pipeline gate closes. A ``PC`` write or program patch
       then must clear the prefetch buffer and instruction register, which
       have no clock, so the old instructions issue on resume.
     - serious
     - An invalidation opens the pipeline gate for the cycle that clears the
       buffers, with issue blocked.
     - bench run ``debug`` (patch at ``PC`` and ``PC`` write after a halt in
       mid-program)
   * - R-2
     - Hold between ``core_clk`` and ``bus_clk`` flops assumed both pins in
       phase. A 0.2 ns lag of ``core_clk`` at the SoC breaks a path that met
       hold by 0.05 ns, and the block's Liberty view hides it.
     - serious
     - The constraints add a stated maximum skew between the two clock pins
       to the setup and hold uncertainty of paths between the clocks, and the
       integration notes make that skew a required top-level check.
     - sign-off hold at both corners on the constraints with the allowance
   * - R-3
     - A host read of program memory lands in the fetch word registers, which
       still count as the next fetched pair, so word 0 executes in place of
       the right instruction on resume.
     - serious
     - Program reads invalidate and refetch like writes, and program access
       is refused with SLVERR while the core is not halted.
     - bench run ``debug`` (program read while halted, then resume)
   * - R-4
     - Fetch counts a loop iteration when it passes the loop end. A flush
       while fetch is ahead of issue refetches the body without restoring the
       count, so the loop runs once too few.
     - serious
     - An issue-side copy of the loop stack advances only at issue and
       reloads the fetch side at every redirect and flush.
     - bench run ``debug`` (halt inside a loop, patch, resume)
   * - R-5
     - A halt request during ``WAIT`` with no input arriving either never
       takes effect or leaves ``PC`` after the ``WAIT``.
     - serious
     - A halt request ends the wait and halts with ``PC`` at the ``WAIT``, so
       resume waits again.
     - bench run ``debug`` (halt during ``WAIT`` with an empty FIFO)
   * - R-6
     - Back-to-back host accesses to X or Y stall issue one cycle in ten,
       which stretches the FIR to 40 cycles per output.
     - serious
     - While the core runs, a host access to X or Y waits until 24 cycles
       after the previous one. A block of eight outputs takes 288 cycles and
       loses at most 13, which gives 37.6 cycles per sample.
     - ``workload`` run, with back-to-back host reads of X and Y during the
       FIR
   * - DR-12
     - The flow's ECO stages end in its repair stage, which removes the
       fillers, repairs slew, fanout and hold with new buffers, legalizes,
       refills and inserts antenna diodes. One slew miss on a long new net
       (``sample_out_ready`` from the west edge to the host port) adds cells
       and changes the fill, so the metal-only change fails ``frozen`` and
       its goals.
     - serious
     - The metal-only stage runs no repair, filler or placement step. A long
       net is driven by a spare ``sg13g2_buf_8``, and an antenna is fixed by a
       layer jump or a detour. The stage stops with an error on any miss that
       is left.
     - ``frozen`` (placement and base layers) and the goals (cells added,
       removed, resized and moved all 0) of the 1.3 sign-off in the release
       run, and the metal-only stage's own stop on a miss
   * - DR-13
     - A spare flop clocked from the nearest leaf with room lands behind a
       clock gate. 98.7% of the flops are gated (run ``release_1_2``), so that
       leaf most often belongs to a pipeline or memory gate. ``UNDERRUN``
       then cannot set while the core is halted or asleep, which is when the
       output FIFO runs dry, and equivalence fails on an enable that the RTL
       lacks.
     - serious
     - The flop takes its clock from an always-on ``core_clk`` leaf, as
       release 1.1 took a host-port register's, or through a spare
       ``sg13g2_buf_8`` from an always-on net whose arrival keeps the skew
       within the specification's 0.6 ns.
     - the stage's trace from the chosen leaf to the root (no clock gate
       passed), equivalence in the 1.3 sign-off, bench run ``underrun`` (set
       while halted and while asleep, on the netlists in sign-off too), and
       the own clock-tree and gated-flop checks on the 1.3 layout
   * - DR-14
     - The nearest scan chain can be chain 0. It holds every ``bus_clk`` flop
       and chains 1 to 7 hold the ``core_clk`` flops, so no chain needs a
       lock-up latch. A ``core_clk`` flop stitched into chain 0 near the AXI
       slave breaks the floorplan check's chain rule and risks shift-mode
       hold across the two clock trees.
     - serious
     - The new flops go into one of chains 1 to 7, next to the register whose
       clock they take, within the chain balance rule. The flow's chain
       report is updated, and shift-mode hold is checked on both new hops at
       the fast corner.
     - the own scan-shift check on the 1.3 layout and shift-mode hold in the
       1.3 sign-off
   * - DR-15
     - An error interrupt set by a flag's set condition cannot be cleared
       while the condition lasts. The set wins over the write-1-to-clear at
       every edge, so ``irq[1]`` stays high through a lasting overrun or
       underrun with no way to acknowledge it.
     - serious
     - ``IRQ_STATUS`` bit 1 sets only at the edge at which a flag goes from 0
       to 1.
     - bench run ``underrun``, which clears bit 1 during a lasting underrun
       and checks that it stays clear
   * - DR-16
     - A bound on rerouted nets equal to the plan's count fails, because the
       router moves neighbouring nets too. In release 1.1 the 71 nets whose
       wiring was destroyed gave 103 to 106 rerouted nets over three runs
       (``eco_dev``, ``release_1_1`` and ``release_1_1_final``), and fixed
       wires and ``dont_touch`` do not stop the router.
     - minor
     - The other nets are held as special wiring while the changed nets are
       routed, and the changed nets' wiring is spliced back. A held neighbour
       that blocks a spare's pin is released and routed with them, so the
       bound is the exact count of the working build (112), set before the
       release run.
     - the ``nets_rerouted`` goal of the 1.3 sign-off configuration
   * - DR-17
     - The clock measure first aimed at flops that already have a leaf gate.
       Synthesis (``clockgate``) gates every group of four or more flops with
       one enable, which gives 98 of the 168 gates of the 1.3 layout, among
       them the register-file rows, the accumulators and the address-unit and
       loop registers. A gate added in the RTL above such a group puts a
       second gate stage in front of the latest sinks, the register-file
       words, and adds about 0.3 ns. The core_clk insertion delay and skew of
       run ``release_1_3`` (2.326 and 0.542 ns) become about 2.63 and 0.84 ns
       against the specification's 2.7 and 0.6 ns, and the paths from
       ``read_select`` to the program banks' ``A_MEN`` fall from +0.353 ns to
       about +0.05 ns.
     - serious
     - The power breakdown lists every gate with the share of cycles in which
       it is open. New gating covers only flops that are clocked while their
       data holds and have no leaf gate, and no sink gets a second gate level.
     - the gate table of the power breakdown record and the own clock-tree
       check (``make own-clock-tree``)
   * - DR-18
     - No check shows that every port keeps its value in every cycle. A new
       enable that misses a wake term opens a cycle late after a ``WAIT`` that
       slept, and every later issue slips by one cycle. The bench still
       passes, because the FIR never sleeps, the filterbank's outputs are
       compared as words and final state, and gate-level simulation and
       equivalence compare each netlist only with its own RTL.
     - serious
     - An own check runs the RTL of 1.3 and of 1.4 in lockstep under the test
       programs, with stream gaps, host traffic, halts, steps, sleeps, resets
       in mid-traffic and random port activity, and fails at the first output
       that differs in any cycle.
     - ``make lockstep``, and ``make lockstep-bad`` on a copy of the RTL with
       one enable a cycle late
   * - DR-19
     - The plan counted the X banks' extra accesses as waste, but they are
       data that the FIR needs. ``INX`` moves the delay-line pointer by one
       halfword per output, so half of the outputs load their X pairs at odd
       halfwords and read both banks. That gives 400 accesses in a block of
       301 cycles, 1.35 a cycle against 1.34 measured. Dropping them was worth
       1.44 mW in the plan and about 0.13 mW in fact. Each Y bank takes
       2.34 mW against 1.85 mW of reads and clock edges (run ``so13power``),
       because toggles on ``A_DIN``, ``A_BM`` and ``A_ADDR`` cost energy while
       ``A_MEN`` is low, and the FIR never writes Y.
     - serious
     - The accesses stay. ``A_DIN`` and ``A_BM`` are held at 0 unless a store
       is decoded. The plan also held ``A_ADDR`` while a bank is not enabled,
       and release 1.4 does not. The address pins toggle about once a cycle
       against 27 times for the mask pins, and a hold would put the late bank
       enable on the address path.
     - the bank table of the power breakdown record and sign-off's power
       check of the 1.4 layout
   * - DR-20
     - The goal was measured over the FIR alone, while the claim is for the
       sustained workload. ``power_mw`` covers 1,156 cycles of the FIR with
       back-to-back host reads. The filterbank uses single MACs and 16-bit
       loads with lane 1 idle, so a saving in the FIR need not carry over to
       it.
     - serious
     - The filterbank window's power from the own script, on the same layout
       and corner, is at most 90% of that of 1.3, and the documents name the
       window of ``power_mw``.
     - the filterbank window of ``make own-idle-power`` on 1.3 and 1.4
   * - DR-21
     - The baseline table did not add up. The bank figures included their
       read-data buffers (15.10 against 15.02 mW), the groups summed to
       35.49 mW against 35.54 mW, and the own check's standard-cell total of
       20.37 mW differed from sign-off's 20.52 mW.
     - minor
     - Every baseline figure comes from one instance table and one window. The
       groups add up to ``power_mw`` exactly (35.5312 mW in run ``so13power``),
       and the idle ratio names the total that it divides by.
     - the power breakdown script, which fails when the groups miss the total
       by more than 0.001 mW (``make power-breakdown-bad``)
   * - DR-22
     - The host halts the core while an ``IN`` in a delay slot waits on an
       empty input FIFO with ``sample_in_valid`` held at 0, or an ``OUT`` or
       ``OUTR`` in a slot waits on a full output FIFO with
       ``sample_out_ready`` at 0. A halt was taken only outside the slots, so
       ``STATUS.halted`` stayed 0, every program write answered SLVERR, and
       only a core reset recovered. The FIR kernel's block ends with such an
       ``OUTR``.
     - serious
     - A host halt also stops at a slot instruction that waits on its FIFO.
       The branch stays pending, and the last slot redirects fetch to the
       target after the resume. A ``PC`` write cancels the pending branch.
     - bench run ``debug`` (eight variants, ``PC`` write, step from a slot,
       halt during a step), the model's checks of a host halt in a slot
   * - DR-23
     - The idle-power ratio was judged against the FIR window alone, and
       that window holds the throughput test's back-to-back host reads of X
       and Y. Against the whole sustained workload, the filterbank and the
       FIR weighted by their cycles, the idle power of 1.4 is 14.3% instead
       of 9.9%.
     - serious
     - The ratio divides by the cell power of the filterbank and of a FIR
       phase without host traffic, weighted by their cycles, and fails above
       15%.
     - the own idle-power check (``make own-idle-power``) and its bad input
   * - DR-24
     - A ``LOOP`` body whose last instruction sits at halfword 2047 has end
       0, and one that crosses to halfword 0 and ends there or at 1 has end 1
       or 2. The fetch side compared the end with the pair in flight without
       the wrap, so it never found such an end and went on past it, while the
       issue side went back to the top. The body ran once, whatever its count.
     - serious
     - The fetch side takes the end's distance from the pair's start modulo
       2048, for the inner and the outer loop.
     - bench run ``directed`` (eleven loops at the top of program memory,
       nested pairs among them)
