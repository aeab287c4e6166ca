# Constraints of one mode against the placed database
source [file join [file dirname [info script]] setup.tcl]

read_db [stage_path $::env(CHECK_STAGE)]
source $::env(PLATFORM_DIR)/setRC.tcl
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# A name that matches nothing only warns in OpenSTA, so any STA warning while reading fails here.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} [utl::teeStringEnd]]

set report [report_path check_setup_$mode.txt]
check_setup -verbose > $report
set file [open $report]
set findings [regexp -all -inline {Warning: [^\n]*} [read $file]]
close $file

foreach line [concat $warnings $findings] {
  puts "$mode: $line"
}
if {[llength $warnings] + [llength $findings] > 0} {
  puts "constraints of $mode: [llength $warnings] warnings, [llength $findings] check_setup findings (see $report)"
  exit 1
}
puts "constraints of $mode: clean"
