# Layout settings of release 1.4, read after flow/settings.tcl: release
# 1.3's, and the spare cells

source [file join [file dirname [file normalize [info script]]] .. sram_gating settings.tcl]

# spare cells (doc/plan.rst, "Release 1.4")
# The placement stage adds them after the chains and the pass-through
# repeaters and before legalization. Every standard-cell site must lie within
# place_spare_reach of a cluster's centre.
set place_spare_prefix spare
set place_spare_reach 20.0
set place_spare_reach_margin 1.0
set place_spare_column_margin 1.08

# Control clusters go first, at the densest 20 um bins of each module's cells
# (module and count), no closer to each other than the separation.
set place_spare_control {u_config 2 u_scheduler 3 u_ingress 2 u_egress 2}
set place_spare_control_bin 20.0
set place_spare_control_separation 15.0
set place_spare_control_reach 10.0
set place_spare_cfg_modules {u_config}

# The grid's outer lines stand this far in from the core's edge. Grid points
# within half a step of a cluster are dropped, and sites still out of reach
# get clusters of their own, each where it covers the most of them.
set place_spare_edge 10.0

# Mix of a cluster: function, cell and count. Grid clusters take regular-Vt
# cells of small drive; control clusters take low-Vt gates of x1p5 to x2,
# which keep a one-gate fix within the control paths' slack.
set place_spare_grid_mix {
    dff   SDFHx1_ASAP7_75t_R  2
    nand2 NAND2x1_ASAP7_75t_R 3
    nor2  NOR2x1_ASAP7_75t_R  3
    inv   INVx1_ASAP7_75t_R   2
    aoi22 AOI22x1_ASAP7_75t_R 2
    oai22 OAI22x1_ASAP7_75t_R 2
    xor2  XOR2x1_ASAP7_75t_R  2
    xnor2 XNOR2x1_ASAP7_75t_R 2
    ao22  AO22x1_ASAP7_75t_R  2
    buf   BUFx4f_ASAP7_75t_R  2
    tielo TIELOx1_ASAP7_75t_R 1
    tiehi TIEHIx1_ASAP7_75t_R 1
}
set place_spare_control_mix {
    dff   SDFHx1_ASAP7_75t_R    2
    nand2 NAND2x1p5_ASAP7_75t_L 3
    nor2  NOR2x1p5_ASAP7_75t_L  3
    inv   INVx2_ASAP7_75t_L     2
    aoi22 AOI22x1_ASAP7_75t_L   2
    oai22 OAI22x1_ASAP7_75t_L   2
    xor2  XOR2x2_ASAP7_75t_L    2
    xnor2 XNOR2x2_ASAP7_75t_L   2
    ao22  AO22x2_ASAP7_75t_L    2
    buf   BUFx4f_ASAP7_75t_R    2
    tielo TIELOx1_ASAP7_75t_R   1
    tiehi TIEHIx1_ASAP7_75t_R   1
}
set place_spare_cfg_mix {cfgdff SDFHx1_ASAP7_75t_R 2}

# clock roots
# The spare flip-flops join both trees, and the builder then laid them out
# differently from release 1.3's: with release 1.3's roots, clk_core's mean
# arrival came out later and clk_cfg's earlier, outside the bounds at FF.
# Measured on this layout (doc/plan.rst, "Clock roots of release 1.4"), both
# take a BUFx8 root and no buffer ahead of it. clk_cfg's window is narrow:
# a BUFx10 or larger leaves it early at FF and TT, a BUFx6f late at SS.
unset cts_root_delay
set cts_root_swap {clk_cfg BUFx8_ASAP7_75t_R clk_core BUFx8_ASAP7_75t_R}

# Inputs of these functions go to the cluster's TIEHI, all others to its
# TIELO: with every input high, the series pull-ups of a NOR2 and an AOI22
# are off, and with every input low the series pull-downs of the rest.
set place_spare_tie_high {nor2 aoi22}
