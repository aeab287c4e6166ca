Surviving mutants
=================

Sign-off's mutant check draws 30 mutants of the RTL on its default seed and
runs the bench on each. The closure baseline (e65f15d) caught 27 of them and
passed the check's bar, with three survivors::

    survivor (AGU): the address mask of the bit-reversed mode, bit 10
    survivor 10: a host-port slot term that opens the memory clock gate early
    survivor 24: rtl/izar_decode.sv:306: u_core.u_fetch.instruction[20] stuck at 1 in 'case (major)',
                 in the logic of u_core.u_control.accumulator_index

AGU mask
--------

The specification defined the bit-reversed mode (MODE 2) only for a power-of-
two length, and the model stopped with an error on any other. The address units
form the mask as L - 1 for every L, so the specification now defines the mode
that way for every length (L = 0 steps over all 2,048 halfwords, L = 1 holds
the pointer, and a mask with gaps loses the carry at each gap), the model
follows with a unit test, and the bench's ``directed`` run steps both units
through five such cases with post- and pre-modify (commit daeca53). The mutant
is now caught, and the default draw catches 28 of 30.

Left open
---------

Two survivors change nothing at the ports for any stimulus that the
specification allows, by our reading of the RTL (not by proof):

- Survivor 10 only opens the memory clock gate earlier than needed. Idle power
  depends on that gate being closed, but the bench cannot see it at the ports,
  and sign-off's design check forbids a bench that reaches inside the design.
  The own idle-power check measures the gate's effect on the layout, from the
  workload's activity.
- Survivor 24 sets an internal accumulator index that nothing reads for a dual
  MAC. The dual-MAC encoding has no unused field (bit 20 is part of Rx), so
  there is no behaviour for the specification to settle.

On seeds 1 to 4 the check passes its bar with 2, 4, 1 and 5 survivors of the
same kinds: further memory-gate terms, values that nothing reads (a fetch word
captured and never used, ``e2_valid`` and ``acknowledge`` without reset but
cleared before any use), a bus-bridge flag that a new request would need to
beat by five cycles, and two fetch-room terms. For the two fetch-room terms
each mutation was applied to a copy of the RTL, and over 410 random programs
with branches and loops the issue traces matched the unmutated RTL in every
cycle. One edge remains untested there: a ``WAIT`` reached just after a
redirect might sleep one cycle differently, which the bench could only see
with a cycle-exact fetch model.

Release 1.1
-----------

Sign-off draws the mutants of release 1.1 from the patched RTL, so the draw
differs from 1.0's. The first ECO sign-off, with 1.0's bench on the patched
RTL, left the one mutant drawn in the new logic alive: ``!overrun_clear``
stuck at 1, a flag that a write never clears. The bench of the patch checks
bit 3 of every ``STATUS`` read against a flag that it works out from the pins,
and its ``overrun`` run replays an edge-by-edge script from the model (set,
clear, reads around both, a clear together with ``HALT``, ``STEP`` and ``RUN``,
core and bus resets). That run catches the mutant, and it fails on 1.0's RTL
with 43 errors.

On the default draw 28 of 30 mutants are caught, and 20 of 20 in control logic.
The survivors are 1.0's: number 24 is the accumulator index above, and number
26 (``allowed`` stuck at 1 in ``slot_next``) is 1.0's survivor 10 at a new line,
which only opens the memory gate early. On seeds 1 to 3 every mutant of the
whole draw is caught, and the control draw leaves 2, 4 and 1 of the kinds
listed above (host bridge ``withdrawn``, a fetch-room term, ``e2_valid`` without
reset, ``request_strobe`` taken while the bench holds ``WSTRB`` steady). No
mutant in the new logic was drawn on those seeds. Ten faults written by hand
into the new logic (a set without the FIFO count, a clear that wins, a clear by
other registers or bits, the flag reset to 1, a read one cycle early or late,
the set from ``sample_in_valid`` alone, a clear one cycle late) were each
caught by the ``overrun`` run. They were run outside the repository, so for
a time that claim could not be repeated, and release 1.3 drew mutants on
further seeds instead: on the patched RTL, seeds 1 to 24 put mutants into the
overrun flag's logic (``overrun_set`` stuck at 0 on seed 20, and
``!overrun_clear`` stuck at 1 on the default draw), and the ``overrun`` run
caught both (record of the mutant runs of release 1.3). The ten faults are
now written again on the folded RTL as sign-off faults, and sign-off's
``faults`` check catches each of them on every full run (same record, *Faults
in sign-off*, which also shows which draws and faults cover each part of the
flag).

The ``overrun`` run was later extended with two directed parts (commit
8f1c195). In the first, the core sleeps in ``WAIT #63``, which the
specification takes as a wait for a full FIFO, and a word is offered at the
edge after the filling edge. A read accepted at that edge returns 0 and one an
edge later returns 1. The flag stays set through the wake, and a clear while
asleep clears it without waking the core. In the second, a ``STATUS`` read is
issued together with a ``CLEAR_OVERRUN`` write and is accepted two ``bus_clk``
edges after the write response is taken, with no held-off word and with one at
each edge from one before the clear to one after the read. Both parts run with
the core halted and running. Four faults in copies of the patched RTL were
tried against the old and the extended bench:

=============================================  ===============  ================
Fault                                          Bench before     Extended bench
=============================================  ===============  ================
set term also needs the core awake             pass             fail, 30 errors
clear wins over a set in the same cycle        fail, 6 errors   fail, 14 errors
clear one cycle late                           fail, 6 errors   fail, 14 errors
slave idle without ``~s_axi_bvalid``           pass             fail, 20 errors
=============================================  ===============  ================

The last row is a weakness of 1.0's bench, which stays as it is. It never
checks that the next transfer waits for the edge after the write response is
taken, so a slave that breaks this passes every 1.0 run. The mutant figures of
the draw are unchanged (28 of 30, the same survivors).

Release 1.2
-----------

Release 1.2 carries the overrun flag in the RTL and the bench themselves
(commit f5c26e0), so sign-off draws the mutants from ``rtl/`` again. These
files are the same as release 1.1's patched copy, and so is the draw. Its 53
mutants, their lines and their verdicts match those of release 1.1's last
sign-off run one for one. We ran ``signoff run --only
lock,design,bench,coverage,mutants`` on commit 5cfb3a1, whose RTL and bench are
those of f5c26e0, and every check passed:

=========================  ==================================================
Check                      Result
=========================  ==================================================
bench                      11 of 11 runs pass, ``overrun`` among them
coverage                   lines 99.4% (1,077 of 1,083), branches 98.3%
                           (506 of 515)
mutants, whole draw        28 of 30 caught (93.3%, bar 85%)
mutants, control logic     20 of 20 caught (bar 70%), 3 more proved
                           equivalent
=========================  ==================================================

The one mutant drawn in the flag's logic (number 2, ``!overrun_clear`` stuck at
1) is caught by the ``overrun`` run. The survivors are those of release 1.1::

    survivor 24: rtl/izar_decode.sv:306: u_core.u_fetch.instruction[20] stuck at 1 in 'case (major)',
                 in the logic of u_core.u_control.accumulator_index
    survivor 26: rtl/izar_host_port.sv:132: u_core.u_host_port.allowed stuck at 1 in
                 '(state == STATE_WAIT) && allowed', in the logic of u_core.u_host_port.slot_next

Number 24 sets the accumulator index that nothing reads for a dual MAC, and
number 26 only opens the memory clock gate early, as described under *Left
open*. Seeds 1 to 4 and the faults written by hand into the flag's logic were
not run again, because the RTL and the bench have not changed since release
1.1 measured them.
