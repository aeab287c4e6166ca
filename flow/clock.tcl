# Izar-DSP clock trees, then setup and hold repair with the trees in place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_stage 3_place.odb
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# Port buffers
# Every switching port gets a buffer of its own. The clock pins are left out here, since
# their trunk starts with one, and so are scan_en and test_mode, which never switch in a
# timed mode.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Tree building
# Every clock net is buffered bottom-up: the loads of one level are split into groups of at
# most CTS_FANOUT by recursive halving along the longer side, and each group gets a buffer at
# its centre. A clock gate joins its parent net at the level that matches the latency of its
# own subtree, so that gated and free registers of a domain arrive together.
set fanout_limit $::env(CTS_FANOUT)
set stage_delay $::env(CTS_STAGE_DELAY)
set group_cap_limit $::env(CTS_GROUP_CAP)
set gate_cap_limit $::env(CTS_GATE_CAP)
set wire_cap $::env(CTS_WIRE_CAP)
set buffer_count 0

proc master {name} {
  return [$::db findMaster $name]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input capacitance in fF of a pin, from the slow Liberty
proc pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_caps($key)]} {
    set port [lindex [get_lib_pins */$key] 0]
    set ::pin_caps($key) [expr {[get_property $port capacitance] * 1000.0}]
  }
  return $::pin_caps($key)
}

# A load as {iterm x y cap}
proc load_entry {iterm} {
  lassign [centre [$iterm getBBox]] x y
  return [list $iterm $x $y [pin_cap $iterm]]
}

# Star wire from the centre of a group plus pin load, in fF
proc group_load {group} {
  lassign [group_centre $group] cx cy
  set load 0.0
  foreach entry $group {
    lassign $entry iterm x y cap
    set load [expr {$load + $cap + $::wire_cap * [microns [expr {abs($x - $cx) + abs($y - $cy)}]]}]
  }
  return $load
}

proc group_centre {group} {
  set sx 0
  set sy 0
  foreach entry $group {
    incr sx [lindex $entry 1]
    incr sy [lindex $entry 2]
  }
  set count [llength $group]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc halve {entries count} {
  if {$count <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $entries] * double($first) / $count)}]
  return [concat [halve [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [halve [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Fewest groups that keep each within the fanout and load limits
proc clusters {entries} {
  set count [expr {([llength $entries] + $::fanout_limit - 1) / $::fanout_limit}]
  while 1 {
    set groups [halve $entries $count]
    set worst [tcl::mathfunc::max {*}[lmap group $groups {group_load $group}]]
    if {$worst <= $::group_cap_limit || $count >= [llength $entries]} {
      return $groups
    }
    incr count
  }
}

# Smallest buffer for a load in fF
proc buffer_for {load} {
  foreach {cell limit} $::env(CTS_BUFFERS) {
    if {$load <= $limit} {
      return $cell
    }
  }
  return $cell
}

# Keep a location out of macros and their halos, on the side nearest to it
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $::env(MACRO_HALO)]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc legal_point {x y} {
  set core [$::block getCoreArea]
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      set allowed {}
      foreach move $moves {
        lassign $move distance mx my
        if {$mx >= [$core xMin] && $mx <= [$core xMax] && $my >= [$core yMin] && $my <= [$core yMax]} {
          lappend allowed $move
        }
      }
      lassign [lindex [lsort -integer -index 0 $allowed] 0] distance x y
    }
  }
  return [list $x $y]
}

# A buffer at (x, y) that takes the given loads off their net
proc add_buffer {cell prefix loads x y} {
  incr ::buffer_count
  set name "${prefix}_$::buffer_count"
  set inst [odb::dbInst_create $::block [master $cell] $name]
  # The net must not share the buffer's name, or a SPEF reader takes its inner nodes for pins
  set output [odb::dbNet_create $::block ${name}_output]
  $output setSigType CLOCK
  set input_net [[lindex $loads 0] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  lassign [legal_point $x $y] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffer one clock net. Latencies holds the subtree latency in ns of each gate's clock pin
# on the net; registers and macros count as 0. A net driven by a clock gate ends in one
# buffer beside the gate, since the gate cell is weak. Returns the number of levels.
proc build_net {net latencies prefix} {
  set driver_gate 0
  set driver_box {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_box [[$iterm getInst] getBBox]
      set driver_gate [string match *lgcp* [[[$iterm getInst] getMaster] getName]]
    }
  }
  set waiting {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set level 0
    if {[dict exists $latencies $name]} {
      set level [expr {max(0, round([dict get $latencies $name] / $::stage_delay))}]
    }
    lappend waiting [list $level [load_entry $iterm]]
  }
  set top [tcl::mathfunc::max {*}[lmap entry $waiting {lindex $entry 0}]]

  set active {}
  set level 0
  while 1 {
    foreach entry $waiting {
      if {[lindex $entry 0] == $level} {
        lappend active [lindex $entry 1]
      }
    }
    if {![llength $active]} {
      incr level
      continue
    }
    set limit [expr {$driver_gate ? $::gate_cap_limit : $::group_cap_limit}]
    if {$level >= $top && [llength $active] <= $::fanout_limit && [group_load $active] <= $limit} {
      if {!$driver_gate || [llength $active] == 1} {
        break
      }
    }
    set next {}
    if {$level >= $top && $driver_gate && [llength $active] <= $::fanout_limit} {
      lassign [centre $driver_box] x y
      set cell [buffer_for [group_load $active]]
      set inst [add_buffer $cell $prefix [lmap entry $active {lindex $entry 0}] $x $y]
      lappend next [load_entry [$inst findITerm A]]
    } else {
      foreach group [clusters $active] {
        lassign [group_centre $group] x y
        set cell [buffer_for [group_load $group]]
        set inst [add_buffer $cell $prefix [lmap entry $group {lindex $entry 0}] $x $y]
        lappend next [load_entry [$inst findITerm A]]
      }
    }
    set active $next
    incr level
  }
  return $level
}

# Clock gate cells driving a net, and the nets that they drive
proc gates_on {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match *lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Registers and macros below a clock net, through buffers and gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match *lgcp* $cell]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Latency in ns from the input of a gate or buffer to the mean of its sinks. The cell's own
# delay is taken as a constant, because its input slew still comes from an unbuilt net.
proc subtree_latency {inst} {
  set output [output_iterm $inst]
  set sinks [tree_sinks [$output getNet]]
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [arrival $sink]}]
  }
  set own [expr {[string match *lgcp* [[$inst getMaster] getName]] ? $::env(CTS_GATE_DELAY) : $::stage_delay}]
  return [expr {$total / [llength $sinks] - [arrival $output] + $own}]
}

