# Spare-cell groups on a regular grid, sourced by the placement stage
# Each group sits centred on a grid point, in three rows of about SPARE_ROW_WIDTH. The cells
# are FIRM, so the detailed placer legalises the logic around them and leaves them where
# they are, and dont_touch keeps every repair and sweep away from them. Inputs go to the
# group's own tie cells, at most SPARE_TIE_FANOUT pins each, and outputs stay open.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set columns [expr {int(round([$core dx] / double($pitch_x * $dbu)))}]
set rows [expr {int(round([$core dy] / double($pitch_y * $dbu)))}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

# Placement rows by their lower edge
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set row_height [[lindex [dict get $row_spans [lindex [dict keys $row_spans] 0]] 0 3] getHeight]
set site_width [[lindex [dict get $row_spans [lindex [dict keys $row_spans] 0]] 0 3] getWidth]

# The span of a placement row that holds x1 to x2 whole, or nothing
proc spare_row_span {row_spans y x1 x2} {
  if {![dict exists $row_spans $y]} {
    return {}
  }
  foreach span [dict get $row_spans $y] {
    lassign $span xmin xmax
    if {$xmin <= $x1 && $x2 <= $xmax} {
      return $span
    }
  }
  return {}
}

# Cells of a group, packed into three rows
set group_cells {}
foreach master_name $::env(SPARE_GROUP) {
  lappend group_cells $master_name
}
set low_pins 0
set high_pins 0
foreach master_name $group_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name not in the libraries"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[lsearch -exact $::env(SPARE_HIGH_PINS) [$mterm getName]] >= 0} {
      incr high_pins
    } else {
      incr low_pins
    }
  }
}
set fanout $::env(SPARE_TIE_FANOUT)
lassign $::env(TIE_LO) tie_lo tie_lo_pin
lassign $::env(TIE_HI) tie_hi tie_hi_pin
set low_ties [expr {($low_pins + $fanout - 1) / $fanout}]
set high_ties [expr {($high_pins + $fanout - 1) / $fanout}]
for {set i 0} {$i < $low_ties} {incr i} {
  lappend group_cells $tie_lo
}
for {set i 0} {$i < $high_ties} {incr i} {
  lappend group_cells $tie_hi
}

set row_width [expr {int($::env(SPARE_ROW_WIDTH) * $dbu)}]
set packing {{} {} {}}
set used {0 0 0}
foreach master_name [lsort -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}
}}} $group_cells] {
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set best 0
  for {set i 1} {$i < 3} {incr i} {
    if {[lindex $used $i] < [lindex $used $best]} {
      set best $i
    }
  }
  lset packing $best [concat [lindex $packing $best] [list $master_name]]
  lset used $best [expr {[lindex $used $best] + $width}]
}
foreach width $used {
  if {$width > $row_width} {
    error "spare group row of [expr {$width / double($dbu)}] um is wider than SPARE_ROW_WIDTH"
  }
}

# Instance names by cell kind, such as inv0, inv1, sdfrbpq0
proc spare_kind {master_name} {
  regsub {^sg13g2_} $master_name {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc spare_tie_net {block name cell pin} {
  set net [odb::dbNet_create $block $name]
  [[$block findInst $cell] findITerm $pin] connect $net
  return $net
}

set groups 0
set cells 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$center_x + ($column - ($columns - 1) / 2.0) * $pitch_x * $dbu}]
    set y [expr {$center_y + ($row - ($rows - 1) / 2.0) * $pitch_y * $dbu}]
    set x1 [expr {int(round($x - $row_width / 2.0))}]

    # The row that holds the grid point and one row each side must hold the group whole
    set spans {}
    foreach row_y [lsort -integer [dict keys $row_spans]] {
      if {$row_y <= $y && $y < $row_y + $row_height} {
        foreach offset {-1 0 1} {
          set span [spare_row_span $row_spans [expr {$row_y + $offset * $row_height}] \
            $x1 [expr {$x1 + $row_width}]]
          if {$span eq {}} {
            set spans {}
            break
          }
          lappend spans [list [expr {$row_y + $offset * $row_height}] {*}$span]
        }
        break
      }
    }
    if {[llength $spans] != 3} {
      continue
    }

    set group "spare_r${row}_c${column}"
    set counts [dict create]
    set low_loads {}
    set high_loads {}
    set group_insts {}
    foreach span $spans cell_row $packing {
      lassign $span row_y xmin xmax orient site
      set width 0
      foreach master_name $cell_row {
        incr width [[[ord::get_db] findMaster $master_name] getWidth]
      }
      set cx [expr {$x - $width / 2.0}]
      set cx [expr {$xmin + int(round(($cx - $xmin) / double($site_width))) * $site_width}]
      foreach master_name $cell_row {
        set master [[ord::get_db] findMaster $master_name]
        set kind [spare_kind $master_name]
        dict incr counts $kind
        set name "${group}_${kind}[expr {[dict get $counts $kind] - 1}]"
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $cx $row_y
        $inst setPlacementStatus FIRM
        lappend group_insts $inst
        incr cx [$master getWidth]
        incr cells
        if {$master_name eq $tie_lo || $master_name eq $tie_hi} {
          continue
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[lsearch -exact $::env(SPARE_HIGH_PINS) [$mterm getName]] >= 0} {
            lappend high_loads [$inst findITerm [$mterm getName]]
          } else {
            lappend low_loads [$inst findITerm [$mterm getName]]
          }
        }
      }
    }

    # Ties, loads shared out evenly
    foreach {kind pin loads count} [list tielo $tie_lo_pin $low_loads $low_ties \
      tiehi $tie_hi_pin $high_loads $high_ties] {
      for {set i 0} {$i < $count} {incr i} {
        set net [spare_tie_net $block "${group}_${kind}${i}_net" "${group}_${kind}${i}" $pin]
        for {set load $i} {$load < [llength $loads]} {incr load $count} {
          [lindex $loads $load] connect $net
        }
        $net setDoNotTouch 1
      }
    }

    # dont_touch only once connected, supplies included, since odb refuses to connect such a
    # cell and global_connect skips it
    global_connections
    foreach inst $group_insts {
      $inst setDoNotTouch 1
    }
    incr groups
  }
}
puts "spare groups: $groups on a $columns x $rows grid, spare cells: $cells"
if {$groups == 0} {
  error "no spare group fits the placement rows"
}
