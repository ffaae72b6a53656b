// Bank write arbiter: one-cycle grant among the five write streams, and the macro write slot.
module xch_wr_arb
  import xch_pkg::*;
(
  input  logic                    clk,            // gated branch
  input  logic                    rst,

  // Requests from the write streams
  input  logic [NPORT-1:0]        data_request,   // token, head entry and, if masked, its mask
  input  logic [NPORT-1:0][2:0]   data_bank,
  input  logic [NPORT-1:0][5:0]   data_addr,
  input  logic [NPORT-1:0]        plain_request,  // start, end or skipped entry, needs no bank

  output logic [NPORT-1:0]        grant,          // decided in this cycle
  output logic [NPORT-1:0]        pop,            // registered, one cycle after the grant

  // Macro write to a bank
  input  logic                    macro_request,
  input  logic [2:0]              macro_bank,
  output logic                    macro_slot,     // the write crossbar takes MACRO_DATA now
  output logic [NBANK-1:0]        macro_slot_bank,
  output logic                    macro_ack,
  output logic                    busy
);

  // The freed bank write register is reached one edge after the pop and five after that.
  localparam int SLOT_DELAY = 6;

  logic [NBANK-1:0]            request_bank [NPORT];
  logic [NPORT-1:0]            request_none;
  logic [NBANK-1:0][1:0]       pointer;
  logic [NPORT-1:0]            winner [NBANK];
  logic [NPORT-1:0]            winner_any;
  logic [NPORT-1:0]            same_word [NPORT];
  logic [NPORT-1:0]            grant_data;
  logic [NBANK-1:0]            blocked;
  logic                        macro_take;
  logic [SLOT_DELAY:1]         slot_stage;
  logic [NBANK-1:0]            slot_bank;
  logic                        macro_active;

  // REQUESTS BY BANK
  // A write to a bank that does not exist needs no bank; its flit is dropped at arrival.
  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      request_none[p] = data_request[p] & (data_bank[p] >= 3'(NBANK));
      for (int k = 0; k < NBANK; k++) begin
        request_bank[p][k] = data_request[p] & (data_bank[p] == 3'(k)) & ~blocked[k];
      end
    end
  end

  // WINNER OF EACH BANK
  // Links rank first, starting at the bank's pointer, then the local port.
  always_comb begin
    for (int k = 0; k < NBANK; k++) begin
      winner[k] = '0;
      for (int l = 0; l < NLINK; l++) begin
        winner[k][l] = request_bank[l][k];
        for (int o = 0; o < NLINK; o++) begin
          // link o ranks ahead of link l when it comes earlier in the rotation from the pointer
          if (o != l && ((2'(o) - pointer[k]) < (2'(l) - pointer[k]))) begin
            winner[k][l] = winner[k][l] & ~request_bank[o][k];
          end
        end
      end
      winner[k][NPORT-1] = request_bank[NPORT-1][k];
      for (int l = 0; l < NLINK; l++) begin
        winner[k][NPORT-1] = winner[k][NPORT-1] & ~request_bank[l][k];
      end
    end
  end

  // MERGED GRANTS
  // Every request for the winner's word is granted with it.
  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      winner_any[p] = 1'b0;
      for (int k = 0; k < NBANK; k++) begin
        winner_any[p] = winner_any[p] | winner[k][p];
      end
    end
    for (int q = 0; q < NPORT; q++) begin
      for (int p = 0; p < NPORT; p++) begin
        same_word[q][p] = (data_bank[q] == data_bank[p]) & (data_addr[q] == data_addr[p]);
      end
    end
    for (int p = 0; p < NPORT; p++) begin
      grant_data[p] = 1'b0;
      for (int q = 0; q < NPORT; q++) begin
        grant_data[p] = grant_data[p] | (winner_any[q] & same_word[q][p]);
      end
      grant_data[p] = grant_data[p] & (|request_bank[p]);
      grant[p] = grant_data[p] | request_none[p] | plain_request[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop     <= '0;
      pointer <= '0;
    end else begin
      pop <= grant;
      for (int k = 0; k < NBANK; k++) begin
        for (int l = 0; l < NLINK; l++) begin
          if (winner[k][l]) begin
            pointer[k] <= 2'(l + 1);
          end
        end
      end
    end
  end

  // MACRO WRITE SLOT
  // The bank is kept from the grant for one cycle, and the free slot travels with the pops to the bank write register.
  assign macro_take = macro_request & ~macro_active & ~macro_ack;

  always_comb begin
    for (int k = 0; k < NBANK; k++) begin
      blocked[k] = macro_take & (macro_bank == 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_stage   <= '0;
      slot_bank    <= '0;
      macro_active <= 1'b0;
      macro_ack    <= 1'b0;
    end else begin
      slot_stage <= {slot_stage[SLOT_DELAY-1:1], macro_take};
      if (macro_take) begin
        slot_bank    <= blocked;
        macro_active <= 1'b1;
      end else if (slot_stage[SLOT_DELAY]) begin
        macro_active <= 1'b0;
      end
      if (slot_stage[SLOT_DELAY]) begin
        macro_ack <= 1'b1;
      end else if (!macro_request) begin
        macro_ack <= 1'b0;
      end
    end
  end

  assign macro_slot      = slot_stage[SLOT_DELAY-1];
  assign macro_slot_bank = slot_bank;
  assign busy            = macro_active | (|pop);

  // ASSERTIONS
  // Every bank with a request grants in the same cycle, and all its grants are for one word.
  logic [NPORT-1:0] bank_requests;
  logic [NPORT-1:0] bank_grants;
  logic [NBANK-1:0] bank_unserved;
  logic [NBANK-1:0] bank_split;

  always_comb begin
    bank_requests = '0;
    bank_grants   = '0;
    for (int k = 0; k < NBANK; k++) begin
      for (int p = 0; p < NPORT; p++) begin
        bank_requests[p] = request_bank[p][k];
        bank_grants[p]   = grant_data[p] & request_bank[p][k];
      end
      bank_unserved[k] = (bank_requests != '0) & (bank_grants == '0);
      bank_split[k]    = 1'b0;
      for (int p = 0; p < NPORT; p++) begin
        for (int q = 0; q < NPORT; q++) begin
          bank_split[k] = bank_split[k] | (bank_grants[p] & bank_grants[q] & (data_addr[p] != data_addr[q]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (bank_unserved == '0);
      assert (bank_split == '0);
    end
  end

endmodule
