# A database whose input FIFO entries hang on the ungated clock and whose event_out flop is
# clocked through a NAND gate, which gated_flops.py must both report
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]

foreach inst [$block getInsts] {
  if {[string match u_input_fifo.entry* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root
  }
}

set flop [$block findInst event_out_reg]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_1] clock_nand]
set gated [odb::dbNet_create $block clock_nand_out]
[$gate findITerm A] connect $root
[$gate findITerm B] connect $root
[$gate findITerm Y] connect $gated
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated

write_db $::env(BAD_DB)
