// Net exchange unit: frame banks, crossbars, sequencer and four link partitions.
module abaya_xch (
  // Core clock
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Link PHY ports
  input  logic         xp_tx_clk_r1,
  input  logic         xp_tx_clk_r2,
  input  logic         xp_tx_rst_n,
  output logic [127:0] xp_tx_lane_data,
  output logic [3:0]   xp_tx_lane_ctl,
  input  logic         xp_rx_clk_r1,
  input  logic         xp_rx_clk_r2,
  input  logic         xp_rx_rst_n,
  input  logic [127:0] xp_rx_lane_data,
  input  logic [3:0]   xp_rx_lane_ctl,

  input  logic         xn_tx_clk_r1,
  input  logic         xn_tx_clk_r2,
  input  logic         xn_tx_rst_n,
  output logic [127:0] xn_tx_lane_data,
  output logic [3:0]   xn_tx_lane_ctl,
  input  logic         xn_rx_clk_r1,
  input  logic         xn_rx_clk_r2,
  input  logic         xn_rx_rst_n,
  input  logic [127:0] xn_rx_lane_data,
  input  logic [3:0]   xn_rx_lane_ctl,

  input  logic         yp_tx_clk_r1,
  input  logic         yp_tx_clk_r2,
  input  logic         yp_tx_rst_n,
  output logic [127:0] yp_tx_lane_data,
  output logic [3:0]   yp_tx_lane_ctl,
  input  logic         yp_rx_clk_r1,
  input  logic         yp_rx_clk_r2,
  input  logic         yp_rx_rst_n,
  input  logic [127:0] yp_rx_lane_data,
  input  logic [3:0]   yp_rx_lane_ctl,

  input  logic         yn_tx_clk_r1,
  input  logic         yn_tx_clk_r2,
  input  logic         yn_tx_rst_n,
  output logic [127:0] yn_tx_lane_data,
  output logic [3:0]   yn_tx_lane_ctl,
  input  logic         yn_rx_clk_r1,
  input  logic         yn_rx_clk_r2,
  input  logic         yn_rx_rst_n,
  input  logic [127:0] yn_rx_lane_data,
  input  logic [3:0]   yn_rx_lane_ctl,

  // Local port
  input  logic         loc_rx_valid,
  input  logic [127:0] loc_rx_data,
  output logic         loc_rx_credit,
  output logic         loc_tx_valid,
  output logic [127:0] loc_tx_data,
  input  logic         loc_tx_credit,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [119:0] scan_in,
  output logic [119:0] scan_out
);

endmodule
