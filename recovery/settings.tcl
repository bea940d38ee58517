# Layout settings of release 1.2, read after flow/settings.tcl

# Vt recovery on the routed database
# Spare setup slack above the margin goes to slower flavours.
# The margin is the sign-off setup target plus the gap between this stage's
# extraction and sign-off's seen on release 1.1, and a cell swaps only while
# its own worst path keeps the guard above it.
set recover_setup_margin 25
set recover_vt_guard 15
set recover_vt_chunk 1

# kit
# The clock gates take any size, so that the tree builder drives a gated
# group from its gate instead of a buffer behind it.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# clock tree
# Leaves take the size that their load needs, which cuts the tree's own
# power and its insertion delay against release 1.1's single size.
set cts_buffer_choice {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# floorplan
# The outline and pins are release 1.1's. The smaller netlist gives this
# starting utilization in that core (doc/plan.rst), which the floorplan
# check judges.
set floorplan_utilization 0.517
