# Constraints of one mode against the placed database
source [file join [file dirname [info script]] setup.tcl]

read_db [stage_path $::env(CHECK_STAGE)]
source $::env(PLATFORM_DIR)/setRC.tcl
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# A name that matches nothing only warns in OpenSTA, so any STA warning while reading fails here.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} [utl::teeStringEnd]]

# A spare flop's clock pin is tied off, so check_setup lists it as unclocked. Those pins
# are counted apart, and any other unclocked pin is a finding.
proc spare_clock_pin {name} {
  if {![regexp {^(spare_r[0-9]+_c[0-9]+_[a-z0-9]+)/CLK$} $name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set report [report_path check_setup_${mode}_[file rootname $::env(CHECK_STAGE)].txt]
check_setup -verbose > $report
set file [open $report]
set findings {}
set spare_pins 0
set finding ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> finding]} {
    if {![string match "*unclocked register/latch pins*" $finding]} {
      lappend findings "Warning: $finding"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> item] && [string match "*unclocked register/latch pins*" $finding]} {
    if {[spare_clock_pin $item]} {
      incr spare_pins
    } else {
      lappend findings "Warning: unclocked register pin $item"
    }
  }
}
close $file
puts "$mode: spare flops with the clock input tied off: $spare_pins"

foreach line [concat $warnings $findings] {
  puts "$mode: $line"
}
if {[llength $warnings] + [llength $findings] > 0} {
  puts "constraints of $mode: [llength $warnings] warnings, [llength $findings] check_setup findings (see $report)"
  exit 1
}
puts "constraints of $mode: clean"
