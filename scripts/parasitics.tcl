# Parasitics of a check session: a given SPEF, else extraction of a routed database, else an
# estimate from placement
proc load_parasitics {spef} {
  if {$spef ne ""} {
    read_spef $spef
    puts "parasitics from $spef"
    return
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      puts "parasitics extracted"
      return
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated"
}
