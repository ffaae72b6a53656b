`timescale 1ns/1fs

// Rate switch of one link partition in loopback, R1 to R2 to R1 under traffic.
module rate_switch_tb;

  // LIMITS AND PERIODS
  // The input half periods are the PHY's 1.0625 GHz and 531.25 MHz rounded up to the next
  // femtosecond, so a 50% duty input alone never falls below the limit by rounding.
  localparam real PULSE_LIMIT_NS = 0.5 / 1.0625;
  localparam real R1_HALF_NS     = 0.470589;
  localparam real R2_HALF_NS     = 0.941177;
  localparam real CORE_HALF_NS   = 0.4705;
  localparam real SCAN_HALF_NS   = 5.0;
  localparam real WATCHDOG_NS    = 400000.0;

  // SEEDED SETTINGS
  int unsigned seed = 1;
  int unsigned random_state;
  int          phases_per_rate = 3;
  real         core_insertion_ns = 0.0;
  real         link_insertion_ns = 0.0;
  real         r1_offset_ns;
  real         r2_offset_ns;
  real         core_offset_ns;
  real         line_delay_ns;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // CLOCKS
  logic tx_clk_r1   = 1'b0;
  logic tx_clk_r2   = 1'b0;
  logic rx_clk_r1   = 1'b0;
  logic rx_clk_r2   = 1'b0;
  logic core_clk    = 1'b0;
  logic core_clk_tb = 1'b0;
  logic scan_clk    = 1'b0;

  // The receive clocks are the transmit clocks after the line delay, as a loopback cable
  // would return them, so the phase between R1 and R2 is the same at both muxes.
  always @(tx_clk_r1) begin
    rx_clk_r1 <= #(line_delay_ns) tx_clk_r1;
  end

  always @(tx_clk_r2) begin
    rx_clk_r2 <= #(line_delay_ns) tx_clk_r2;
  end

  // On a netlist the core side of the bench runs on core_clk delayed by the partition's
  // insertion delay, as the top's registers would see it.
  always @(core_clk) begin
    if (core_insertion_ns > 0.0) begin
      core_clk_tb <= #(core_insertion_ns) core_clk;
    end else begin
      core_clk_tb = core_clk;
    end
  end

  // DUT
  logic         core_rst_n = 1'b1;
  logic         tx_rst_n   = 1'b1;
  logic         rx_rst_n   = 1'b1;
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

  logic         cfg_rate        = 1'b0;
  logic [7:0]   cfg_ready_phase = 8'd0;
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
    .tx_clk_r1       (tx_clk_r1),
    .tx_clk_r2       (tx_clk_r2),
    .tx_rst_n        (tx_rst_n),
    .tx_lane_data    (tx_lane_data),
    .tx_lane_ctl     (tx_lane_ctl),
    .rx_clk_r1       (rx_clk_r1),
    .rx_clk_r2       (rx_clk_r2),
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
    .scan_in         (28'h0),
    .scan_out        (scan_out)
  );

  // MUX OUTPUT PROBES
  // The run script writes the two hierarchical net names into this include, so a netlist run
  // can point at its own nets.
  wire tx_mux_clock;
  wire rx_mux_clock;

  `include "rate_switch_probes.svh"

  logic measuring = 1'b0;

