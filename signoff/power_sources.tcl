# Static IR feed points for izar_dsp.toml, run as ODB=file openroad -no_splash -exit signoff/power_sources.tcl

# The top level owns TopMetal2 and runs its straps east-west across the block,
# one VDD and one VSS strap in every 150 um. VDD lies a quarter pitch above the
# block's south edge and VSS half a pitch above VDD. The block is fed where a
# strap crosses a TopMetal1 strap of the same net.
set pitch 150.0
set first_strap [dict create VDD [expr {$pitch / 4}] VSS [expr {3 * $pitch / 4}]]

set database build/izar_dsp/6_final.odb
if {[info exists env(ODB)]} {
  set database $env(ODB)
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

foreach net_name {VDD VSS} {
  set points {}
  set net [$block findNet $net_name]

  # Upright TopMetal1 straps of this net
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box getDY] <= [$box getDX]} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }

  # Crossings with the top level's straps
  for {set y [dict get $first_strap $net_name]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap x bottom top
      if {$y >= $bottom && $y <= $top} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }

  puts "sources.$net_name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
