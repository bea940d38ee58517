# Channel tracker: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for the IR analysis
[power.macro_mw]
fakeram_256x64 = 1.5
fakeram_256x128 = 2.5

# clocks in functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# clocks in scan shift
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# pilot ingress, from the abutting demapper
[[timing.port]]
name = ["pilot_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# pass-through bus
[[timing.port]]
name = ["pass_in_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["pass_out_*"]
modes = ["func"]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# estimates, to the equalizer across a channel
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register port on clk_cfg
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift, against the 10 ns tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks and resets
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput of one full-band DMRS symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 6700

# outline frozen at RTL freeze: die 245.376 x 165.240 um around a core of
# 241.056 x 160.920 um (1.5:1, 52% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 40546
