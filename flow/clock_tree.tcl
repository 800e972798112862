# CLOCK TREE PLAN
# det_clk enters at the south centre. It drives the ungated registers and about a hundred clock gates
# directly, and the gates drive branches of a few to some 1,600 flops each across the die. fab_clk reaches
# two gated branches of 289 flops, one at each end of the SRAM row, and pclk the APB logic in the south-west
# corner.
# - Every tree is built from BUFx12 buffers, with its wires estimated on M5 (the platform assumes 51 ohm/um).
# - Each gated net gets a subtree of its own, balanced in levels against the ungated sinks.
# - The SRAM clock pins are taken off det_clk here, because the builder would put them on the clock gates'
#   macro tree, clocked well ahead of the flops that they talk to. Once the tree is built, each SRAM gets
#   a BUFx12 of its own in its channel, fed from the nearest net of the register tree.
# - Once the tree is built, register stubs with a slow edge get leaf buffers, and the branches of port
#   registers are shifted towards the mean arrival that the port budgets count from.
# - Setup and hold repair follow in flow/clock_tree_repair.tcl, after the SDC is read again with the tree's
#   latencies.
set_wire_rc -clock -layer M5

# SRAM CLOCKS OFF THE TREE
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_register_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend ::sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
if {![llength $::sram_clocks]} { error "clock_tree: no macro clock pin found" }
puts "clock_tree: [llength $::sram_clocks] macro clock pins off the tree"
