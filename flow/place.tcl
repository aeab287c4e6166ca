# Izar-DSP placement: electrical repair and legal placement
source [file join [file dirname [info script]] setup.tcl]

load_stage 3_1_place_gp.odb
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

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