`ifdef RATE_SWITCH_SDF
  string sdf_file;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      // The SDF is of the slow corner, and the build takes its maximum values (iverilog -T max).
      $sdf_annotate(sdf_file, dut);
    end
  end
`endif

  rate_switch_pulses #(.LIMIT_NS(PULSE_LIMIT_NS)) u_tx_pulses (
    .clock  (tx_mux_clock),
    .enable (measuring)
  );

  rate_switch_pulses #(.LIMIT_NS(PULSE_LIMIT_NS)) u_rx_pulses (
    .clock  (rx_mux_clock),
    .enable (measuring)
  );

  // LOOPBACK LINE
  // The PHY takes each word in the middle of its cycle, on the falling edge of the transmit mux
  // output as the lane registers see it, and returns it one line delay later, so the word
  // changes half a cycle away from the receive clock edge at either rate. A ring of words
  // carries the delay, because it can exceed a period, and every edge of the delayed clock
  // pairs with one edge of the sampling clock.
  localparam logic [131:0] IDLE_WORD = {4'hF, {4{8'h07, 24'h0}}};

  logic [131:0] line_ring [8];
  logic [2:0]   ring_write   = 3'd0;
  logic [2:0]   ring_read    = 3'd0;
  logic         sample_clock = 1'b0;
  logic         line_clock   = 1'b0;
  logic [131:0] line_out     = IDLE_WORD;

  initial begin
    for (int i = 0; i < 8; i++) begin
      line_ring[i] = IDLE_WORD;
    end
  end

  always @(tx_mux_clock) begin
    if (link_insertion_ns > 0.0) begin
      sample_clock <= #(link_insertion_ns) tx_mux_clock;
    end else begin
      sample_clock = tx_mux_clock;
    end
  end

  always @(sample_clock) begin
    line_clock <= #(line_delay_ns) sample_clock;
  end

  always @(negedge sample_clock) begin
    line_ring[ring_write] <= {tx_lane_ctl, tx_lane_data};
    ring_write <= ring_write + 3'd1;
  end

  always @(negedge line_clock) begin
    line_out  <= line_ring[ring_read];
    ring_read <= ring_read + 3'd1;
  end

  assign rx_lane_ctl  = line_out[131:128];
  assign rx_lane_data = line_out[127:0];

  // SCOREBOARD
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  logic [128:0] expected_entries [$];
  int           flits_checked  = 0;
  int           entries_checked = 0;
  int           frames_checked = 0;

  always @(posedge core_clk_tb) begin
    if (core_rx_valid === 1'b1) begin
      if (expected_entries.size() == 0) begin
        fail($sformatf("extra RX entry last=%b data=%h", core_rx_last, core_rx_data));
      end else begin
        logic [128:0] expected;
        expected = expected_entries.pop_front();
        if ({core_rx_last, core_rx_data} !== expected) begin
          fail($sformatf("RX entry last=%b data=%h, expected last=%b data=%h",
                         core_rx_last, core_rx_data, expected[128], expected[127:0]));
        end else if (!expected[128]) begin
          flits_checked++;
        end else if (expected[4]) begin
          frames_checked++;
        end
        entries_checked++;
      end
    end else if (core_rx_valid !== 1'b0 && sts_port_ready === 1'b1) begin
      fail($sformatf("core_rx_valid is %b", core_rx_valid));
    end
  end

  // CORE-SIDE DRIVER
  // Credits, tokens and pops follow the top: 32 credits when the port reports ready, one back
  // for each core_tx_credit pulse, and a pop only against a token.
  logic [127:0] send_queue [$];
  logic         send_last_queue [$];
  int           tx_credits    = 0;
  int           tokens        = 0;
  int           flits_sent    = 0;
  int           pop_percent   = 100;
  int           send_percent  = 85;
  logic         credits_loaded = 1'b0;

  // status as the top registers it
  logic         port_ready_q = 1'b0;
  logic         aligned_q    = 1'b0;
  logic         tx_rate_q    = 1'b0;
  logic         rx_rate_q    = 1'b0;
  logic         peer_valid_q = 1'b0;
  logic [7:0]   peer_phase_q = 8'd0;

  always @(posedge core_clk_tb) begin
    port_ready_q <= sts_port_ready;
    aligned_q    <= sts_aligned;
    tx_rate_q    <= sts_tx_rate;
    rx_rate_q    <= sts_rx_rate;
    peer_valid_q <= sts_peer_valid;
    peer_phase_q <= sts_peer_phase;

    begin
      int next_tokens;
      next_tokens = tokens + (core_rx_avail === 1'b1 ? 1 : 0) - (core_rx_credit ? 1 : 0);
      if (sts_port_ready !== 1'b1) begin
        next_tokens = 0;
      end
      core_rx_credit <= sts_port_ready === 1'b1 && next_tokens > 0 && random_range(0, 99) < pop_percent;
      tokens = next_tokens;
    end

    if (sts_port_ready !== 1'b1) begin
      tx_credits     = 0;
      credits_loaded <= 1'b0;
    end else if (!credits_loaded) begin
      tx_credits     = 32;
      credits_loaded <= 1'b1;
    end else if (core_tx_credit === 1'b1) begin
      tx_credits++;
    end
    if (tx_credits > 32) begin
      fail("more TX credits returned than flits sent");
    end

    if (credits_loaded && tx_credits > 0 && send_queue.size() > 0 && random_range(0, 99) < send_percent) begin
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

  // PHASES
  // One frame a phase, as the top sends it on a link.
  task automatic queue_frame(input logic [7:0] phase, input int length);
    logic [128:0] end_entry;
    expected_entries.push_back({1'b1, 112'h0, phase, 8'h00});
    for (int f = 0; f < length; f++) begin
      logic [127:0] flit;
      flit = {next_random(), next_random(), next_random(), next_random()};
      expected_entries.push_back({1'b0, flit});
      send_queue.push_back(flit);
      send_last_queue.push_back(f == length - 1);
    end
    end_entry        = '0;
    end_entry[128]   = 1'b1;
    end_entry[4]     = 1'b1;
    end_entry[15:8]  = phase;
    end_entry[24:16] = 9'(length);
    expected_entries.push_back(end_entry);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk_tb);
  endtask

  // The top starts a phase on a link only when the port is ready, aligned, at the requested
  // rate, and the peer's ready phase is the phase or later.
  task automatic wait_link_ready(input string what);
    int   limit;
    logic ready;
    limit = 40000;
    ready = 1'b0;
    while (!ready && limit > 0) begin
      @(posedge core_clk_tb);
      ready = port_ready_q && aligned_q && tx_rate_q == cfg_rate && peer_valid_q
              && !(8'(peer_phase_q - cfg_ready_phase) >= 8'd128);
      limit--;
    end
    if (!ready) begin
      fail($sformatf("%s: link not ready (ready %b aligned %b tx rate %b rx rate %b peer %b/%0d)", what,
                     sts_port_ready, sts_aligned, sts_tx_rate, sts_rx_rate, sts_peer_valid, sts_peer_phase));
    end
  endtask

  task automatic wait_drained(input string what);
    int limit;
    limit = 40000;
    while ((send_queue.size() > 0 || expected_entries.size() > 0) && limit > 0) begin
      @(posedge core_clk_tb);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("%s: %0d flits unsent, %0d entries never arrived", what, send_queue.size(),
                     expected_entries.size()));
    end
  endtask

  // The rate request flips after a random number of the phase's flits has entered the
  // partition, so the framer must hold the switch until the frame has ended.
  task automatic run_phase(input string what, input logic switch_rate);
    int length;
    int switch_after;
    int sent_before;
    logic new_rate;
    wait_link_ready(what);
    length = random_range(16, 64);
    queue_frame(cfg_ready_phase, length);
    if (switch_rate) begin
      switch_after = random_range(1, length - 1);
      sent_before  = flits_sent;
      while (flits_sent - sent_before < switch_after) begin
        @(posedge core_clk_tb);
      end
      new_rate = ~cfg_rate;
      cfg_rate <= new_rate;
      $display("%0.3f ns: rate request %0d after %0d of %0d flits", $realtime, new_rate, switch_after, length);
    end
    wait_drained(what);
    cfg_ready_phase <= cfg_ready_phase + 8'd1;
    wait_core(2);
  endtask

  task automatic check_rates(input logic rate, input string what);
    int limit;
    limit = 40000;
    while (!(sts_tx_rate === rate && sts_rx_rate === rate) && limit > 0) begin
      @(posedge core_clk_tb);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("%s: rates tx %b rx %b, expected %b", what, sts_tx_rate, sts_rx_rate, rate));
    end
  endtask

  // SEQUENCE
  int tx_wide_r2;
  int rx_wide_r2;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", phases_per_rate));
    void'($value$plusargs("core_insertion_ns=%f", core_insertion_ns));
    void'($value$plusargs("link_insertion_ns=%f", link_insertion_ns));
    random_state = seed * 32'h9E3779B9 + 32'h6A09E667;
    if (random_state == 0) begin
      random_state = 1;
    end
    r1_offset_ns   = random_range(0, 940) / 1000.0;
    r2_offset_ns   = random_range(0, 1881) / 1000.0;
    core_offset_ns = random_range(0, 940) / 1000.0;
    line_delay_ns  = random_range(100, 2500) / 1000.0;
    $display("seed %0d: R1 offset %0.3f ns, R2 offset %0.3f ns, core offset %0.3f ns, line delay %0.3f ns",
             seed, r1_offset_ns, r2_offset_ns, core_offset_ns, line_delay_ns);

    fork
      begin
        #(r1_offset_ns);
        forever #(R1_HALF_NS) tx_clk_r1 = ~tx_clk_r1;
      end
      begin
        #(r2_offset_ns);
        forever #(R2_HALF_NS) tx_clk_r2 = ~tx_clk_r2;
      end
      begin
        #(core_offset_ns);
        forever #(CORE_HALF_NS) core_clk = ~core_clk;
      end
      begin
        forever #(SCAN_HALF_NS) scan_clk = ~scan_clk;
      end
      begin
        #(WATCHDOG_NS);
        $display("ERROR watchdog expired at %0.1f ns", $realtime);
        $display("RATE SWITCH FAIL");
        $finish;
      end
    join_none

    // Resets fall after time zero, so the asynchronous resets see an edge, and are held for
    // their minimum length of 40 ns.
    #0.5;
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    tx_rst_n   = 1'b0;
    #40.0;
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    tx_rst_n   = 1'b1;
    wait_core(40);
    measuring = 1'b1;
    cfg_ready_valid <= 1'b1;

    for (int p = 0; p < phases_per_rate; p++) begin
      run_phase("R1", p == phases_per_rate - 1);
    end
    check_rates(1'b1, "switch to R2");
    for (int p = 0; p < phases_per_rate; p++) begin
      run_phase("R2", p == phases_per_rate - 1);
    end
    check_rates(1'b0, "switch back to R1");
    for (int p = 0; p < phases_per_rate; p++) begin
      run_phase("R1 again", 1'b0);
    end

    // Nothing more may arrive after the last frame.
    wait_core(200);
    measuring = 1'b0;

    // RESULTS
    tx_wide_r2 = u_tx_pulses.wide_count;
    rx_wide_r2 = u_rx_pulses.wide_count;
    if (frames_checked != 3 * phases_per_rate) begin
      fail($sformatf("%0d frames checked, expected %0d", frames_checked, 3 * phases_per_rate));
    end
    if (flits_checked != flits_sent) begin
      fail($sformatf("%0d flits sent, %0d checked", flits_sent, flits_checked));
    end
    if (tx_wide_r2 == 0 || rx_wide_r2 == 0) begin
      fail($sformatf("no R2 pulses measured (tx %0d, rx %0d), so the muxes never switched", tx_wide_r2, rx_wide_r2));
    end
    if (u_tx_pulses.short_count + u_rx_pulses.short_count > 0) begin
      fail($sformatf("%0d pulses below %0.4f ns", u_tx_pulses.short_count + u_rx_pulses.short_count, PULSE_LIMIT_NS));
    end
    if (u_tx_pulses.unknown_count + u_rx_pulses.unknown_count > 0) begin
      fail("a mux output was unknown while measured");
    end

    $display("tx mux: %0d high, %0d low pulses, %0d of R2 width, min high %0.6f ns ending at %0.3f ns, min low %0.6f ns ending at %0.3f ns",
             u_tx_pulses.high_count, u_tx_pulses.low_count, tx_wide_r2, u_tx_pulses.min_high, u_tx_pulses.min_high_at,
             u_tx_pulses.min_low, u_tx_pulses.min_low_at);
    $display("rx mux: %0d high, %0d low pulses, %0d of R2 width, min high %0.6f ns ending at %0.3f ns, min low %0.6f ns ending at %0.3f ns",
             u_rx_pulses.high_count, u_rx_pulses.low_count, rx_wide_r2, u_rx_pulses.min_high, u_rx_pulses.min_high_at,
             u_rx_pulses.min_low, u_rx_pulses.min_low_at);
    $display("FIGURE pulse_min_ns %0.6f", min4(u_tx_pulses.min_high, u_tx_pulses.min_low,
                                              u_rx_pulses.min_high, u_rx_pulses.min_low));
    $display("FIGURE flits_checked %0d", flits_checked);
    $display("FIGURE frames_checked %0d", frames_checked);
    if (errors == 0) begin
      $display("RATE SWITCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("RATE SWITCH FAIL");
    end
    $finish;
  end

  function automatic real min4(input real a, input real b, input real c, input real d);
    real m;
    m = a;
    if (b < m) begin
      m = b;
    end
    if (c < m) begin
      m = c;
    end
    if (d < m) begin
      m = d;
    end
    return m;
  endfunction

endmodule
