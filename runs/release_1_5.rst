Release 1.5: host halt at a waiting delay slot, and the new layout
==================================================================

The fault
---------

A host halt was taken only outside the delay slots of a branch
(``halt_take = running && halt_pending && (slot_count == 2'd0)`` in
``izar_control``), while an ``IN``, ``INX``, ``OUT`` or ``OUTR`` in a slot
stalls until its FIFO moves. With the input FIFO empty and
``sample_in_valid`` held at 0, or the output FIFO full and
``sample_out_ready`` at 0, the halt never landed. The bench's new cases show
it on the 1.4 RTL (commit 1830cd5)::

    ERROR at cycle 1982: IN in slot 1, taken: no halt after the HALT write at edge E, STATUS 0x00000000 at E + 169
    ERROR at cycle 1992: IN in slot 1, taken: program write after the halt answered 2, expected OKAY
    ERROR at cycle 3814: OUT in slot 1, taken: no halt after the HALT write at edge E, STATUS 0x00200000 at E + 171
    ERROR at cycle 7160: HALT during a step over the branch: no halt after the HALT write at edge E, STATUS 0x00000000 at E + 169
    BENCH FAIL: 26 errors in run slot_halt

Two errors each for the eight variants (``IN`` and ``OUT``, slot 1 and 2,
taken and untaken) and the five further cases. The two reference cases, the
same ``IN`` and ``OUT`` ahead of the branch, pass on 1.4.

The fix
-------

A host halt request now also stops at a slot instruction that waits on its
FIFO (``halt_requested && stream_wait``). The stop no longer clears
``slot_count``, ``branch_taken`` and ``branch_destination``, and a new flag
``target_lost`` records that fetch lost the branch's target with the flushed
buffers. When the last slot issues after the resume, it redirects fetch to
``branch_destination`` as a ``LOOP`` redirects to its top, so the target
issues three cycles after it. A ``PC`` write clears the slots and the flag,
and an illegal instruction still clears them. The step and ``HALT``
instruction rules are unchanged.

The same cases pass on the mended RTL (4a90970), with ``irq[0]`` at E + 3 in
each, the output words of the run without a halt, and the program's final
``PC``. The cases now end the bench's ``debug`` run, since sign-off allows at
most 12 runs. In a scratch copy of the mended RTL, five injected faults (a
``PC`` write that keeps the branch, no redirect to the target, a program
access that drops the branch, a step that stops after one slot, a halt one
edge late) each failed the cases. ``make lockstep`` against 1.3's RTL still
passes (3,004,766 cycles, 6 seeds): its traffic holds no host halt at a
waiting slot.

Layout run ``r15_dev``
----------------------

``make views`` in an empty build folder, on 4 threads, from a clean clone of
1830cd5 with the ``izar_control`` change applied. Its flow inputs equal those
of 4d6b7ae, since the commits after 4a90970 change no file that a stage
hashes except ``design.json``'s bench list, after which synthesis gave the
same netlist and no later stage ran again.

===================  ===========  =========  ============================
Stage                core_clk     hold       notes
                     setup WNS    WNS
===================  ===========  =========  ============================
placement            -0.040 ns    -0.202 ns  utilization 53.9%
clock tree           0.000 ns     -0.210 ns
global route         -0.012 ns    0.000 ns   no overflow, 75 minutes
detailed route       +0.532 ns    -0.041 ns  0 violations, 62 minutes
ECO round 1          +0.531 ns    +0.093 ns  114 hold buffers, 5 resized,
                                             5 buffers, 736 nets rerouted
ECO round 2          +0.531 ns    +0.093 ns  no miss, no change
final                +0.531 ns    +0.093 ns  613,349 um2, 56.05% routed
===================  ===========  =========  ============================

Setup and hold of the detailed route and ECO rows are the flow's on the
extracted parasitics (fast corner for hold). The flow took 184 minutes to the
views on this machine. The whole clean-checkout runs of 1.2 and 1.3, sign-off
included, took 81 and 107 minutes on the machines of those releases.

Sign-off on that build
----------------------

``signoff run --record --only bench,size,placement,routing,power,slack,sdc,
constrained,exceptions,clocks`` wrote ``runs/signoff.csv``. ``make signoff``
at 01705ec then gave, in the same build folder::

    PASS  drc          3 of 3 items passed, 1966 s
    PASS  lvs          10 of 10 items passed, 827 s
    PASS  slack        39 of 39 items passed, 147 s
    PASS  ir           2 of 2 items passed, 813 s
    PASS  goals        10 of 10 items passed, 0 s
    FAIL  bench        15 of 16 items passed, 270 s
            fail run/test=debug: ... target after a halt in slot 1: the target issued 1 cycles after the last slot, expected 3

Coverage, mutants and gatesim failed on the same run, and the kernel's
out-of-memory killer stopped the run in the ``faults`` check, while a scratch
bench build and another workload measurement ran beside it. Every other check
passed. The bench's event monitor kept 256 entries, and the host-stall case
of the ``debug`` run pulses ``EVENT`` hundreds of times, so the timing case
read past the end. With 4,096 entries (4d6b7ae), on the same build::

    PASS  bench        16 of 16 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  mutants      2 of 2 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 385 s
    PASS  record       10 of 10 items passed, 0 s
    PASS  faults       18 of 18 items passed, 965 s

The mutant draw is 1.4's, with the same four survivors (28 of 30, 18 of 20).
``make own-checks`` at 4d6b7ae passed every check but ``views-sdc``, which
found no sign-off report, and ``make own-views-sdc`` against the ``--record``
run's report then passed (0.001 ps at most). Clock trees: core_clk 2.276 ns
insertion and 0.454 ns skew, bus_clk 2.116 and 0.093 ns. Gated flops 98.6%
(4,518 of 4,581). Scan chains of 96 and 640 to 641 flops, 0 wrong bits.
``lockstep`` passed.

Idle power
----------

The idle-power check now divides the idle window's standard-cell power by the
sustained workload's, the filterbank and a second ``fir64`` phase without bus
traffic weighted by their cycles. The FIR window with the throughput test's
host reads is printed for reference only. ``make own-idle-power`` on the 1.5
layout (typical corner, extracted parasitics, an estimate)::

    window        from ns      to ns  cycles   bus outputs  cells mW  clock mW  macros mW annotated
    filterbank   193364.0   233285.0    4711     0      64    10.127     3.898      5.465     99.0%
    host reads   662175.3   671971.3    1156   325      31    16.445     4.992     13.595     99.0%
    fir64        676615.0   686004.2    1108     0      31    16.558     5.002     13.933     99.0%
    idle         686970.2   712392.2    3000     0       0     1.613     1.293      0.001     99.0%
    PASS idle power: 1.613 mW is 14.2% of the sustained workload's 11.352 mW, at most 15%

=============================  =================  =================
Denominator                    1.4 (release_1_4)  1.5 (r15_dev)
=============================  =================  =================
FIR window with host reads     9.9%               9.8%
filterbank and FIR, weighted   14.3% (host reads  14.2% (FIR
                               in the FIR)        without host
                                                  traffic)
=============================  =================  =================

The 1.4 entries come from the figures of run ``release_1_4``. The margin to
the limit is 0.8 points on a typical-corner estimate. The FIR phase without
host traffic draws slightly more than the one with it (16.558 against 16.445
mW), since each host access stalls issue for a cycle (36.00 against 37.62
cycles per sample). Of the idle power, 92.5% is the always-on ``core_clk``
branch (1.188 mW of it in its clock tree). The check's bad input (a database
with 1,000 toggling flops) fails with ``17.208 mW is 63.6% of the sustained
workload's 27.070 mW``, measured on a 1.4 rebuild.

