# A placed or routed database with 20 delay cells in front of X0's clock pin, which
# clock_tree.py must report as late, and a spare flop taken off its tie but left unclocked
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set macro [$block findInst u_core.u_xmem0.u_macro]
set clock_pin [$macro findITerm A_CLK]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set location [[$macro getBBox] xMin]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 20} {incr index} {
  set cell [odb::dbInst_create $block $master "late_clock_$index"]
  $cell setLocation [[$macro getBBox] xMin] [[$macro getBBox] yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_net_$index"]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net

# A spare flop whose clock pin has left its tie and hangs open
set spare [$block findInst spare_r2_c3_sdfrbpq0]
$spare setDoNotTouch 0
[[$spare findITerm CLK] getNet] setDoNotTouch 0
[$spare findITerm CLK] disconnect

write_db $::env(BAD_DB)
