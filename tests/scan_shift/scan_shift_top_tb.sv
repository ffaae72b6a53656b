`timescale 1ns/1ps

// Shift mode of the abaya_xch netlist with its four partitions.
module scan_shift_tb;

  `include "scan_shift_config.svh"

  logic             scan_clk;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;
  logic             snapshot;
  string            snapshot_name;
  integer           snapshot_file;

  scan_shift_driver #(
    .WIDTH    (WIDTH),
    .CYCLES   (CYCLES),
    .SNAPSHOT (SNAPSHOT)
  ) u_driver (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .snapshot (snapshot)
  );

  // DESIGN
  // Resets are held released and the functional clocks low, so every domain runs on
  // scan_clk through the test muxes.
  abaya_xch dut (
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .xp_tx_clk_r1 (1'b0),
    .xp_tx_clk_r2 (1'b0),
    .xp_tx_rst_n  (1'b1),
    .xp_rx_clk_r1 (1'b0),
    .xp_rx_clk_r2 (1'b0),
    .xp_rx_rst_n  (1'b1),
    .xn_tx_clk_r1 (1'b0),
    .xn_tx_clk_r2 (1'b0),
    .xn_tx_rst_n  (1'b1),
    .xn_rx_clk_r1 (1'b0),
    .xn_rx_clk_r2 (1'b0),
    .xn_rx_rst_n  (1'b1),
    .yp_tx_clk_r1 (1'b0),
    .yp_tx_clk_r2 (1'b0),
    .yp_tx_rst_n  (1'b1),
    .yp_rx_clk_r1 (1'b0),
    .yp_rx_clk_r2 (1'b0),
    .yp_rx_rst_n  (1'b1),
    .yn_tx_clk_r1 (1'b0),
    .yn_tx_clk_r2 (1'b0),
    .yn_tx_rst_n  (1'b1),
    .yn_rx_clk_r1 (1'b0),
    .yn_rx_clk_r2 (1'b0),
    .yn_rx_rst_n  (1'b1),
    .apb_clk      (1'b0),
    .apb_rst_n    (1'b1),
    .scan_clk     (scan_clk),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // FLOP READ-BACK
  initial begin
    @(posedge snapshot);
    void'($value$plusargs("snapshot=%s", snapshot_name));
    snapshot_file = $fopen(snapshot_name, "w");
    `include "scan_shift_probes.svh"
    $fclose(snapshot_file);
  end

endmodule
