# Picture of the placed block for the records
source [file join [file dirname [info script]] setup.tcl]

read_db [stage_path $::env(IMAGE_STAGE)]
set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width $::env(IMAGE_WIDTH) \
  $::env(IMAGE_FILE)
