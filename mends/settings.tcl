# Layout settings of release 1.7, read after flow/settings.tcl: release
# 1.6's, and the upper levels of the clk_core tree

source [file join [file dirname [file normalize [info script]]] .. repairs settings.tcl]

# clock tree (doc/plan.rst, "Release 1.7")
# On release 1.7's placement the builder gave clk_core's tree one level more
# than release 1.6's: its 30 third-level buffers, BUFx6f to BUFx12, drive 3.4
# buffers each at 61 um on average (35 um in release 1.6), and with release
# 1.6's BUFx12 root the mean arrival came out 19 ps late at SS and 7 ps at
# FF. A BUFx16f for the root and for the 34 buffers of the two levels below
# it puts the arrival near the middle of both windows.
set cts_root_swap {clk_cfg BUFx10_ASAP7_75t_R clk_core BUFx16f_ASAP7_75t_R}
set cts_upper_cells {clk_core 2 BUFx16f_ASAP7_75t_R}
