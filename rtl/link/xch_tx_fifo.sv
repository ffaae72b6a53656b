// TX FIFO of 32 flop entries from core_clk to the TX clock, with credit return.
module xch_tx_fifo #(
  parameter int WIDTH = 137
) (
  // Core side
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             core_test_enable,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             credit,

  // TX side
  input  logic             tx_clk,
  input  logic             tx_gclk,
  input  logic             tx_rst,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             not_empty
);

  localparam int DEPTH = 32;
  localparam int PTR_WIDTH = 6;

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [DEPTH-1:0]     entry_clk;

  logic [PTR_WIDTH-1:0] write_ptr;
  logic [PTR_WIDTH-1:0] write_gray;
  logic [PTR_WIDTH-1:0] write_gray_tx;
  logic [PTR_WIDTH-1:0] read_ptr;
  logic [PTR_WIDTH-1:0] read_gray;
  logic [PTR_WIDTH-1:0] read_gray_core;
  logic [PTR_WIDTH-1:0] read_ptr_core;
  logic [PTR_WIDTH-1:0] credit_ptr;

  // STORAGE
  // Each entry has its own clock gate, which replaces a hold mux on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic [WIDTH-1:0] entry;

    assign entry_enable = write && write_ptr[PTR_WIDTH-2:0] == i;

    xch_icg u_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (core_test_enable),
      .gclk        (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= write_data;
    end

    assign storage[i] = entry;
  end

  // WRITE POINTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= (write_ptr + 1'b1) ^ ((write_ptr + 1'b1) >> 1);
    end
  end

  xch_sync #(.WIDTH(PTR_WIDTH)) u_sync_read_ptr (
    .clk (core_clk),
    .rst (core_rst),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  assign full = write_gray == {~read_gray_core[PTR_WIDTH-1:PTR_WIDTH-2], read_gray_core[PTR_WIDTH-3:0]};

  // CREDIT RETURN
  always_comb begin
    for (int i = 0; i < PTR_WIDTH; i++) begin
      read_ptr_core[i] = ^(read_gray_core >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_ptr <= '0;
      credit     <= 1'b0;
    end else begin
      credit <= credit_ptr != read_ptr_core;
      if (credit_ptr != read_ptr_core) begin
        credit_ptr <= credit_ptr + 1'b1;
      end
    end
  end

  // READ SIDE
  xch_sync #(.WIDTH(PTR_WIDTH)) u_sync_write_ptr (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (write_gray),
    .q   (write_gray_tx)
  );

  always_ff @(posedge tx_gclk) begin
    if (tx_rst) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_ptr  <= read_ptr + 1'b1;
      read_gray <= (read_ptr + 1'b1) ^ ((read_ptr + 1'b1) >> 1);
    end
  end

  assign not_empty = read_gray != write_gray_tx;
  assign read_data = storage[read_ptr[PTR_WIDTH-2:0]];

endmodule