proc input_name {inst} {
  set pin [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return "[$inst getName]/$pin"
}

proc measure_latencies {insts} {
  estimate_parasitics -placement
  set latencies {}
  foreach inst $insts {
    dict set latencies [input_name $inst] [subtree_latency $inst]
  }
  return $latencies
}

proc clock_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

set_propagated_clock [all_clocks]

# SRAM banks
# Each bank needs its own gate for its 32 read registers. Where the RTL gives both banks of a
# memory one enable, the shared gate is copied. A node buffer then drives the macro's clock
# pin (through one buffer of its own) and that gate, so the macro clock is early by one gate
# delay against its registers and never late.
proc bank_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
          lappend registers $inst
        }
      }
    }
  }
  # In instance-name order: the order in which the registers join the gate's net decides
  # which of two registers at one coordinate the tree builder takes first, and so the pin
  # order of the leaf nets that global and detailed routing follow. Sorting the database
  # handles instead ordered them by memory address, which changes with the size of the
  # process environment.
  set named [lsort -unique -index 0 [lmap register $registers {list [$register getName] $register}]]
  return [lmap entry $named {lindex $entry 1}]
}

proc move_to_centre {inst others} {
  set sx 0
  set sy 0
  foreach other $others {
    lassign [centre [$other getBBox]] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $others]
  lassign [legal_point [expr {$sx / $count}] [expr {$sy / $count}]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

set banks {}
set bank_nodes {}
set bank_gates {}
# The gate of one bank's registers, which must clock nothing else
proc bank_gate {registers} {
  set net [[[lindex $registers 0] findITerm CLK] getNet]
  set gate [[output_driver $net] getInst]
  foreach register $registers {
    if {[[$register findITerm CLK] getNet] ne $net} {
      error "read register [$register getName] is not on the gate [$gate getName]"
    }
  }
  return $gate
}

foreach memory {p x y} {
  set macro0 [bank_macro u_${memory}mem0]
  set macro1 [bank_macro u_${memory}mem1]
  set registers0 [bank_registers $macro0]
  set registers1 [bank_registers $macro1]
  set gate [bank_gate $registers0]
  set shared [expr {[[[lindex $registers1 0] findITerm CLK] getNet] eq [[$gate findITerm GCLK] getNet]}]

  if {$shared} {
    bank_gate [concat $registers0 $registers1]
    set copy [odb::dbInst_create $block [$gate getMaster] "u_${memory}mem1_read_gate"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block "u_${memory}mem1_read_clock"]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    foreach register $registers1 {
      set pin [$register findITerm CLK]
      $pin disconnect
      $pin connect $gated
    }
    $copy setPlacementStatus PLACED
  } else {
    set copy [bank_gate $registers1]
  }
  foreach bank_gate [list $gate $copy] registers [list $registers0 $registers1] {
    set loads [llength [[[$bank_gate findITerm GCLK] getNet] getITerms]]
    if {$loads != [llength $registers] + 1} {
      error "the read gate [$bank_gate getName] of u_${memory}mem clocks [expr {$loads - 1}] pins, not its [llength $registers] registers"
    }
  }
  move_to_centre $copy $registers1
  move_to_centre $gate $registers0

  foreach macro [list $macro0 $macro1] bank_gate [list $gate $copy] {
    build_net [[$bank_gate findITerm GCLK] getNet] {} core_clk_buffer
    dict set banks $macro $bank_gate
  }
}

# The macro's own branch gets a chain of pad cells as long as the gate's branch, less
# CTS_MACRO_LEAD, which is how early the macro clock is meant to be. The chain is counted
# in pad stages, since a level of the gate's branch takes longer than one of these.
estimate_parasitics -placement
dict for {macro bank_gate} $banks {
  set stages [expr {max(1, round(([subtree_latency $bank_gate] - $::env(CTS_MACRO_LEAD)) / $::env(CTS_PAD_DELAY)))}]
  set head [$macro findITerm A_CLK]
  lassign [centre [$head getBBox]] x y
  for {set index 0} {$index < $stages} {incr index} {
    set head [[add_buffer $::env(CTS_PAD_CELL) core_clk_buffer [list $head] $x $y] findITerm A]
  }
  lassign [centre [$bank_gate getBBox]] gx gy
  set node [add_buffer sg13g2_buf_8 core_clk_buffer [list $head [$bank_gate findITerm CLK]] \
    [expr {($x + $gx) / 2}] [expr {($y + $gy) / 2}]]
  lappend bank_nodes $node
  lappend bank_gates $bank_gate
}

# Leaf gates
# Gates whose loads are all registers, the FIFO entries and the gates that synthesis added
set memory_gate [$block findInst u_core.u_memory_gate.u_cell]
set pipe_gate [$block findInst u_core.u_pipe_gate.u_cell]
set bus_gate [$block findInst u_bus_gate.u_cell]
set root_gates [list $memory_gate $pipe_gate $bus_gate]
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]] && $inst ni $root_gates && $inst ni $bank_gates} {
    lappend leaf_gates $inst
  }
}
foreach gate $leaf_gates {
  set domain [expr {[string match bus_clk* [clock_net $gate]] ? "bus_clk" : "core_clk"}]
  build_net [[$gate findITerm GCLK] getNet] {} ${domain}_buffer
}
set latencies [measure_latencies [concat $leaf_gates $bank_nodes]]

