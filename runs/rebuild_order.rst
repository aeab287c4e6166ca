Repeatable rebuild: the order of the bank read registers
========================================================

The clean run of 6440fd8 (``release_1_1``) rebuilt release 1.0 with 444 nets
routed differently from the release layout, and ``rebuilt`` failed for both
releases on one pin capacitance 1.7% off the committed Liberty views. We first
put this down to global routing writing two nets' guides in another order. The
guides did differ, but they only carried a difference that starts earlier.

Cause
-----

Every stage database of that run equals the release one up to ``3_place.odb``.
The first difference is in ``4_1_cts_tree.odb``: the same cells, places and
connections, but two leaf nets under the bank read gates
(``core_clk_buffer_18_output`` and ``core_clk_buffer_29_output``) list their
register pins in another order. The clock stage collected each bank's read
registers with ``lsort -unique`` on the database handles, whose strings hold
memory addresses. The tree builder sorts sinks by coordinate and keeps that
order for registers on one coordinate, so the handle order became the pin
order of the leaf nets, which global routing follows when it writes a net's
guides, and detailed routing then took a different path through 444 nets.

The addresses move with the size of the process environment. The clock stage
was run from the release ``3_place.odb`` with a padding
variable added to the environment:

==============================================  ==================  ===============
Clock stage run                                 4_1_cts_tree.odb    Leaf pin order
==============================================  ==================  ===============
release 1.0 layout (5b65d58)                    12e58fae            release
clean run of 6440fd8                            21a5a716            2 nets differ
working checkout, 4 runs, address randomised    a0ce26b6            1 net differs
working checkout, 2 runs, not randomised        a0ce26b6            1 net differs
padding of 24 and 100 characters                a0ce26b6            1 net differs
padding of 8 characters                         b6dbaa1d            2 nets differ
padding of 40 characters                        12e58fae            release
==============================================  ==================  ===============

The second column is the start of each database's MD5 sum.

Address randomisation made no difference and the environment's size did. The
closure and release 1.0 runs most likely agreed because their environments
happened to have a suitable size. They were not repeated.

Fix
---

Commit 4b70dfd takes the bank read registers in instance-name order, and the
handshake-balance pins too, whose mean was summed in handle order. The clock
stage with paddings of 8, 40 and 100 characters then gave the same tree
(a87092a6) every time. Two builds of 4b70dfd to the final views, one in the
working build folder and one from a clean clone with a 300-character variable
added to the environment, gave the same ``6_final.def``, LEF and Liberty views
for 1.0, and the ECO on each gave the same ``6_final.def`` and views for 1.1.
The working build picked up the bench change of 8f1c195 during the run, which
leaves the ECO's RTL as it was. Their SPEF differ only in the date line and their GDS only in the structure
dates. The ``.odb`` files are not byte-equal from global routing on, although
their cells, places, connections, pin order and guides read back the same, so
the comparison is made on the DEF and the views.

Effect on release 1.0
---------------------

The fix changes 1.0's flow, which release 1.1 was meant to leave alone, and
the rebuilt 1.0 layout is no longer the release one. Its cells, places,
connections and clock tree are those of the release layout, and only the pin
order of the bank leaf nets differs. The routing of 571 nets changed
(``scripts/eco_layers.py`` on the two DEF files), on Metal2 to Metal5. The LEF
abstract is unchanged. Against the Liberty views handed off at 5b65d58, 267
entries of the slow view and 249 of the fast one moved, by at most 4.3 ps. Of
these, 11 at slow (small ``sample_in_data`` constraints, such as 0.10216
against 0.10070 ns) and one at fast (``sample_in_data[7]`` at 0.0190 against
0.0188 pF) lie outside the 1% of sign-off's ``rebuilt`` check. The views of both
releases were committed again from the new layouts at 36b4fd2, and the two
``rebuilt`` rows left ``signoff/pending``.

=============================  ==============  ==============  ==============  ==============
Figure                         1.0 release     1.0 rebuilt     1.1 on          1.1 on
                               layout                          release 1.0     rebuilt 1.0
=============================  ==============  ==============  ==============  ==============
setup WNS (slow)               +0.358 ns       +0.358 ns       +0.362 ns       +0.363 ns
hold WNS (fast)                +0.030 ns       +0.032 ns       +0.031 ns       +0.033 ns
core_clk insertion / skew      2.334 / 0.558   2.332 / 0.555   2.331 / 0.555   2.330 / 0.553
cell area                      608,526 um2     608,526 um2     608,673 um2     608,673 um2
static IR drop, VSS            0.23%           0.23%           0.23%           0.23%
workload power (estimate)      35.5 mW         35.5 mW         35.6 mW         35.6 mW
nets rerouted by the ECO                                       103             105
=============================  ==============  ==============  ==============  ==============

The release columns are runs ``closure_final`` and ``eco_dev``. The rebuilt
columns are run ``order_fix`` (the working build at 4b70dfd, views committed
before 1.1's sign-off), which passed every check of both configurations but
1.0's ``rebuilt``, since its views were committed during the run. With the
views committed, ``signoff run --record`` passed both configurations on that
build and wrote ``runs/signoff.csv``, and ``signoff run --release`` on it gave
SIGNOFF PASS for both (31 and 32 checks passed). ``make signoff`` on a clean
checkout of 6f426ff (run ``release_1_1_final``, ``HOME`` set to an empty
folder) then gave SIGNOFF PASS for both configurations with every own check
passed, the same figures to the last digit, and the same DEF and views as the
working build.

What failed or went unchecked
-----------------------------

- The run from the clone with the padded environment (``order_fix_env``) was
  started with ``HOME`` unset. Magic then crashed at start-up (SIGSEGV) in
  the ``lvs`` check of both configurations, and it runs normally with
  ``HOME`` set, even to an empty folder. ``make signoff`` now stops at once
  when ``HOME`` is unset. Every other check of that run passed but
  ``rebuilt``.
- The rebuilt 1.0 layout is not the release layout, so the views handed off
  with 5b65d58 no longer come out of the flow.
- The tree was compared at four threads only. Other thread counts were not
  tried.
