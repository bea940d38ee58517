# Channel tracker release 1.5 sign-off: status register changes as a metal-only ECO on release 1.4's layout, with its spare cells
include = ["signoff/channel_tracker.limits.toml"]
design = "build/status/design.json"
patience = 3

[files]
synth = "build/status/synth/channel_tracker.v"
def = "build/status/layout/6_final.def"
gds = "build/status/layout/6_final.gds"

# Release 1.5 reuses release 1.4's base masks: every cell stays where it is
# with its master, the clock tree is untouched, and only wires and vias change.
[frozen]
start = "build/spares/layout/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a metal-only change of release 1.4, built from its spare cells"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the map has bits 31 to 25, so writes ignore them"

# Clock-domain crossings (specification, "Configuration and commit" and
# "Resets"). clk_core and clk_cfg are asynchronous to each other.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.metastable"]
modes = ["func"]
reason = "raw core reset, synchronised by two clk_core flip-flops and then used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.metastable"]
modes = ["func"]
reason = "raw register-port reset, synchronised by two clk_cfg flip-flops and then used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_request", "u_config.status_request", "u_config.reset_notice_ack", "u_config.commit_ack", "u_config.status_ack", "u_config.reset_notice", "u_core_reset.rst"]
reason = "four-phase commit and status handshakes and the core-reset notice; each level crosses through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config.transfer", "u_config.transfer_noise_q_b"]
to = ["u_config.committed", "u_config.committed_noise_q_b", "u_scheduler.run_state", "u_scheduler.slot_known"]
reason = "point B's noise rides with the rest of the configuration; the committed configuration is held on clk_cfg from the commit request until its acknowledge, and clk_core reads it only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_select"]
to = ["u_config.status_data"]
reason = "the status register select is held on clk_cfg for the whole status handshake, and clk_core takes the answer only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_data"]
to = ["u_config.port_read_data"]
reason = "the status answer is held on clk_core until the request falls, and clk_cfg takes it only on the synchronised acknowledge"

# Hand-off views of release 1.5, written by make status-views
[[rebuilt]]
committed = "views/status/channel_tracker.lef"
built = "build/status/views/channel_tracker.lef"

[[rebuilt]]
committed = "views/status/channel_tracker_*.lib"
built = "build/status/views/channel_tracker_*.lib"

# Targets of release 1.5 (doc/plan.rst, "Release 1.5"): release 1.4's, with
# no cell added, removed, moved or resized and at most 300 nets rerouted. The
# used spares and the mask list are own checks (make own-checks-status).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "power_mw"
max = 45.0

[[goal]]
figure = "port_skew_ns"
max = 0.0317

[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
min = 0.3051
max = 0.3251

[[goal]]
figure = "clock_arrival_clk_core_func_TT_ns"
min = 0.2172
max = 0.2272

[[goal]]
figure = "clock_arrival_clk_core_func_FF_ns"
min = 0.1646
max = 0.1746

[[goal]]
figure = "clock_arrival_clk_cfg_func_SS_ns"
min = 0.1180
max = 0.1380

[[goal]]
figure = "clock_arrival_clk_cfg_func_TT_ns"
min = 0.0853
max = 0.0953

[[goal]]
figure = "clock_arrival_clk_cfg_func_FF_ns"
min = 0.0642
max = 0.0742
