# Izar-DSP hand-off views: LEF abstract and the Liberty model of one corner
# With both corners loaded, the fast model would get the slow clock-to-output, so each
# session reads one corner's libraries and parasitics only.
set scene $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
define_corners $scene
foreach lib $::env([string toupper $scene]_LIBS) {
  read_liberty -corner $scene $lib
}
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] backend.tcl]

# The SDC is the functional one without its driving cells, which write_timing_model would
# otherwise count into every arc.
read_db [stage_path 6_final.odb]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef -corner $scene [stage_path 6_final_$scene.spef]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $scene -library_name $::env(DESIGN)_$scene -cell_name $::env(DESIGN) \
  [stage_path $::env(DESIGN)_$scene.lib]

if {$scene eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [stage_path $::env(DESIGN).lef]
}
