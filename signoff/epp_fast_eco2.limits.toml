kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2.5
# synthesized cells at most twice the planned 85,000
size_ratio = 1.0

[timing]
max_delay_ns = 0.625

# 1.6 GHz grade
[[timing.clock]]
name = ["chclk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# detector, west
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.275]

# ldpc decoder, east
[[timing.port]]
name = ["ldpc_*"]
modes = ["func"]
output_ns = [0.0, 0.310]

# write path, north in and south out
[[timing.port]]
name = ["wpn_*"]
modes = ["func"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = ["wps_*"]
modes = ["func"]
output_ns = [0.0, 0.345]

# configuration ring, west
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_128x64 = 2.0 }

# 4 bits per track per cycle at 1.6 GHz
[[goal]]
figure = "bench_gbps_per_track"
min = 6.4

[[goal]]
figure = "bench_latency_cycles"
max = 24

# the standard outline, fixed at RTL freeze: 1.6:1 at 58% starting utilization
[[goal]]
figure = "die_area_um2"
min = 33100
max = 33360

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
