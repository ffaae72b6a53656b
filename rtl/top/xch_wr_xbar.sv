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

  logic [NBANK-1:0][NPORT-1:0] select;
  logic [NBANK-1:0]            macro_select;

  always_comb begin
    for (int k = 0; k < NBANK; k++) begin
      for (int p = 0; p < NPORT; p++) begin
        select[k][p] = port_valid[p] & port_bank[p][k];
      end
      macro_select[k] = macro_valid & macro_bank[k];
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
        for (int i = 0; i < 32; i++) begin
          bank_data[k][4*i +: 4] = bank_data[k][4*i +: 4] | ({4{select[k][p] & port_mask[p][i]}} & port_data[p][4*i +: 4]);
        end
      end
    end
  end

endmodule
