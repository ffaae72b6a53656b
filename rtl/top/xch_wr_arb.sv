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

  logic [NPORT-1:0]            request_ok;     // a request for an existing bank that the macro slot leaves free
  logic [NPORT-1:0]            request_none;
  logic [1:0]                  pointer [NBANK];
  logic [1:0]                  bank_pointer [NPORT];
  logic [NPORT-1:0]            same_bank [NPORT];
  logic [NPORT-1:0]            same_word [NPORT];
  logic [NPORT-1:0]            ahead [NPORT];  // ahead[p][q]: port q ranks ahead of port p
  logic [NPORT-1:0]            winner;
  logic [NPORT-1:0]            grant_data;
  logic [NBANK-1:0]            blocked;
  logic                        macro_claim;
  logic                        macro_take;
  logic [SLOT_DELAY:1]         slot_stage;
  logic [NBANK-1:0]            slot_bank;
  logic                        macro_active;

  // REQUESTS
  // A write to a bank that does not exist needs no bank; its flit is dropped at arrival.
  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      request_none[p] = data_request[p] & (data_bank[p] >= 3'(NBANK));
      request_ok[p]   = data_request[p] & (data_bank[p] < 3'(NBANK)) & ~blocked[data_bank[p]];
      bank_pointer[p] = (data_bank[p] < 3'(NBANK)) ? pointer[data_bank[p]] : 2'd0;
    end
    for (int q = 0; q < NPORT; q++) begin
      for (int p = 0; p < NPORT; p++) begin
        same_bank[q][p] = (data_bank[q] == data_bank[p]);
        same_word[q][p] = same_bank[q][p] & (data_addr[q] == data_addr[p]);
      end
    end
  end

  // RANKS
  // Links rank first, starting at the pointer of the bank that they request, then the local port. The ranks
  // come from flops only, so the grant below is two levels of gating on the requests.
  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      for (int q = 0; q < NPORT; q++) begin
        if (p == NPORT - 1) begin
          ahead[p][q] = (q != NPORT - 1);
        end else if (q == NPORT - 1 || q == p) begin
          ahead[p][q] = 1'b0;
        end else begin
          ahead[p][q] = (2'(q) - bank_pointer[p]) < (2'(p) - bank_pointer[p]);
        end
      end
    end
  end

  // WINNERS AND MERGED GRANTS
  // A port wins its bank when no port ahead of it requests the same bank. Every request for a winner's word is
  // granted with it.
  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      winner[p] = request_ok[p];
      for (int q = 0; q < NPORT; q++) begin
        winner[p] = winner[p] & ~(ahead[p][q] & same_bank[q][p] & request_ok[q]);
      end
    end
    for (int p = 0; p < NPORT; p++) begin
      grant_data[p] = 1'b0;
      for (int q = 0; q < NPORT; q++) begin
        grant_data[p] = grant_data[p] | (winner[q] & same_word[q][p]);
      end
      grant_data[p] = grant_data[p] & request_ok[p];
      grant[p]      = grant_data[p] | request_none[p] | plain_request[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop <= '0;
      for (int k = 0; k < NBANK; k++) begin
        pointer[k] <= '0;
      end
    end else begin
      pop <= grant;
      for (int l = 0; l < NLINK; l++) begin
        if (winner[l]) begin
          pointer[data_bank[l]] <= 2'(l + 1);
        end
      end
    end
  end

  // MACRO WRITE SLOT
  // The bank is kept from the grant for one cycle, and the free slot travels with the pops to the bank write register.
  // The claim is registered, so that the blocked bank reaches the grant from a flop.
  assign macro_claim = macro_request & ~macro_active & ~macro_ack & ~macro_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_take <= 1'b0;
      blocked    <= '0;
    end else begin
      macro_take <= macro_claim;
      for (int k = 0; k < NBANK; k++) begin
        blocked[k] <= macro_claim & (macro_bank == 3'(k));
      end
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
        bank_requests[p] = request_ok[p] & (data_bank[p] == 3'(k));
        bank_grants[p]   = grant_data[p] & bank_requests[p];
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
