// Write crossbar from the five port write registers to the bank write registers, merging by mask.
module xch_wr_xbar
  import xch_pkg::*;
(
  // Port write registers at the top's edge
  input  logic [NPORT-1:0]              port_valid,
  input  logic [NPORT-1:0][NBANK-1:0]   port_bank,     // one-hot, zero for a bank that does not exist
  input  logic [NPORT-1:0][6:0]         port_addr,
  input  logic [NPORT-1:0][127:0]       port_data,
  input  logic [NPORT-1:0][31:0]        port_mask,

  // Macro write taken from MACRO_DATA in the cycle that the arbiter kept free
  input  logic                          macro_valid,
  input  logic [NBANK-1:0]              macro_bank,
  input  logic [6:0]                    macro_addr,
  input  logic [127:0]                  macro_data,

  output logic [NBANK-1:0]              bank_enable,
  output logic [NBANK-1:0][6:0]         bank_addr,
  output logic [NBANK-1:0][127:0]       bank_data,
  output logic [NBANK-1:0][31:0]        bank_mask
);

  logic [NPORT-1:0] select      [NBANK];
  logic [NBANK-1:0] macro_select;
  logic [NBANK-1:0] bank_row;
  logic [31:0]      mask_row;
  logic [127:0]     port_enable [NPORT];   // one enable a data bit

  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      bank_row = port_bank[p];
      for (int k = 0; k < NBANK; k++) begin
        select[k][p] = port_valid[p] & bank_row[k];
      end
    end
    for (int k = 0; k < NBANK; k++) begin
      macro_select[k] = macro_valid & macro_bank[k];
    end
  end

  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      mask_row = port_mask[p];
      for (int i = 0; i < 128; i++) begin
        port_enable[p][i] = mask_row[i / 4];
      end
    end
  end

  // MERGE
  // Every port granted into one bank in one cycle writes the same word, so addresses and masks merge by OR.
  always_comb begin
    for (int k = 0; k < NBANK; k++) begin
      bank_enable[k] = (|select[k]) | macro_select[k];
      bank_addr[k]   = {7{macro_select[k]}} & macro_addr;
      bank_mask[k]   = {32{macro_select[k]}};
      bank_data[k]   = {128{macro_select[k]}} & macro_data;
      for (int p = 0; p < NPORT; p++) begin
        bank_addr[k] = bank_addr[k] | ({7{select[k][p]}} & port_addr[p]);
        bank_mask[k] = bank_mask[k] | ({32{select[k][p]}} & port_mask[p]);
        bank_data[k] = bank_data[k] | ({128{select[k][p]}} & port_enable[p] & port_data[p]);
      end
    end
  end

endmodule
