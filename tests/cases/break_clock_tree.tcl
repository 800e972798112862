read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# sram: the first SRAM loses its clock pin's net
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm clk] disconnect
    puts "break_clock_tree: [$inst getName]/clk disconnected"
    break
}

# gate: the ACS step gate loses its clock input
set gate [$block findInst u_acs.u_gate_step.u_icg]
if {$gate eq "NULL"} { error "break_clock_tree: no u_acs.u_gate_step.u_icg" }
[$gate findITerm CLK] disconnect
puts "break_clock_tree: [$gate getName]/CLK disconnected"

write_db $::env(BROKEN_ODB)
