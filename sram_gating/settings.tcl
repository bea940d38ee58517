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

# clock roots
# The mean clock arrival at the registers must stay within 5 ps of release
# 1.1's at TT and FF and 10 ps at SS. Release 1.2's tree, with its BUFx24
# roots, came out early at every corner (doc/plan.rst, "Clock root"). Both
# trees are built with the BUFx24 root. clk_cfg's root then becomes a
# BUFx12, and clk_core gets a BUFx4f between its port and its root, which
# took clk_core's mean arrival from 304.1, 212.0 and 160.6 ps (BUFx12 root)
# to 318.3, 223.2 and 169.9 ps at SS, TT and FF on the flow's extraction,
# 2.8 ps or more inside each bound with sign-off's 1.2 ps on top; a BUFx3
# there left 2.0 ps at TT.
set cts_root_swap {clk_cfg BUFx12_ASAP7_75t_R}
set cts_root_delay {clk_core BUFx4f_ASAP7_75t_R}

# Vt recovery
# The stage's own saving at TT was 0.114 mW for 33 ps of setup slack at SS
# with release 1.2's 25 ps margin, and 0.099 mW with 50 ps, so the margin is
# set by timing (doc/plan.rst, "Vt recovery").
set recover_setup_margin 50
