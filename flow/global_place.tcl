# Izar-DSP global placement and scan stitching
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan.odb
set_dont_use $::env(DONT_USE)

global_placement -density $::env(PLACE_DENSITY)

source [file join [file dirname [info script]] scan_chains.tcl]
global_connections
save_stage 3_1_place_gp.odb
