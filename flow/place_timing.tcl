# Izar-DSP setup repair after placement, at the slow corner
source [file join [file dirname [info script]] setup.tcl]

load_stage 3_3_place_dp.odb
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# Setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
global_connections
estimate_parasitics -placement
save_stage 3_place.odb

# Reports
report_clock_slack [report_path place_slack.txt]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > [report_path place_checks.txt]
report_utilization [report_path place_utilization.txt]

# Congestion estimate
# The layer adjustments are set only here, because the placer would read them as well and
# inflate the cells.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -verbose -allow_congestion
set log [utl::teeStringEnd]
set file [open [report_path place_congestion.txt] w]
puts $file $log
close $file
