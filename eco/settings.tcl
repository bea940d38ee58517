# Settings of the release 1.1 ECO on release 1.0's final database

# Registers whose next state changed. The rest of the patch is new registers,
# which the cone script finds by name.
set noise_changed_registers {
    u_config.port_read_data*
    u_predictor.stage1_p22*
}
set noise_prefix eco_noise

# Chains of each clock. A new flop goes into the shortest chain of its clock,
# next to that chain's nearest flop, so the chains stay within one flop.
set noise_scan_enable_leaves scan_enable_tree_0_*_net
set noise_scan_enable_fanout 16

# New flops join the nearest leaves of their clock's tree, at most this many
# on one leaf, so that no leaf's delay moves much for the flops it had.
set noise_clock_leaf_added 3

# Placement and repair
# The new cells start at the mean place of the cells they connect to, which
# the averaging in eco/noise.tcl spreads along their nets. Legalization then
# moves only new and resized cells.
set noise_spread_rounds 40

# The first ECO run repaired the new P22 cone to +48.7 ps on placement
# parasitics and read +14.9 ps once routed, so the setup margin covers that
# 34 ps. The hold margin is release 1.0's routed-database target.
set noise_setup_margin 40
set noise_hold_margin 12
