kind = "block"
kit = "asap7"

# Ceiling of twice the estimate of 18,000 cells of the top's own, since synthesis settings alone move the count by half
cells = 36000

[limits]
size_ratio = 1.0
ir_drop_pct = 2.5                   # the top's share of the 3% per rail; each partition has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis, added to what each macro's Liberty states
[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram_256x64 = 1.0, fakeram_256x128 = 1.0 }

# CLOCKS
[[timing.clock]]
name = ["core_clk", "*_tx_clk_r1", "*_rx_clk_r1"]
modes = ["r1", "r2"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*_tx_clk_r2", "*_rx_clk_r2"]
modes = ["r1", "r2"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = ["apb_clk"]
modes = ["r1", "r2"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["r1", "r2", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["xp_*", "xn_*", "yp_*", "yn_*"]
modes = ["r1"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["xp_*", "xn_*", "yp_*", "yn_*"]
modes = ["r2"]
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["loc_*"]
modes = ["r1", "r2"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["apb_*"]
modes = ["r1", "r2"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# THROUGHPUT
# Core cycles of a 256-flit conflict-free phase in R1, first read schedule access to the last flit written into a TX FIFO
[[goal]]
figure = "bench_phase_cycles"
max = 73
