// Glitch-free rate clock mux with the test clock merged into its output stage.
module xch_clk_gfmux (
  input  logic clk_r1,
  input  logic clk_r2,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,        // port reset, asynchronous
  input  logic select,       // 1 selects clk_r2
  output logic clk_out
);

  logic r1_stage1;
  logic r1_enable;
  logic r2_stage1;
  logic r2_enable;
  logic r1_gate;
  logic r2_gate;
  logic r1_clk_n;
  logic r2_clk_n;
  logic scan_clk_n;

  // ENABLE HANDSHAKE
  // Reset forces the R1 input on at once, so the domain's reset synchronizer gets edges even
  // when the PHY has stopped the R2 clock.
  always_ff @(negedge clk_r1 or negedge rst_n) begin
    if (!rst_n) begin
      r1_stage1 <= 1'b1;
      r1_enable <= 1'b1;
    end else begin
      r1_stage1 <= ~select & ~r2_enable;
      r1_enable <= r1_stage1;
    end
  end

  always_ff @(negedge clk_r2 or negedge rst_n) begin
    if (!rst_n) begin
      r2_stage1 <= 1'b0;
      r2_enable <= 1'b0;
    end else begin
      r2_stage1 <= select & ~r1_enable;
      r2_enable <= r2_stage1;
    end
  end

  assign r1_gate = r1_enable & ~test_mode;
  assign r2_gate = r2_enable & ~test_mode;

  // OUTPUT STAGE
  // Every input passes one NAND2 and the NAND3, so rising and falling edges see the same stages.
  NAND2xp5_ASAP7_75t_R u_nand_r1 (
    .A (clk_r1),
    .B (r1_gate),
    .Y (r1_clk_n)
  );

  NAND2xp5_ASAP7_75t_R u_nand_r2 (
    .A (clk_r2),
    .B (r2_gate),
    .Y (r2_clk_n)
  );

  NAND2xp5_ASAP7_75t_R u_nand_scan (
    .A (scan_clk),
    .B (test_mode),
    .Y (scan_clk_n)
  );

  NAND3x1_ASAP7_75t_R u_nand_out (
    .A (r1_clk_n),
    .B (r2_clk_n),
    .C (scan_clk_n),
    .Y (clk_out)
  );

endmodule
