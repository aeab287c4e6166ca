# A database in which the middle flop of chain 5 has its scan enable tied low, so that the
# chain loses its bits there, which scan_shift.py must find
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

write_db $::env(BAD_DB)
