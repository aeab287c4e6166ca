# Legality of the placed database: cells, macros and supplies
source [file join [file dirname [info script]] setup.tcl]

read_db [stage_path $::env(CHECK_STAGE)]
set block [ord::get_db_block]
set errors {}

# Standard cells
if {[catch {check_placement -verbose} message]} {
  lappend errors "check_placement: $message"
}

# Macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend errors "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend errors "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend errors "macro $name is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend errors "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 6} {
  lappend errors "[llength $macros] macros instead of 6"
}

# Supply pins and grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend errors "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend errors "check_power_grid $net: $message"
  }
}

foreach error $errors {
  puts "layout: $error"
}
if {[llength $errors] > 0} {
  puts "layout of $::env(CHECK_STAGE): [llength $errors] errors"
  exit 1
}
puts "layout of $::env(CHECK_STAGE): clean"
