# A database whose s_axi_rvalid flop has lost its reset to a tie cell, which reset_x.py must find
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set flop [$block findInst s_axi_rvalid_reg]
if {$flop eq "NULL"} {
  error "no s_axi_rvalid_reg in $::env(CHECK_DB)"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] reset_tie]
set high [odb::dbNet_create $block reset_high]
[$tie findITerm L_HI] connect $high
$tie setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
$tie setPlacementStatus PLACED
[$flop findITerm RESET_B] disconnect
[$flop findITerm RESET_B] connect $high

write_db $::env(BAD_DB)
