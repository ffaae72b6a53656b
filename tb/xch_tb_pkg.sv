package xch_tb_pkg;

  import xch_ref_pkg::*;

  // One frame, as the far end sends it or as the bench expects it
  class link_frame;
    logic [7:0] phase;
    flit_t      data [$];
    flit_t      care [$];
    int         gap = 0;              // idle words after each data word
    int         start_delay = 0;      // words to wait once the frame may be sent
    int         drop_index = -1;      // data word replaced by IDLE, still in the CRC and count
    int         crc_flip_index = -1;  // data word with bit 0 inverted after the CRC
    int         ctl_flip_index = -1;  // data word with the control bit of lane 1 set
    int         skew_index = -1;      // data word at which the lane skew of the far end jumps
    int         skew_words = 0;
    int         control_index = -1;   // data word replaced by a control word of control_type
    logic [7:0] control_type = 8'h00;
    bit         control_mixed = 1'b0; // lane 2 of that word carries another payload
    int         bad_lead = -1;        // idle words between a word of unknown type and the ALIGN ahead of START
  endclass

  localparam real R1_PERIOD = 0.941;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_NS = 40.0;   // minimum length of every reset

  // SETTINGS
  string      test_name;
  int         seed;
  real        core_period;
  real        apb_period;
  bit         lockstep;
  bit         async_links;
  bit         verbose;
  realtime    watchdog_ns;
  real        link_period [LINKS][4];   // tx r1, tx r2, rx r1, rx r2

  // PINS DRIVEN FOR THE TESTS
  logic       drive_core_rst_n = 1'b0;
  logic       drive_apb_rst_n = 1'b0;
  logic [3:0] drive_tx_rst_n = 4'h0;
  logic [3:0] drive_rx_rst_n = 4'h0;
  logic       irq_level = 1'b0;
  event       reset_change;   // the pins follow the drive values when this is triggered

  // APB REQUESTS
  class apb_request;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    bit          done = 1'b0;
    realtime     setup_at = 0;   // start of the setup phase
  endclass

  apb_request apb_queue [$];

  // REFERENCE MODEL
  xch_model model;

  // RESULT
  int error_count = 0;
  bit checks_on = 1'b0;

  function automatic void fail(string msg);
    error_count++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, msg);
    if (error_count >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("%0.3f ns: %s", $realtime, msg);
  endfunction

  // FAR-END CONTROL
  // Every variable has a stated start value, also in runs from random starts
  link_frame  far_tx_queue [LINKS][$];
  link_frame  exp_tx_queue [LINKS][$];
  bit         far_tolerant [LINKS] = '{default: 0};
  bit         far_cut [LINKS] = '{default: 0};           // reset in the phase: its later frame may bring only the rest
  logic [7:0] far_ready [LINKS] = '{default: 0};
  bit         far_ready_valid [LINKS] = '{default: 0};
  int         far_skew [LINKS][4] = '{default: '{default: 0}};
  bit         far_garbage [LINKS] = '{default: 0};
  bit         far_rate_target [LINKS] = '{default: 0};   // rate that the far end sends at after its next switch
  bit         far_rate_word [LINKS] = '{1, 1, 1, 1};   // a switch is announced by a RATE word
  bit         far_rx_rate_force [LINKS] = '{default: 0};
  bit         far_rx_rate_forced [LINKS] = '{default: 0};
  bit         far_lane_probe [LINKS] = '{default: 0};     // READY on lane p alone, IDLE on the other lanes
  bit         far_abort [LINKS] = '{default: 0};          // one ABORT word once the rate switch is done, as after a reset
  int         far_align_every [LINKS] = '{default: 8};
  bit         far_markers_hidden [LINKS] = '{default: 0}; // no marker on the words that a receiver at R2 samples
  int         far_loop_from [LINKS] = '{-1, -1, -1, -1};  // RX lanes carry that port's TX lanes
  logic [132:0] loop_words [LINKS][$];                    // TX words of each port and their rate, as its PHY takes them
  realtime    loop_times [LINKS][$];
  int         loop_delay [LINKS] = '{default: 2};         // R1 words from the TX lanes to the looped RX lanes of the port, before their skew
  bit         loop_noise [LINKS] = '{default: 0};        // every looped word of the port's TX lanes is corrupted
  int         loop_bad_ahead = -1;                        // the looped IDLE word this far ahead of a frame's ALIGN is corrupted
  int         loop_bad_words [LINKS] = '{default: 0};    // looped words corrupted, by TX port
  int         loop_bad_near [LINKS] = '{default: 0};     // of those, ahead of a frame ALIGN 2 to 4 words after the ALIGN before
  int         align_close [LINKS] = '{default: 0};       // TX ALIGN words fewer than four words after the one before

  // PHY CLOCKS HELD LOW
  bit         link_clock_stopped [LINKS][4] = '{default: '{default: 0}};   // tx r1, tx r2, rx r1, rx r2

  // FAR-END STATUS
  bit         far_tx_rate [LINKS] = '{default: 0};
  bit         far_rx_rate [LINKS] = '{default: 0};
  bit         far_aligned [LINKS] = '{default: 0};
  logic [7:0] dut_ready [LINKS] = '{default: 0};
  bit         dut_ready_valid [LINKS] = '{default: 0};
  bit         dut_rx_aligned [LINKS] = '{default: 0};   // the DUT's receiver state from its last marker
  bit         dut_rx_rate [LINKS] = '{default: 0};
  bit [1:0]   far_state_sent [LINKS] = '{default: 0};  // receiver state in the far end's last marker
  logic [7:0] far_ready_sent [LINKS] = '{default: 0};
  bit         far_ready_valid_sent [LINKS] = '{default: 0};
  bit         far_tx_busy [LINKS] = '{default: 0};
  bit         abort_expected [LINKS] = '{default: 0};
  bit         abort_seen [LINKS] = '{default: 0};
  int         reset_epoch [LINKS] = '{default: 0};
  int         frames_received [LINKS] = '{default: 0};
  int         frames_matched [LINKS] = '{default: 0};
  int         frames_sent [LINKS] = '{default: 0};
  int         starts_seen [LINKS] = '{default: 0};
  realtime    first_data_time [LINKS] = '{default: 0};
  realtime    last_data_time [LINKS] = '{default: 0};
  realtime    far_end_at [LINKS] = '{default: 0};        // END word of the far end's last frame

  // DUT READY PHASE AS EACH LINK ANNOUNCED IT
  // Valid bit and phase of the last ALIGN or READY word, and when it came
  logic [8:0] announced [LINKS] = '{default: 0};
  logic [1:0] announced_state [LINKS] = '{default: 0};  // receiver aligned and rate bits of that word
  realtime    announced_at [LINKS] = '{default: 0};
  bit         announced_known [LINKS] = '{default: 0};
  int         ready_words [LINKS] = '{default: 0};
  realtime    ready_fall_at [LINKS] = '{default: 0};     // last ALIGN or READY that turned the valid bit low
  bit         stale_reported [LINKS] = '{default: 0};

  // LOCAL PORT CONTROL AND STATUS
  flit_t      loc_rx_queue [$];
  flit_t      exp_loc_tx [$];
  flit_t      exp_loc_tx_care [$];
  bit         loc_tolerant = 1'b0;
  bit         loc_rx_pause = 1'b0;
  bit         loc_tx_credit_pause = 1'b0;
  int         loc_rx_send_pct = 100;
  int         loc_credit_delay_max = 3;
  int         loc_rx_sent = 0;
  int         loc_rx_credits = 8;
  int         loc_tx_seen = 0;

  // Scoreboard for a frame decoded from the DUT's lanes
  function automatic void frame_received(int p, logic [7:0] phase, flit_t data [$]);
    link_frame expect_frame;
    int bad;
    frames_received[p]++;
    if (verbose)
      note($sformatf("port %0d: frame of phase %0d with %0d flits", p, phase, data.size()));
    if (exp_tx_queue[p].size() == 0 || exp_tx_queue[p][0].phase != phase) begin
      if (far_tolerant[p])
        note($sformatf("port %0d: frame of phase %0d ignored after a reset or an error", p, phase));
      else
        fail($sformatf("port %0d: unexpected frame of phase %0d with %0d flits (%0d expected frames waiting)",
                       p, phase, data.size(), exp_tx_queue[p].size()));
      return;
    end
    expect_frame = exp_tx_queue[p].pop_front();

    // After a reset of the port in the frame's phase, the remaining read slots send the flits that were not yet
    // lost as a frame of their own, so it must end like the planned one
    if (far_cut[p] && data.size() < expect_frame.data.size()) begin
      int offset = expect_frame.data.size() - data.size();
      foreach (data[i])
        if (((data[i] ^ expect_frame.data[offset + i]) & expect_frame.care[offset + i]) != '0)
          fail($sformatf("port %0d phase %0d: flit %0d of a frame after the reset is not flit %0d of the planned one",
                         p, phase, i, offset + i));
      note($sformatf("port %0d: frame of phase %0d after the reset with the last %0d of %0d flits", p, phase,
                     data.size(), expect_frame.data.size()));
      return;
    end
    if (expect_frame.data.size() != data.size()) begin
      fail($sformatf("port %0d phase %0d: %0d flits, expected %0d", p, phase, data.size(),
                     expect_frame.data.size()));
      return;
    end
    bad = 0;
    foreach (data[i]) begin
      if (((data[i] ^ expect_frame.data[i]) & expect_frame.care[i]) != '0) begin
        if (bad < 4)
          fail($sformatf("port %0d phase %0d flit %0d: got %h expected %h", p, phase, i, data[i],
                         expect_frame.data[i]));
        bad++;
      end
    end
    if (bad == 0)
      frames_matched[p]++;
  endfunction

  function automatic void frame_aborted(int p, logic [7:0] phase, int flits);
    if (far_tolerant[p])
      note($sformatf("port %0d: frame of phase %0d closed by ABORT after %0d flits", p, phase, flits));
    else
      fail($sformatf("port %0d: frame of phase %0d aborted after %0d flits", p, phase, flits));
  endfunction

  // One ready phase reaches the framers of all four links through equal paths, so a link that sends IDLE
  // must already have announced the value that another link announced a few words earlier.
  localparam int READY_SPREAD_WORDS = 6;

  function automatic bit announce_checked(int p);
    return far_aligned[p] && announced_known[p] && !far_tolerant[p] && !(abort_expected[p] && !abort_seen[p]);
  endfunction

  function automatic void ready_announced(int p, logic [8:0] value, logic [1:0] state, bit ready_word);
    if (ready_word) begin
      ready_words[p]++;
      if (announced_known[p] && value == announced[p] && state == announced_state[p])
        fail($sformatf("port %0d: READY word repeats the announced ready phase %0d (valid %0d) and receiver state %b",
                       p, value[7:0], value[8], state));
    end
    announced_state[p] = state;
    dut_rx_aligned[p] = state[0];
    dut_rx_rate[p] = state[1];
    if (announced_known[p] && announced[p][8] && !value[8])
      ready_fall_at[p] = $realtime;
    announced[p] = value;
    announced_at[p] = $realtime;
    announced_known[p] = 1'b1;
    stale_reported[p] = 1'b0;
  endfunction

  // Port p sends IDLE outside a frame, so it has no ready phase change left to announce
  realtime ready_lag_worst = 0;

  function automatic void ready_settled(int p);
    int newest;
    real word_ns;
    realtime lag;
    if (!announce_checked(p))
      return;
    newest = -1;
    for (int r = 0; r < LINKS; r++)
      if (r != p && announce_checked(r) && (newest < 0 || announced_at[r] > announced_at[newest]))
        newest = r;
    if (newest < 0 || announced_at[newest] <= announced_at[p] || announced[newest] == announced[p])
      return;
    word_ns = link_period[p][far_rx_rate[p] ? 1 : 0];
    if (link_period[newest][far_rx_rate[newest] ? 1 : 0] > word_ns)
      word_ns = link_period[newest][far_rx_rate[newest] ? 1 : 0];
    lag = $realtime - announced_at[newest];
    if (lag > ready_lag_worst)
      ready_lag_worst = lag;
    if (lag > READY_SPREAD_WORDS * word_ns + 2.0 * core_period && !stale_reported[p]) begin
      fail($sformatf("port %0d: IDLE while it still announces ready phase %0d (valid %0d), which port %0d replaced by %0d (valid %0d) %0.1f ns ago",
                     p, announced[p][7:0], announced[p][8], newest, announced[newest][7:0], announced[newest][8], lag));
      stale_reported[p] = 1'b1;
    end
  endfunction

  // A reset behind port p: the far end loses alignment and waits for the ABORT word
  function automatic void port_reset_seen(int p);
    far_aligned[p] = 1'b0;
    announced_known[p] = 1'b0;
    dut_ready_valid[p] = 1'b0;
    abort_expected[p] = 1'b1;
    abort_seen[p] = 1'b0;
    reset_epoch[p]++;
  endfunction

endpackage
