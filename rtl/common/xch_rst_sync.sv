// Reset synchronizer, asserted at once and released after two clock edges.
module xch_rst_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst            // active high, synchronous to clk on release
);

  logic rst_stage1_n;
  logic rst_stage2_n;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      rst_stage1_n <= 1'b0;
      rst_stage2_n <= 1'b0;
    end else begin
      rst_stage1_n <= 1'b1;
      rst_stage2_n <= rst_stage1_n;
    end
  end

  assign rst = ~rst_stage2_n;

endmodule
