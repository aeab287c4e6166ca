# Power of one window of the workload run, from its value dump
set_thread_count 1

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

source [file join [file dirname [info script]] parasitics.tcl]
load_parasitics $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "macro [$inst getName]"
  }
}
report_activity_annotation -report_unannotated
puts "end of annotation"
report_power -digits 6
puts "done"
