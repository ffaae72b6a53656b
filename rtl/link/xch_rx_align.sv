// RX lane registers, deskew on ALIGN words, word decode, rate hunt and peer ready phase.
module xch_rx_align
  import xch_link_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         rx_open,          // every domain of the port is out of reset

  input  logic [127:0] rx_lane_data,
  input  logic [3:0]   rx_lane_ctl,

  output logic [2:0]   word_kind,
  output logic [127:0] word_data,
  output logic         lost,             // one cycle after an aligned word that breaks the lane rules
  output logic         wake,
  output logic         aligned,
  output logic         rx_rate,
  output logic [7:0]   peer_phase,
  output logic         peer_valid,
  output logic         peer_rx_aligned,  // the peer's receiver state, from its markers
  output logic         peer_rx_rate,
  output logic [7:0]   drop_count
);

  localparam logic [2:0] AGE_NONE = 3'd4;

  logic [32:0]  lane   [4];              // control bit and lane word
  logic [32:0]  delay1 [4];
  logic [32:0]  delay2 [4];
  logic [32:0]  delay3 [4];
  logic [2:0]   align_age [4];
  logic [2:0]   age_now   [4];
  logic [1:0]   skew      [4];
  logic [3:0]   lane_align;
  logic [3:0]   lane_wake;
  logic [3:0]   lane_idle;
  logic         align_found;
  logic         align_same;
  logic         align_take;

  logic         word_valid;
  logic [3:0]   word_ctl;
  logic [7:0]   word_type;
  logic [23:0]  word_payload;
  logic         types_same;
  logic         payloads_same;
  logic         word_data_kind;
  logic         word_control;
  logic         word_bad;
  logic         word_rate;
  logic         word_rate_same;
  logic         word_marker;

  logic [2:0]   wake_timer;
  logic [11:0]  hunt_count;
  logic         in_frame;
  logic [5:0]   marker_gap;             // aligned words outside a frame since the last marker
  logic         marker_missing;

  // LANE REGISTERS AND DESKEW TAPS
  always_ff @(posedge rx_clk) begin
    for (int l = 0; l < 4; l++) begin
      lane[l]   <= {rx_lane_ctl[l], rx_lane_data[32*l +: 32]};
      delay1[l] <= lane[l];
      delay2[l] <= delay1[l];
      delay3[l] <= delay2[l];
    end
  end

  // LANE MARKERS
  // Only an ALIGN sent at this receiver's own rate counts. At the wrong rate every other word is
  // sampled twice or skipped, which can still show ALIGN on every lane.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_align[l] = lane[l][32] && lane[l][31:24] == TYPE_ALIGN && lane[l][9] == rx_rate;
      lane_idle[l]  = lane[l][32] && lane[l][31:24] == TYPE_IDLE;
      lane_wake[l]  = !lane[l][32] || !(lane[l][31:24] == TYPE_IDLE || lane[l][31:24] == TYPE_ALIGN
                                        || lane[l][31:24] == TYPE_READY);
      age_now[l]    = lane_align[l] ? 3'd0 : (align_age[l] == AGE_NONE ? AGE_NONE : align_age[l] + 1'b1);
    end
  end

  // Alignment is taken when the latest lane shows ALIGN and every other lane showed one
  // within the last three words, which is the skew that the taps can absorb.
  always_comb begin
    align_found = |lane_align;
    for (int l = 0; l < 4; l++) begin
      align_found = align_found && age_now[l] != AGE_NONE;
    end
  end

  // An ALIGN found in the cycle that a bad word is decoded is taken as well. Alignment would
  // otherwise fall after that ALIGN had passed, and the START behind it would be discarded. In that
  // cycle and the next, a lane can still hold an ALIGN from before the bad word within its window,
  // and pairing it with the new one gives wrong skews. There only an ALIGN at the current skews is
  // taken, which the unchanged lane skews give for the ALIGN that follows the bad word.
  always_comb begin
    align_same = |lane_align;
    for (int l = 0; l < 4; l++) begin
      align_same = align_same && age_now[l] == {1'b0, skew[l]};
    end
  end

  assign align_take = (align_found && !aligned && !lost) || (align_same && (word_bad || (!aligned && lost)));

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      for (int l = 0; l < 4; l++) begin
        align_age[l] <= AGE_NONE;
        skew[l]      <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        align_age[l] <= age_now[l];
        if (align_take) begin
          skew[l] <= age_now[l][1:0];
        end
      end
    end
  end

  // ALIGNED WORD
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      word_valid <= 1'b0;
      word_ctl   <= '1;
      word_data  <= {4{TYPE_IDLE, 24'h0}};
    end else begin
      word_valid <= aligned && rx_open && !word_bad && !word_rate;
      for (int l = 0; l < 4; l++) begin
        case (skew[l])
          2'd0:    {word_ctl[l], word_data[32*l +: 32]} <= lane[l];
          2'd1:    {word_ctl[l], word_data[32*l +: 32]} <= delay1[l];
          2'd2:    {word_ctl[l], word_data[32*l +: 32]} <= delay2[l];
          default: {word_ctl[l], word_data[32*l +: 32]} <= delay3[l];
        endcase
      end
    end
  end

  // WORD DECODE
  assign word_type     = word_data[31:24];
  assign word_payload  = word_data[23:0];
  assign types_same    = word_data[63:56] == word_type && word_data[95:88] == word_type
                         && word_data[127:120] == word_type;
  assign payloads_same = word_data[55:32] == word_payload && word_data[87:64] == word_payload
                         && word_data[119:96] == word_payload;

  assign word_data_kind = word_valid && word_ctl == 4'h0;
  assign word_control   = word_valid && word_ctl == 4'hF && types_same;
  assign word_rate_same = word_payload[9] == rx_rate;
  assign word_marker    = word_control && payloads_same && word_rate_same
                          && (word_type == TYPE_ALIGN || word_type == TYPE_READY);
  assign word_rate      = word_control && payloads_same && word_type == TYPE_RATE;

  always_comb begin
    word_kind = KIND_NONE;
    word_bad  = word_valid && !word_data_kind;
    if (word_data_kind) begin
      word_kind = KIND_DATA;
    end else if (word_control) begin
      case (word_type)
        TYPE_IDLE: begin
          word_bad = 1'b0;
        end
        // A marker sent at the other rate means that the peer has switched without a RATE word
        // reaching this receiver, which may still see well-formed words at the wrong rate.
        TYPE_ALIGN, TYPE_READY: begin
          word_bad = !payloads_same || !word_rate_same;
        end
        TYPE_START: begin
          word_bad  = !payloads_same;
          word_kind = payloads_same ? KIND_START : KIND_NONE;
        end
        TYPE_END: begin
          word_bad  = 1'b0;
          word_kind = KIND_END;
        end
        TYPE_RATE: begin
          word_bad  = !payloads_same;
          word_kind = payloads_same ? KIND_RATE : KIND_NONE;
        end
        TYPE_ABORT: begin
          word_bad  = 1'b0;
          word_kind = KIND_ABORT;
        end
        default: begin
          word_bad = 1'b1;
        end
      endcase
    end
  end

  // MARKER WATCHDOG
  // A receiver at R2 samples every other word of an R1 stream and can skip every ALIGN and READY,
  // seeing only well-formed IDLE words. Outside a frame a marker comes at least every 16 words, so
  // 64 words without one are taken as a loss of alignment.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      in_frame   <= 1'b0;
      marker_gap <= '0;
    end else begin
      if (!aligned || word_bad || word_kind == KIND_END || word_kind == KIND_ABORT) begin
        in_frame <= 1'b0;
      end else if (word_kind == KIND_START) begin
        in_frame <= 1'b1;
      end

      if (!aligned || in_frame || word_marker) begin
        marker_gap <= '0;
      end else if (word_valid) begin
        marker_gap <= marker_gap + 1'b1;
      end
    end
  end

  assign marker_missing = marker_gap == 6'd63;

  // ALIGNMENT, RATE AND HUNT
  // A receiver left unaligned for 4096 cycles flips its rate mux, so the two ends of a link
  // meet again after one of them lost a RATE word or was reset.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      aligned    <= 1'b0;
      lost       <= 1'b0;
      rx_rate    <= 1'b0;
      hunt_count <= '0;
    end else begin
      lost <= aligned && word_bad;

      if (!rx_open || word_rate) begin
        aligned <= 1'b0;
      end else if (align_take) begin
        aligned <= 1'b1;
      end else if (word_bad || marker_missing) begin
        aligned <= 1'b0;
      end

      if (aligned || !rx_open) begin
        hunt_count <= '0;
      end else begin
        hunt_count <= hunt_count + 1'b1;
      end

      if (word_rate) begin
        rx_rate <= word_payload[0];
      end else if (!aligned && rx_open && hunt_count == 12'hFFF) begin
        rx_rate <= ~rx_rate;
      end
    end
  end

  // PEER READY PHASE
  // A RATE word clears the peer's ready phase until a marker comes at the new rate, so no phase
  // starts toward a link that is still switching. An ABORT follows the peer's reset, so its
  // receiver is taken as unaligned until its next marker.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      peer_phase      <= '0;
      peer_valid      <= 1'b0;
      peer_rx_aligned <= 1'b0;
      peer_rx_rate    <= 1'b0;
    end else if (word_rate) begin
      peer_valid <= 1'b0;
    end else if (word_kind == KIND_ABORT) begin
      peer_rx_aligned <= 1'b0;
    end else if (word_marker) begin
      peer_phase      <= word_payload[7:0];
      peer_valid      <= word_payload[8];
      peer_rx_aligned <= word_payload[10];
      peer_rx_rate    <= word_payload[11];
    end
  end

  // WAKE AND DROPS
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      wake_timer <= '0;
      drop_count <= '0;
    end else begin
      if (rx_open && |lane_wake) begin
        wake_timer <= 3'd5;
      end else if (wake_timer != 3'd0) begin
        wake_timer <= wake_timer - 1'b1;
      end

      if (!rx_open && !(&lane_idle) && drop_count != 8'hFF) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  assign wake = wake_timer != 3'd0;

endmodule
