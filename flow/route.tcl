# Izar-DSP detailed routing, antenna repair and filler cells
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_stage 5_1_grt.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

set route_options [list -verbose 1]
detailed_route {*}$route_options -output_drc [report_path route_drc.rpt] \
  -output_maze [stage_path maze.log] -drc_report_iter_step 5

# Antennas left by the detailed wires
# Every round of diodes needs another detailed route, so the rounds are few.
for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas -report_file [report_path route_antennas_$round.txt]]} {
    break
  }
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_options -output_drc [report_path route_drc.rpt]
}
check_antennas -report_file [report_path route_antennas.txt]

# Filler
# Plain filler only, since the decap cells break Metal1 spacing (M1.b) next to some cells.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connections
save_stage 5_route.odb
