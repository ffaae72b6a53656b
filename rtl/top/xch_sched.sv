// Read and write schedules: read slot issue to the banks, and write-entry fetch for the five write streams.
module xch_sched
  import xch_pkg::*;
(
  input  logic                          clk,             // gated branch
  input  logic                          rst,

  // Read phase control from the sequencer
  input  logic                          read_active,
  input  logic                          read_drain,      // the phase timed out; the local port is left out
  input  logic [7:0]                    read_base,
  input  logic [8:0]                    read_count,
  input  logic                          read_half,       // phase bit 0
  output logic                          read_done,
  output logic                          read_idle,
  output logic                          read_first,      // the phase's first schedule access is at the coming edge

  // Transmit credits
  input  logic [NPORT-1:0]              credit_ok_next,  // a credit is held after this cycle's take
  output logic [NPORT-1:0]              credit_take,

  // Bank read ports, taken by the macros at the coming edge
  output logic [NBANK-1:0]              bank_read_enable,
  output logic [NBANK-1:0][6:0]         bank_read_addr,

  // Issued flits to the read crossbar
  output logic [NPORT-1:0]              issue_valid,
  output logic [NPORT-1:0]              issue_last,
  output logic [NPORT-1:0][NBANK-1:0]   issue_bank,
  input  logic                          xbar_busy,

  // Write-entry fetch for the write streams
  input  logic [NPORT-1:0]              fetch_request,
  input  logic [NPORT-1:0][7:0]         fetch_addr,
  output logic [NPORT-1:0]              fetch_grant,
  output logic [NPORT-1:0]              fetch_return,    // the macro output holds the port's word now
  output logic [63:0]                   fetch_data,

  // Macro access from the registers
  input  logic                          macro_read_sched,
  input  logic                          macro_write_sched,
  input  logic                          macro_bank_read,
  input  logic                          macro_write,
  input  logic [7:0]                    macro_word,
  input  logic [2:0]                    macro_bank,
  input  logic [63:0]                   macro_wdata,
  output logic                          macro_ack,
  output logic [63:0]                   macro_rdata
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_RUN,
    READ_DONE
  } read_state_t;

  read_state_t                 read_state;
  logic [7:0]                  fetch_slot;
  logic [7:0]                  fetch_slot_next;
  logic [8:0]                  load_left;
  logic                        macro_holds;
  logic                        first_pending;

  logic [63:0]                 rd_sched_data;
  logic [NPORT-1:0]            slot_valid;
  logic [NPORT-1:0]            slot_last;
  logic [NPORT-1:0][5:0]       slot_addr;
  logic [NBANK-1:0]            slot_bank [NPORT];
  logic [NPORT-1:0][2:0]       slot_round;
  logic [2:0]                  slot_rounds;

  logic                        word_valid;
  logic [NPORT-1:0]            word_port;
  logic [NPORT-1:0]            word_last;
  logic [NPORT-1:0][5:0]       word_addr;
  logic [NBANK-1:0]            word_bank [NPORT];
  logic [NPORT-1:0][2:0]       word_round;
  logic [2:0]                  word_rounds;
  logic [2:0]                  round;

  logic                        word_valid_next;
  logic [NPORT-1:0]            word_port_next;
  logic [2:0]                  word_rounds_next;
  logic [2:0]                  round_next;
  logic [NPORT-1:0]            serve_ready_next;
  logic                        go_ready_next;
  logic                        finish_ready_next;

  logic                        go_ready;         // the slot has its credits, or is past its first round
  logic                        finish_ready;     // the slot ends with this round
  logic                        advance;          // the word register takes the macro output
  logic [NPORT-1:0]            serve_ready;      // the port is served in this round

  logic                        slot_go;
  logic                        slot_finish;
  logic                        word_load;
  logic                        phase_read;
  logic [7:0]                  hold_addr;
  logic [7:0]                  next_addr;
  logic [NBANK-1:0]            bank_want;
  logic [NPORT-1:0]            served;
  logic [NPORT-1:0]            kept;             // ports that still take flits and credits
  logic [NPORT-1:0]            credit_pass;

  logic                        take_read_sched;
  logic                        take_write_sched;
  logic                        bank_take;
  logic                        macro_stage;
  logic                        macro_busy;

  logic [2:0]                  fetch_pointer;
  logic [7:0]                  fetch_addr_mux;
  logic [3:0]                  fetch_rank [NPORT];
  logic [63:0]                 wr_sched_data;

  // MACRO ACCESS CLAIMS
  // A macro access takes its macro for one cycle, and the phase's use of that macro waits the cycle.
  // A bank read claim is registered, so that the read slot sees it from a flop. It waits one cycle longer for that.
  assign macro_busy       = macro_stage | macro_ack;
  assign take_read_sched  = macro_read_sched & ~macro_busy;
  assign take_write_sched = macro_write_sched & ~macro_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_stage <= 1'b0;
      macro_ack   <= 1'b0;
      bank_take   <= 1'b0;
    end else begin
      bank_take   <= macro_bank_read & ~macro_busy & ~bank_take;
      macro_stage <= take_read_sched | take_write_sched | bank_take;
      if (macro_stage) begin
        macro_ack <= 1'b1;
      end else if (!(macro_read_sched | macro_write_sched | macro_bank_read)) begin
        macro_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (macro_stage && macro_read_sched) begin
      macro_rdata <= rd_sched_data;
    end else if (macro_stage && macro_write_sched) begin
      macro_rdata <= wr_sched_data;
    end
  end

  // READ SCHEDULE MACRO
  // The macro is read every cycle of a phase. While the slot in the word register waits, the next slot is read
  // again, so its word is at the macro output whenever the word register frees. Whether the word register loads
  // is decided one cycle ahead into flops, so the macro address is a late select between two registered
  // pointers.
  assign word_load = advance & ~bank_take;
  assign hold_addr = take_read_sched ? macro_word : fetch_slot;
  assign next_addr = take_read_sched ? macro_word : fetch_slot_next;

  always_comb begin
    if (word_load) begin
      phase_read = (read_state == READ_RUN) & read_active & (load_left > 9'd1) & ~take_read_sched;
    end else begin
      phase_read = (read_state == READ_RUN) & read_active & (load_left != 9'd0) & ~take_read_sched;
    end
  end

  assign read_first = phase_read & first_pending;

  xch_ram_256x64 u_rd_sched (
    .clk        (clk),
    .enable     (phase_read | take_read_sched),
    .write      (take_read_sched & macro_write),
    .addr       (word_load ? next_addr : hold_addr),
    .write_data (macro_wdata),
    .read_data  (rd_sched_data)
  );

  // SLOT DECODE
  // Ports that name one word of a bank share a read. Each further word of the bank takes the next round, in port
  // order, so the split between the word register and the bank address is a compare of the round count.
  always_comb begin
    logic [NPORT-1:0]            leader;
    logic [NPORT-1:0][2:0]       leader_round;
    logic [NPORT-1:0]            same_bank [NPORT];
    logic [NPORT-1:0]            same_word [NPORT];

    for (int p = 0; p < NPORT; p++) begin
      slot_valid[p] = rd_sched_data[11*p];
      slot_last[p]  = rd_sched_data[11*p + 1];
      slot_addr[p]  = rd_sched_data[11*p + 5 +: 6];
      for (int k = 0; k < NBANK; k++) begin
        slot_bank[p][k] = slot_valid[p] & (rd_sched_data[11*p + 2 +: 3] == 3'(k));
      end
    end

    for (int q = 0; q < NPORT; q++) begin
      for (int p = 0; p < NPORT; p++) begin
        same_bank[q][p] = |(slot_bank[q] & slot_bank[p]);
        same_word[q][p] = same_bank[q][p] & (slot_addr[q] == slot_addr[p]);
      end
    end

    for (int p = 0; p < NPORT; p++) begin
      leader[p]       = |slot_bank[p];
      leader_round[p] = '0;
      for (int q = 0; q < p; q++) begin
        leader[p] = leader[p] & ~same_word[q][p];
      end
    end

    for (int p = 0; p < NPORT; p++) begin
      for (int q = 0; q < p; q++) begin
        leader_round[p] = leader_round[p] + 3'(leader[q] & same_bank[q][p]);
      end
    end

    slot_rounds = '0;
    for (int p = 0; p < NPORT; p++) begin
      slot_round[p] = leader_round[p];
      for (int q = p - 1; q >= 0; q--) begin
        if (same_word[q][p]) begin
          slot_round[p] = leader_round[q];
        end
      end
      if (slot_round[p] > slot_rounds) begin
        slot_rounds = slot_round[p];
      end
    end
  end

  // SLOT ISSUE
  // A slot starts when every port that it names has a credit, and takes the credits at once. The flops behind
  // slot_go and slot_finish hold the credit and round checks of the coming cycle.
  assign slot_go     = word_valid & go_ready & ~bank_take;
  assign slot_finish = finish_ready & ~bank_take;

  // After a timeout the local port's flits are dropped without a credit, because the array may be what stalls.
  assign kept        = {~read_drain, {NLINK{1'b1}}};
  assign credit_pass = credit_ok_next | ~kept;

  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      served[p]      = slot_go & serve_ready[p] & kept[p];
      credit_take[p] = slot_go & word_port[p] & (round == 3'd0) & kept[p];
    end
  end

  // BANK READ ADDRESS
  // The address is formed from flops only, and the enable carries the issue decision.
  always_comb begin
    for (int k = 0; k < NBANK; k++) begin
      bank_want[k]      = 1'b0;
      bank_read_addr[k] = '0;
      for (int p = 0; p < NPORT; p++) begin
        bank_want[k]      = bank_want[k] | (serve_ready[p] & word_bank[p][k]);
        bank_read_addr[k] = bank_read_addr[k] | ({7{serve_ready[p] & word_bank[p][k]}} & {read_half, word_addr[p]});
      end
      if (bank_take && macro_bank == 3'(k)) begin
        bank_read_addr[k] = macro_word[6:0];
      end
      bank_read_enable[k] = (bank_take & (macro_bank == 3'(k))) | (slot_go & bank_want[k]);
    end
  end

  // READ STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_state      <= READ_IDLE;
      fetch_slot      <= '0;
      fetch_slot_next <= '0;
      load_left       <= '0;
      macro_holds     <= 1'b0;
      first_pending   <= 1'b0;
    end else begin
      macro_holds <= phase_read;
      if (phase_read) begin
        first_pending <= 1'b0;
      end
      case (read_state)
        READ_IDLE: begin
          if (read_active) begin
            read_state      <= READ_RUN;
            fetch_slot      <= read_base;
            fetch_slot_next <= read_base + 8'd1;
            load_left       <= read_count;
            first_pending   <= 1'b1;
          end
        end
        READ_RUN: begin
          if (!read_active) begin
            load_left <= '0;
          end else if (word_load) begin
            fetch_slot      <= fetch_slot_next;
            fetch_slot_next <= fetch_slot_next + 8'd1;
            load_left       <= load_left - 9'd1;
          end
          if (load_left == 9'd0 && !word_valid && !macro_holds && !(|issue_valid) && !xbar_busy) begin
            read_state <= READ_DONE;
          end
        end
        default: begin
          if (!read_active) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  assign read_done = (read_state == READ_DONE);
  assign read_idle = (read_state == READ_IDLE) & ~word_valid & ~(|issue_valid) & ~xbar_busy;

  // WORD REGISTER
  // A stopped phase drops a slot that has not started, and finishes one that has, so no credit is lost.
  always_comb begin
    word_valid_next = word_valid;
    round_next      = round;
    if (word_load && read_active) begin
      word_valid_next = 1'b1;
      round_next      = '0;
    end else if (slot_finish) begin
      word_valid_next = 1'b0;
      round_next      = '0;
    end else if (slot_go) begin
      round_next = round + 3'd1;
    end else if (!read_active && round == 3'd0) begin
      word_valid_next = 1'b0;
    end

    word_port_next   = word_load ? slot_valid : word_port;
    word_rounds_next = word_load ? slot_rounds : word_rounds;
    for (int p = 0; p < NPORT; p++) begin
      serve_ready_next[p] = word_port_next[p] & ((word_load ? slot_round[p] : word_round[p]) == round_next);
    end

    go_ready_next     = (round_next != 3'd0) | (&(credit_pass | ~word_port_next));
    finish_ready_next = word_valid_next & go_ready_next & (round_next == word_rounds_next);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid   <= 1'b0;
      round        <= '0;
      word_port    <= '0;
      serve_ready  <= '0;
      go_ready     <= 1'b0;
      finish_ready <= 1'b0;
      advance      <= 1'b0;
    end else begin
      word_valid   <= word_valid_next;
      round        <= round_next;
      word_port    <= word_port_next;
      serve_ready  <= serve_ready_next;
      go_ready     <= go_ready_next;
      finish_ready <= finish_ready_next;
      advance      <= phase_read & (~word_valid_next | finish_ready_next);
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_last   <= slot_last;
      word_addr   <= slot_addr;
      for (int p = 0; p < NPORT; p++) begin
        word_bank[p] <= slot_bank[p];
      end
      word_round  <= slot_round;
      word_rounds <= slot_rounds;
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
      issue_last  <= '0;
      issue_bank  <= '0;
    end else begin
      issue_valid <= served;
      issue_last  <= served & word_last;
      for (int p = 0; p < NPORT; p++) begin
        issue_bank[p] <= {NBANK{served[p]}} & word_bank[p];
      end
    end
  end

  // WRITE SCHEDULE MACRO
  // One port's word is fetched a cycle, in rotation, and the port loads it from the macro output a cycle later.
  // Port q ranks ahead of port p when it comes earlier in the rotation from the pointer. The ranks depend on
  // the pointer flops only, so each grant is one level of gating on the requests.
  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      fetch_rank[p] = {3'(p) < fetch_pointer, 3'(p)};
    end
    fetch_addr_mux = '0;
    for (int p = 0; p < NPORT; p++) begin
      fetch_grant[p] = fetch_request[p] & ~take_write_sched;
      for (int q = 0; q < NPORT; q++) begin
        if (q != p && fetch_rank[q] < fetch_rank[p]) begin
          fetch_grant[p] = fetch_grant[p] & ~fetch_request[q];
        end
      end
      fetch_addr_mux = fetch_addr_mux | ({8{fetch_grant[p]}} & fetch_addr[p]);
    end
    if (take_write_sched) begin
      fetch_addr_mux = macro_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pointer <= '0;
      fetch_return  <= '0;
    end else begin
      fetch_return <= fetch_grant;
      for (int p = 0; p < NPORT; p++) begin
        if (fetch_grant[p]) begin
          fetch_pointer <= (p == NPORT - 1) ? 3'd0 : 3'(p + 1);
        end
      end
    end
  end

  xch_ram_256x64 u_wr_sched (
    .clk        (clk),
    .enable     ((|fetch_grant) | take_write_sched),
    .write      (take_write_sched & macro_write),
    .addr       (fetch_addr_mux),
    .write_data (macro_wdata),
    .read_data  (wr_sched_data)
  );

  assign fetch_data = wr_sched_data;

  // ASSERTIONS
  // Counted from the schedule access, a flit is in the issue register 2 edges later, in the crossbar output
  // register 4 edges later (its depth is checked at the top) and in the TX FIFO 6 edges later. Slots that wait
  // for credits, for a macro access or for an earlier round are excluded, because the schedule allows those waits.
  logic [15:0] cycle_count;
  logic [15:0] word_access;
  logic        word_waited;
  logic [15:0] issue_access;
  logic        issue_waited;
  logic [15:0] select_access;
  logic        select_waited;
  logic        select_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count   <= '0;
      word_access   <= '0;
      word_waited   <= 1'b0;
      issue_access  <= '0;
      issue_waited  <= 1'b0;
      select_access <= '0;
      select_waited <= 1'b0;
      select_any    <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      if (word_load) begin
        word_access <= cycle_count;
        word_waited <= 1'b0;
      end else if (word_valid) begin
        word_waited <= 1'b1;
      end
      issue_access  <= word_access;
      issue_waited  <= word_waited | (round != 3'd0);
      select_access <= issue_access;
      select_waited <= issue_waited;
      select_any    <= |issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && select_any && !select_waited) begin
      read_latency: assert (16'(cycle_count + 16'd3 - select_access) <= 16'd7);
    end
  end

endmodule
