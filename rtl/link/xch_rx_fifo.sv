// RX FIFO of 32 flop entries from the RX clock to core_clk, with tokens and a fixed-latency pop.
module xch_rx_fifo #(
  parameter int WIDTH = 129
) (
  // RX side
  input  logic             rx_clk,
  input  logic             rx_rst,
  input  logic             rx_test_enable,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  // Core side
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             core_test_enable,
  input  logic             pop_in,           // core_rx_credit pin
  output logic             avail,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 32;
  localparam int PTR_WIDTH = 6;

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [DEPTH-1:0]     entry_clk;

  logic [PTR_WIDTH-1:0] write_ptr;
  logic [PTR_WIDTH-1:0] write_gray;
  logic [PTR_WIDTH-1:0] write_gray_core;
  logic [PTR_WIDTH-1:0] write_ptr_core;
  logic [PTR_WIDTH-1:0] read_ptr;
  logic [PTR_WIDTH-1:0] read_gray;
  logic [PTR_WIDTH-1:0] read_gray_rx;
  logic [PTR_WIDTH-1:0] token_ptr;

  logic                 pop;
  logic                 pop_valid;
  logic [WIDTH-1:0]     pop_data;
  logic                 pop_clk;
  logic                 out_clk;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic [WIDTH-1:0] entry;

    assign entry_enable = write && write_ptr[PTR_WIDTH-2:0] == i;

    xch_icg u_gate (
      .clk         (rx_clk),
      .enable      (entry_enable),
      .test_enable (rx_test_enable),
      .gclk        (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= write_data;
    end

    assign storage[i] = entry;
  end

  // WRITE POINTER
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= (write_ptr + 1'b1) ^ ((write_ptr + 1'b1) >> 1);
    end
  end

  xch_sync #(.WIDTH(PTR_WIDTH)) u_sync_read_ptr (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  assign full = write_gray == {~read_gray_rx[PTR_WIDTH-1:PTR_WIDTH-2], read_gray_rx[PTR_WIDTH-3:0]};

  // TOKENS
  xch_sync #(.WIDTH(PTR_WIDTH)) u_sync_write_ptr (
    .clk (core_clk),
    .rst (core_rst),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  always_comb begin
    for (int i = 0; i < PTR_WIDTH; i++) begin
      write_ptr_core[i] = ^(write_gray_core >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      token_ptr <= '0;
      avail     <= 1'b0;
    end else begin
      avail <= token_ptr != write_ptr_core;
      if (token_ptr != write_ptr_core) begin
        token_ptr <= token_ptr + 1'b1;
      end
    end
  end

  // POP PIPELINE
  // A pop sampled at edge 1 reads its entry at edge 2 and drives the outputs from edge 3.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pop       <= 1'b0;
      pop_valid <= 1'b0;
      out_valid <= 1'b0;
      read_ptr  <= '0;
      read_gray <= '0;
    end else begin
      pop       <= pop_in;
      pop_valid <= pop;
      out_valid <= pop_valid;
      if (pop) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= (read_ptr + 1'b1) ^ ((read_ptr + 1'b1) >> 1);
      end
    end
  end

  xch_icg u_gate_pop (
    .clk         (core_clk),
    .enable      (pop),
    .test_enable (core_test_enable),
    .gclk        (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    pop_data <= storage[read_ptr[PTR_WIDTH-2:0]];
  end

  xch_icg u_gate_out (
    .clk         (core_clk),
    .enable      (pop_valid),
    .test_enable (core_test_enable),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (core_rst) begin
      out_data <= '0;
    end else begin
      out_data <= pop_data;
    end
  end

  // POP CHECKS
  logic [2:0] pop_history;
  logic [2:0] reset_history;

  always @(posedge core_clk) begin
    pop_history   <= {pop_history[1:0], pop_in};
    reset_history <= {reset_history[1:0], core_rst};
    if (!core_rst) begin
      a_pop_with_token: assert (!pop || token_ptr != read_ptr);
      a_pop_latency: assert (out_valid == pop_history[2] || reset_history[2]);
    end
  end

endmodule
