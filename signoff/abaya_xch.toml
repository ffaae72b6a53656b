include = "signoff/abaya_xch.limits.toml"
design = "designs/abaya_xch.json"

# Another stage's database, for a check run early: -D stage=3_place
[vars]
stage = "6_final"

[files]
synth = "build/abaya_xch/1_synth.v"
odb = "build/abaya_xch/$stage.odb"
gds = "build/abaya_xch/6_final.gds"

# MODES
[[mode]]
name = "r1"
sdc = ["constraints/abaya_xch.sdc"]
vars = { XCH_MODE = "r1" }

[[mode]]
name = "r2"
sdc = ["constraints/abaya_xch.sdc"]
vars = { XCH_MODE = "r2" }

[[mode]]
name = "shift"
sdc = ["constraints/abaya_xch.sdc"]
vars = { XCH_MODE = "shift" }

# The PHY clocks keep running in shift, where they reach only the rate muxes' select synchronizers
[[timing.clock]]
name = ["*_tx_clk_r1", "*_rx_clk_r1"]
modes = ["shift"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*_tx_clk_r2", "*_rx_clk_r2"]
modes = ["shift"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.056]

# PORTS
[[timing.port]]
name = ["xp_*", "xn_*", "yp_*", "yn_*", "loc_*", "apb_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The partition's views hold all three modes. The top's constraints disable the clock pins that a mode leaves unused.
[[macro]]
name = "xch_link"
lef = "build/xch_link/views/xch_link.lef"
gds = "build/xch_link/6_final.gds"
lib = { slow = "build/xch_link/views/xch_link_SS_all.lib", typical = "build/xch_link/views/xch_link_TT_all.lib", fast = "build/xch_link/views/xch_link_FF_all.lib" }

# POWER
[power]
workload = "test=workload"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "*_tx_rst_n", "*_rx_rst_n"]
reason = "reset pins, each released through a reset synchronizer in its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "irq"]
reason = "APB request and acknowledge levels, and the interrupt level from the sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.result_rdata", "u_apb.result_error"]
reason = "transfer fields and results, held stable while the request or the acknowledge is out"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
