Power recovery of release 1.4 (runs r14_a, r14_d and release_1_4)
=================================================================

Release 1.4 is a new layout of release 1.3's function at the same clock,
outline, pins and pin order, with the workload's power cut by at least 10%.
The breakdown of 1.3 and the plan are in ``runs/power_breakdown.rst``. Every
figure here is at the typical corner with extracted parasitics, and the banks
come from the macro's typical-only Liberty model, so the power figures are
estimates. ``power_mw`` is sign-off's power check over the FIR window of
``+test=workload`` (fir64 with the host reading X and Y back to back, 1,156
cycles). The filterbank and idle windows come from the own power script
(``make own-idle-power``) on the same layout.

Three layouts were made, each from synthesis at 4 threads. ``r14_a`` holds M1
and M2 on the flow of 1.3. ``r14_d`` adds M3, M6 and M7 and the narrower
data-pin condition, and ``release_1_4`` adds the clock-tree settings (M5).
``release_1_4`` was built in a clean clone with an empty build folder by
``make views`` at f908fa5. After sign-off's electrical check failed on it (see
below), the routed-layout ECO was run again at b6b6981, and ``make signoff``
at c85d224 (views and record committed) gave ``SIGNOFF PASS`` with 32 checks
passed and every own check passed. ``signoff run --release`` on the same
result passed too. Each step redid only the stages whose inputs changed.

Measures
--------

The measured saving of a measure is the change of its own cells' power
between the layouts in which it was added, in ``power_mw``'s window, and in
the filterbank window by the own script. A new layout moves every other
figure a little as well, so the group totals below are the firmer figures.

.. list-table::
   :header-rows: 1
   :widths: 30 10 18 10 12 20

   * - Measure
     - FIR predicted
     - FIR measured
     - filterbank predicted
     - filterbank measured
     - Cost
   * - M1 data and mask pins held at 0 unless a store to that memory is decoded
     - 1.71
     - 1.39 in the banks, about 0.6 in the logic and buffers that fed the pins
     - 0.39
     - 0.34 in the banks
     - an AND on each of the 64 data and mask pins of a bank
   * - M2 ``SETA`` operand held at 0 unless a ``SETA`` for that unit is decoded
     - 0.81
     - 1.22 in the address units, 0.87 of it in flops
     - 0.14
     - with M1
     - 22 cells
   * - M1 and M2 together (``r14_a``)
     - 2.52
     - 3.21
     - 0.53
     - 0.59
     -
   * - M6 register-file rows take write data only while selected
     - about 0.2
     - 0.35
     - about 0.2
     - with M3 and M7
     - an AND-OR in place of each row bit's mux
   * - M7 prefetch positions past the held halfwords keep their value
     - about 0.3
     - 0.31
     - about 0.3
     - with M3 and M6
     - 8 clock gates
   * - M3 read registers load per bank
     - 0.35
     - 0.16 in the flops
     - 0.08
     - with M6 and M7
     - 2 flops, and the clock stage keeps the RTL's gates
   * - M3, M6 and M7 together (``r14_d``)
     - 0.85
     - 0.74
     - 0.58
     - 0.62
     -
   * - M5 clock tree with ``sg13g2_buf_2`` pads and smaller drivers for small loads
     - 1.03 at the clock stage
     - 1.19
     - about 0.8
     - 0.81
     - core_clk insertion 2.285 against 2.326 ns, skew 0.494 against 0.542 ns
   * - All (``release_1_4`` against 1.3)
     - 4.4 to 4.9
     - 5.13
     - about 2.1
     - 2.01
     -

Synthesis gives 35,864 cells against 35,183 for 1.2, so all measures
together add 681 cells, and the routed cell area is 617,511 um2 against
622,816 um2, since fewer buffers were needed. The FIR figures are ``power_mw``
differences, 35.531 mW (1.3, run
``so13power``), 32.325 mW (``r14_a``), 31.585 mW (``r14_d``) and 30.399 mW
(``release_1_4``). The filterbank figures are the own script's totals, 17.766,
17.178, 16.557 and 15.752 mW. The savings of one measure inside a pair come
from its own cells: the X and Y banks for M1, the address units' flops and
their clock leaves for M2, the register-file flops for M6 (0.822 to 0.475 mW,
data pins 0.204 to 0.056 toggles a cycle), the prefetch flops for M7 (0.798
to 0.486 mW, clock edges from 1.000 to 0.577 a cycle) and the read registers
for M3 (0.642 to 0.486 mW, X clocked in 66% and Y in 44% of cycles against 88%
and 87%).

M1 and M2 gave more than the breakdown predicted, because each hold sits
ahead of a fanout. The mask pins of a bank were driven by buffer trees from
four signals, and the ``SETA`` operand reached 360 data pins through buffers,
and those trees fell still as well (placement and repair buffers 3.48 to
2.76 mW, logic 3.24 to 2.99 mW in ``r14_a``). M6 gave more than the net estimate, since the
rows written every other cycle turned out to hold their data pins at 0 for
most of the window. M3 gave less than predicted in the flops, and the rest of its prediction
was in the clock buffers below the read gates, which cannot be told apart from
the other changes of ``r14_d``.

Timing did not pay for any of it. Setup at the slow corner went from +0.353
to +0.671 ns and hold at the fast corner from +0.097 to +0.099 ns. We did not
trace which of 1.3's worst paths the new layout shortened.


Results by group
----------------

