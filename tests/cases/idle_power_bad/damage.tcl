# A database with 1,000 flops that toggle on the ungated core_clk in every cycle, which
# idle_power.py must find in the idle window
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] toggle_tie]
set high [odb::dbNet_create $block toggle_high]
[$tie findITerm L_HI] connect $high
$tie setLocation $x $y
$tie setPlacementStatus PLACED

for {set index 0} {$index < 1000} {incr index} {
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] toggle_flop_$index]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] toggle_inverter_$index]
  set state [odb::dbNet_create $block toggle_state_$index]
  set next [odb::dbNet_create $block toggle_next_$index]
  [$flop findITerm CLK] connect $root
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm Q] connect $state
  [$flop findITerm D] connect $next
  [$inverter findITerm A] connect $state
  [$inverter findITerm Y] connect $next
  foreach cell [list $flop $inverter] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

write_db $::env(BAD_DB)
