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
  if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL"} {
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

write_db $::env(BAD_DB)
