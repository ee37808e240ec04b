kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# memory power scaled from 1.0 to 1.1 GHz (dynamic power in proportion to frequency)
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.32
macro_mw.fakeram7_256x32 = 0.55

[timing]
max_delay_ns = 0.909

# functional clocks, 1.1 GHz grade
[[timing.clock]]
name = ["clk_core", "clk_rxa", "clk_rxb"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west lanes
[[timing.port]]
name = ["rxa_*", "rxb_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# east array
[[timing.port]]
name = ["east_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

# north register port and dma
[[timing.port]]
name = ["cfg_*", "dma_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# north transmit block
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# test ports
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and step loop
[[goal]]
figure = "bench_lane_bits_per_cycle"
min = 64

[[goal]]
figure = "bench_cycles_per_step"
min = 2.0
max = 2.0

[[goal]]
figure = "bench_release_latency_cycles"
max = 4

# compact outline: at most 80% of the release 1.2 die (25,939.6 um2), still 1.4 times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 20750
