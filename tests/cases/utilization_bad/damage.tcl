# A placed database with 2,500 extra buf_16 cells, about 110,000 um2, which lifts the
# utilization well past its tolerance
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 2500} {incr index} {
  odb::dbInst_create $block $master extra_buffer_$index
}
write_db $::env(BAD_DB)
