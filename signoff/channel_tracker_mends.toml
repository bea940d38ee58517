# Channel tracker release 1.7 sign-off: the idle end of an open TRS symbol and the reset notice handshake, laid out anew with release 1.6's settings and spare cells, as a drop-in for release 1.1's hard macro
include = ["signoff/channel_tracker.limits.toml"]
design = "build/mends/design.json"
patience = 3

[files]
synth = "build/mends/synth/channel_tracker.v"
def = "build/mends/layout/6_final.def"
gds = "build/mends/layout/6_final.gds"

# The abstract of release 1.1 (and 1.2) stays, so that a chip top swaps the views and
# changes nothing else.
[frozen]
start = "build/noise/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 replaces release 1.1's (and 1.3's to 1.6's) hard macro: same die, core, pins and pin order"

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
from = ["u_config.commit_request", "u_config.status_request", "u_config.reset_notice_ack", "u_config.commit_ack", "u_config.status_ack", "u_config.reset_notice"]
reason = "four-phase commit and status handshakes and the core-reset notice; each level crosses through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst"]
to = ["u_config.u_core_reset_sync.metastable"]
reason = "the synchronised core reset reaches clk_cfg only through this two-stage synchroniser, which zeroes the answers of core values during the reset; no clk_core register that clk_cfg samples is reset by it"

[[crossing]]
scheme = "qualified"
from = ["u_config.transfer", "u_config.transfer_noise_q_b"]
to = ["u_config.committed", "u_config.committed_noise_q_b", "u_scheduler.run_state", "u_scheduler.slot_known", "u_scheduler.first_after_sweep", "u_scheduler.current_slot"]
reason = "point B's noise rides with the rest of the configuration; the committed configuration is held on clk_cfg from the commit request until its acknowledge, and clk_core reads it only while the synchronised request is high, also where the sweep's start marks the first symbol after it and keeps the slot"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_select"]
to = ["u_config.status_data"]
reason = "the status register select is held on clk_cfg for the whole status handshake, and clk_core takes the answer only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_data"]
to = ["u_config.port_read_data"]
reason = "the status answer has no reset and is held on clk_core until the request falls, and is loaded again after a core reset only once clk_cfg has acknowledged the reset notice with an acknowledge that rose after the core saw it low, so one still high from an earlier notice cannot reopen it; clk_cfg takes it only on the synchronised acknowledge"

# Hand-off views of release 1.7, written by make mends-views
[[rebuilt]]
committed = "views/mends/channel_tracker.lef"
built = "build/mends/views/channel_tracker.lef"

[[rebuilt]]
committed = "views/mends/channel_tracker_*.lib"
built = "build/mends/views/channel_tracker_*.lib"

# Targets of release 1.7 (doc/plan.rst, "Release 1.7"), which are release
# 1.6's and so release 1.4's. The clock arrivals are release 1.1's sign-off figures
# (runs/release_1_1.rst) within 5 ps at FF and TT and 10 ps at SS; the port
# skew is release 1.1's. The spare cells and the placed-cell count without
# them are own checks (make own-checks-mends).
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
