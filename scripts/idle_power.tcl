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

# Power of every instance and the clock rate at every register, by database name
set scene [sta::cmd_scene]
set out [open $::env(POWER_DETAIL) w]
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $out "instance [[sta::sta_to_db_inst $inst] getName] $internal $switching $leakage"
}
foreach pin [all_registers -clock_pins] {
  lassign [get_property $pin activity] rate duty origin
  puts $out "clock [[sta::sta_to_db_inst [$pin instance]] getName] $rate $origin"
}
foreach clock [all_clocks] {
  puts $out "port [get_name $clock] [expr {2.0e9 / [get_property $clock period]}]"
}
close $out

# Activity of every cell pin, for the power breakdown
if {[info exists ::env(POWER_PINS)] && $::env(POWER_PINS) ne ""} {
  set out [open $::env(POWER_PINS) w]
  foreach inst [get_cells *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    foreach pin [get_pins -of_objects $inst] {
      lassign [get_property $pin activity] rate duty origin
      puts $out "pin $name [get_property $pin lib_pin_name] $rate $duty $origin"
    }
  }
  close $out
}
puts "done"
