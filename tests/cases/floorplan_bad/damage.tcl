# A placed database with one fault of each kind that check_floorplan.py must find
source flow/setup.tcl

read_db [stage_path $::env(CHECK_STAGE)]
set block [ord::get_db_block]

# X0 turned with its pins to the north edge
set macro [bank_macro u_xmem0]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus LOCKED

# scan_en on the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $width}] [$die yMax]

# A cell right beside Y1
set macro_box [[bank_macro u_ymem1] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL" && ![string match spare_* [$inst getName]]} {
    $inst setLocation [expr {[$macro_box xMin] - [dbu 5]}] [$macro_box yMax]
    break
  }
}

# Chain 3 cut after its first flop
set first [lindex [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] 0]
set output [[$first getInst] findITerm Q]
foreach iterm [[$output getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}

# Spare groups, seven of them damaged
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_r\d+_c\d+)_inv0$} [$inst getName] match group]} {
    lappend groups $group
  }
}
set groups [lsort $groups]
if {[llength $groups] < 7} {
  error "[llength $groups] spare groups, seven are needed"
}
lassign $groups removed driven untied moved loose gone crowded

# One spare removed
set inst [$block findInst ${removed}_xor20]
$inst setDoNotTouch 0
foreach pin [$inst getITerms] {
  if {[$pin getNet] ne "NULL"} {
    [$pin getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst

# An output on a net with a load
set inst [$block findInst ${driven}_inv0]
set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] spare_damage_load]
set net [odb::dbNet_create $block spare_damage_net]
$inst setDoNotTouch 0
[$inst findITerm Y] connect $net
[$load findITerm A] connect $net
$inst setDoNotTouch 1
$load setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
$load setPlacementStatus PLACED

# An input off its tie
set inst [$block findInst ${untied}_nand20]
set pin [$inst findITerm A]
$inst setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1

# A group 300 um north of its grid point
foreach inst [$block getInsts] {
  if {[string match ${moved}_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [dbu 300]}]
    $inst setPlacementStatus FIRM
  }
}

# One tie with the loads of two
set low [$block findNet ${crowded}_tielo0_net]
set emptied [$block findNet ${crowded}_tielo1_net]
$low setDoNotTouch 0
$emptied setDoNotTouch 0
foreach pin [$emptied getITerms] {
  if {[$pin isInputSignal]} {
    [$pin getInst] setDoNotTouch 0
    $pin disconnect
    $pin connect $low
    [$pin getInst] setDoNotTouch 1
  }
}
$low setDoNotTouch 1

# One spare free to move, and one group gone
[$block findInst ${loose}_inv1] setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {[string match ${gone}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
}

write_db $::env(BAD_DB)
