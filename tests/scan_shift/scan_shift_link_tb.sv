`timescale 1ns/1ps

// Shift mode of the xch_link netlist on its own.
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
  // The top's test mux drives the partition's core_clk pin with scan_clk in test mode, so the
  // bench does the same. Resets are held released and the PHY clocks low.
  xch_link dut (
    .tx_clk_r1  (1'b0),
    .tx_clk_r2  (1'b0),
    .tx_rst_n   (1'b1),
    .rx_clk_r1  (1'b0),
    .rx_clk_r2  (1'b0),
    .rx_rst_n   (1'b1),
    .core_clk   (scan_clk),
    .core_rst_n (1'b1),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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
