Mutants and faults of release 1.3
=================================

Release 1.3 adds the output underrun flag (``STATUS.UNDERRUN``, cleared by
``CTRL.CLEAR_UNDERRUN``) and sets ``IRQ_STATUS`` bit 1 at the edge at which
``OVERRUN`` or ``UNDERRUN`` goes from 0 to 1. This record covers the bench of
that change at commit a4525de and what sign-off's function checks made of it.

The bench
---------

Every run now follows both flags and ``IRQ_STATUS`` bit 1 from the pins. The
flag is armed by the first word that leaves after a core reset and sets when the
receiver asks at an empty FIFO. The bench checks ``UNDERRUN`` at every
``STATUS`` read, bit 1 at every ``IRQ_STATUS`` read and ``irq[1]`` at every
``core_clk`` edge. Runs now wait on ``irq[0]`` for a halt, since an underrun
raises ``irq[1]`` in any program with output. The model gives each program's
final ``UNDERRUN`` and ``IRQ_STATUS``, under a receiver that keeps asking.

The new ``underrun`` run replays an edge script from the model's port models,
like the ``overrun`` run. The script covers the start-up with the receiver
asking through a reset and at the empty FIFO, the arming edge and a set at the
very next edge, the clear with a set before, at and after its edge, reads around
a set, a lasting underrun with ``IRQ_STATUS`` bit 1 cleared, both resets, and
words that leave back to back. Directed parts follow it. They set the flag while
the core runs, is halted, sleeps in ``WAIT`` and is stepped, and they clear it
alone and with ``RUN``, ``HALT``, ``STEP`` and ``CLEAR_OVERRUN``. A ``STATUS``
read is also placed at the shortest spacing after the clear, with the receiver
asking at each edge from one before the clear to one after the read. The
``overrun`` script gains the same interrupt cases for a held-off word.

Both reset pins now start high for six cycles before the first reset. Without
this, the mutant check stopped before its first mutant::

    error run: with no mutant on, run test=reset_core,verilator+rand+reset+2 of izar_dsp_tb
    does not pass on the RTL as Yosys reads it: %Error: izar_tb_port_checks.sv:56: Assertion
    failed in izar_dsp_tb.checks: ARREADY without ARVALID

The slave's outputs were already wrong while the bus reset was held (``an AXI
output is set while the bus reset is asserted`` from cycle 8). In the netlist
that Yosys reads, the slave's flops reset on the falling edge of the
synchronized reset or at an edge of the slave's gated clock. We take it that
the synchronizer started low from its random state, so the reset never fell,
and that the gate stayed closed. With both pins high first, every synchronizer
sees its pin fall, and the check passes with no mutant on. Output words that
leave before the first reset are not judged.

Sign-off function checks
------------------------

``signoff run signoff/izar_dsp.toml --only lock,design,bench,coverage,mutants``
on a4525de (run ``function``) passed every check:

=========================  ==================================================
Check                      Result
=========================  ==================================================
bench                      12 of 12 runs pass, 2.6 s of simulation in all
workload                   37.62 FIR cycles per sample (at most 38), branch
                           target 4 cycles, 0 MAC stalls
coverage                   lines 99.45% (1,084 of 1,090), branches 98.26%
                           (508 of 517)
mutants, whole draw        28 of 30 caught (bar 85%)
mutants, control logic     20 of 20 caught (bar 70%), 3 more proved
                           equivalent
=========================  ==================================================

The two survivors are 1.2's numbers 24 and 26 (the accumulator index of a dual
MAC, and a term that opens the memory clock gate early). The one mutant in the
new logic, ``'!overrun_clear' stuck at 1``, is caught by the ``overrun`` run.

Further seeds
-------------

Each seed was drawn with
``signoff run signoff/izar_dsp.toml --only mutants --seed N`` on a4525de (runs
``seed1`` to ``seed24``). The
last column gives the mutants that fell in the new logic (``STATUS`` bit 4,
the error bit's set term, the flag terms of ``izar_host_port`` and the two
stream terms of ``izar_dsp``) and the run that caught each.

