// Integrated clock gate on the kit's ICG cell.
module xch_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // test_mode or scan_en, or the domain's reset
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
