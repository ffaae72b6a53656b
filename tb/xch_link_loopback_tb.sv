// Loopback testbench of the link partition: its TX lanes drive its own RX lanes.

module xch_link_loopback_tb;

  // CLOCKS
  real core_period = 0.941;
  real r1_period   = 0.941;
  real r2_period   = 1.882;

  logic core_clk = 1'b0;
  logic clk_r1   = 1'b0;
  logic clk_r2   = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.23;
    forever #(r1_period / 2.0) clk_r1 = ~clk_r1;
  end

  initial begin
    #0.61;
    forever #(r2_period / 2.0) clk_r2 = ~clk_r2;
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         tx_rst_n   = 1'b0;
  logic         rx_rst_n   = 1'b0;
  logic [127:0] tx_lane_data;
  logic [3:0]   tx_lane_ctl;
  logic [127:0] rx_lane_data;
  logic [3:0]   rx_lane_ctl;

  logic         core_tx_valid = 1'b0;
  logic [127:0] core_tx_data  = '0;
  logic         core_tx_last  = 1'b0;
  logic         core_tx_credit;
  logic         core_rx_avail;
  logic         core_rx_credit = 1'b0;
  logic         core_rx_valid;
  logic [127:0] core_rx_data;
  logic         core_rx_last;

  logic         cfg_rate = 1'b0;
  logic [7:0]   cfg_ready_phase = '0;
  logic         cfg_ready_valid = 1'b0;
  logic         sts_port_ready;
  logic         sts_aligned;
  logic         sts_tx_rate;
  logic         sts_rx_rate;
  logic [7:0]   sts_peer_phase;
  logic         sts_peer_valid;
  logic [7:0]   sts_drop_count;
  logic [27:0]  scan_out;

  xch_link dut (
    .tx_clk_r1       (clk_r1),
    .tx_clk_r2       (clk_r2),
    .tx_rst_n        (tx_rst_n),
    .tx_lane_data    (tx_lane_data),
    .tx_lane_ctl     (tx_lane_ctl),
    .rx_clk_r1       (clk_r1),
    .rx_clk_r2       (clk_r2),
    .rx_rst_n        (rx_rst_n),
    .rx_lane_data    (rx_lane_data),
    .rx_lane_ctl     (rx_lane_ctl),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_tx_valid   (core_tx_valid),
    .core_tx_data    (core_tx_data),
    .core_tx_last    (core_tx_last),
    .core_tx_credit  (core_tx_credit),
    .core_rx_avail   (core_rx_avail),
    .core_rx_credit  (core_rx_credit),
    .core_rx_valid   (core_rx_valid),
    .core_rx_data    (core_rx_data),
    .core_rx_last    (core_rx_last),
    .cfg_rate        (cfg_rate),
    .cfg_ready_phase (cfg_ready_phase),
    .cfg_ready_valid (cfg_ready_valid),
    .sts_port_ready  (sts_port_ready),
    .sts_aligned     (sts_aligned),
    .sts_tx_rate     (sts_tx_rate),
    .sts_rx_rate     (sts_rx_rate),
    .sts_peer_phase  (sts_peer_phase),
    .sts_peer_valid  (sts_peer_valid),
    .sts_drop_count  (sts_drop_count),
    .scan_clk        (scan_clk),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // LOOPBACK WITH LANE SKEW
  // Each lane passes a delay line clocked on the falling edge of the rate clock that the
  // transmitter reports, so lane l arrives skew_words[l] words after the earliest lane. The line
  // follows sts_tx_rate, which lags the switch by a few cycles, and the receiver realigns then.
  int   skew_words [4] = '{0, 0, 0, 0};
  logic line_clk;

  assign line_clk = sts_tx_rate ? clk_r2 : clk_r1;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [32:0] sent;
    logic [32:0] line [4];
    logic [32:0] received;

    assign sent = {tx_lane_ctl[l], tx_lane_data[32*l +: 32]};

    always @(negedge line_clk) begin
      line[0] <= sent;
      for (int i = 1; i < 4; i++) begin
        line[i] <= line[i - 1];
      end
    end

    always @(line[skew_words[l]]) begin
      received <= #0.3 line[skew_words[l]];
    end

    assign rx_lane_ctl[l] = received[32];
    assign rx_lane_data[32*l +: 32] = received[31:0];
  end

  // SCOREBOARD
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  logic [128:0] expected_entries [$];   // last flag and entry, in FIFO order
  logic [127:0] frame_flits [$];

  function automatic logic [31:0] frame_crc(input logic [127:0] flits [$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (flits[f]) begin
      for (int b = 0; b < 16; b++) begin
        crc = crc ^ {24'h0, flits[f][8*b +: 8]};
        for (int k = 0; k < 8; k++) begin
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  // Lane words seen on the TX side, decoded at the current rate while no switch is under way
  logic monitor_on   = 1'b0;
  logic monitor_rate = 1'b0;
  logic [31:0] lane_crc_expected [$];
  logic [16:0] lane_end_expected [$];    // flit count and phase
  int          end_words_seen = 0;

  // CORE-SIDE DRIVER
  int          tx_credits = 0;
  localparam int RX_FIFO_DEPTH = 32;
  int          tokens     = 0;
  int          flits_sent = 0;
  int          entries_checked = 0;
  logic [2:0]  pop_history = '0;
  logic [3:0]  ready_history = '0;
  logic        port_ready_seen = 1'b0;
  logic        pop_enable = 1'b1;
  int          pop_percent = 100;

  logic [127:0] send_queue [$];
  logic         send_last_queue [$];

  always @(posedge core_clk) begin
    // tokens and pops, not judged across a port reset
    ready_history <= {ready_history[2:0], sts_port_ready};
    if (sts_port_ready && &ready_history && core_rx_valid !== pop_history[2]) begin
      fail($sformatf("core_rx_valid %b, expected %b three cycles after the pop", core_rx_valid, pop_history[2]));
    end
    pop_history <= {pop_history[1:0], core_rx_credit};

    if (core_rx_valid && sts_port_ready && &ready_history) begin
      if (expected_entries.size() == 0) begin
        fail($sformatf("unexpected RX entry last=%b data=%h", core_rx_last, core_rx_data));
      end else begin
        logic [128:0] expected;
        expected = expected_entries.pop_front();
        if ({core_rx_last, core_rx_data} !== expected) begin
          fail($sformatf("RX entry last=%b data=%h, expected last=%b data=%h",
                         core_rx_last, core_rx_data, expected[128], expected[127:0]));
        end
        entries_checked++;
      end
    end

    begin
      int next_tokens;
      next_tokens = tokens + (core_rx_avail ? 1 : 0) - (core_rx_credit ? 1 : 0);
      if (!sts_port_ready) begin
        next_tokens = 0;
      end
      if (pop_enable && sts_port_ready && next_tokens > 0 && $urandom_range(99) < pop_percent) begin
        core_rx_credit <= 1'b1;
      end else begin
        core_rx_credit <= 1'b0;
      end
      tokens = next_tokens;
    end

    // credits and flits
    if (!sts_port_ready) begin
      tx_credits = 0;
      port_ready_seen <= 1'b0;
    end else if (!port_ready_seen) begin
      tx_credits = 32;
      port_ready_seen <= 1'b1;
    end else if (core_tx_credit) begin
      tx_credits++;
    end
    if (tx_credits > 32) begin
      fail("more TX credits returned than flits sent");
    end

    if (port_ready_seen && tx_credits > 0 && send_queue.size() > 0 && $urandom_range(99) < 85) begin
      core_tx_valid <= 1'b1;
      core_tx_data  <= send_queue.pop_front();
      core_tx_last  <= send_last_queue.pop_front();
      tx_credits--;
      flits_sent++;
    end else begin
      core_tx_valid <= 1'b0;
      core_tx_data  <= '0;
      core_tx_last  <= 1'b0;
    end
  end

  // FRAMES
  task automatic queue_frame(input logic [7:0] phase, input int length);
    logic [127:0] flits [$];
    logic [128:0] end_entry;
    for (int f = 0; f < length; f++) begin
      logic [127:0] flit;
      flit = {$urandom, $urandom, $urandom, $urandom};
      flits.push_back(flit);
    end
    expected_entries.push_back({1'b1, 112'h0, phase, 8'h00});
    foreach (flits[f]) begin
      expected_entries.push_back({1'b0, flits[f]});
    end
    end_entry = '0;
    end_entry[128]   = 1'b1;
    end_entry[4]     = 1'b1;
    end_entry[15:8]  = phase;
    end_entry[24:16] = 9'(length);
    expected_entries.push_back(end_entry);
    lane_crc_expected.push_back(frame_crc(flits));
    lane_end_expected.push_back({9'(length), phase});
    foreach (flits[f]) begin
      send_queue.push_back(flits[f]);
      send_last_queue.push_back(f == length - 1);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_drained(input string what);
    int limit = 20000;
    while ((send_queue.size() > 0 || expected_entries.size() > 0 || tx_credits != 32) && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("%s: not drained, %0d flits unsent, %0d entries missing, %0d credits",
                     what, send_queue.size(), expected_entries.size(), tx_credits));
    end
  endtask

  task automatic wait_link(input logic rate, input string what);
    int limit = 30000;
    while (!(sts_port_ready && sts_aligned && sts_tx_rate == rate && sts_rx_rate == rate
             && sts_peer_valid && sts_peer_phase == cfg_ready_phase) && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("%s: link not up (ready %b aligned %b tx rate %b rx rate %b peer %b/%0d)", what,
                     sts_port_ready, sts_aligned, sts_tx_rate, sts_rx_rate, sts_peer_valid, sts_peer_phase));
    end
  endtask

  task automatic run_phases(input int count, input string what);
    for (int p = 0; p < count; p++) begin
      int frames = $urandom_range(1, 3);
      wait_link(cfg_rate, what);
      for (int f = 0; f < frames; f++) begin
        queue_frame(cfg_ready_phase, $urandom_range(1, 48));
      end
      wait_drained(what);
      cfg_ready_phase <= cfg_ready_phase + 1'b1;
      wait_core(2);
    end
  endtask

  // Holds the pops while a frame fills every entry of the RX FIFO with its start entry, flits and end
  // entry, keeps it full while the lanes carry only idle words, and then checks every entry as it is popped
  task automatic fill_rx_fifo(input string what);
    int limit = 2000;
    pop_enable = 1'b0;
    queue_frame(cfg_ready_phase, RX_FIFO_DEPTH - 2);
    while (tokens < RX_FIFO_DEPTH && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (tokens != RX_FIFO_DEPTH) begin
      fail($sformatf("%s: RX FIFO holds %0d tokens with pops held, expected %0d", what, tokens, RX_FIFO_DEPTH));
    end
    wait_core(40);
    pop_enable = 1'b1;
    wait_drained(what);
  endtask

  // LANE MONITOR
  // Decodes the TX lanes at the selected rate, so the CRC and count in every END word are
  // checked against a byte-wise CRC-32 computed here.
  always @(posedge clk_r1) begin
    if (monitor_on && !monitor_rate) begin
      check_lane_word();
    end
  end

  always @(posedge clk_r2) begin
    if (monitor_on && monitor_rate) begin
      check_lane_word();
    end
  end

  task automatic check_lane_word();
    if (tx_lane_ctl == 4'hF && tx_lane_data[31:24] == 8'h3C) begin
      logic [31:0] crc_expected;
      logic [16:0] fields_expected;
      if (lane_crc_expected.size() == 0) begin
        fail("END word with no frame expected");
      end else begin
        crc_expected    = lane_crc_expected.pop_front();
        fields_expected = lane_end_expected.pop_front();
        if ({tx_lane_data[71:64], tx_lane_data[55:32]} !== crc_expected) begin
          fail($sformatf("END word CRC %h, expected %h", {tx_lane_data[71:64], tx_lane_data[55:32]},
                         crc_expected));
        end
        if (tx_lane_data[16:0] !== fields_expected || tx_lane_data[112:96] !== fields_expected) begin
          fail($sformatf("END word fields %h, expected %h", tx_lane_data[16:0], fields_expected));
        end
        end_words_seen++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int  frames_before;
    real watchdog_ns = 200000.0;

    if ($test$plusargs("skew")) begin
      skew_words = '{2, 0, 3, 1};
    end

    fork
      begin
        #(watchdog_ns);
        $display("ERROR watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #50;
    core_rst_n = 1'b1;
    #3;
    rx_rst_n = 1'b1;
    #2;
    tx_rst_n = 1'b1;

    wait_core(4);
    if (sts_port_ready) begin
      fail("port ready before the handshake could complete");
    end
    cfg_ready_valid <= 1'b1;
    cfg_ready_phase <= 8'd5;

    // R1 traffic
    monitor_rate = 1'b0;
    monitor_on   = 1'b1;
    wait_link(1'b0, "R1 start");
    run_phases(4, "R1");
    $display("R1: %0d flits sent, %0d entries checked, %0d END words", flits_sent, entries_checked, end_words_seen);

    // switch to R2
    monitor_on = 1'b0;
    cfg_rate <= 1'b1;
    wait_link(1'b1, "switch to R2");
    monitor_rate = 1'b1;
    monitor_on   = 1'b1;
    pop_percent  = 60;
    run_phases(4, "R2");
    $display("R2: %0d flits sent, %0d entries checked, %0d END words", flits_sent, entries_checked, end_words_seen);

    // back to R1
    monitor_on = 1'b0;
    cfg_rate <= 1'b0;
    wait_link(1'b0, "switch to R1");
    monitor_rate = 1'b0;
    monitor_on   = 1'b1;
    pop_percent  = 100;
    run_phases(4, "R1 again");
    $display("R1 again: %0d flits sent, %0d entries checked, %0d END words", flits_sent, entries_checked,
             end_words_seen);

    // port reset in mid-traffic, then traffic again
    monitor_on = 1'b0;
    frames_before = end_words_seen;
    queue_frame(cfg_ready_phase, 40);
    wait_core(20);
    tx_rst_n = 1'b0;
    #45;
    tx_rst_n = 1'b1;
    send_queue.delete();
    send_last_queue.delete();
    expected_entries.delete();
    lane_crc_expected.delete();
    lane_end_expected.delete();
    wait_core(2);
    if (sts_port_ready) begin
      fail("port ready right after a TX reset");
    end
    wait_link(1'b0, "after TX reset");
    if (tokens != 0) begin
      fail($sformatf("%0d tokens left after the port reset", tokens));
    end
    monitor_on = 1'b1;
    run_phases(2, "after TX reset");

    // RX FIFO full at each write position
    // A one-flit frame ahead of each fill moves the write pointer on by 3 entries, so one fill for each entry
    // covers them all.
    for (int position = 0; position < RX_FIFO_DEPTH; position++) begin
      wait_link(1'b0, "RX FIFO full");
      queue_frame(cfg_ready_phase, 1);
      wait_drained("RX FIFO full");
      fill_rx_fifo("RX FIFO full");
      cfg_ready_phase <= cfg_ready_phase + 1'b1;
      wait_core(2);
    end
    $display("RX FIFO full: %0d entries checked", entries_checked);

    if (end_words_seen == 0 || entries_checked == 0) begin
      fail("no traffic was checked");
    end
    if (sts_drop_count == 8'd0) begin
      $display("note: no word was dropped during the port reset");
    end
    $display("total: %0d flits sent, %0d entries checked, %0d END words, %0d drops",
             flits_sent, entries_checked, end_words_seen, sts_drop_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