=======  ===========  ===========  ==========  ==================================
Seed     Whole draw   Control      Proved or   In the new logic
         caught       caught       set aside
=======  ===========  ===========  ==========  ==================================
default  28 of 30     20 of 20     3           ``!overrun_clear`` stuck at 1,
                                               ``overrun``
1        30 of 30     18 of 20     5
2        30 of 30     17 of 20     3           ``sample_out_ready`` inverted in
                                               ``out_starved``, ``underrun``
3        30 of 30     19 of 20     3
4        27 of 30     18 of 20     5           ``irq_set[1]`` inverted,
                                               ``registers``
5        25 of 30     18 of 20     1           ``~sample_out_valid`` stuck at 1
                                               in ``out_starved``, ``underrun``
6        28 of 30     20 of 20     1           ``sample_out_ready`` stuck at 0
                                               in ``out_pop``, ``underrun``
7        27 of 30     17 of 20     2
8        26 of 30     19 of 20     1           ``out_starved`` stuck at 0 in
                                               ``underrun_set``, ``underrun``
9        26 of 30     19 of 20     2           ``sample_out_valid`` stuck at 0
                                               in ``out_starved``, ``underrun``
10       30 of 30     18 of 20     2
11       29 of 30     19 of 20     4
12       26 of 30     19 of 20     2
13       25 of 30     19 of 20     4
14       28 of 30     18 of 20     3           ``sample_out_ready`` stuck at 1
                                               in ``out_pop``, proved equivalent
15       25 of 30     18 of 20     6
16       29 of 30     19 of 20     4
17       28 of 30     19 of 20     3
18       25 of 30     16 of 20     4           ``~sample_out_valid`` stuck at 1
                                               and ``!underrun`` stuck at 1 in
                                               ``underrun_rise``, ``underrun``
19       28 of 30     17 of 20     4
20       27 of 30     19 of 20     1           ``overrun_set`` stuck at 0,
                                               ``overrun``
21       26 of 30     19 of 20     5
22       28 of 30     17 of 20     1           ``sample_out_ready`` stuck at 1
                                               in ``out_pop``, proved equivalent
23       30 of 30     17 of 20     6
24       25 of 30     18 of 20     4           ``!underrun`` stuck at 0 in
                                               ``underrun_rise``, ``underrun``
=======  ===========  ===========  ==========  ==================================

Thirteen mutants fell in the new logic over the 25 draws. Eleven were caught,
eight of them by the ``underrun`` run, two by ``overrun`` and one by
``registers``. The other two were proved equivalent: a word leaves only while
``sample_out_valid`` is 1, so arming on valid alone changes nothing that a pin
shows. No survivor lies in the new logic.

Seeds 5, 13, 15, 18 and 24 miss the whole-draw bar with 25 of 30. Their
survivors all lie in release 1.2's logic, which this change leaves alone (see
*Survivors elsewhere*).

Faults written by hand
----------------------

No draw reached the clear, the read path, the arming flop or the overrun rise
term, so faults there were written by hand into copies of the 1.3 RTL, and the
``underrun`` and ``overrun`` runs of a4525de were run on each. Those copies
were not kept, and the faults now stand as sign-off faults (see *Faults in
sign-off*). Release 1.2's RTL was run the same way.

=====================================================  ===============  ===============  ===============================
Fault                                                  ``underrun``     ``overrun``      Part of the run that sees it
=====================================================  ===============  ===============  ===============================
release 1.2 RTL                                        fail, 6,122      fail, 4,969      first set, and the first held-off
                                                                                         word
set without the arming                                 fail, 654        fail, 198        start-up, receiver asking at the
                                                                                         empty FIFO
armed out of reset                                     fail, 654        fail, 198        start-up
armed one edge late                                    fail, 437        pass             set at the edge after the arming
                                                                                         edge
