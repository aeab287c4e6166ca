# A placed database with an unclocked working flop and a spare flop clocked from logic,
# which the constraint check must both report
source flow/setup.tcl

read_db [stage_path $::env(CHECK_STAGE)]
set block [ord::get_db_block]

# A working flop's clock pin left open
set register [$block findInst {u_core.u_host_port.overrun_reg}]
[$register findITerm CLK] disconnect

# A spare flop clocked by a logic net in place of its tie
set spare [$block findInst spare_r2_c3_sdfrbpq0]
$spare setDoNotTouch 0
[[$spare findITerm CLK] getNet] setDoNotTouch 0
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect [[[$block findInst {u_core.u_host_port.error_seen_reg}] findITerm Q] getNet]

write_db $::env(BAD_DB)
