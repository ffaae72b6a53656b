kind = "block"
kit = "asap7"

# Ceiling of twice the estimate of 20,000 cells, since synthesis settings alone move the count by half
cells = 40000

[limits]
size_ratio = 1.0
ir_drop_pct = 0.5                   # the partition's share of the 3% per rail; the top has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["core_clk", "tx_clk_r1", "rx_clk_r1"]
modes = ["r1", "r2"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tx_clk_r2", "rx_clk_r2"]
modes = ["r1", "r2"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = ["scan_clk"]
modes = ["r1", "r2", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
