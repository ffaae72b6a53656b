// Test clock mux at the root of core_clk.
module xch_clk_testmux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Both inputs are static in a mode, so a plain mux serves: test_mode changes only with the clocks stopped.
  assign clk_out = test_mode ? scan_clk : func_clk;

endmodule
