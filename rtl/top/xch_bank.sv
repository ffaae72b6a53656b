// Frame bank: two 128x64 macros forming one 128-bit word, with its read data and write registers.
module xch_bank (
  input  logic         clk,            // gated branch
  input  logic         rst,

  // Read port, address taken by the macros at this edge
  input  logic         read_enable,
  input  logic [6:0]   read_addr,
  output logic [127:0] read_data,

  // Write port, registered here at the macro pins
  input  logic         write_enable,
  input  logic [6:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic [31:0]  write_mask      // one bit a nibble
);

  logic         read_pending;
  logic [127:0] macro_data;
  logic         write_enable_q;
  logic [6:0]   write_addr_q;
  logic [127:0] write_data_q;
  logic [31:0]  write_mask_q;
  logic [127:0] write_bits;

  // READ DATA
  // The data register sits at the macro pins and loads only after a read, because the outputs are unknown otherwise.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // WRITE REGISTER
  // The write crossbar drives zeros when no port writes the bank, so loading every cycle keeps the macro inputs known
  // from reset on without a reset term on the 167 data bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= write_addr;
    write_data_q <= write_data;
    write_mask_q <= write_mask;
  end

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      write_bits[i] = write_mask_q[i/4];
    end
  end

  // MACROS
  xch_ram_2p128x64 u_ram_low (
    .read_clk     (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data[63:0]),
    .write_clk    (clk),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q[63:0]),
    .write_mask   (write_bits[63:0])
  );

  xch_ram_2p128x64 u_ram_high (
    .read_clk     (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data[127:64]),
    .write_clk    (clk),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q[127:64]),
    .write_mask   (write_bits[127:64])
  );

endmodule
