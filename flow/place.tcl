# Izar-DSP placement: electrical repair and legal placement
source [file join [file dirname [info script]] setup.tcl]

load_stage 3_1_place_gp.odb
set_dont_use $::env(DONT_USE)

source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement

# Bank outputs
# A bank's data output is weak and may drive only a short stub, so every used A_DOUT pin
# gets a buffer of its own beside it, which no later repair may remove.
set bank_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name "[$inst getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_buffer"
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(BANK_OUTPUT_BUFFER) \
      -location [list $x $y] -buffer_name $name
    set_dont_touch [get_cells $name]
    incr bank_buffers
  }
}
puts "bank output buffers: $bank_buffers"

# Slew, capacitance and fanout
repair_design
global_connections
save_stage 3_2_place_resized.odb

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage 3_3_place_dp.odb
