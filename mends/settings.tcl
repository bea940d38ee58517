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

# One branch of that tree reached the egress's control registers through a
# BUFx6f at the fourth level and a BUFx12 repeater placed beside it, 50 ps
# after the mean of the port registers at SS, which put the port skew at
# 48.5 ps against 31.7 ps. The repeater is taken out and the buffer ahead
# of it becomes a BUFx16f.
set cts_bypass {clkbuf_6_6__f_clk_core}
set cts_resize {clkbuf_5_28_0_clk_core BUFx16f_ASAP7_75t_R}
