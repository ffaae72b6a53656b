include = "signoff/xch_link.limits.toml"
design = "designs/xch_link.json"

# Another stage's database, for a check run early: -D stage=3_place
[vars]
stage = "6_final"

[files]
synth = "build/xch_link/1_synth.v"
odb = "build/xch_link/$stage.odb"
gds = "build/xch_link/6_final.gds"

# MODES
[[mode]]
name = "r1"
sdc = ["constraints/xch_link.sdc"]
vars = { XCH_MODE = "r1" }

[[mode]]
name = "r2"
sdc = ["constraints/xch_link.sdc"]
vars = { XCH_MODE = "r2" }

[[mode]]
name = "shift"
sdc = ["constraints/xch_link.sdc"]
vars = { XCH_MODE = "shift" }

# The PHY clocks keep running in shift, where they reach only the rate muxes' select synchronizers
[[timing.clock]]
name = ["tx_clk_r1", "rx_clk_r1"]
modes = ["shift"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tx_clk_r2", "rx_clk_r2"]
modes = ["shift"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.056]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tx_lane_*", "rx_lane_*"]
modes = ["r1"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["tx_lane_*", "rx_lane_*"]
modes = ["r2"]
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]

# Core side, derived from the top's crossbar output register and channel
[[timing.port]]
name = ["core_*", "cfg_*", "sts_*"]
modes = ["r1", "r2"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["tx_lane_*", "rx_lane_*", "core_*", "cfg_*", "sts_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
# The partition holds none. The top's bench, which tests the partition in place, needs these.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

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
from = ["core_rst_n", "tx_rst_n", "rx_rst_n"]
reason = "port reset pins, combined and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray", "u_tx_fifo.read_gray", "u_rx_fifo.write_gray", "u_rx_fifo.read_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.read_ptr[5]", "u_tx_fifo.write_ptr[5]", "u_rx_fifo.read_ptr[5]"]
reason = "top bits of the FIFOs' Gray pointers, which equal the binary ones, so synthesis keeps the binary register for both"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_phase_gray"]
reason = "ready phase in Gray code, which changes by at most one a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["core_alive", "tx_alive", "rx_alive", "tx_open", "rx_open", "sts_port_ready"]
reason = "port reset release handshake between the core, TX and RX domains, and the ready status that opens the RX side"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rate_in", "cfg_valid_in", "u_framer.tx_rate", "u_rx_align.rx_rate", "u_rx_align.aligned"]
reason = "single-bit levels: rate request, ready valid, rates in use and receiver alignment"

[[crossing]]
scheme = "synchroniser"
from = ["u_peer_tx.request", "u_peer_tx.acknowledge", "u_status_core.request", "u_status_core.acknowledge"]
reason = "request and acknowledge toggles of the status bundles"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_mux.r1_enable", "u_tx_mux.r2_enable"]
gated_by = ["u_framer.tx_rate"]
reason = "TX rate mux: each input's enable is synchronized on the falling edge of the other input, behind the select"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_mux.r1_enable", "u_rx_mux.r2_enable"]
gated_by = ["u_rx_align.rx_rate"]
reason = "RX rate mux: each input's enable is synchronized on the falling edge of the other input, behind the select"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.tx_rate"]
gated_by = ["u_tx_mux.r1_enable", "u_tx_mux.r2_enable"]
reason = "TX rate select into the mux's synchronizers, joined there with the other input's enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_align.rx_rate"]
gated_by = ["u_rx_mux.r1_enable", "u_rx_mux.r2_enable"]
reason = "RX rate select into the mux's synchronizers, joined there with the other input's enable"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry*"]
reason = "TX FIFO words, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["u_rx_fifo.g_entry*"]
reason = "RX FIFO words, popped only by core_rx_credit, which the top sends only for a token that the synchronized write pointer gave"

[[crossing]]
scheme = "qualified"
from = ["u_peer_tx.hold", "u_status_core.hold"]
reason = "status bundles, held stable while their request toggle is out"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# COVERAGE
[[extra_bench]]
top = "xch_link_loopback_tb"
files = ["tb/xch_link_loopback_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+skew"]
