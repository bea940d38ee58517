# Layout settings of channel_tracker, by stage

# design
set design_name channel_tracker
set design_reset_ports {rst_core_n rst_cfg_n}
set design_supply {VDD VSS}

# kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vt_flavors {R L SL}
set kit_corners {slow SS fast FF}
set kit_lib_families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set kit_site asap7sc7p5t
set kit_macros {fakeram_256x64 fakeram_256x128}
set kit_tap_master TAPCELL_ASAP7_75t_R
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set kit_slvt_pattern *_ASAP7_75t_SL
set kit_row_height 0.27
# Macros step by 8 sites, which is 9 M5 tracks, so that their edges keep both grids.
set kit_macro_grid 0.432
set kit_rc_top_layers {M8 0.0084 M9 0.0089}
set kit_clock_wire_layer M5

# floorplan
set floorplan_utilization 0.52
set floorplan_aspect_ratio 1.5
# 8 rows and 45 M4 tracks, so that SRAMs flush with the core edge have their pins on track
set floorplan_core_margin 2.16
# Core outline {width height} in um, frozen at RTL freeze from the 52% floorplan of the last netlist
set floorplan_core_size {241.056 160.920}
set floorplan_reorder_master fakeram_256x64
set floorplan_state_master fakeram_256x128
set floorplan_channel_min 10.0
set floorplan_macro_halo 1.08
set floorplan_pass_in_ports {pass_in_valid pass_in_data*}
set floorplan_pass_out_ports {pass_out_valid pass_out_data*}
set floorplan_pass_layer M6
set floorplan_pass_band_margin 1.0
# M6 spacing to wires over 0.033 um wide, such as the grid's straps
set floorplan_pass_strap_clearance 0.072
set floorplan_pin_layers_horizontal {M4 M6}
set floorplan_pin_layers_vertical {M5 M7}
set floorplan_pin_gap 2.0
# Ports by edge. The left and right groups go above the pass-through band,
# the top groups into the given share of the edge, counted from the west.
set floorplan_pin_groups {
    {pilot_*}             left  {}
    {est_*}               right {}
    {cfg_*}               top   {0.0 0.5}
    {clk_* rst_* scan_*}  top   {0.35 0.65}
}

# power grid
set grid_rail_width 0.018
# The drop gathers under the densest logic, between the rails and M7, so
# M5 and M7 are denser than the mesh needs. Fed at the M9 pins, the placed
# block at SS with 20% activity (0.33 W) dropped 4.2% with M5 at 2.16 um and
# M7 at 10.8 um, and 2.8% with the pitches below. The routed block took
# 0.36 W and dropped 3.4% in the same test.
set grid_core_m5 {width 0.12 spacing 0.072 pitch 1.62 offset 0.5}
set grid_core_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set grid_core_m7 {width 0.288 spacing 0.288 pitch 5.4 offset 2.7}
set grid_mesh_m8 {width 1.6 spacing 1.6 pitch 10.8 offset 3.2}
set grid_mesh_m9 {width 1.6 spacing 1.6 pitch 10.8 offset 3.2}
# The stock via arrays break V6 spacing and the M8 to M9 cut rule.
set grid_cut_pitch_m6_m7 0.078
set grid_cut_pitch_m8_m9 0.114
set grid_pass_free_tracks 300

# taps
# Every cell needs a tap within 30 um, which a checkerboard every 25 um gives.
set tap_distance 25
set tap_reach 30

# placement
set place_density 0.58
set place_pad_global 1
set place_pad_detail 0
set place_dont_use_extra {*_ASAP7_75t_SL}
set place_max_slvt_share 0.32

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {
    clk_core {0 1 2 3 4 5 6}
    clk_cfg  {7}
}
set scan_twins {
    DFFHQN SDFH {}
    DFFHQ  SDFH inverted
    DFFLQN SDFL {}
    DFFLQ  SDFL inverted
}
set scan_inverter_master INVx2_ASAP7_75t_R
set scan_band_height 2.16
set scan_enable_buffer BUFx8_ASAP7_75t_R
set scan_enable_fanout 16

# clock tree
set cts_buffer BUFx12_ASAP7_75t_R
set cts_root_buffer BUFx24_ASAP7_75t_R
set cts_sram_levels 2
set cts_hold_cells {*/HB*xp67_ASAP7_75t_*}
set cts_setup_margin 60
set cts_hold_margin 10

# global routing
# The rip-up of congested gcells moves the nets that go round the state
# banks, which swings the worst slack by some 40 ps between reroutes.
set groute_setup_margin 40
set groute_hold_margin 5
set groute_repair_rounds 3

# detailed routing
# Gcell edges over the global router's reserve that detailed routing may
# start from. They are single tracks on M6 over the state banks, the only
# layer that crosses them, with free tracks left below the full capacity.
set droute_max_overflow 25

# repair on the routed database
# The hold target is the 5 ps wanted at sign-off plus the largest gap seen
# between this stage's extraction and sign-off's: on the signed-off layout
# of 348cee4 an endpoint's hold slack at FF read up to 6.2 ps (3.6 ps below
# 10 ps of slack) better here than at sign-off, mostly as an earlier capture
# clock (runs/hold_correlation.rst).
set eco_setup_margin 5
set eco_hold_margin 12

# routing
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_max_layer M7
# Layer ranges and the share of their capacity that global routing leaves
# to the router. The grid already takes its straps out of M5 to M7, and
# nothing enters a cell pin there, so the upper layers keep a smaller reserve.
set route_layer_adjustment {M2-M3 0.25 M4-M7 0.10}

# A release that is laid out with settings of its own names their file in
# LAYOUT_SETTINGS, which is read last and may change any of the above.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}
