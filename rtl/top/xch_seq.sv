// Phase sequencer: run control, barrier, ready phase, errors, timeout, throughput count and the root gate.
module xch_seq
  import xch_pkg::*;
(
  input  logic                        clk,             // always-on branch
  input  logic                        rst,

  // Register writes
  input  logic                        ctrl_write,
  input  logic                        phase_write,
  input  logic                        err_write,
  input  logic [31:0]                 write_data,
  input  logic [31:0]                 irq_enable,
  input  logic [19:0]                 timeout,

  // Register values
  output logic                        run,
  output logic [7:0]                  phase_cur,
  output logic [NLINK-1:0]            rate,
  output logic [31:0]                 ctrl_value,
  output logic [31:0]                 status_value,
  output logic [31:0]                 phase_value,
  output logic [31:0]                 err_value,
  output logic [31:0]                 failed_value,
  output logic [31:0]                 perf_value,
  output logic                        irq,

  // Descriptors
  input  logic [NDESC-1:0][7:0]       desc_rd_base,
  input  logic [NDESC-1:0][8:0]       desc_rd_count,
  input  logic [NDESC-1:0][NPORT-1:0] desc_tx_mask,

  // Link status, registered
  input  logic [NLINK-1:0]            port_ready,
  input  logic [NLINK-1:0]            aligned,
  input  logic [NLINK-1:0]            tx_rate,
  input  logic [NLINK-1:0]            rx_rate,
  input  logic [NLINK-1:0][7:0]       peer_phase,
  input  logic [NLINK-1:0]            peer_valid,

  // Read side
  output logic                        read_active,
  output logic                        read_drain,
  output logic [7:0]                  read_base,
  output logic [8:0]                  read_count,
  output logic                        read_half,
  input  logic                        read_done,
  input  logic                        read_idle,
  input  logic                        read_first,
  input  logic                        flit_out,        // a flit in the read crossbar output register

  // Write streams
  output logic                        stream_run,
  output logic                        stream_discard,
  output logic [7:0]                  ready_phase,
  output logic                        ready_valid,
  input  logic [NPORT-1:0][7:0]       stream_phase,
  input  logic [NPORT-1:0]            stream_busy,
  input  logic [NPORT-1:0]            stream_pending,  // pops, fetches or writes on their way
  input  logic [NLINK-1:0]            error_crc,
  input  logic [NLINK-1:0]            error_count,
  input  logic [NLINK-1:0]            error_sequence,
  input  logic [NLINK-1:0]            error_broken,
  input  logic                        error_local,

  // Root gate of the gated branch
  input  logic                        token_held,
  input  logic                        datapath_busy,
  input  logic                        macro_pending,
  output logic                        gate_enable
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_WAIT_READY,
    SEQ_READS,
    SEQ_WRITES,
    SEQ_ABORT,
    SEQ_FAIL
  } seq_state_t;

  // The gated branch stays open this many cycles after its last use.
  localparam int GATE_HOLD = 4;

  // The ready phase and its valid bit reach the TX side through separate synchronizers, so neither changes until
  // the other has been steady this many cycles. It covers the partition's two input stages and three R2 TX cycles.
  localparam int READY_SETTLE = 8;

  seq_state_t           state;
  logic [7:0]           phase_end;
  logic                 stop_request;
  logic [24:0]          err;
  logic [8:0]           failed;
  logic [15:0]          perf;
  logic [15:0]          perf_count;
  logic [15:0]          perf_last;
  logic                 perf_counting;
  logic [19:0]          wait_count;
  logic                 error_current;
  logic                 error_next;
  logic [1:0]           cur_index;
  logic [NPORT-1:0]     tx_mask_cur;
  logic [7:0]           peer_gap;
  logic [7:0]           phase_next;
  logic [7:0]           ready_gap;
  logic                 links_ready;
  logic                 writes_done;
  logic                 writes_quiet;
  logic                 timed_out;
  logic [24:0]          err_new;
  logic [NLINK-1:0]     ready_before;
  logic [NLINK-1:0]     port_lost;
  logic [15:0]          stream_error;
  logic [NPORT-1:0]     stream_current;
  logic [NLINK-1:0]     stream_next;
  logic                 gate_want;
  logic [2:0]           gate_hold;
  logic                 gate_live;
  logic                 run_start;
  logic [3:0]           ready_settle;    // cycles the ready phase has equalled PHASE_CUR
  logic [3:0]           ready_quiet;     // cycles the ready phase has been announced invalid

  assign cur_index   = phase_cur[1:0];
  assign tx_mask_cur = desc_tx_mask[cur_index];
  assign ready_gap   = phase_cur - ready_phase;
  assign phase_next  = phase_cur + 8'd1;

  // STEP 1 CHECK
  // A link is ready for phase q when it is out of reset, aligned, at the requested rate, and its peer's ready
  // phase is q or later.
  always_comb begin
    links_ready = 1'b1;
    peer_gap    = '0;
    for (int p = 0; p < NLINK; p++) begin
      peer_gap = peer_phase[p] - phase_cur;
      if (tx_mask_cur[p]) begin
        links_ready = links_ready & port_ready[p] & aligned[p] & (tx_rate[p] == rate[p]) & peer_valid[p]
                    & ~peer_gap[7];
      end
    end
  end

  // STEP 4 CHECK
  always_comb begin
    writes_done = 1'b1;
    for (int p = 0; p < NPORT; p++) begin
      stream_current[p] = (stream_phase[p] == phase_cur);
      writes_done       = writes_done & ~stream_current[p];
    end
    for (int p = 0; p < NLINK; p++) begin
      stream_next[p] = (stream_phase[p] == phase_next);
    end
  end

  assign writes_quiet = ~(|stream_pending);

  // ERRORS
  // A reset of a link that the current phase sends to breaks its frame, as the stream reports for one it receives.
  always_comb begin
    for (int p = 0; p < NLINK; p++) begin
      port_lost[p] = ready_before[p] & ~port_ready[p] & tx_mask_cur[p]
                   & ((state == SEQ_READS) | (state == SEQ_WRITES) | (state == SEQ_WAIT_READY));
    end
    stream_error    = {error_broken, error_sequence, error_count, error_crc};
    err_new         = '0;
    err_new[15:0]   = stream_error;
    err_new[15:12]  = error_broken | port_lost;
    err_new[16]     = error_local;
    err_new[17]     = timed_out;
  end

  assign timed_out = (timeout != 20'd0) & (wait_count >= timeout)
                   & ((state == SEQ_WAIT_READY) | (state == SEQ_READS) | (state == SEQ_WRITES));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_before <= '0;
    end else begin
      ready_before <= port_ready;
    end
  end

  // SEQUENCER
  assign run_start = ctrl_write & write_data[0] & ~run;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= SEQ_IDLE;
      run           <= 1'b0;
      stop_request  <= 1'b0;
      rate          <= '0;
      phase_cur     <= '0;
      phase_end     <= '0;
      ready_phase   <= '0;
      err           <= '0;
      failed        <= '0;
      error_current <= 1'b0;
      error_next    <= 1'b0;
      wait_count    <= '0;
      read_active   <= 1'b0;
      read_drain    <= 1'b0;
      stream_run     <= 1'b0;
      stream_discard <= 1'b0;
    end else begin
      stream_run     <= run & (state != SEQ_IDLE);
      stream_discard <= (state == SEQ_FAIL);

      // Sticky errors; a clear in the cycle that an error is raised leaves the new error set.
      err[24:0] <= (err_write ? (err & ~write_data[24:0]) : err) | err_new;

      // A stream error belongs to the stream's own phase. A lost port belongs to the phase that sends to it, even
      // when the port's write stream has already moved on.
      if (|err_new[17:0]) begin
        if ((|(stream_error & {4{~stream_next}})) || (|port_lost) || err_new[16] || err_new[17]) begin
          error_current <= 1'b1;
        end
        if (|(stream_error & {4{stream_next}})) begin
          error_next <= 1'b1;
        end
      end

      if (ctrl_write) begin
        rate <= write_data[11:8];
        if (write_data[0] && run) begin
          stop_request <= 1'b0;
        end else if (!write_data[0] && run) begin
          stop_request <= 1'b1;
        end
      end

      if (phase_write) begin
        phase_cur <= write_data[7:0];
        phase_end <= write_data[15:8];
      end

      if (state == SEQ_WAIT_READY || state == SEQ_READS || state == SEQ_WRITES) begin
        wait_count <= (wait_count == 20'hFFFFF) ? wait_count : wait_count + 20'd1;
      end

      case (state)
        SEQ_IDLE, SEQ_FAIL: begin
          // The ready phase walks to PHASE_CUR one step a cycle, as the partitions cross it in Gray code, once it
          // has been announced invalid long enough.
          if (ready_phase != phase_cur && ready_quiet == 4'(READY_SETTLE)) begin
            ready_phase <= ready_gap[7] ? ready_phase - 8'd1 : ready_phase + 8'd1;
          end

          // After a failure the write streams discard their input until RUN is set again.
          if (run_start) begin
            if (phase_cur == phase_end) begin
              err[24] <= 1'b1;
            end else begin
              run          <= 1'b1;
              stop_request <= 1'b0;
              state        <= SEQ_IDLE;
            end
          end
          if (state == SEQ_IDLE && run && gate_live && ready_phase == phase_cur) begin
            state         <= SEQ_WAIT_READY;
            wait_count    <= '0;
            error_current <= 1'b0;
            error_next    <= 1'b0;
          end
        end

        SEQ_WAIT_READY: begin
          if (timed_out) begin
            state <= SEQ_ABORT;
          end else if (links_ready) begin
            read_active <= 1'b1;
            state       <= SEQ_READS;
          end
        end

        SEQ_READS: begin
          if (timed_out) begin
            read_drain <= 1'b1;
            state      <= SEQ_ABORT;
          end else if (read_done) begin
            read_active <= 1'b0;
            state       <= SEQ_WRITES;
          end
        end

        SEQ_WRITES: begin
          if (timed_out) begin
            state <= SEQ_ABORT;
          end else if (error_current || (|err_new[17:0])) begin
            // A failed phase waits for its reads and its writes in flight, not for its streams.
            if (read_idle && writes_quiet) begin
              failed <= {1'b1, phase_cur};
              run    <= 1'b0;
              state  <= SEQ_FAIL;
            end
          end else if (writes_done && read_idle) begin
            // A run that stops here leaves the ready phase to the walk, so that it moves after its valid bit falls.
            phase_cur     <= phase_next;
            wait_count    <= '0;
            error_current <= error_next;
            error_next    <= 1'b0;
            if (phase_next == phase_end) begin
              err[24] <= 1'b1;
              run     <= 1'b0;
              state   <= SEQ_IDLE;
            end else if (stop_request) begin
              run   <= 1'b0;
              state <= SEQ_IDLE;
            end else begin
              ready_phase <= phase_next;
              state       <= SEQ_WAIT_READY;
            end
          end
        end

        default: begin
          // A phase timed out in its reads issues its remaining slots without the local port, so that every link
          // frame it opened is closed by its last flit. It then stops with FAILED.
          if (read_done) begin
            read_active <= 1'b0;
          end
          if (read_idle && !read_active && writes_quiet) begin
            failed     <= {1'b1, phase_cur};
            run        <= 1'b0;
            read_drain <= 1'b0;
            state      <= SEQ_FAIL;
          end
        end
      endcase
    end
  end

  // READY PHASE SETTLING
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_settle <= '0;
      ready_quiet  <= '0;
    end else begin
      if (ready_phase != phase_cur) begin
        ready_settle <= '0;
      end else if (ready_settle != 4'(READY_SETTLE)) begin
        ready_settle <= ready_settle + 4'd1;
      end

      if (ready_valid) begin
        ready_quiet <= '0;
      end else if (ready_quiet != 4'(READY_SETTLE)) begin
        ready_quiet <= ready_quiet + 4'd1;
      end
    end
  end

  assign ready_valid = run & (ready_settle == 4'(READY_SETTLE));
  assign read_base   = desc_rd_base[cur_index];
  assign read_count  = desc_rd_count[cur_index];
  assign read_half   = phase_cur[0];

  // THROUGHPUT
  // PERF counts from the first schedule access to the TX FIFO write of the last flit, which the partition makes two
  // cycles after the crossbar output register. Empty slots after the last flit do not count.
  always_ff @(posedge clk) begin
    if (rst) begin
      perf          <= '0;
      perf_count    <= '0;
      perf_last     <= '0;
      perf_counting <= 1'b0;
    end else begin
      if (read_first) begin
        perf_count    <= 16'd1;
        perf_last     <= '0;
        perf_counting <= 1'b1;
      end else if (perf_counting && perf_count != 16'hFFFF) begin
        perf_count <= perf_count + 16'd1;
      end
      if (perf_counting && flit_out) begin
        perf_last <= (perf_count > 16'hFFFD) ? 16'hFFFF : perf_count + 16'd2;
      end
      if (perf_counting && read_done && state == SEQ_READS) begin
        perf          <= perf_last;
        perf_counting <= 1'b0;
      end
    end
  end

  // ROOT GATE
  // The gated branch runs while a phase runs or anything is held or in flight, and a few cycles after.
  assign gate_want = run | (state != SEQ_IDLE) | (|stream_busy) | token_held | datapath_busy | macro_pending
                   | ~read_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_hold   <= '0;
      gate_enable <= 1'b1;
      gate_live   <= 1'b1;
    end else begin
      if (gate_want) begin
        gate_hold <= 3'(GATE_HOLD);
      end else if (gate_hold != 3'd0) begin
        gate_hold <= gate_hold - 3'd1;
      end
      gate_enable <= gate_want | (gate_hold != 3'd0);
      gate_live   <= gate_enable;
    end
  end

  // REGISTER VALUES
  assign ctrl_value   = {20'd0, rate, 7'd0, run};
  assign status_value = {3'd0, ready_valid, ready_phase, rx_rate, tx_rate, aligned, port_ready, 2'd0,
                         ((state != SEQ_IDLE) & (state != SEQ_FAIL)) | (|stream_busy) | ~read_idle, run};
  assign phase_value  = {16'd0, phase_end, phase_cur};
  assign err_value    = {7'd0, err};
  assign failed_value = {23'd0, failed};
  assign perf_value   = {16'd0, perf};

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(err & irq_enable[24:0]);
    end
  end

endmodule
