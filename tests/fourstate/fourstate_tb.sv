`timescale 1ns/1ps

// Four-state check of abaya_xch: no control output is unknown after every reset has been applied.
module fourstate_tb;

  localparam real CORE_HALF_NS  = 0.4705;
  localparam real APB_HALF_NS   = 5.0;
  localparam real SCAN_HALF_NS  = 5.0;
  localparam real RESET_NS      = 40.0;
  localparam real SETTLE_NS     = 60.0;
  localparam int  CORE_CYCLES   = 600;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.13;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    #1.7;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  initial begin
    forever #(SCAN_HALF_NS) scan_clk = ~scan_clk;
  end

  // A reset named by +skip_reset stays released from the start, which leaves its domain unknown.
  // The resets start high and fall after time zero, so every asynchronous reset sees an edge.
  string skip_reset = "";
  logic  core_rst_n  = 1'b1;
  logic  apb_rst_n   = 1'b1;
  logic  xp_tx_rst_n = 1'b1;
  logic  xp_rx_rst_n = 1'b1;
  logic  xn_tx_rst_n = 1'b1;
  logic  xn_rx_rst_n = 1'b1;
  logic  yp_tx_rst_n = 1'b1;
  logic  yp_rx_rst_n = 1'b1;
  logic  yn_tx_rst_n = 1'b1;
  logic  yn_rx_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    #0.5;
    core_rst_n  = skip_reset == "core_rst_n";
    apb_rst_n   = skip_reset == "apb_rst_n";
    xp_tx_rst_n = skip_reset == "xp_tx_rst_n";
    xp_rx_rst_n = skip_reset == "xp_rx_rst_n";
    xn_tx_rst_n = skip_reset == "xn_tx_rst_n";
    xn_rx_rst_n = skip_reset == "xn_rx_rst_n";
    yp_tx_rst_n = skip_reset == "yp_tx_rst_n";
    yp_rx_rst_n = skip_reset == "yp_rx_rst_n";
    yn_tx_rst_n = skip_reset == "yn_tx_rst_n";
    yn_rx_rst_n = skip_reset == "yn_rx_rst_n";
    if (skip_reset != "") begin
      $display("%s is never asserted", skip_reset);
    end
    #(RESET_NS);
    core_rst_n  = 1'b1;
    apb_rst_n   = 1'b1;
    xp_tx_rst_n = 1'b1;
    xp_rx_rst_n = 1'b1;
    xn_tx_rst_n = 1'b1;
    xn_rx_rst_n = 1'b1;
    yp_tx_rst_n = 1'b1;
    yp_rx_rst_n = 1'b1;
    yn_tx_rst_n = 1'b1;
    yn_rx_rst_n = 1'b1;
  end

  logic checking = 1'b0;

  // LINK PORTS
  logic         xp_tx_clk_r1, xp_tx_clk_r2, xp_rx_clk_r1, xp_rx_clk_r2;
  logic         xn_tx_clk_r1, xn_tx_clk_r2, xn_rx_clk_r1, xn_rx_clk_r2;
  logic         yp_tx_clk_r1, yp_tx_clk_r2, yp_rx_clk_r1, yp_rx_clk_r2;
  logic         yn_tx_clk_r1, yn_tx_clk_r2, yn_rx_clk_r1, yn_rx_clk_r2;
  logic [127:0] xp_tx_lane_data, xn_tx_lane_data, yp_tx_lane_data, yn_tx_lane_data;
  logic [3:0]   xp_tx_lane_ctl, xn_tx_lane_ctl, yp_tx_lane_ctl, yn_tx_lane_ctl;
  logic [127:0] xp_rx_lane_data, xn_rx_lane_data, yp_rx_lane_data, yn_rx_lane_data;
  logic [3:0]   xp_rx_lane_ctl, xn_rx_lane_ctl, yp_rx_lane_ctl, yn_rx_lane_ctl;

  fourstate_phy #(.NAME("xp"), .R1_OFFSET_NS(0.21), .R2_OFFSET_NS(0.77)) u_phy_xp (
    .checking     (checking),
    .tx_clk_r1    (xp_tx_clk_r1),
    .tx_clk_r2    (xp_tx_clk_r2),
    .rx_clk_r1    (xp_rx_clk_r1),
    .rx_clk_r2    (xp_rx_clk_r2),
    .tx_lane_data (xp_tx_lane_data),
    .tx_lane_ctl  (xp_tx_lane_ctl),
    .rx_lane_data (xp_rx_lane_data),
    .rx_lane_ctl  (xp_rx_lane_ctl)
  );

  fourstate_phy #(.NAME("xn"), .R1_OFFSET_NS(0.55), .R2_OFFSET_NS(1.31)) u_phy_xn (
    .checking     (checking),
    .tx_clk_r1    (xn_tx_clk_r1),
    .tx_clk_r2    (xn_tx_clk_r2),
    .rx_clk_r1    (xn_rx_clk_r1),
    .rx_clk_r2    (xn_rx_clk_r2),
    .tx_lane_data (xn_tx_lane_data),
    .tx_lane_ctl  (xn_tx_lane_ctl),
    .rx_lane_data (xn_rx_lane_data),
    .rx_lane_ctl  (xn_rx_lane_ctl)
  );

  fourstate_phy #(.NAME("yp"), .R1_OFFSET_NS(0.02), .R2_OFFSET_NS(0.38)) u_phy_yp (
    .checking     (checking),
    .tx_clk_r1    (yp_tx_clk_r1),
    .tx_clk_r2    (yp_tx_clk_r2),
    .rx_clk_r1    (yp_rx_clk_r1),
    .rx_clk_r2    (yp_rx_clk_r2),
    .tx_lane_data (yp_tx_lane_data),
    .tx_lane_ctl  (yp_tx_lane_ctl),
    .rx_lane_data (yp_rx_lane_data),
    .rx_lane_ctl  (yp_rx_lane_ctl)
  );

  fourstate_phy #(.NAME("yn"), .R1_OFFSET_NS(0.83), .R2_OFFSET_NS(1.76)) u_phy_yn (
    .checking     (checking),
    .tx_clk_r1    (yn_tx_clk_r1),
    .tx_clk_r2    (yn_tx_clk_r2),
    .rx_clk_r1    (yn_rx_clk_r1),
    .rx_clk_r2    (yn_rx_clk_r2),
    .tx_lane_data (yn_tx_lane_data),
    .tx_lane_ctl  (yn_tx_lane_ctl),
    .rx_lane_data (yn_rx_lane_data),
    .rx_lane_ctl  (yn_rx_lane_ctl)
  );

  // LOCAL PORT, APB AND TEST
  logic         loc_rx_credit;
  logic         loc_tx_valid;
  logic [127:0] loc_tx_data;
  logic [11:0]  apb_paddr   = 12'h0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = 32'h0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [135:0] scan_out;

  abaya_xch dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .xp_tx_clk_r1    (xp_tx_clk_r1),
    .xp_tx_clk_r2    (xp_tx_clk_r2),
    .xp_tx_rst_n     (xp_tx_rst_n),
    .xp_tx_lane_data (xp_tx_lane_data),
    .xp_tx_lane_ctl  (xp_tx_lane_ctl),
    .xp_rx_clk_r1    (xp_rx_clk_r1),
    .xp_rx_clk_r2    (xp_rx_clk_r2),
    .xp_rx_rst_n     (xp_rx_rst_n),
    .xp_rx_lane_data (xp_rx_lane_data),
    .xp_rx_lane_ctl  (xp_rx_lane_ctl),
    .xn_tx_clk_r1    (xn_tx_clk_r1),
    .xn_tx_clk_r2    (xn_tx_clk_r2),
    .xn_tx_rst_n     (xn_tx_rst_n),
    .xn_tx_lane_data (xn_tx_lane_data),
    .xn_tx_lane_ctl  (xn_tx_lane_ctl),
    .xn_rx_clk_r1    (xn_rx_clk_r1),
    .xn_rx_clk_r2    (xn_rx_clk_r2),
    .xn_rx_rst_n     (xn_rx_rst_n),
    .xn_rx_lane_data (xn_rx_lane_data),
    .xn_rx_lane_ctl  (xn_rx_lane_ctl),
    .yp_tx_clk_r1    (yp_tx_clk_r1),
    .yp_tx_clk_r2    (yp_tx_clk_r2),
    .yp_tx_rst_n     (yp_tx_rst_n),
    .yp_tx_lane_data (yp_tx_lane_data),
    .yp_tx_lane_ctl  (yp_tx_lane_ctl),
    .yp_rx_clk_r1    (yp_rx_clk_r1),
    .yp_rx_clk_r2    (yp_rx_clk_r2),
    .yp_rx_rst_n     (yp_rx_rst_n),
    .yp_rx_lane_data (yp_rx_lane_data),
    .yp_rx_lane_ctl  (yp_rx_lane_ctl),
    .yn_tx_clk_r1    (yn_tx_clk_r1),
    .yn_tx_clk_r2    (yn_tx_clk_r2),
    .yn_tx_rst_n     (yn_tx_rst_n),
    .yn_tx_lane_data (yn_tx_lane_data),
    .yn_tx_lane_ctl  (yn_tx_lane_ctl),
    .yn_rx_clk_r1    (yn_rx_clk_r1),
    .yn_rx_clk_r2    (yn_rx_clk_r2),
    .yn_rx_rst_n     (yn_rx_rst_n),
    .yn_rx_lane_data (yn_rx_lane_data),
    .yn_rx_lane_ctl  (yn_rx_lane_ctl),
    .loc_rx_valid    (1'b0),
    .loc_rx_data     (128'h0),
    .loc_rx_credit   (loc_rx_credit),
    .loc_tx_valid    (loc_tx_valid),
    .loc_tx_data     (loc_tx_data),
    .loc_tx_credit   (1'b0),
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
    .scan_in         (136'h0),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUT CHECKS
  int errors = 0;
  int core_checks = 0;
  int apb_checks = 0;

  task automatic check_known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0.3f ns: unknown %s (%b)", $realtime, name, value);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      core_checks++;
      check_known("loc_rx_credit", loc_rx_credit);
      check_known("loc_tx_valid", loc_tx_valid);
    end
  end

  always @(posedge apb_clk) begin
    if (checking) begin
      apb_checks++;
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      check_known("apb_irq", apb_irq);
    end
  end

  // APB READS
  int reads_done = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int wait_cycles;
    @(posedge apb_clk);
    apb_paddr   <= address;
    apb_pwrite  <= 1'b0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge apb_clk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 200);
    data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("ERROR at %0.3f ns: read of 0x%03h got no PREADY (%b) in 200 cycles", $realtime, address, apb_pready);
    end else begin
      reads_done++;
      if ((^apb_prdata) === 1'bx) begin
        errors++;
        $display("ERROR at %0.3f ns: read of 0x%03h returned unknown bits %h", $realtime, address, apb_prdata);
      end
      if (apb_pslverr !== 1'b0) begin
        errors++;
        $display("ERROR at %0.3f ns: read of 0x%03h gave PSLVERR %b", $realtime, address, apb_pslverr);
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;

    #(0.5 + RESET_NS + SETTLE_NS);
    checking = 1'b1;

    apb_read(12'h000, value);
    if (value !== 32'hABA70001) begin
      errors++;
      $display("ERROR at %0.3f ns: ID reads %h, expected ABA70001", $realtime, value);
    end
    apb_read(12'h008, value);
    $display("STATUS %h", value);
    apb_read(12'h010, value);
    $display("ERR %h", value);

    while (core_checks < CORE_CYCLES) begin
      @(posedge core_clk);
    end
    checking = 1'b0;

    if (core_checks == 0 || apb_checks == 0 || reads_done < 3 || u_phy_xp.lane_checks == 0) begin
      errors++;
      $display("ERROR: too little was checked");
    end
    errors = errors + u_phy_xp.errors + u_phy_xn.errors + u_phy_yp.errors + u_phy_yn.errors;
    $display("FIGURE core_cycles_checked %0d", core_checks);
    $display("FIGURE apb_reads %0d", reads_done);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  initial begin
    #20000.0;
    $display("ERROR watchdog expired");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
