# Procedures shared by the stages from the clock tree on

# Clock insertion delay and its spread over every register and macro clock pin, per corner
proc report_clock_tree {file} {
  sta::redirect_file_begin $file
  foreach scene {slow fast} {
    puts "Corner $scene"
    report_clock_latency -scenes $scene -include_internal_latency -digits 3
  }
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(core_clk|bus_clk)_(buffer|root|trunk)_} [$inst getName] -> clock kind]} {
      dict incr counts "$clock $kind [[$inst getMaster] getName]"
    }
  }
  foreach key [lsort [dict keys $counts]] {
    puts "cells $key [dict get $counts $key]"
  }
  sta::redirect_file_end
}

# Worst and total negative slack of each clock at each corner
proc report_corner_slack {file} {
  set out [open $file w]
  foreach scene {slow fast} {
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      foreach check {max min} {
        set worst 1e9
        set total 0.0
        foreach path [find_timing_paths -path_group $name -path_delay $check -group_path_count 100000 \
            -endpoint_path_count 1 -scenes $scene] {
          set slack [get_property $path slack]
          set worst [expr {min($worst, $slack)}]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
        puts $out [format "%s %s %s wns %.3f tns %.3f" $scene $name [dict get {max setup min hold} $check] \
          [expr {min($worst, 0.0)}] $total]
      }
    }
  }
  close $out
}

# Parasitics of the routed layout at both corners, extracted as sign-off does: the
# platform's rules, cut resistances from the technology LEF (the flow's RC settings change
# them in the database) and the capacitance scaled by RC_SCALE for each corner. The database
# must be written first, since extraction drops the router's patches.
proc extract_corners {stem} {
  set file [open $::env(TECH_LEF)]
  set tech [ord::get_db_tech]
  set layer {}
  set cut 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne {} && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([-\d.eE+]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer {}
      set cut 0
    }
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set raw [stage_path $stem.spef]
  write_spef $raw

  set file [open $raw]
  set text [read $file]
  close $file
  foreach {scene scale} $::env(RC_SCALE) {
    set path [stage_path ${stem}_$scene.spef]
    set out [open $path w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $scene $path
  }
}

# Utilization as sign-off counts it, without filler cells
proc report_routed_utilization {file} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set out [open $file w]
  puts $out [format "cell_area_um2 %.1f" $cells]
  puts $out [format "macro_area_um2 %.1f" $macros]
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cells + $macros) / $core_area}]]
  close $out
}