Clean-checkout run ``r15_clean``
--------------------------------

``make signoff`` ran on a clean checkout of 98e1995 beside the locked limits,
in an empty build folder on 4 threads, with ``HOME`` set to an empty folder.
The flow took 140 minutes to the views (global routing 68, detailed routing
39). Every stage's database up to the final one, the final DEF and netlist,
the views' SDC and spare map are byte-identical to those of ``r15_dev``; the
GDS differs in its date fields only, the SPEF in its date line only, and the
LEF and Liberty equal the committed views. Sign-off then passed every check up
to ``faults``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1511 s
    PASS  goals        10 of 10 items passed, 0 s
    bash: line 4: 22159 Killed                  signoff run signoff/izar_dsp.toml

The ``faults`` check had started 15 bench builds side by side, one per core,
and the kernel's out-of-memory killer stopped sign-off's own process (4.1 GB
resident). The own checks that followed passed, but for ``views-sdc``, which
found no sign-off report. With sign-off given 9 cores (062373e), ``make
signoff`` at 062373e in the same build folder rebuilt nothing and gave::

    PASS  faults       18 of 18 items passed, 420 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS izar_dsp: 32 passed; not applicable: frozen, levels
    own checks passed

Used memory peaked at 31 GB, when ``faults`` started. Every figure of the
report equals ``r15_dev``'s: setup +0.531 ns, hold +0.093 ns (fast),
``power_mw`` 30.205, cell area 613,350 um2, IR drop 0.457 mV (VDD) and 0.497
mV (VSS), port skew 0.098 ns, the same four mutant survivors, faults 18 of 18.
The own checks of the second ``make signoff`` judged the workload measurement
and used the lockstep build of the first one, whose inputs had not changed,
and gave the same figures as on ``r15_dev`` (idle power 14.2%,
gated flops 98.6%, scan chains of 96 and 640 to 641 flops, lockstep equal over
3,004,766 cycles). ``signoff run --release -j 9`` on that build
then gave ``SIGNOFF PASS izar_dsp: 32 passed; not applicable: frozen, levels``.

So 1.5 is not signed off by one ``make signoff`` from an empty build folder:
the passing sign-off ran in a second ``make signoff`` on the first one's build.

Not done
--------

No single ``make signoff`` on a clean checkout in an empty build folder has
passed, so release 1.5 is not signed off. Repeatability was not tested at
another thread count.
