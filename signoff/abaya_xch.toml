include = "signoff/abaya_xch.limits.toml"
design = "designs/abaya_xch.json"
# The flat top, with its four partitions, is about four times a partition's size
patience = 3

# Another stage's database, for a check run early: -D stage=3_place, and other partition views: -D link_views=FOLDER
[vars]
stage = "6_final"
link_views = "build/xch_link/views"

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
lef = "$link_views/xch_link.lef"
gds = "build/xch_link/6_final.gds"
lib = { slow = "$link_views/xch_link_SS_all.lib", typical = "$link_views/xch_link_TT_all.lib", fast = "$link_views/xch_link_FF_all.lib" }

# POWER
[power]
workload = "test=workload"
# Bumps of each rail on a 43.2 um grid over the M9 straps, the two rails staggered by 21.6 um
sources.VDD = [
  ["M9", 7.6, 21.6], ["M9", 7.6, 64.8], ["M9", 7.6, 108.0], ["M9", 7.6, 151.2], ["M9", 7.6, 194.4], ["M9", 7.6, 237.6],
  ["M9", 50.8, 21.6], ["M9", 50.8, 64.8], ["M9", 50.8, 108.0], ["M9", 50.8, 151.2], ["M9", 50.8, 194.4], ["M9", 50.8, 237.6],
  ["M9", 94.0, 21.6], ["M9", 94.0, 64.8], ["M9", 94.0, 108.0], ["M9", 94.0, 151.2], ["M9", 94.0, 194.4], ["M9", 94.0, 237.6],
  ["M9", 137.2, 21.6], ["M9", 137.2, 64.8], ["M9", 137.2, 108.0], ["M9", 137.2, 151.2], ["M9", 137.2, 194.4], ["M9", 137.2, 237.6],
  ["M9", 180.4, 21.6], ["M9", 180.4, 64.8], ["M9", 180.4, 108.0], ["M9", 180.4, 151.2], ["M9", 180.4, 194.4], ["M9", 180.4, 237.6],
]
sources.VSS = [
  ["M9", 26.0, 43.2], ["M9", 26.0, 86.4], ["M9", 26.0, 129.6], ["M9", 26.0, 172.8], ["M9", 26.0, 216.0], ["M9", 26.0, 259.2],
  ["M9", 69.2, 43.2], ["M9", 69.2, 86.4], ["M9", 69.2, 129.6], ["M9", 69.2, 172.8], ["M9", 69.2, 216.0], ["M9", 69.2, 259.2],
  ["M9", 112.4, 43.2], ["M9", 112.4, 86.4], ["M9", 112.4, 129.6], ["M9", 112.4, 172.8], ["M9", 112.4, 216.0], ["M9", 112.4, 259.2],
  ["M9", 155.6, 43.2], ["M9", 155.6, 86.4], ["M9", 155.6, 129.6], ["M9", 155.6, 172.8], ["M9", 155.6, 216.0], ["M9", 155.6, 259.2],
  ["M9", 198.8, 43.2], ["M9", 198.8, 86.4], ["M9", 198.8, 129.6], ["M9", 198.8, 172.8], ["M9", 198.8, 216.0], ["M9", 198.8, 259.2],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "*_tx_rst_n", "*_rx_rst_n"]
to = ["u_link_*.core_rst_n", "u_link_*.tx_rst_n", "u_link_*.rx_rst_n"]
reason = "each partition combines its reset pins and releases them through its own reset synchronizers, checked at its level"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["r1", "r2"]
reason = "scan_in is held by the tester outside shift and reaches only scan inputs that scan_en deselects"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "core and APB reset pins, each released through a reset synchronizer in its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_seq.irq"]
reason = "APB request and acknowledge levels, and the interrupt level from the sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.result_rdata", "u_apb.result_error"]
reason = "transfer fields, held stable while the request is out, and results, held stable while the acknowledge is out because they load only when an access completes and have no reset, so a core reset that clears the acknowledge after the APB side has synchronized it leaves them unchanged"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide, so the byte address bits 1:0 are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# COVERAGE
[[coverage.exclude]]
module = "xch_regs"
text = ["if (!any_ack) begin"]
reason = "the next MACRO_CMD reaches the core at least four cycles after the one before completes, since the APB request must fall and rise again through the two-flop synchronizer, and every unit drops its acknowledge within two cycles of completion"
