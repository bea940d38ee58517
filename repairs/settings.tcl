# Layout settings of release 1.6, read after flow/settings.tcl: release
# 1.4's, and a region for the register port

source [file join [file dirname [file normalize [info script]]] .. spares settings.tcl]

# register port region (doc/plan.rst, "Release 1.6")
# Left free, the placer put u_config 40 um south of the control port, and
# clk_cfg's tree spread over 120 um with a mean arrival 35 ps late at SS.
# The box holds it where releases 1.1 and 1.4 had it, under the north edge.
set floorplan_regions {config {60 118 190 163} {u_config.*}}

# clock roots (doc/plan.rst, "Release 1.6")
# With the region, release 1.4's BUFx8 roots left clk_core about 7 ps late
# at SS and FF and clk_cfg near its upper bound at SS. Measured on this
# layout, a BUFx12 root for clk_core and a BUFx10 for clk_cfg put both near
# the middle of their windows.
set cts_root_swap {clk_cfg BUFx10_ASAP7_75t_R clk_core BUFx12_ASAP7_75t_R}