FIR window, sign-off's power check, cells grouped by
``scripts/power_breakdown.py`` (mW):

============================  ======  ======  ======
group                         1.3     1.4     change
============================  ======  ======  ======
flops                         7.030   5.388   -1.642
clock tree buffers            5.815   4.633   -1.182
clock gates                   0.437   0.468   +0.031
placement and repair buffers  3.477   2.778   -0.699
other buffers and inverters   0.490   0.533   +0.043
logic                         3.237   2.973   -0.264
X banks                       6.280   5.707   -0.573
Y banks                       4.619   3.782   -0.837
program banks                 4.117   4.117   0.000
hold buffers, spares, ports   0.029   0.019   -0.010
total (``power_mw``)          35.531  30.399  -5.132
============================  ======  ======  ======

The clock tree buffers of 1.4 are 319 ``sg13g2_buf_16`` (1.66 mW), 296
``sg13g2_buf_8`` (1.19 mW), 271 ``sg13g2_buf_4`` (0.98 mW) and 570
``sg13g2_buf_2`` pads (0.80 mW), against 519, 274 and 603 of the first three
sizes in 1.3. Sign-off's own groups for 1.4 are internal 23.327 mW, switching
7.063 mW, leakage 0.010 mW, and clock 5.101 mW, sequential 5.388 mW,
combinational 6.303 mW and macro 13.607 mW. ``workload_energy_nj``, the
window's energy, is 297.8 nJ against 348.1 nJ for 1.3.


All three windows by the own script, standard cells split as ``report_power``
gives them (mW):

===========  ====================  ============  ============  =============
window       group                 1.3           1.4           1.4 over 1.3
===========  ====================  ============  ============  =============
FIR          sequential            6.975         5.309
FIR          combinational         7.141         6.206
FIR          clock                 6.251         5.101
FIR          standard cells        20.368        16.616        81.6%
FIR          macros                15.005        13.595
FIR          total                 35.373        30.210        85.4%
filterbank   sequential            3.991         3.372
filterbank   combinational         3.133         2.881
filterbank   clock                 4.843         4.034
filterbank   standard cells        11.966        10.287        86.0%
filterbank   macros                5.800         5.465
filterbank   total                 17.766        15.752        88.7%
idle         standard cells        1.802         1.650         91.6%
idle         total                 1.803         1.651
===========  ====================  ============  ============  =============

The filterbank window must come to at most 90% of 1.3's, 10.77 mW in the
standard cells and 15.99 mW in all, and it comes to 10.287 and 15.752 mW. Its
program banks (3.69 mW) are its largest single part and are left as they
were, since each fetch is one the program needs. The idle window fell by
0.15 mW, all of it in the always-on clock tree, and the idle ratio rose from
8.8% to 9.9% (1.650 of 16.616 mW), as the workload fell more.


What failed on the way
----------------------

- Global routing of ``r14_a`` stopped in hold repair with ``DRT-9419``
  (``Inst fanout18123 not found in insts_set_``) on a buffer of the
  repair-design round. A second pin access right after that round did not
  help. Setup repair now gets an incremental route of its own, and pin access
  is taken again before hold repair, which let ``r14_a`` and every later run
  finish. It adds about 2 minutes to the stage.
- A run that had reached global routing read ``flow/global_route.tcl`` while
  the file was being edited and stopped on a cut line (``invalid command name
  "al_routing"``) after 25 minutes. No script is edited now while a run uses
  it.
- The fix of the data and mask pins first used the port's store bit alone.
  The predecode sets that bit on both ports for a single store, so the other
  memory's pins followed every ``INX`` and ``ST16``. The bit now also needs the
  port's access bit, which leaves every bank enable, write and read-register
  load as it was.

- The first sign-off of ``release_1_4`` failed ``electrical`` at the slow
  corner: ``fanout19401``, an ``sg13g2_buf_1`` that the routed-layout ECO had
  inserted on a wire-load estimate, drove six buffers and two antenna diodes
  at 1.12 ns against the 1.0 ns limit. A second ECO round on the first round's
  extraction resized one cell and added one buffer and three hold buffers,
  and the check then passed (19 of 19 items). Power and timing moved by
  0.001 mW and 0.001 ns.
- In the same first sign-off the ``faults`` check could not copy the project
  18 times, since the own power check's value dumps were in the build folder
  and the disk filled. In ``make signoff`` sign-off runs before the own
  checks, so a clean run does not meet this.
- A sign-off run from a clone placed away from the locked limits marked
  ``lock`` not applicable. The release run's clone has them beside it.

Mutants
-------

Sign-off's mutant check on the 1.4 RTL catches 28 of 30 (all) and 18 of 20
(control). Two survivors are 1.0's kinds. The two new ones change power only:
``'4'(position) < total`` stuck at 1 in ``izar_fetch`` (the 1.3 behaviour of
the prefetch buffer) and ``y_access`` stuck at 1 in ``memory_issue &&
y_access`` (the Y banks read on every memory issue). Neither the locked bench
nor ``make lockstep`` can see them, and no check of clock edges or bank
enables has been written.

Not checked
-----------

- Each measure's saving was not measured alone. M1 and M2 share ``r14_a``, and
  M3, M6 and M7 share ``r14_d``, so their split rests on the cells of each.
- The own script leaves out the bank read-data buffers (0.08 to 0.09 mW), as
  in the breakdown of 1.3.
- Glitch power is left out by both power tools, since the activity comes from
  runs without cell delays.
