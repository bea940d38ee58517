# Layout settings of release 1.3, read after flow/settings.tcl: release
# 1.2's, and the SRAM clock gates

source [file join [file dirname [file normalize [info script]]] .. recovery settings.tcl]

# SRAM clock gates (doc/plan.rst, "Release 1.3")
# Each SRAM is clocked through the clock gate of its wrapper. The tree stage
# takes the gate off the tree for the build, as it does an SRAM's clock pin,
# sizes it to this cell, places it at the SRAM's clock pin and clocks it
# from the node that fed release 1.2's SRAM clock buffer, and the gate is
# kept from being resized. Into the pin's 25 fF an ICGx5 takes 72 ps at SS
# with an 88 ps edge, and its enable needs 69 ps of setup: 141 ps, the least
# of the kit's gates (ICGx8DC 48 + 116 ps, ICGx1 with a BUFx12 91 + 69 ps).
set cts_sram_gate_cell ICGx5_ASAP7_75t_R
