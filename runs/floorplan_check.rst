Floorplan check on the first placed database
============================================

``make ci-flow`` was run on the first placed database of the full RTL
(``3_3_place_dp.odb``). Both SDC files read without an STA warning and
check_setup found nothing in either mode. check_placement, the macro checks and
check_power_grid were clean, and the early sign-off run gave::

    PASS  exceptions   3 of 3 items passed, 16 s
    PASS  constrained  19 of 19 items passed, 16 s
    PASS  sdc          21 of 21 items passed, 17 s

``scripts/check_floorplan.py`` passed every item on the placed database::

    PASS utilization: 53.1% of 1745703 um2, target 53 +- 3
    PASS gap mouths clear: 16 cells, 0.9% of the mouths' area, at most 10%
    PASS chain 0: bus_clk, 96 flops
    PASS chain balance: core_clk chains 457 to 458 flops
    check_floorplan: all passed

The first run of the check failed on ``scan enable`` (3424 SCE pins off
scan_en), because repair_design had buffered the scan_en net and the check
only looked at the pin's own net. The check now follows buffers back to the
port, and the item passed.

On the damaged copy from ``tests/cases/floorplan_bad`` (X0 turned to MX,
scan_en moved to the north edge, a cell moved beside Y1, chain 3 cut after its
first flop, and settings with a 10 um halo and TopMetal2 for signals) the check
failed as intended::

    FAIL macro u_xmem0: MX at (10.08, 789.12), north row, west column
    FAIL halo setting: 10 um
    FAIL pin sides: 208 signal pins, misplaced ['scan_en (north, Metal2)']
    FAIL chain 3: core_clk, 1 flops, branches or stops after 1 flops, at []
    FAIL signal layers: Metal2 to TopMetal2, limit Metal5
    check_floorplan: 9 failed

==================  ===========  ============
Item                First run    After fix
==================  ===========  ============
scan enable         FAIL         PASS
other items         PASS         PASS
damaged copy        9 failed     9 failed
==================  ===========  ============

The utilization here is taken after repair_design but before setup repair, so
it reads 0.3 points below the placed database's. The whole CI run, bench
included, took 2.5 minutes from a clean checkout.
