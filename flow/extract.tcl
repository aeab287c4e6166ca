# Parasitics of a routed stage at both corners, for the ECO that follows it
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_stage $::env(EXTRACT_STAGE).odb
extract_corners $::env(EXTRACT_STAGE)
report_corner_slack [report_path $::env(EXTRACT_STAGE)_slack.txt]
