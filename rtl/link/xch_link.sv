// Link partition: TX and RX of one PHY port with the core-side FIFOs.
module xch_link (
  // PHY TX
  input  logic         tx_clk_r1,
  input  logic         tx_clk_r2,
  input  logic         tx_rst_n,
  output logic [127:0] tx_lane_data,
  output logic [3:0]   tx_lane_ctl,

  // PHY RX
  input  logic         rx_clk_r1,
  input  logic         rx_clk_r2,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_lane_data,
  input  logic [3:0]   rx_lane_ctl,

  // Core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_tx_valid,
  input  logic [127:0] core_tx_data,
  input  logic         core_tx_last,
  output logic         core_tx_credit,
  output logic         core_rx_avail,
  input  logic         core_rx_credit,
  output logic         core_rx_valid,
  output logic [127:0] core_rx_data,
  output logic         core_rx_last,

  // Configuration and status, core_clk
  input  logic         cfg_rate,
  input  logic [7:0]   cfg_ready_phase,
  input  logic         cfg_ready_valid,
  output logic         sts_port_ready,
  output logic         sts_aligned,
  output logic         sts_tx_rate,
  output logic         sts_rx_rate,
  output logic [7:0]   sts_peer_phase,
  output logic         sts_peer_valid,
  output logic [7:0]   sts_drop_count,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

endmodule
