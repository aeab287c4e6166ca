# Izar-DSP final database, netlist, parasitics and reports
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_stage $::env(FINAL_INPUT).odb
global_connections
save_stage 6_final.odb
write_def [stage_path 6_final.def]

# Netlist without the filler cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [stage_path 6_final.v]
foreach mode {func shift} {
  file copy -force flow/izar_dsp_$mode.sdc [stage_path 6_final_$mode.sdc]
}

# Parasitics and timing at both corners
extract_corners 6_final
report_corner_slack [report_path final_slack.txt]
report_clock_tree [report_path final_clock_tree.txt]
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > [report_path final_checks_setup_$scene.txt]
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > [report_path final_checks_hold_$scene.txt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path final_electrical.txt]
check_antennas -report_file [report_path final_antennas.txt]
report_routed_utilization [report_path final_utilization.txt]
