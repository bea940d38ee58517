# channel_tracker release 1.3, functional mode (ps and fF): the functional
# constraints, and before the clock tree the clock latency of the SRAM
# clock gates

source constraints/func.sdc

# Each SRAM's clock gate sits at the SRAM's clock pin and is clocked from
# the tree node that fed release 1.2's SRAM clock buffer, two levels above
# the leaves, so its clock pin is ahead of the registers' mean arrival by
# about 50 ps at SS (doc/plan.rst, "Release 1.3"). With ideal clocks that
# lead would not be seen, and synthesis and placement would find enable
# slack that is not there. A latency set on a pin holds even where the clock
# is propagated, so once the tree is built it is taken off again.
# The gates' names are flat in the layout and in sign-off, and keep the
# wrappers' levels in synthesis.
set sram_gate_clocks [get_pins -quiet -hierarchical *u_clock_gate.u_icg/CLK]
if {[llength $sram_gate_clocks] == 0} {
    foreach pin [get_pins -quiet -hierarchical u_icg/CLK] {
        if {[string match */u_clock_gate/u_icg/CLK [get_full_name $pin]]} {
            lappend sram_gate_clocks $pin
        }
    }
}
if {[llength $sram_gate_clocks] != 8} {
    error "sram_gating.sdc: [llength $sram_gate_clocks] SRAM clock gates found, not 8"
}
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -50 $sram_gate_clocks
} else {
    unset_clock_latency $sram_gate_clocks
}