# Root gates
# The pipeline and memory gates of core_clk and the root gate of bus_clk
foreach gate $root_gates {
  set domain [expr {$gate eq $bus_gate ? "bus_clk" : "core_clk"}]
  build_net [[$gate findITerm GCLK] getNet] $latencies ${domain}_buffer
}
set latencies [dict merge $latencies [measure_latencies $root_gates]]

# Roots and trunks
# Each clock port drives a chain of strong repeaters, the first at the pin and then one
# every CTS_TRUNK_SPACING along the way to the root buffer, which sits at the centre of the
# domain's top level. The trunk carries no other load.
proc build_trunk {port_name} {
  set port [$::block findBTerm $port_name]
  set net [$port getNet]
  build_net $net $::latencies ${port_name}_buffer

  # The root sits at the centre of the registers below it, so that a small branch far away
  # (the bus side's reset synchronizers) does not pull it away from the large one.
  set loads {}
  set sx 0.0
  set sy 0.0
  set total 0
  foreach iterm [$net getITerms] {
    set entry [load_entry $iterm]
    lappend loads $entry
    set cell [[[$iterm getInst] getMaster] getName]
    set weight 1
    if {[string match sg13g2_buf_* $cell] || [string match *lgcp* $cell]} {
      set weight [llength [tree_sinks [[output_iterm [$iterm getInst]] getNet]]]
    }
    set sx [expr {$sx + $weight * [lindex $entry 1]}]
    set sy [expr {$sy + $weight * [lindex $entry 2]}]
    incr total $weight
  }
  set rx [expr {round($sx / $total)}]
  set ry [expr {round($sy / $total)}]
  set root [add_buffer sg13g2_buf_16 ${port_name}_root [lmap entry $loads {lindex $entry 0}] $rx $ry]

  lassign [centre [$port getBBox]] px py
  set core [$::block getCoreArea]
  set py [expr {max($py, [$core yMin])}]
  set length [expr {abs($rx - $px) + abs($ry - $py)}]
  set spacing [dbu $::env(CTS_TRUNK_SPACING)]
  set repeaters [expr {int(ceil(double($length) / $spacing))}]
  set next [$root findITerm A]
  for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
    # Up from the pin first, then across to the root
    set distance [expr {$length * $index / $repeaters}]
    set rise [expr {abs($ry - $py)}]
    if {$distance <= $rise} {
      set x $px
      set y [expr {$py + ($ry > $py ? $distance : -$distance)}]
    } else {
      set x [expr {$px + ($rx > $px ? 1 : -1) * ($distance - $rise)}]
      set y $ry
    }
    set repeater [add_buffer sg13g2_buf_16 ${port_name}_trunk [list $next] $x $y]
    set next [$repeater findITerm A]
  }
  return $next
}
build_trunk core_clk
set bus_trunk [build_trunk bus_clk]