clear wins over a set at one edge                      fail, 434        pass             set and clear at one edge
clear by ``CTRL`` bit 3                                fail, 3,348      pass             clear by bit 4 alone
clear by bit 4 of any register write                   fail, 2          pass             bit 4 written to other registers
``STATUS`` bit 4 read one edge early                   fail, 6          pass             reads around a set
error bit at every edge of the condition               fail, 1,012      fail, 808        lasting underrun after bit 1 is
                                                                                         cleared
error bit from the underrun flag, not its rise         fail, 5,658      pass             first set
error bit without the overrun rise                     pass             fail, 4,969      first held-off word
=====================================================  ===============  ===============  ===============================

The counts are the runs' error totals. Most errors repeat at every edge, since
the script and the pin monitor each report ``irq[1]``. The unchanged 1.3 RTL
passes both runs.

Faults in sign-off
------------------

With both flags folded into ``rtl/``, the hand-written faults of releases 1.1
and 1.3 are patches under ``tests/faults/``, each named by a ``[[fault]]`` entry
of ``signoff/izar_dsp.toml`` that expects the bench to fail. Sign-off's
``faults`` check plants each one in a copy of the project, so every full run
repeats them. The first lines of each patch say what it breaks.

The ten of release 1.1 follow its list in the record of surviving mutants,
where "a clear by other registers or bits" became three faults: bit 3 written
to any register, any ``CTRL`` write, and a ``STATUS`` read that clears the
flag. The
eight of release 1.3 are those of the table above in the clear, the read path,
the arm and the overrun rise. The error-bit faults of the underrun rise are
left out, since the draws of seeds 4, 18 and 24 reach that term.

``signoff run signoff/izar_dsp.toml --only faults`` on 83e7773 with these
entries (run ``faults``) caught all 18 in 242 s::

    PASS  faults       18 of 18 items passed, 242 s

Each patch was also applied to a copy of 89df40f and the whole bench run on it
(runs ``fault_bench``). Every fault fails at least one run, and the unchanged
RTL passes all twelve:

==============================  ======================================  ==========================================
Fault                           Deliberate change                       Runs that fail (errors)
==============================  ======================================  ==========================================
overrun_set_without_count       set without the FIFO count              ``overrun`` 8, ``reset_core`` 27,
                                                                        ``reset_both`` 28
overrun_set_from_valid          set from ``sample_in_valid`` alone      ``overrun`` 118 and seven others
overrun_clear_wins              clear wins over a set                   ``overrun`` 334
overrun_clear_late              clear one edge late                     ``overrun`` 12
overrun_clear_any_register      bit 3 of any register write clears      ``overrun`` 2
overrun_clear_any_bit           any ``CTRL`` write clears               ``overrun`` 4, ``underrun`` 3
overrun_clear_on_read           a ``STATUS`` read clears                ``overrun`` 68 and three others
overrun_reset_to_one            flag resets to 1                        all twelve
overrun_read_early              bit 3 reads the flag of one edge        ``overrun`` 8
                                earlier
overrun_read_late               bit 3 reads the flag's next state       ``overrun`` 8
underrun_clear_wins             clear wins over a set                   ``underrun`` 434
underrun_clear_by_bit3          cleared by ``CTRL`` bit 3               ``underrun`` 3,348
underrun_clear_any_register     bit 4 of any register write clears      ``underrun`` 2
underrun_read_early             bit 4 reads the flag of one edge        ``underrun`` 6
                                earlier
underrun_set_without_arm        set without the arm                     all twelve (``underrun`` 654)
underrun_armed_from_reset       arm flop resets to 1                    all twelve (``underrun`` 654)
underrun_armed_late             arms one edge after the first word      ``underrun`` 437 and eight others
                                leaves
error_without_overrun_rise      overrun rise left off ``IRQ_STATUS``    ``overrun`` 4,969, ``workload`` 1,082,
                                bit 1                                   ``streams`` 437
==============================  ======================================  ==========================================

