# Picture of the block for the records, with chosen cells highlighted
source [file join [file dirname [info script]] setup.tcl]

read_db [stage_path $::env(IMAGE_STAGE)]
set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Highlighted cells, and their signal nets when IMAGE_HIGHLIGHT_NETS is set
set patterns [expr {[info exists ::env(IMAGE_HIGHLIGHT)] ? $::env(IMAGE_HIGHLIGHT) : {}}]
foreach pattern $patterns {
  select -type Inst -name $pattern -highlight 0
  if {![info exists ::env(IMAGE_HIGHLIGHT_NETS)]} {
    continue
  }
  foreach inst [get_cells $pattern] {
    foreach pin [get_pins -of_objects $inst] {
      set net [get_nets -of_objects $pin]
      if {$net ne "" && ![string match *clk* [get_name $net]]} {
        select -type Net -name [get_name $net] -highlight 1
      }
    }
  }
}
gui::clear_selections
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width $::env(IMAGE_WIDTH) \
  $::env(IMAGE_FILE)
