# A database in which the middle flop of chain 5 has its scan enable tied low, so that the
# chain loses its bits there, and a spare flop is clocked by core_clk outside every chain,
# which scan_shift.py must both find
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Walk chain 5 from its input, through repair buffers and delay cells
proc next_flop {net} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[5\]"] getNet]
set chain {}
while {[set flop [next_flop $net]] ne ""} {
  lappend chain $flop
  set net [[$flop findITerm Q] getNet]
}
set victim [lindex $chain [expr {[llength $chain] / 2}]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_tie]
set low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L_LO] connect $low
$tie setLocation [[$victim getBBox] xMin] [[$victim getBBox] yMin]
$tie setPlacementStatus PLACED
[$victim findITerm SCE] disconnect
[$victim findITerm SCE] connect $low
puts "chain 5: [llength $chain] flops, scan enable of [$victim getName] tied low"

# A spare flop on core_clk, as an ECO would connect it
set spare [$block findInst spare_r1_c0_sdfrbpq0]
if {$spare eq "NULL"} {
  error "no spare flop spare_r1_c0_sdfrbpq0 in $::env(CHECK_DB)"
}
set clock_pin [$spare findITerm CLK]
$spare setDoNotTouch 0
if {[$clock_pin getNet] ne "NULL"} {
  [$clock_pin getNet] setDoNotTouch 0
  $clock_pin disconnect
}
$clock_pin connect [[$block findBTerm core_clk] getNet]
puts "[$spare getName] clocked by core_clk"

write_db $::env(BAD_DB)