The counts of the 1.3 faults equal those of the scratch copies of a4525de, so
the folded RTL and the patched one fail alike. No fault survived, so nothing
stands in ``signoff/pending`` for them. The two faults of the arm give the
same counts, since a flag that is armed from reset and one that needs no arm
behave alike at the pins.

Coverage of the flags
---------------------

Every part of the two flags' logic but one is now reached by a drawn mutant
or by a sign-off fault, and the bench catches each of them. Seeds are the
mutant draws of a4525de above, and faults are those of run ``faults``:

=========================  ====================================  ====================================
Part                       ``OVERRUN`` (``STATUS`` bit 3)        ``UNDERRUN`` (``STATUS`` bit 4)
=========================  ====================================  ====================================
set                        seed 20; overrun_set_without_count,   seeds 2, 5, 8, 9 and 18
                           overrun_set_from_valid
clear                      default draw; overrun_clear_wins,     underrun_clear_wins,
                           overrun_clear_late and the three      underrun_clear_by_bit3,
                           clears by other accesses              underrun_clear_any_register
reset value                overrun_reset_to_one                  none
read path                  overrun_read_early,                   underrun_read_early
                           overrun_read_late
arm flop                   (no arm)                              seed 6; underrun_set_without_arm,
                                                                 underrun_armed_from_reset,
                                                                 underrun_armed_late
rise into ``IRQ_STATUS``   error_without_overrun_rise; seed 4    seeds 18 and 24; seed 4
bit 1
=========================  ====================================  ====================================

Seed 4 inverts the whole set term of the error bit, so it covers both rises
at once. The underrun flag's own reset value is the one part that neither a
draw nor a fault reaches, although every run checks ``UNDERRUN`` at each
``STATUS`` read from the first reset on.

Survivors elsewhere
-------------------

Over the 25 draws, 107 mutants survived in logic that release 1.3 does not
change. We sorted them by kind and did not analyse each one. The reasons below
are our reading of the RTL and not proofs.

=================================  =====  ==========================================================
Kind                               Count  Reason
=================================  =====  ==========================================================
flop without its reset             17     written before any use after a reset, as 1.2's ``e2_valid``
                                          and ``acknowledge``
fetch, prefetch and loop stack     18     fetch-room, launch and loop-depth terms like the two that
                                          1.2 traced over random programs without a difference
memory gate, bank select and host  17     open a clock gate or a bank early, or move a bank select or
slot timing                               a host slot in a way that the bench's accesses do not show
datapath bit or carry              17     carries and bits that the programs' operands do not reach
decode and control                 13     illegal-instruction, hazard and halt terms for encodings
                                          and orders that no program uses
host bridge and AXI slave          12     need a master that changes ``WSTRB`` or raises ``AWVALID``
                                          without ``WVALID``, which the bench's master never does
reset synchronizer and test mode   7      six act only with ``test_mode`` at 1, which no run sets
                                          (the scan-shift check covers that mode), and one in the
                                          hold of the core reset was not analysed
host port decode                   6      ``STEP`` with ``HALT``, a program word read back with bit 26
                                          set, and slot terms that no run reaches
=================================  =====  ==========================================================

Several of these are gaps that a short test would close, for example a
``CTRL`` write of ``STEP`` with ``HALT``, a register write on the second write
port with bit 25 set, and a program memory read-back with high bits set. They
belong to release 1.2's bench and are left open here.

Not checked
-----------

Sign-off's gate-level simulation was not run on the 1.3 netlists. A core reset
pin pulse shorter than the 16-cycle minimum is not tested by the bench. In a
trial the RTL took a 7-edge pulse as a reset (the internal reset acted at edge
8, with the pin high again). Run ``reset_pulses`` later measured pulses of
every length up to 17 cycles in a copy of the bench, and the specification
now states what each one does (section *Reset length*). The script judges no
``sample_out_valid`` in the 40 edges after a ``RUN``, because the model does not
know the pipeline's push edge, and the receiver never asks there.
