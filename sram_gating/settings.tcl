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

# clock root
# With release 1.2's BUFx24 at the root, release 1.3's tree came out about
# 10 ps faster than release 1.2's at every corner (clk_core 299.6, 211.2 and
# 161.4 ps at SS, TT and FF by sign-off), below the bounds of 5 ps (TT, FF)
# and 10 ps (SS) round release 1.1's mean arrival. A BUFx12 given to the
# tree builder as the root gained only 8.9, 4.3 and 1.7 ps, since the
# builder balanced against it. So the tree is built with the BUFx24, and its
# root buffers then become BUFx12s, which drive the first level's 46 fF
# about 12, 7 and 4 ps slower at SS, TT and FF, with a slower edge that adds
# about 5, 3 and 1 ps at the next level (doc/plan.rst, "Clock root").
set cts_root_swap BUFx12_ASAP7_75t_R

# Vt recovery
# The stage's own saving at TT was 0.114 mW for 33 ps of setup slack at SS
# with release 1.2's 25 ps margin, and 0.099 mW with 50 ps, so the margin is
# set by timing (doc/plan.rst, "Vt recovery").
set recover_setup_margin 50