# Balance
# Subtrees whose latest register arrives more than CTS_BALANCE_TOLERANCE ahead of the
# domain's target get pad cells in front of them, the largest early subtree first. The target
# is the CTS_BALANCE_QUANTILE of the domain's register arrivals at the slow corner in the
# first pass, and it stays fixed after that. A macro clock pin counts as a register that
# arrives CTS_MACRO_LEAD later than it does, so it is balanced to stay that much early. A
# last buffer whose registers come later than the target is made one size stronger instead.
proc tree_node {iterm} {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $cell] || [string match *lgcp* $cell]} {
    return $inst
  }
  return {}
}

proc sink_arrival {iterm} {
  set lead [expr {[[[$iterm getInst] getMaster] isBlock] ? $::env(CTS_MACRO_LEAD) : 0.0}]
  return [expr {[arrival $iterm] + $lead}]
}

proc leaf_node {inst} {
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [tree_node $iterm] ne {}} {
      return 0
    }
  }
  return 1
}

# Latest register arrival below each node, and the nodes in order from the top
proc subtree_arrivals {net} {
  upvar latest latest order order
  set worst -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [tree_node $iterm]
    if {$inst ne {}} {
      lappend order $inst
      set below [subtree_arrivals [[output_iterm $inst] getNet]]
      set latest($inst) $below
      set worst [expr {max($worst, $below)}]
    } else {
      set worst [expr {max($worst, [sink_arrival $iterm])}]
    }
  }
  return $worst
}

# Buffers dropped on top of other cells can move far when they are legalized, so every
# measurement is taken on the legal placement.
proc legal_estimate {} {
  detailed_placement
  estimate_parasitics -placement
}

# The last passes measure on a global route, which sees the detours of clock wires around
# the macros that the placement estimate misses.
proc route_estimate {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc balance_domain {port_name refresh passes} {
  set net [[$::block findBTerm $port_name] getNet]
  set target {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    $refresh
    set order {}
    array unset latest
    subtree_arrivals $net
    set arrivals {}
    foreach inst $order {
      foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [tree_node $iterm] eq {} && ![[[$iterm getInst] getMaster] isBlock]} {
          lappend arrivals [arrival $iterm]
        }
      }
    }
    set arrivals [lsort -real $arrivals]
    if {$target eq {}} {
      set target [lindex $arrivals [expr {int($::env(CTS_BALANCE_QUANTILE) * ([llength $arrivals] - 1))}]]
    }
    puts [format "%s pass %d: registers %.3f to %.3f ns, target %.3f ns" $port_name $pass \
      [lindex $arrivals 0] [lindex $arrivals end] $target]

    set done {}
    set padded 0
    foreach inst $order {
      if {[dict exists $done $inst] || $latest($inst) < -1e8} {
        continue
      }
      set early [expr {$target - $latest($inst)}]
      set cell [[$inst getMaster] getName]
      set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
      set stages [expr {int(round($early / $::env(CTS_PAD_DELAY)))}]
      if {-$early > $::env(CTS_BALANCE_TOLERANCE) && [leaf_node $inst] && [dict exists $stronger $cell]} {
        $inst swapMaster [master [dict get $stronger $cell]]
        incr padded
      } elseif {$early > $::env(CTS_BALANCE_TOLERANCE) && $stages > 0} {
        set pin [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        lassign [centre [$inst getBBox]] x y
        for {set index 0} {$index < $stages} {incr index} {
          set pin [[add_buffer $::env(CTS_PAD_CELL) ${port_name}_buffer [list $pin] $x $y] findITerm A]
        }
        incr padded $stages
        foreach below [tree_below $inst] {
          dict set done $below 1
        }
      }
    }
    if {!$padded} {
      break
    }
  }
}

