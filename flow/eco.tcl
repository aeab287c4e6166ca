# Izar-DSP ECO on the routed layout: the last setup, hold, slew and load misses
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_stage $::env(ECO_INPUT).odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Parasitics
# They are read from files rather than extracted here, since extraction drops the router's
# patches from the database that this stage writes.
foreach scene {slow fast} {
  read_spef -corner $scene [file join $::env(ECO_PARASITICS) $::env(ECO_INPUT)_$scene.spef]
}
report_corner_slack [report_path eco_slack_before.txt]

set setup [worst_slack -max]
set hold [worst_slack -min]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns, %d slew, load or fanout misses" \
  $setup $hold $electrical]
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "nothing to repair"
  save_stage $::env(ECO_OUTPUT).odb
  exit
}

# Repair
# Cells are recorded first, so that every net of a new, resized or moved cell can lose its
# wires and be routed again.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $states
}

remove_fillers
set before [cell_states]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$setup < 0 && $setup > -$::env(ECO_SETUP_LIMIT)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

set block [ord::get_db_block]
set touched {}
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rerouting [dict size $touched] nets"
global_route -end_incremental -congestion_report_file [report_path eco_congestion.rpt]

set route_options [list -verbose 1]
detailed_route {*}$route_options -output_drc [report_path eco_drc.rpt]
for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_options -output_drc [report_path eco_drc.rpt]
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connections
save_stage $::env(ECO_OUTPUT).odb
