# Izar-DSP floorplan: outline, macros, keep-outs, pins and scan flops
source [file join [file dirname [info script]] setup.tcl]

read_verilog [stage_path 1_synth.v]
link_design $::env(DESIGN)
set block [ord::get_db_block]

# Ties, one per load, then without the ABC buffers
foreach {cell port} [concat $::env(TIE_LO) $::env(TIE_HI)] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}
remove_buffers

# Scan flops
# scan_replace crashes on this kit once the power grid exists, so the flops are swapped here.
scan_replace

# Core size
# The outline was derived at RTL freeze (commit 6341786) and is fixed from then on:
# core area = (cell area with scan flops x PLACE_AREA_ALLOWANCE + macro area) / utilization,
# at the aspect ratio CORE_ASPECT_RATIO, rounded up to whole sites and rows, which gave
# (502,387 um2 x 1.10 + 478,319 um2) / 0.53 = 1.947 mm2, or 1590.24 x 1224.72 um. Placement
# then measured 53.01%. The clock tree and hold cells come later and are not counted.
lassign [instance_area] cell_area macro_area
set allowance $::env(PLACE_AREA_ALLOWANCE)
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(SITE)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set file [open [report_path floorplan_area.txt] w]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "allowance %.2f" $allowance]
puts $file [format "core_width_um %.2f" $core_width]
puts $file [format "core_height_um %.2f" $core_height]
close $file
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# Two rows of three banks, program in the centre column. The north row keeps R0, so its
# pins on the lower edge face the logic; the south row is mirrored (MX) to face it too.
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set macro_master [[bank_macro u_pmem0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set centre_x [expr {round(($core_lx + $core_ux - $macro_width) / 2 / $site_width) * $site_width}]
set columns [list $core_lx $centre_x [expr {$core_ux - $macro_width}]]
foreach {banks y orientation} [list \
    {u_xmem0 u_pmem0 u_ymem0} [expr {$core_uy - $macro_height}] R0 \
    {u_xmem1 u_pmem1 u_ymem1} $core_ly MX] {
  foreach bank $banks x $columns {
    place_macro -macro_name [[bank_macro $bank] getName] -location [list $x $y] \
      -orientation $orientation -exact
  }
}

# Halos and gap mouths
# Rows are cut back from every macro by the halo. The gaps between the banks of a row get a
# soft blockage at their mouth, from the halo line in front of the pins to GAP_MOUTH_DEPTH
# into the gap, so that the pin channels stay free for routing.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
set depth $::env(GAP_MOUTH_DEPTH)
set north_pin_edge [expr {$core_uy - $macro_height}]
set south_pin_edge [expr {$core_ly + $macro_height}]
foreach {left right} {u_xmem0 u_pmem0 u_pmem0 u_ymem0} {
  set x1 [microns [[[bank_macro $left] getBBox] xMax]]
  set x2 [microns [[[bank_macro $right] getBBox] xMin]]
  create_blockage -soft -region [list $x1 [expr {$north_pin_edge - $halo}] $x2 [expr {$north_pin_edge + $depth}]]
}
foreach {left right} {u_xmem1 u_pmem1 u_pmem1 u_ymem1} {
  set x1 [microns [[[bank_macro $left] getBBox] xMax]]
  set x2 [microns [[[bank_macro $right] getBBox] xMin]]
  create_blockage -soft -region [list $x1 [expr {$south_pin_edge - $depth}] $x2 [expr {$south_pin_edge + $halo}]]
}

# Pins
# Each group is spread evenly over its stretch of edge, in bus order, on the routing grid.
# The south groups use the whole width of their gap, halos included.
proc place_pin_row {names layer edge start end} {
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$start + ($index + 0.5) * $step}]
    if {$edge eq "west"} {
      set y [expr {round($position / 0.42) * 0.42}]
      place_pin -pin_name $name -layer $layer -location [list 0.5 $y] -pin_size {1.0 0.3} -force_to_die_boundary
    } else {
      set x [expr {round($position / 0.48) * 0.48}]
      place_pin -pin_name $name -layer $layer -location [list $x 0.5] -pin_size {0.3 1.0} -force_to_die_boundary
    }
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set west_pins [port_names {sample_in_data* sample_in_valid sample_in_ready
  sample_out_ready sample_out_valid sample_out_data*}]
set west_span [expr {[llength $west_pins] * $::env(WEST_PIN_PITCH)}]
set west_start [expr {($core_ly + $core_uy - $west_span) / 2}]
place_pin_row $west_pins $::env(PIN_LAYER_HORIZONTAL) west $west_start [expr {$west_start + $west_span}]

set control_pins [port_names {scan_in* scan_out* scan_en test_mode irq* event_out
  core_rst_n bus_rst_n core_clk bus_clk}]
set x1 [microns [[[bank_macro u_xmem1] getBBox] xMax]]
set x2 [microns [[[bank_macro u_pmem1] getBBox] xMin]]
place_pin_row $control_pins $::env(PIN_LAYER_VERTICAL) south $x1 $x2

set bus_pins [port_names {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set x1 [microns [[[bank_macro u_pmem1] getBBox] xMax]]
set x2 [microns [[[bank_macro u_ymem1] getBBox] xMin]]
place_pin_row $bus_pins $::env(PIN_LAYER_VERTICAL) south $x1 $x2

set placed [expr {[llength $west_pins] + [llength $control_pins] + [llength $bus_pins]}]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] pins"
}

global_connections
save_stage 2_1_floorplan.odb
