module abaya_xch_tb;

  import xch_ref_pkg::*;
  import xch_tb_pkg::*;
  import xch_tb_env_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;                          // shift mode is not simulated here
  logic link_clk [4][4];                           // [port][tx r1, tx r2, rx r1, rx r2]
  real  link_offset [4][4];
  real  shared_offset [2];                         // transmit, receive
  real  core_high;
  real  core_low;
  bit   clocks_set = 1'b0;
  localparam real CLOCK_START = 0.5;

  logic       core_rst_n;
  logic       apb_rst_n;
  logic [3:0] tx_rst_n;
  logic [3:0] rx_rst_n;

  // Reset pins are written here, in the module, so that the design sees every change at once. They
  // fall after time zero, so that the asynchronous resets act on a random start state before any clock
  // edge.
  initial begin
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    tx_rst_n = 4'hF;
    rx_rst_n = 4'hF;
    #(0.1);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tx_rst_n = 4'h0;
    rx_rst_n = 4'h0;
    forever begin
      @(reset_change);
      core_rst_n = drive_core_rst_n;
      apb_rst_n = drive_apb_rst_n;
      tx_rst_n = drive_tx_rst_n;
      rx_rst_n = drive_rx_rst_n;
    end
  end

  // DUT SIGNALS
  logic [127:0] tx_lane_data [4];
  logic [3:0]   tx_lane_ctl [4];
  logic [127:0] rx_lane_data [4];
  logic [3:0]   rx_lane_ctl [4];

  logic         loc_rx_valid;
  logic [127:0] loc_rx_data;
  logic         loc_rx_credit;
  logic         loc_tx_valid;
  logic [127:0] loc_tx_data;
  logic         loc_tx_credit;

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  logic [135:0] scan_out;

  // DESIGN
  abaya_xch dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),

    .xp_tx_clk_r1    (link_clk[0][0]),
    .xp_tx_clk_r2    (link_clk[0][1]),
    .xp_tx_rst_n     (tx_rst_n[0]),
    .xp_tx_lane_data (tx_lane_data[0]),
    .xp_tx_lane_ctl  (tx_lane_ctl[0]),
    .xp_rx_clk_r1    (link_clk[0][2]),
    .xp_rx_clk_r2    (link_clk[0][3]),
    .xp_rx_rst_n     (rx_rst_n[0]),
    .xp_rx_lane_data (rx_lane_data[0]),
    .xp_rx_lane_ctl  (rx_lane_ctl[0]),

    .xn_tx_clk_r1    (link_clk[1][0]),
    .xn_tx_clk_r2    (link_clk[1][1]),
    .xn_tx_rst_n     (tx_rst_n[1]),
    .xn_tx_lane_data (tx_lane_data[1]),
    .xn_tx_lane_ctl  (tx_lane_ctl[1]),
    .xn_rx_clk_r1    (link_clk[1][2]),
    .xn_rx_clk_r2    (link_clk[1][3]),
    .xn_rx_rst_n     (rx_rst_n[1]),
    .xn_rx_lane_data (rx_lane_data[1]),
    .xn_rx_lane_ctl  (rx_lane_ctl[1]),

    .yp_tx_clk_r1    (link_clk[2][0]),
    .yp_tx_clk_r2    (link_clk[2][1]),
    .yp_tx_rst_n     (tx_rst_n[2]),
    .yp_tx_lane_data (tx_lane_data[2]),
    .yp_tx_lane_ctl  (tx_lane_ctl[2]),
    .yp_rx_clk_r1    (link_clk[2][2]),
    .yp_rx_clk_r2    (link_clk[2][3]),
    .yp_rx_rst_n     (rx_rst_n[2]),
    .yp_rx_lane_data (rx_lane_data[2]),
    .yp_rx_lane_ctl  (rx_lane_ctl[2]),

    .yn_tx_clk_r1    (link_clk[3][0]),
    .yn_tx_clk_r2    (link_clk[3][1]),
    .yn_tx_rst_n     (tx_rst_n[3]),
    .yn_tx_lane_data (tx_lane_data[3]),
    .yn_tx_lane_ctl  (tx_lane_ctl[3]),
    .yn_rx_clk_r1    (link_clk[3][2]),
    .yn_rx_clk_r2    (link_clk[3][3]),
    .yn_rx_rst_n     (rx_rst_n[3]),
    .yn_rx_lane_data (rx_lane_data[3]),
    .yn_rx_lane_ctl  (rx_lane_ctl[3]),

    .loc_rx_valid    (loc_rx_valid),
    .loc_rx_data     (loc_rx_data),
    .loc_rx_credit   (loc_rx_credit),
    .loc_tx_valid    (loc_tx_valid),
    .loc_tx_data     (loc_tx_data),
    .loc_tx_credit   (loc_tx_credit),

    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),

    .scan_clk        (scan_clk),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // MODELS
  for (genvar p = 0; p < LINKS; p++) begin : g_far
    xch_link_model #(.PORT(p)) u_far (
      .tx_clk_r1    (link_clk[p][0]),
      .tx_clk_r2    (link_clk[p][1]),
      .tx_lane_data (tx_lane_data[p]),
      .tx_lane_ctl  (tx_lane_ctl[p]),
      .rx_clk_r1    (link_clk[p][2]),
      .rx_clk_r2    (link_clk[p][3]),
      .rx_lane_data (rx_lane_data[p]),
      .rx_lane_ctl  (rx_lane_ctl[p])
    );
  end

  xch_loc_model u_loc (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .loc_rx_valid  (loc_rx_valid),
    .loc_rx_data   (loc_rx_data),
    .loc_rx_credit (loc_rx_credit),
    .loc_tx_valid  (loc_tx_valid),
    .loc_tx_data   (loc_tx_data),
    .loc_tx_credit (loc_tx_credit)
  );

  // APB MASTER
  `include "xch_apb_master.svh"

  always @(apb_irq)
    irq_level = apb_irq;

  // CLOCK GENERATION
  initial begin
    wait (clocks_set);
    #(CLOCK_START);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  initial begin
    wait (clocks_set);
    #(CLOCK_START);
    forever begin
      apb_clk = 1'b1;
      #(apb_period / 2.0);
      apb_clk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  for (genvar p = 0; p < LINKS; p++) begin : g_clk
    for (genvar c = 0; c < 4; c++) begin : g_rate
      initial begin
        link_clk[p][c] = 1'b0;
        wait (clocks_set);
        #(CLOCK_START + link_offset[p][c]);
        // The period is read every cycle, so that a case can retime a receive clock
        forever begin
          real high;
          high = $rtoi(link_period[p][c] * 500.0 + 0.5) / 1000.0;
          link_clk[p][c] = !link_clock_stopped[p][c];
          #(high);
          link_clk[p][c] = 1'b0;
          #($rtoi(link_period[p][c] * 1000.0 + 0.5) / 1000.0 - high);
        end
      end
    end
  end

  // OUTPUT CHECKS
  always @(negedge core_clk) begin
    if (checks_on && core_rst_n && apb_rst_n) begin
      if ($isunknown({apb_pready, apb_pslverr, apb_irq, loc_tx_valid, loc_rx_credit}))
        fail("unknown value on an APB or local control output");
      for (int p = 0; p < LINKS; p++)
        if ((tx_rst_n[p] && rx_rst_n[p]) && $isunknown(tx_lane_ctl[p]))
          fail($sformatf("unknown value on tx_lane_ctl of port %0d", p));
    end
  end

  initial begin
    wait (clocks_set);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end


  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = R1_PERIOD;
    if (!$value$plusargs("apb_ns=%f", apb_period))
      apb_period = APB_PERIOD;
    lockstep = $test$plusargs("lockstep");
    async_links = $test$plusargs("async");
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 400000.0;

    // Link clocks run at their nominal rates, the transmit and the receive clocks each with one seeded
    // phase against core_clk. Few distinct edge times keep the simulation fast. With +async every link
    // clock runs within 0.3% of its rate at its own phase, and +lockstep aligns them all with core_clk.
    shared_offset[0] = lockstep ? 0.0 : $urandom_range($rtoi(core_period * 1000.0), 0) / 1000.0;
    shared_offset[1] = lockstep ? 0.0 : $urandom_range($rtoi(core_period * 1000.0), 0) / 1000.0;
    for (int p = 0; p < LINKS; p++)
      for (int c = 0; c < 4; c++) begin
        real nominal;
        nominal = (c % 2 == 0) ? core_period : 2.0 * core_period;
        if (async_links) begin
          link_period[p][c] = nominal * (1.0 + ($urandom_range(600, 0) - 300.0) / 100000.0);
          link_offset[p][c] = $urandom_range($rtoi(nominal * 1000.0), 0) / 1000.0;
        end else begin
          link_period[p][c] = nominal;
          link_offset[p][c] = shared_offset[c / 2];
        end
      end
    // Each clock keeps its period to the picosecond, so its high and low times may differ by one
    core_high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    core_low = $rtoi(core_period * 1000.0 + 0.5) / 1000.0 - core_high;
    model = new;
    xch_env::far_defaults(!lockstep);
    clocks_set = 1'b1;
    note($sformatf("test %s seed %0d core period %0.3f ns APB period %0.3f ns", test_name, seed, core_period,
                   apb_period));

    case (test_name)
      "workload":    xch_env::test_workload();
      "idle":        xch_env::test_idle();
      "merge":       xch_env::test_merge();
      "skew":        xch_env::test_skew();
      "wake":        xch_env::test_wake();
      "rate":        xch_env::test_rate();
      "errors":      xch_env::test_errors();
      "apb":         xch_env::test_apb();
      "reset_core":  xch_env::test_reset_core();
      "reset_apb":   xch_env::test_reset_apb();
      "reset_port":  xch_env::test_reset_port();
      "reset_all":   xch_env::test_reset_all();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    #(100.0);
    note($sformatf("READY words on the links %0d %0d %0d %0d; IDLE at most %0.1f ns after another link announced a newer ready phase",
                   ready_words[0], ready_words[1], ready_words[2], ready_words[3], ready_lag_worst));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
