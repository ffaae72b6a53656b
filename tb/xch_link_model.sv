module xch_link_model #(
  parameter int PORT = 0
) (
  input  logic         tx_clk_r1,      // the DUT's transmit clocks, to decode its lanes
  input  logic         tx_clk_r2,
  input  logic [127:0] tx_lane_data,
  input  logic [3:0]   tx_lane_ctl,
  input  logic         rx_clk_r1,      // the DUT's receive clocks, to drive its lanes
  input  logic         rx_clk_r2,
  output logic [127:0] rx_lane_data,
  output logic [3:0]   rx_lane_ctl
);

  import xch_ref_pkg::*;
  import xch_tb_pkg::*;

  localparam int HISTORY = 8;

  function automatic void control_word(input logic [7:0] kind, input logic [23:0] payload,
                                       output logic [127:0] data, output logic [3:0] ctl);
    for (int l = 0; l < 4; l++)
      data[32*l +: 32] = {kind, payload};
    ctl = 4'hF;
  endfunction

  // TRANSMIT TO THE DUT
  logic [127:0] history_data [HISTORY];
  logic [3:0]   history_ctl [HISTORY];
  link_frame    sending;
  int           send_index;
  int           gap_left;
  int           wait_words;
  int           since_align;
  int           rate_flush;
  bit           last_align;                 // the word before was ALIGN
  logic [31:0]  send_crc;
  int           lead_left;                  // idle words left before the ALIGN that follows a bad word

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      history_data[i] = '0;
      history_ctl[i] = 4'hF;
    end
    rx_lane_data = '0;
    rx_lane_ctl = 4'hF;
    sending = null;
    since_align = far_align_every[PORT];
    rate_flush = 0;
    last_align = 1'b0;
    lead_left = -1;
    wait_words = 0;
    gap_left = 0;
    send_index = 0;
  end

  function automatic logic [1:0] far_state();
    return {far_rx_rate[PORT], far_aligned[PORT]};
  endfunction

  function automatic logic [23:0] marker_payload();
    return {12'h0, far_state(), far_tx_rate[PORT], far_ready_valid[PORT], far_ready[PORT]};
  endfunction

  function automatic void marker_sent();
    far_ready_sent[PORT] = far_ready[PORT];
    far_ready_valid_sent[PORT] = far_ready_valid[PORT];
    far_state_sent[PORT] = far_state();
  endfunction

  function automatic void next_word(output logic [127:0] data, output logic [3:0] ctl);
    flit_t flit;
    link_frame head;
    logic [7:0] garbage_type;
    bit switch_rate;
    switch_rate = 1'b0;

    if (far_lane_probe[PORT]) begin
      control_word(TYPE_IDLE, 24'h0, data, ctl);
      data[32*PORT+24 +: 8] = TYPE_READY;

    end else if (far_garbage[PORT]) begin
      // A PHY at the wrong rate delivers noise; an ALIGN or READY type is kept out so the hunt
      // is not reset by a chance alignment.
      for (int l = 0; l < 4; l++) begin
        data[32*l +: 32] = $urandom;
        garbage_type = data[32*l+24 +: 8];
        if (garbage_type == TYPE_ALIGN || garbage_type == TYPE_READY)
          data[32*l+31] = ~data[32*l+31];
      end
      ctl = 4'($urandom);

    end else if (sending != null) begin
      if (gap_left > 0) begin
        gap_left--;
        control_word(TYPE_IDLE, 24'h0, data, ctl);
      end else if (send_index < sending.data.size()) begin
        flit = sending.data[send_index];
        send_crc = crc32_update(send_crc, flit);
        if (send_index == sending.crc_flip_index)
          flit[0] = ~flit[0];
        data = flit;
        ctl = 4'h0;
        if (send_index == sending.ctl_flip_index)
          ctl[1] = 1'b1;
        if (send_index == sending.drop_index)
          control_word(TYPE_IDLE, 24'h0, data, ctl);
        if (send_index == sending.control_index) begin
          control_word(sending.control_type, sending.control_type == TYPE_START ? {16'h0, sending.phase} : 24'h0,
                       data, ctl);
          if (sending.control_mixed)
            data[64 +: 8] = ~data[64 +: 8];
        end
        if (send_index == sending.skew_index)
          far_skew[PORT][1] = sending.skew_words;
        send_index++;
        gap_left = sending.gap;
      end else begin
        send_crc = ~send_crc;
        for (int l = 0; l < 4; l++)
          data[32*l +: 32] = {TYPE_END, 24'h0};
        data[23:0] = {7'h0, 9'(sending.data.size()), sending.phase};
        data[96 +: 24] = {7'h0, 9'(sending.data.size()), sending.phase};
        data[32 +: 24] = send_crc[23:0];
        data[64 +: 24] = {16'h0, send_crc[31:24]};
        ctl = 4'hF;
        frames_sent[PORT]++;
        far_end_at[PORT] = $realtime;
        sending = null;
        far_tx_busy[PORT] = 1'b0;
      end

    // A word of unknown type, idle words, then the ALIGN ahead of the waiting START
    end else if (lead_left >= 0) begin
      if (lead_left > 0) begin
        control_word(TYPE_IDLE, 24'h0, data, ctl);
        since_align++;
      end else begin
        control_word(TYPE_ALIGN, marker_payload(), data, ctl);
        marker_sent();
        since_align = 0;
      end
      lead_left--;

    // A RATE word is followed by IDLE words at the old rate until every skewed lane has carried it.
    // It never follows an ALIGN directly, as the framer sends it.
    end else if (far_rate_target[PORT] != far_tx_rate[PORT]) begin
      if (far_rate_word[PORT] && rate_flush == 0 && last_align) begin
        control_word(TYPE_IDLE, 24'h0, data, ctl);
      end else begin
        if (far_rate_word[PORT] && rate_flush == 0)
          control_word(TYPE_RATE, {23'h0, far_rate_target[PORT]}, data, ctl);
        else
          control_word(TYPE_IDLE, 24'h0, data, ctl);
        rate_flush++;
        if (!far_rate_word[PORT] || rate_flush > 4) begin
          switch_rate = 1'b1;
          rate_flush = 0;
        end
      end
      since_align++;

    end else if (far_abort[PORT]) begin
      control_word(TYPE_ABORT, 24'h0, data, ctl);
      far_abort[PORT] = 1'b0;
      since_align++;

    // While the DUT's receiver is at R2 and this end sends at R1, markers go only on the words that
    // the R2 clock skips
    end else if (far_markers_hidden[PORT] && !far_tx_rate[PORT] && dut_rx_rate[PORT] && !rx_clk_r2) begin
      control_word(TYPE_IDLE, 24'h0, data, ctl);
      since_align++;

    end else if (far_ready[PORT] != far_ready_sent[PORT] || far_ready_valid[PORT] != far_ready_valid_sent[PORT]
                 || far_state() != far_state_sent[PORT]) begin
      control_word(TYPE_READY, marker_payload(), data, ctl);
      marker_sent();
      since_align++;

    end else if (since_align >= far_align_every[PORT] - 1) begin
      control_word(TYPE_ALIGN, marker_payload(), data, ctl);
      marker_sent();
      since_align = 0;

    // A frame waits until the DUT reports its receiver aligned at the far end's transmit rate
    end else if (far_tx_queue[PORT].size() > 0 && dut_ready_valid[PORT] &&
                 phase_le(far_tx_queue[PORT][0].phase, dut_ready[PORT]) &&
                 dut_rx_aligned[PORT] && dut_rx_rate[PORT] == far_tx_rate[PORT]) begin
      head = far_tx_queue[PORT][0];
      if (wait_words < head.start_delay) begin
        wait_words++;
        control_word(TYPE_IDLE, 24'h0, data, ctl);
        since_align++;
      end else if (head.bad_lead >= 0 && since_align + head.bad_lead >= 2) begin
        control_word(8'h99, 24'h0, data, ctl);
        lead_left = head.bad_lead;
        head.bad_lead = -1;
        since_align++;
      // Every START follows an ALIGN word directly, and two ALIGN words are at least four words apart,
      // as the framer sends them
      end else if (head.bad_lead >= 0 || (!last_align && since_align < 3)) begin
        control_word(TYPE_IDLE, 24'h0, data, ctl);
        since_align++;
      end else if (!last_align) begin
        control_word(TYPE_ALIGN, marker_payload(), data, ctl);
        marker_sent();
        since_align = 0;
      end else begin
        void'(far_tx_queue[PORT].pop_front());
        sending = head;
        send_index = 0;
        gap_left = 0;
        wait_words = 0;
        send_crc = 32'hFFFF_FFFF;
        far_tx_busy[PORT] = 1'b1;
        control_word(TYPE_START, {16'h0, head.phase}, data, ctl);
        if (verbose)
          note($sformatf("port %0d: far end starts its frame of phase %0d, DUT ready phase %0d", PORT, head.phase,
                         dut_ready[PORT]));
        since_align = 0;
      end

    end else begin
      control_word(TYPE_IDLE, 24'h0, data, ctl);
      since_align++;
    end

    if (switch_rate)
      far_tx_rate[PORT] = far_rate_target[PORT];
    last_align = ctl == 4'hF && data[31:24] == TYPE_ALIGN;
  endfunction

  function automatic void send_step();
    logic [127:0] data;
    logic [3:0] ctl;
    next_word(data, ctl);
    for (int i = HISTORY - 1; i > 0; i--) begin
      history_data[i] = history_data[i-1];
      history_ctl[i] = history_ctl[i-1];
    end
    history_data[0] = data;
    history_ctl[0] = ctl;
    for (int l = 0; l < 4; l++) begin
      rx_lane_data[32*l +: 32] <= history_data[far_skew[PORT][l]][32*l +: 32];
      rx_lane_ctl[l] <= history_ctl[far_skew[PORT][l]][l];
    end
  endfunction

  // Words change on the falling edge, half a cycle from the DUT's sampling edge
  always @(negedge rx_clk_r1)
    if (far_loop_from[PORT] >= 0)
      loop_step(1'b0);
    else if (!far_tx_rate[PORT])
      send_step();

  always @(negedge rx_clk_r2)
    if (far_loop_from[PORT] >= 0)
      loop_step(1'b1);
    else if (far_tx_rate[PORT])
      send_step();

  // LOOPBACK
  // Each lane carries the TX lane of another port, delayed by a fixed time of loop_delay and the
  // lane's skew in R1 words, so its words keep the spacing of the rate they were sent at. A word is
  // driven on the falling edge of the recovered clock of its own rate, because with +async the two
  // clocks drift apart and the other one would repeat or skip words. It is held over that clock's
  // next rising edge, so that the RATE word is sampled before a word at the new rate replaces it. A
  // word that comes earlier is dropped, as by a PHY that relocks.
  realtime loop_hold [4];                   // the lane's word is held until then

  initial
    for (int l = 0; l < 4; l++)
      loop_hold[l] = 0;

  function automatic void loop_step(input bit rate);
    int source;
    int pick;
    realtime lane_time;
    source = far_loop_from[PORT];
    for (int l = 0; l < 4; l++) begin
      lane_time = $realtime - (loop_delay[PORT] + far_skew[PORT][l]) * link_period[PORT][2];
      pick = -1;
      for (int i = 0; i < loop_times[source].size(); i++)
        if (loop_times[source][i] <= lane_time)
          pick = i;
      if (pick >= 0 && loop_words[source][pick][132] == rate && $realtime >= loop_hold[l]) begin
        rx_lane_data[32*l +: 32] <= loop_words[source][pick][32*l +: 32];
        rx_lane_ctl[l] <= loop_words[source][pick][128 + l];
        // 10 ps past the rising edge, as the clock's low time is rounded to the picosecond
        loop_hold[l] = $realtime + link_period[PORT][2 + rate] / 2.0 + 0.01;
      end
    end
    while (loop_times[source].size() > 1 && loop_times[source][1] <= $realtime - (loop_delay[PORT] + 4) * link_period[PORT][2]) begin
      void'(loop_times[source].pop_front());
      void'(loop_words[source].pop_front());
    end
  endfunction

  // RECEIVE FROM THE DUT
  bit          in_frame;
  bit          align_counted;              // words are counted from an ALIGN taken at its own rate
  int          align_words;                // words taken since that ALIGN
  int          align_spacing;              // words from the ALIGN before to the latest one, 0 if not counted
  bit          align_close_told;           // reported once a run
  bit          after_rate;                 // the word taken before was RATE
  bit          rate_held;                  // the word after a RATE word, still on the lanes
  logic [131:0] held_word;
  bit          rate_switching;             // a RATE word was taken and no ALIGN yet at the new rate
  realtime     phy_taken_at;               // the transmitting PHY's last word and its length
  real         phy_word_ns;
  logic [7:0]  frame_phase;
  flit_t       frame_data [$];
  logic [31:0] frame_crc;
  int          idle_since_align;
  int          epoch;
  realtime     frame_first_time;

  initial begin
    in_frame = 1'b0;
    align_counted = 1'b0;
    align_words = 0;
    align_spacing = 0;
    align_close_told = 1'b0;
    after_rate = 1'b0;
    rate_held = 1'b0;
    held_word = '0;
    rate_switching = 1'b0;
    phy_taken_at = 0;
    phy_word_ns = 0;
    epoch = 0;
    idle_since_align = 0;
  end

  function automatic void lose_alignment(string why);
    if (!far_tolerant[PORT])
      fail($sformatf("port %0d: %s", PORT, why));
    if (in_frame)
      frame_aborted(PORT, frame_phase, frame_data.size());
    in_frame = 1'b0;
    far_aligned[PORT] = 1'b0;
  endfunction

  function automatic bit same_payload(logic [127:0] data);
    return data[31:0] == data[63:32] && data[31:0] == data[95:64] && data[31:0] == data[127:96];
  endfunction

  // ALIGN SPACING
  // Two ALIGN words leave the transmitter at least four words apart, counted as the PHY takes them.
  // The word after a RATE word stays on the lanes while the rate mux switches, and the PHY sends it
  // again, so its repeats count as one word unless it is an ALIGN. An ALIGN is counted only when
  // its rate bit is the PHY's rate, because a PHY at the other rate skips or repeats words.
  function automatic void align_spacing_step(logic [127:0] data, logic [3:0] ctl);
    bit align;
    bit at_rate;
    align = ctl == 4'hF && data[31:24] == TYPE_ALIGN && same_payload(data);
    if (rate_held && {ctl, data} == held_word && !align)
      return;
    rate_held = after_rate;
    held_word = {ctl, data};
    after_rate = ctl == 4'hF && data[31:24] == TYPE_RATE && same_payload(data);
    align_words++;
    if (!align)
      return;

    at_rate = data[9] == far_rx_rate[PORT];
    align_spacing = align_counted && at_rate ? align_words : 0;
    if (align_counted && at_rate && align_words < 4) begin
      align_close[PORT]++;
      if (!align_close_told)
        fail($sformatf("port %0d: ALIGN words %0d words apart on the TX lanes at R%0d%0s", PORT, align_words,
                       far_rx_rate[PORT] + 1, rate_switching ? " across a RATE word" : ""));
      align_close_told = 1'b1;
    end
    align_counted = checks_on && at_rate;
    align_words = 0;
  endfunction

  // A channel error turns the IDLE word loop_bad_ahead words ahead of a frame's ALIGN into a word of
  // unknown type on every lane. This is decided once the START is taken, so the word is changed only if
  // no receiving lane has taken it yet, and only if no frame ends after it.
  function automatic bit looped_control(logic [132:0] word, logic [7:0] kind);
    return word[131:128] == 4'hF && word[31:24] == kind && word[63:56] == kind && word[95:88] == kind
           && word[127:120] == kind;
  endfunction

  function automatic void loop_corrupt();
    int last;
    int target;
    last = loop_words[PORT].size() - 1;
    target = last - 1 - loop_bad_ahead;
    if (target < 0 || !looped_control(loop_words[PORT][last], TYPE_START)
        || !looped_control(loop_words[PORT][last - 1], TYPE_ALIGN))
      return;
    if (!looped_control(loop_words[PORT][target], TYPE_IDLE))
      return;
    for (int r = 0; r < LINKS; r++)
      if (far_loop_from[r] == PORT && loop_times[PORT][target] <= $realtime - loop_delay[r] * link_period[r][2] + 0.1)
        return;
    for (int i = target + 1; i < last - 1; i++)
      if (!looped_control(loop_words[PORT][i], TYPE_IDLE) && !looped_control(loop_words[PORT][i], TYPE_READY)
          && !looped_control(loop_words[PORT][i], TYPE_ALIGN))
        return;
    for (int l = 0; l < 4; l++)
      loop_words[PORT][target][32*l+24 +: 8] = 8'h99;
    loop_bad_words[PORT]++;
    if (align_spacing >= 2 && align_spacing <= 4)
      loop_bad_near[PORT]++;
  endfunction

  function automatic void receive_step();
    logic [127:0] data;
    logic [3:0] ctl;
    logic [7:0] kind;
    logic [23:0] payload;
    logic [31:0] crc_got;
    bit phy_take;
    data = tx_lane_data;
    ctl = tx_lane_ctl;
    kind = data[31:24];
    payload = data[23:0];

    // The transmitting PHY takes one word a cycle of its word clock and sends it for that cycle, so
    // after a switch from R2 it takes its first R1 word one R2 cycle after the last R2 word. A word
    // held on the lanes goes out again.
    phy_take = $realtime - phy_taken_at >= phy_word_ns - 0.001;
    if (phy_take) begin
      phy_taken_at = $realtime;
      phy_word_ns = link_period[PORT][far_rx_rate[PORT] ? 1 : 0];
      for (int r = 0; r < LINKS; r++)
        if (far_loop_from[r] == PORT) begin
          loop_words[PORT].push_back({far_rx_rate[PORT], ctl, data});
          loop_times[PORT].push_back($realtime);
          // A noisy channel
          if (loop_noise[PORT])
            for (int l = 0; l < 4; l++)
              loop_words[PORT][$][32*l+24 +: 8] = 8'h99;
          if (loop_bad_ahead >= 0)
            loop_corrupt();
          break;
        end

      align_spacing_step(data, ctl);
    end

    if (epoch != reset_epoch[PORT]) begin
      epoch = reset_epoch[PORT];
      rate_switching = 1'b0;
      if (in_frame)
        frame_aborted(PORT, frame_phase, frame_data.size());
      in_frame = 1'b0;
    end

    // The ABORT after a reset may come before the checks start
    if (ctl == 4'hF && data[31:24] == TYPE_ABORT && data[63:56] == TYPE_ABORT &&
        data[95:88] == TYPE_ABORT && data[127:120] == TYPE_ABORT) begin
      abort_seen[PORT] = 1'b1;
      dut_rx_aligned[PORT] = 1'b0;

      // The framer forgets its markers in reset. A marker launched just before the reset reached the
      // lane registers is still taken after the reset pin fell, so the announced values end here.
      announced_known[PORT] = 1'b0;
      idle_since_align = 0;
      if (in_frame && checks_on)
        frame_aborted(PORT, frame_phase, frame_data.size());
      in_frame = 1'b0;
      return;
    end

    if (!checks_on)
      return;

    if (!far_aligned[PORT]) begin
      if (ctl == 4'hF && kind == TYPE_ALIGN && same_payload(data)) begin
        far_aligned[PORT] = 1'b1;
        rate_switching = 1'b0;
        idle_since_align = 0;
        if (verbose)
          note($sformatf("port %0d: far end aligned at R%0d", PORT, far_rx_rate[PORT] + 1));
        dut_ready[PORT] = payload[7:0];
        dut_ready_valid[PORT] = payload[8];
        ready_announced(PORT, payload[8:0], payload[11:10], 1'b0);
        if (payload[9] != far_rx_rate[PORT])
          fail($sformatf("port %0d: ALIGN carries rate %0d while the far end decodes at rate %0d",
                         PORT, payload[9], far_rx_rate[PORT]));
      end
      return;
    end

    if (ctl == 4'h0) begin
      if (!in_frame) begin
        lose_alignment("data word outside a frame");
        return;
      end
      if (frame_data.size() == 0)
        frame_first_time = $realtime;
      frame_data.push_back(data);
      frame_crc = crc32_update(frame_crc, data);
      return;
    end

    if (ctl != 4'hF || data[63:56] != kind || data[95:88] != kind || data[127:120] != kind) begin
      lose_alignment($sformatf("mixed control word, control bits %b", ctl));
      return;
    end

    case (kind)
      // A port in reset sends no ALIGN until its ABORT word
      TYPE_IDLE: begin
        if (!in_frame && !(abort_expected[PORT] && !abort_seen[PORT])) begin
          idle_since_align++;
          if (idle_since_align > 16)
            fail($sformatf("port %0d: no ALIGN word in %0d idle words", PORT, idle_since_align));
          ready_settled(PORT);
        end
      end

      TYPE_ALIGN, TYPE_READY: begin
        if (!same_payload(data)) begin
          lose_alignment("ALIGN or READY lanes disagree");
          return;
        end
        if (in_frame)
          fail($sformatf("port %0d: %s word inside the frame of phase %0d", PORT,
                         kind == TYPE_ALIGN ? "ALIGN" : "READY", frame_phase));
        if (kind == TYPE_ALIGN)
          idle_since_align = 0;
        else if (!in_frame)
          idle_since_align++;
        dut_ready[PORT] = payload[7:0];
        dut_ready_valid[PORT] = payload[8];
        ready_announced(PORT, payload[8:0], payload[11:10], kind == TYPE_READY);
        if (payload[9] != far_rx_rate[PORT])
          fail($sformatf("port %0d: rate bit %0d in a %s word, far end decodes at rate %0d", PORT,
                         payload[9], kind == TYPE_ALIGN ? "ALIGN" : "READY", far_rx_rate[PORT]));
      end

      TYPE_START: begin
        if (!same_payload(data)) begin
          lose_alignment("START lanes disagree");
          return;
        end
        if (in_frame) begin
          lose_alignment($sformatf("START inside the frame of phase %0d", frame_phase));
          return;
        end
        if (abort_expected[PORT] && !abort_seen[PORT])
          fail($sformatf("port %0d: frame started after a reset with no ABORT word", PORT));
        abort_expected[PORT] = 1'b0;
        if (far_loop_from[PORT] < 0 &&
            (!far_ready_valid_sent[PORT] || !phase_le(payload[7:0], far_ready_sent[PORT])))
          fail($sformatf("port %0d: START of phase %0d while the far end's ready phase is %0d (valid %0d)",
                         PORT, payload[7:0], far_ready_sent[PORT], far_ready_valid_sent[PORT]));
        starts_seen[PORT]++;
        in_frame = 1'b1;
        frame_phase = payload[7:0];
        frame_data.delete();
        frame_crc = 32'hFFFF_FFFF;
        idle_since_align = 0;
      end

      TYPE_END: begin
        if (!in_frame) begin
          lose_alignment("END outside a frame");
          return;
        end
        in_frame = 1'b0;
        idle_since_align = 0;
        crc_got = {data[71:64], data[55:32]};
        if (data[23:0] != data[119:96])
          fail($sformatf("port %0d: END lanes 0 and 3 disagree", PORT));
        if (data[7:0] != frame_phase)
          fail($sformatf("port %0d: END phase %0d in the frame of phase %0d", PORT, data[7:0], frame_phase));
        if (int'(data[16:8]) != frame_data.size())
          fail($sformatf("port %0d phase %0d: END count %0d, %0d data words", PORT, frame_phase,
                         data[16:8], frame_data.size()));
        if (crc_got != ~frame_crc)
          fail($sformatf("port %0d phase %0d: END CRC %h, computed %h", PORT, frame_phase, crc_got, ~frame_crc));
        if (frame_data.size() > 0) begin
          first_data_time[PORT] = frame_first_time;
          last_data_time[PORT] = $realtime;
        end
        frame_received(PORT, frame_phase, frame_data);
      end

      TYPE_RATE: begin
        if (!same_payload(data) || in_frame) begin
          lose_alignment("RATE word inside a frame or with lanes that disagree");
          return;
        end
        // The DUT's ready phase is taken again from its first ALIGN or READY at the new rate
        far_rx_rate[PORT] = payload[0];
        far_aligned[PORT] = 1'b0;
        rate_switching = 1'b1;
        dut_ready_valid[PORT] = 1'b0;
        if (verbose)
          note($sformatf("port %0d: RATE word to R%0d", PORT, payload[0] + 1));
      end

      default:
        lose_alignment($sformatf("control word of unknown type %h", kind));
    endcase
  endfunction

  // The far end decodes at the rate it believes, on the falling edge of the DUT's clock
  always @(negedge tx_clk_r1) begin
    if (far_rx_rate_force[PORT])
      far_rx_rate[PORT] = far_rx_rate_forced[PORT];
    if (!far_rx_rate[PORT])
      receive_step();
  end

  always @(negedge tx_clk_r2)
    if (far_rx_rate[PORT])
      receive_step();

endmodule
