kind = "block"
kit = "asap7"
# ceiling, twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full load, for drop analysis
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeram7_256x34 = 1.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ticks from the decoder
[[timing.port]]
name = ["tick_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"

# triggers to the risk gate
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 0.376]
load_ff = 10.0

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
load_ff = 10.0

# other ports, by mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# sustained tick rate, 531 M ticks/s at six lanes and half that at three
[[goal]]
figure = "tick_rate_per_lane"
value = "bench_mticks_per_s / bench_lanes"
min = 88.5

# latency at most 24 cycles at six lanes and 28 at three
[[goal]]
figure = "latency_allowance"
value = "bench_latency_cycles + 4 * bench_lanes / 3"
max = 32.0

# full sweep every 512 cycles at six lanes
[[goal]]
figure = "sweep_lane_cycles"
value = "bench_sweep_cycles * bench_lanes"
max = 3072.0

# outline at 52% starting utilization and 1.5:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 25000.0
