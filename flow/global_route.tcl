# Izar-DSP global routing, repair on its parasitics and antenna diodes
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_stage 4_cts.odb
set_dont_use $::env(DONT_USE)

# Layers
# Signals stay on Metal2 to Metal5. The reserve on Metal2 and Metal3 keeps the cell pins
# reachable for the detailed router, which otherwise spends most of its time there.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file [report_path grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_clock_slack [report_path grt_slack_before.txt]

# Repair
# Slew, capacitance and fanout first, then setup and hold at both corners. Each round of
# edits is legalized and only the touched nets are routed again.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_path grt_congestion_repair_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_path grt_congestion_repair_setup.rpt]

# The detailed router's pin access loses a buffer that setup repair has resized, and a later
# parasitic update on its net stopped hold repair (DRT-9419). Pin access is therefore taken
# again between the two repairs.
pin_access
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_path grt_congestion_repair_timing.rpt]

# Antennas
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file [report_path grt_antennas.txt]

global_connections
estimate_parasitics -global_routing
save_stage 5_1_grt.odb
write_guides [stage_path 5_1_grt.guide]

report_clock_slack [report_path grt_slack.txt]
report_clock_tree [report_path grt_clock_tree.txt]
report_utilization [report_path grt_utilization.txt]
