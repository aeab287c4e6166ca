# Scan chains stitched by placement
# Chain 0 takes every bus_clk flop and chains 1 to 7 share the core_clk flops, so no chain
# mixes clocks and none needs a lock-up latch.
set block [ord::get_db_block]
set band [dbu $::env(SCAN_BAND)]

# Root clock port of a clock pin, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      error "clock net [$net getName] has no driver"
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      if {[llength $inputs] != 1} {
        error "clock net [$net getName] is driven by [$driver getName], not a gate or buffer"
      }
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Flops by domain
set domains [dict create core_clk {} bus_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "flop [$inst getName] is clocked from $root"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within a strip of the die
# Each strip is split at its median x. The chain climbs the west half and comes back down the
# east half, in horizontal bands of SCAN_BAND that it crosses alternately, so that both of its
# ends lie near the scan pins on the south edge.
proc strip_order {flops band} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $side {
      set row [expr {[lindex $flop 2] / $band}]
      set x [lindex $flop 1]
      lappend keyed [list [lindex $flop 0] $row [expr {$row % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    if {$direction < 0} {
      set keyed [lreverse $keyed]
    }
    foreach entry $keyed {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Chains of about equal length
set chains {}
foreach {domain count} [list bus_clk $::env(SCAN_CHAINS_BUS) core_clk $::env(SCAN_CHAINS_CORE)] {
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend chains $domain [strip_order [lrange $flops $first $last] $band]
  }
}

# Chain ends
# A chain must not end on a synchronizer's first stage, nor on a flop that already drives a
# port, so the last suitable flop is moved to the end.
proc suitable_end {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {![string match *first_stage_reg [$inst getName]] &&
    ($net eq "NULL" || [llength [$net getBTerms]] == 0)}]
}

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open [report_path scan_chains.txt] w]
set index 0
foreach {domain flops} $chains {
  set position [llength $flops]
  while {![suitable_end [lindex $flops [incr position -1]]]} {}
  set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The port was tied low until now.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts $report [format "chain %d %s length %d first %s last %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report
