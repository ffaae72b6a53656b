// Read crossbar from the bank data registers to the five port output registers.
module xch_rd_xbar
  import xch_pkg::*;
(
  input  logic                          clk,          // gated branch
  input  logic                          rst,

  // Issued flits, registered at the bank read address edge
  input  logic [NPORT-1:0]              issue_valid,
  input  logic [NPORT-1:0]              issue_last,
  input  logic [NPORT-1:0][NBANK-1:0]   issue_bank,   // one-hot, all zero for a bank that does not exist

  input  logic [NBANK-1:0][127:0]       bank_data,

  // Output registers beside each destination partition
  output logic [NPORT-1:0]              out_valid,
  output logic [NPORT-1:0]              out_last,
  output logic [NPORT-1:0][127:0]       out_data,
  output logic                          busy
);

  localparam int ROW = NBANK / 2;

  logic [NPORT-1:0]            select_valid;
  logic [NPORT-1:0]            select_last;
  logic [NBANK-1:0]            select_bank [NPORT];
  logic [NPORT-1:0][127:0]     row_north;
  logic [NPORT-1:0][127:0]     row_south;

  // SELECT REGISTERS
  // These move with the bank data register, one edge after the macros take the address.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= '0;
      select_last  <= '0;
      for (int p = 0; p < NPORT; p++) begin
        select_bank[p] <= '0;
      end
    end else begin
      select_valid <= issue_valid;
      select_last  <= issue_last;
      for (int p = 0; p < NPORT; p++) begin
        select_bank[p] <= issue_bank[p];
      end
    end
  end

  // ROW SELECTION
  // Each bank row is reduced to one word before it crosses to the far side of the band.
  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      row_north[p] = '0;
      row_south[p] = '0;
      for (int k = 0; k < ROW; k++) begin
        row_north[p] = row_north[p] | ({128{select_bank[p][k]}} & bank_data[k]);
      end
      for (int k = ROW; k < NBANK; k++) begin
        row_south[p] = row_south[p] | ({128{select_bank[p][k]}} & bank_data[k]);
      end
    end
  end

  // OUTPUT REGISTERS
  // The data loads every cycle and is zero without a flit, so it needs no reset term.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
      out_last  <= '0;
    end else begin
      out_valid <= select_valid;
      out_last  <= select_last & select_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NPORT; p++) begin
      out_data[p] <= row_north[p] | row_south[p];
    end
  end

  assign busy = |select_valid;

endmodule
