# Carillon-ULP uplink precoder macro: the specification's limits

kind = "block"
kit  = "asap7"

# Planned size for the size check. The specification estimates about 88,000
# placed standard cells, and synthesis settings alone move the count by half,
# so this figure is twice that estimate.
cells = 176000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 3.0, fakeram7_256x32 = 3.0 }

# Clocks: compute 1,474.56 MHz, fabric 400 MHz, both shifted at 100 MHz in scan
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk", "hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Port budgets in functional mode, by interface
[[timing.port]]
name      = ["layer_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["dac_*"]
modes     = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = ["fb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.340]

[[timing.port]]
name      = ["tx_hold"]
modes     = ["func"]
input_ns  = [0.0, 0.370]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Scan shift at 100 MHz: every port against the shift clocks
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Throughput, latency and hold response from the sustained workload
[[goal]]
figure = "bench_sample_interval_cycles"
max    = 4

[[goal]]
figure = "bench_latency_cycles"
max    = 32

[[goal]]
figure = "bench_latency_spread_cycles"
min    = 0
max    = 0

[[goal]]
figure = "bench_hold_response_cycles"
min    = 1
max    = 1

# Outline fixed at RTL freeze: a 217.89 x 145.26 um die (3:2) at 66% starting
# utilization. The bound is that die area, rounded up to the next square micron.
[[goal]]
figure = "die_area_um2"
max    = 31651
