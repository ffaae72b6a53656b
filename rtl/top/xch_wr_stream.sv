// Write stream of one port: entry and mask queues, pops, and the check and write register at arrival.
module xch_wr_stream
  import xch_pkg::*;
#(
  parameter bit LOCAL = 1'b0            // the local port has no start or end entries
) (
  input  logic                    clk,            // gated branch
  input  logic                    rst,

  // Sequencer
  input  logic                    run,
  input  logic                    discard,        // pop and drop the port's input, between a failure and RUN
  input  logic [7:0]              phase_cur,
  input  logic [7:0]              ready_phase,
  output logic [7:0]              phase,          // the phase this stream has not yet completed
  output logic                    busy,
  output logic                    pending,        // pops, fetches or a write on their way

  // This port's fields of the four descriptors
  input  logic [NDESC-1:0]        desc_named,     // RX_MASK bit
  input  logic [NDESC-1:0][7:0]   desc_wr_base,
  input  logic [NDESC-1:0][8:0]   desc_wr_count,
  input  logic [NDESC-1:0][7:0]   desc_mask_base,

  // Port state
  input  logic                    port_ready,
  input  logic                    token,

  // Arbiter
  output logic                    data_request,
  output logic [2:0]              data_bank,
  output logic [5:0]              data_addr,
  output logic                    plain_request,
  input  logic                    grant,

  // Write-entry and mask fetch
  output logic                    entry_fetch_request,
  output logic [7:0]              entry_fetch_addr,
  input  logic                    entry_fetch_grant,
  input  logic                    entry_fetch_return,
  input  logic [63:0]             entry_fetch_data,
  output logic                    mask_fetch_request,
  output logic [7:0]              mask_fetch_addr,
  input  logic                    mask_fetch_grant,
  input  logic                    mask_fetch_return,
  input  logic [127:0]            mask_fetch_data,

  // Popped entry, 3 cycles after its pop
  input  logic                    arrival_valid,
  input  logic                    arrival_last,
  input  logic [127:0]            arrival_data,

  // Write register at the top's edge
  output logic                    write_valid,
  output logic [NBANK-1:0]        write_bank,
  output logic [6:0]              write_addr,
  output logic [127:0]            write_data,
  output logic [31:0]             write_mask,

  // Errors of the stream's phase, one cycle each
  output logic                    error_crc,
  output logic                    error_count,
  output logic                    error_sequence,
  output logic                    error_broken
);

  // The pop register and three more stages reach the arrival cycle.
  localparam int DELAY = 4;

  typedef enum logic [2:0] {
    STREAM_WAIT,
    STREAM_START,
    STREAM_START_WAIT,
    STREAM_DATA,
    STREAM_END,
    STREAM_END_WAIT,
    STREAM_DRAIN,
    STREAM_TAIL
  } stream_state_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [2:0] bank;
    logic [5:0] addr;
    logic       masked;
  } pop_info_t;

  stream_state_t          state;
  logic                   allowed;
  logic [7:0]             phase_gap;
  logic [1:0]             desc_index;
  logic [8:0]             pop_left;
  logic                   frame_open;
  logic [1:0]             drain_count;

  logic                   head_valid;
  logic [9:0]             head_entry;
  logic [59:0]            entry_word [2]; // two fetched words, used in turn
  logic [1:0]             entry_valid;
  logic                   entry_current;  // the word that the head loads from
  logic [59:0]            current_word;
  logic                   current_valid;
  logic                   return_target;
  logic [2:0]             entry_index;
  logic                   entry_outstanding;
  logic [7:0]             entry_pointer;
  logic [8:0]             fetch_left;
  logic [8:0]             load_left;
  logic                   data_take;
  logic                   head_take;
  logic                   head_load;
  logic                   entry_vacate;

  logic [127:0]           mask_word;
  logic                   mask_word_valid;
  logic [1:0]             mask_index;
  logic [127:0]           mask_next;
  logic                   mask_next_valid;
  logic                   mask_outstanding;
  logic [7:0]             mask_pointer;
  logic [3:0]             mask_free;      // masks held that no pop in flight has reserved
  logic                   mask_take;
  logic                   mask_ok;
  logic                   mask_use;
  logic                   mask_vacate;
  logic [2:0]             mask_arriving;  // masked pops that arrive within two cycles
  logic                   mask_used_up;   // the current word is used up by the time a fetch returns

  pop_info_t [DELAY:1]    pop_stage;
  pop_info_t              pop_now;
  pop_info_t              here;
  logic                   in_flight;

  logic                   is_start;
  logic                   is_end;
  logic                   is_data;
  logic                   start_good;
  logic                   end_crc;
  logic                   end_count;
  logic                   end_phase;
  logic                   end_broken;
  logic                   data_write;
  logic                   lost;

  // PHASE ADMISSION
  // A stream may run phase w once w is at most the die's ready phase, compared modulo 256.
  assign desc_index = phase[1:0];
  assign phase_gap  = ready_phase - phase;
  assign allowed    = run & ~phase_gap[7];

  // ARRIVAL DECODE
  assign here       = pop_stage[DELAY];
  assign is_data    = arrival_valid & ~arrival_last;
  assign is_start   = arrival_valid & arrival_last & ~arrival_data[4];
  assign is_end     = arrival_valid & arrival_last & arrival_data[4];
  assign start_good = is_start & (arrival_data[15:8] == phase);
  assign end_crc    = arrival_data[0];
  assign end_count  = arrival_data[1] | (arrival_data[24:16] != desc_wr_count[desc_index]);
  assign end_phase  = arrival_data[2] | (arrival_data[15:8] != phase);
  assign end_broken = arrival_data[3];
  assign data_write = here.valid & (here.kind == POP_DATA) & is_data & frame_open;
  assign lost       = here.valid & ~arrival_valid;

  // REQUESTS
  // Start and end entries are popped one at a time and checked before the next pop, so a frame that is out of
  // step loses no entry of the next frame.
  assign mask_ok       = ~head_entry[9] | (mask_free != 4'd0);
  assign data_request  = (state == STREAM_DATA) & token & head_valid & mask_ok;
  assign data_bank     = head_entry[2:0];
  assign data_addr     = head_entry[8:3];
  assign plain_request = ((state == STREAM_START) | (state == STREAM_END) | (state == STREAM_TAIL) | discard)
                       & token;

  // Only the valid bit waits for the grant.
  always_comb begin
    pop_now.valid  = grant;
    pop_now.bank   = head_entry[2:0];
    pop_now.addr   = head_entry[8:3];
    pop_now.masked = head_entry[9] & (state == STREAM_DATA);
    case (state)
      STREAM_START: pop_now.kind = POP_START;
      STREAM_END:   pop_now.kind = POP_END;
      default:      pop_now.kind = POP_DATA;
    endcase
  end

  always_comb begin
    in_flight = 1'b0;
    for (int s = 1; s <= DELAY; s++) begin
      in_flight = in_flight | pop_stage[s].valid;
    end
  end

  // POP DELAY LINE
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_stage <= '0;
    end else begin
      pop_stage <= {pop_stage[DELAY-1:1], pop_now};
    end
  end

  // STREAM STATE
  always_ff @(posedge clk) begin
    error_crc      <= 1'b0;
    error_count    <= 1'b0;
    error_sequence <= 1'b0;
    error_broken   <= 1'b0;
    if (rst || !run) begin
      state       <= STREAM_WAIT;
      phase       <= phase_cur;
      pop_left    <= '0;
      frame_open  <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        STREAM_WAIT: begin
          if (allowed && !entry_outstanding && !mask_outstanding && !in_flight) begin
            pop_left    <= desc_wr_count[desc_index];
            drain_count <= '0;
            if (!desc_named[desc_index]) begin
              phase <= phase + 8'd1;
            end else if (LOCAL) begin
              frame_open <= 1'b1;
              if (desc_wr_count[desc_index] == 9'd0) begin
                state <= STREAM_DRAIN;
              end else begin
                state <= STREAM_DATA;
              end
            end else begin
              state <= STREAM_START;
            end
          end
        end

        STREAM_START: begin
          if (grant) begin
            state <= STREAM_START_WAIT;
          end
        end

        STREAM_START_WAIT: begin
          if (here.valid && here.kind == POP_START) begin
            if (start_good) begin
              frame_open <= 1'b1;
              if (pop_left == 9'd0) begin
                state <= STREAM_END;
              end else begin
                state <= STREAM_DATA;
              end
            end else begin
              error_sequence <= is_start;
              state          <= STREAM_START;
            end
          end
        end

        STREAM_DATA: begin
          if (grant) begin
            pop_left <= pop_left - 9'd1;
            if (pop_left == 9'd1 && LOCAL) begin
              state <= STREAM_DRAIN;
            end else if (pop_left == 9'd1) begin
              state <= STREAM_END;
            end
          end
        end

        STREAM_END: begin
          if (grant) begin
            state <= STREAM_END_WAIT;
          end
        end

        STREAM_END_WAIT: begin
          if (here.valid && here.kind == POP_END) begin
            if (is_end) begin
              error_crc      <= end_crc;
              error_count    <= end_count;
              error_sequence <= end_phase;
              error_broken   <= end_broken;
              state          <= STREAM_DRAIN;
            end else if (is_data) begin
              error_count <= 1'b1;
              state       <= STREAM_TAIL;
            end else begin
              error_count <= 1'b1;
              state       <= STREAM_DRAIN;
            end
            frame_open <= 1'b0;
          end
        end

        STREAM_TAIL: begin
          // The rest of a frame that is too long is popped and dropped up to its end entry, so that it does not
          // stay in the RX FIFO ahead of the next frame.
          if (here.valid && is_end) begin
            drain_count <= '0;
            state       <= STREAM_DRAIN;
          end
        end

        default: begin
          // The local stream enters here with its last flits still in flight. Writes reach the bank write
          // register two cycles after their arrival.
          if (!in_flight) begin
            frame_open  <= 1'b0;
            drain_count <= drain_count + 2'd1;
            if (drain_count == 2'd2) begin
              phase <= phase + 8'd1;
              state <= STREAM_WAIT;
            end
          end
        end
      endcase

      // A data pop that brings a start or end entry ends the frame with a count error, and its write is cancelled.
      if (here.valid && here.kind == POP_DATA && frame_open && !LOCAL && (is_start || is_end)) begin
        error_count <= 1'b1;
        if (is_end) begin
          error_crc      <= end_crc;
          error_sequence <= end_phase;
          error_broken   <= end_broken;
        end
        frame_open  <= 1'b0;
        drain_count <= '0;
        state       <= STREAM_DRAIN;
      end

      // A reset of the port breaks the frame that the phase expects. The tail of a frame that has already failed
      // reports nothing more.
      if (!LOCAL && state != STREAM_WAIT && state != STREAM_DRAIN && (!port_ready || lost)) begin
        error_broken <= (state != STREAM_TAIL);
        frame_open   <= 1'b0;
        drain_count  <= '0;
        state        <= STREAM_DRAIN;
      end
    end
  end

  // ENTRY QUEUE
  // The head register feeds the arbiter. Behind it are two fetched words, used in turn. A returning word goes
  // to the one not in use, so the wide word registers load from the fetch alone, and the grant, which is decided
  // late in the cycle, reaches only the head, the word selection and the counts.
  assign data_take     = (state == STREAM_DATA) & grant;
  assign current_word  = entry_current ? entry_word[1] : entry_word[0];
  assign current_valid = entry_valid[entry_current];
  assign return_target = entry_current ^ current_valid;
  assign head_take     = ~head_valid | data_take;
  assign head_load     = head_take & current_valid & (load_left != 9'd0);
  assign entry_vacate  = head_load & (entry_index == 3'd5);

  assign entry_fetch_request = (state != STREAM_WAIT) & (fetch_left != 9'd0) & ~entry_outstanding
                             & ~(&entry_valid);
  assign entry_fetch_addr    = entry_pointer;

  // The pointer and the count move when the word returns rather than at the grant. The request stays low in
  // that cycle, because the word is still outstanding, so the next request sees them moved.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid        <= 1'b0;
      entry_valid       <= '0;
      entry_current     <= 1'b0;
      entry_outstanding <= 1'b0;
      entry_index       <= '0;
      entry_pointer     <= '0;
      fetch_left        <= '0;
      load_left         <= '0;
    end else if (state == STREAM_WAIT) begin
      head_valid        <= 1'b0;
      entry_valid       <= '0;
      entry_current     <= 1'b0;
      entry_index       <= '0;
      entry_pointer     <= desc_wr_base[desc_index];
      fetch_left        <= desc_wr_count[desc_index];
      load_left         <= desc_wr_count[desc_index];
      if (entry_fetch_return) begin
        entry_outstanding <= 1'b0;
      end
    end else begin
      head_valid <= head_load | (head_valid & ~head_take);
      if (head_load) begin
        load_left <= load_left - 9'd1;
      end

      if (entry_vacate) begin
        entry_index   <= '0;
        entry_current <= ~entry_current;
      end else if (head_load) begin
        entry_index <= entry_index + 3'd1;
      end

      for (int k = 0; k < 2; k++) begin
        if (entry_fetch_return && return_target == 1'(k)) begin
          entry_valid[k] <= 1'b1;
        end else if (entry_vacate && entry_current == 1'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end

      if (entry_fetch_grant) begin
        entry_outstanding <= 1'b1;
      end else if (entry_fetch_return) begin
        entry_outstanding <= 1'b0;
        entry_pointer     <= entry_pointer + 8'd1;
        fetch_left        <= (fetch_left > 9'd6) ? fetch_left - 9'd6 : 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= current_word[10*entry_index +: 10];
    end
    for (int k = 0; k < 2; k++) begin
      if (entry_fetch_return && return_target == 1'(k)) begin
        entry_word[k] <= entry_fetch_data[59:0];
      end
    end
  end

  // MASK QUEUE
  // Masks are taken in order at arrival. A masked entry is popped only when its mask is already held. The count
  // of free masks is kept in a register rather than summed over the pops in flight, because the grant depends on
  // it in the same cycle.
  assign mask_use    = here.valid & (here.kind == POP_DATA) & here.masked;
  assign mask_vacate = mask_use & (mask_index == 2'd3);
  assign mask_take   = grant & (state == STREAM_DATA) & head_entry[9];

  always_ff @(posedge clk) begin
    if (rst || state == STREAM_WAIT) begin
      mask_free <= '0;
    end else begin
      mask_free <= mask_free + (mask_fetch_return ? 4'd4 : 4'd0) - 4'(mask_take);
    end
  end

  // With both words held, the next fetch goes out as soon as the pops in flight will use up the current word
  // within the two cycles of the fetch. Its word then lands in the cycle that frees a register or later, which
  // keeps one masked write a cycle going.
  always_comb begin
    for (int s = 2; s <= DELAY; s++) begin
      mask_arriving[s-2] = pop_stage[s].valid & (pop_stage[s].kind == POP_DATA) & pop_stage[s].masked;
    end
    case (mask_index)
      2'd1:    mask_used_up = &mask_arriving;
      2'd2:    mask_used_up = (mask_arriving[0] & mask_arriving[1]) | (mask_arriving[0] & mask_arriving[2])
                            | (mask_arriving[1] & mask_arriving[2]);
      2'd3:    mask_used_up = |mask_arriving;
      default: mask_used_up = 1'b0;
    endcase
  end

  assign mask_fetch_request = (state != STREAM_WAIT) & ~mask_outstanding
                            & (~(mask_word_valid & mask_next_valid) | mask_used_up);
  assign mask_fetch_addr    = mask_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_word_valid  <= 1'b0;
      mask_next_valid  <= 1'b0;
      mask_outstanding <= 1'b0;
      mask_index       <= '0;
      mask_pointer     <= '0;
    end else if (state == STREAM_WAIT) begin
      mask_word_valid <= 1'b0;
      mask_next_valid <= 1'b0;
      mask_index      <= '0;
      mask_pointer    <= desc_mask_base[desc_index];
      if (mask_fetch_return) begin
        mask_outstanding <= 1'b0;
      end
    end else begin
      if (mask_fetch_grant) begin
        mask_outstanding <= 1'b1;
        mask_pointer     <= mask_pointer + 8'd1;
      end else if (mask_fetch_return) begin
        mask_outstanding <= 1'b0;
      end

      if (mask_fetch_return) begin
        if ((!mask_word_valid || mask_vacate) && !mask_next_valid) begin
          mask_word_valid <= 1'b1;
          mask_index      <= '0;
        end else if (!mask_word_valid || mask_vacate) begin
          mask_index <= '0;
        end else begin
          mask_next_valid <= 1'b1;
          if (mask_use) begin
            mask_index <= mask_index + 2'd1;
          end
        end
      end else if ((!mask_word_valid || mask_vacate) && mask_next_valid) begin
        mask_word_valid <= 1'b1;
        mask_next_valid <= 1'b0;
        mask_index      <= '0;
      end else if (mask_vacate) begin
        mask_word_valid <= 1'b0;
        mask_index      <= '0;
      end else if (mask_use) begin
        mask_index <= mask_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_fetch_return && (!mask_word_valid || mask_vacate) && !mask_next_valid) begin
      mask_word <= mask_fetch_data;
    end else if ((!mask_word_valid || mask_vacate) && mask_next_valid) begin
      mask_word <= mask_next;
    end
    if (mask_fetch_return && !(!mask_word_valid || mask_vacate) || mask_fetch_return && mask_next_valid) begin
      mask_next <= mask_fetch_data;
    end
  end

  // WRITE REGISTER
  // Phase w writes the half ~w[0]. A bank that does not exist gets no select, so its write is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_bank  <= '0;
    end else begin
      write_valid <= data_write;
      for (int k = 0; k < NBANK; k++) begin
        write_bank[k] <= data_write & (here.bank == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_write) begin
      write_addr <= {~phase[0], here.addr};
      write_data <= arrival_data;
      write_mask <= here.masked ? mask_word[32*mask_index +: 32] : '1;
    end
  end

  assign pending = in_flight | write_valid | entry_outstanding | mask_outstanding;
  assign busy    = (state != STREAM_WAIT) | pending;

endmodule