proc tree_below {inst} {
  set found [list $inst]
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [set child [tree_node $iterm]] ne {}} {
      lappend found {*}[tree_below $child]
    }
  }
  return $found
}

balance_domain core_clk legal_estimate $::env(CTS_BALANCE_PASSES)
balance_domain bus_clk legal_estimate $::env(CTS_BALANCE_PASSES)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
balance_domain core_clk route_estimate $::env(CTS_ROUTED_PASSES)
balance_domain bus_clk route_estimate $::env(CTS_ROUTED_PASSES)

# Handshake balance
# The bus side's tree is much shallower than core_clk's, so its trunk gets extra stages at
# the pin until the two clocks reach the flops of the request and acknowledge handshake
# within CTS_HANDSHAKE_MARGIN of each other. The stages are added in one step from the
# measured lag, then checked again.
proc clock_pin_of {pin} {
  return [sta::find_pin "[get_full_name [$pin instance]]/CLK"]
}

proc handshake_latencies {} {
  route_estimate
  set flops [dict create core_clk {} bus_clk {}]
  foreach {from to} {core_clk bus_clk bus_clk core_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1] {
      dict lappend flops $to [clock_pin_of [get_property $path endpoint]]
      dict lappend flops $from [get_property $path startpoint]
    }
  }
  set means {}
  dict for {clock pins} $flops {
    # Distinct pins in name order, so that the sum below adds in the same order in every run
    set named [lsort -unique -index 0 [lmap pin $pins {list [get_full_name $pin] $pin}]]
    set pins [lmap entry $named {lindex $entry 1}]
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    dict set means $clock [expr {$total / [llength $pins]}]
  }
  return $means
}

set margin $::env(CTS_HANDSHAKE_MARGIN)
for {set step 0} {$step < 4} {incr step} {
  set means [handshake_latencies]
  set lag [expr {[dict get $means core_clk] - [dict get $means bus_clk]}]
  puts [format "handshake flops: core_clk %.3f ns, bus_clk %.3f ns" [dict get $means core_clk] [dict get $means bus_clk]]
  set stages [expr {int(round($lag / $::env(CTS_TRUNK_STAGE_DELAY)))}]
  if {$lag <= $margin || $stages < 1} {
    break
  }
  lassign [centre [[$bus_trunk getInst] getBBox]] x y
  for {set index 0} {$index < $stages} {incr index} {
    set stage [add_buffer sg13g2_buf_8 bus_clk_trunk [list $bus_trunk] $x [expr {$y + [dbu 10]}]]
    set bus_trunk [$stage findITerm A]
  }
}

# Legal placement of the new cells
# The tree's cells are then held in place, because the repairs below and in the later
# stages legalize again, and a clock buffer pushed out of a crowded pin gap undoes the
# balance of its branch.
detailed_placement
check_placement -verbose
global_connections
foreach inst [$block getInsts] {
  if {[regexp {^(core_clk|bus_clk)_(buffer|root|trunk)_} [$inst getName]] ||
      [string match *lgcp* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Timing with the trees
# The port budgets count from the mean register clock, which the SDC finds once it knows
# that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree [report_path cts_tree.txt]
save_stage 4_1_cts_tree.odb

# The copied bank gates lengthen their enable nets, so slew and load come first. Hold is
# left to global routing, whose parasitics are the ones that the trees were balanced on.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
global_connections
estimate_parasitics -placement
save_stage 4_cts.odb

report_clock_tree [report_path cts_tree_repaired.txt]
report_clock_slack [report_path cts_slack.txt]
report_utilization [report_path cts_utilization.txt]
