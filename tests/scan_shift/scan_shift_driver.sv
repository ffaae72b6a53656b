`timescale 1ns/1ps

// Pattern source and scan_out recorder on a 100 MHz scan_clk.
module scan_shift_driver #(
  parameter int WIDTH    = 24,
  parameter int CYCLES   = 1,
  parameter int SNAPSHOT = 0
) (
  output logic             scan_clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out,
  output logic             snapshot
);

  localparam real QUARTER_NS = 2.5;

  logic [WIDTH-1:0] pattern [0:CYCLES-1];
  string            pattern_file;
  string            output_file;
  integer           outputs;

  // SHIFT
  // scan_in changes while scan_clk is low, and scan_out is read a quarter period after each
  // rising edge, when every flop and lockup latch has settled.
  initial begin
    scan_clk = 1'b0;
    scan_in  = '0;
    snapshot = 1'b0;
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("outputs=%s", output_file)) begin
      $display("SCAN SHIFT BENCH ERROR: +patterns and +outputs are needed");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    outputs = $fopen(output_file, "w");

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(QUARTER_NS) scan_in = pattern[cycle];
      #(QUARTER_NS) scan_clk = 1'b1;
      #(QUARTER_NS) $fdisplay(outputs, "%b", scan_out);
      snapshot = (cycle == SNAPSHOT);
      #(QUARTER_NS) scan_clk = 1'b0;
    end

    $fclose(outputs);
    $display("SCAN SHIFT BENCH DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
