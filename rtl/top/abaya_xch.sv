// Net exchange unit: frame banks, crossbars, sequencer and four link partitions.
module abaya_xch (
  // Core clock
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Link PHY ports
  input  logic         xp_tx_clk_r1,
  input  logic         xp_tx_clk_r2,
  input  logic         xp_tx_rst_n,
  output logic [127:0] xp_tx_lane_data,
  output logic [3:0]   xp_tx_lane_ctl,
  input  logic         xp_rx_clk_r1,
  input  logic         xp_rx_clk_r2,
  input  logic         xp_rx_rst_n,
  input  logic [127:0] xp_rx_lane_data,
  input  logic [3:0]   xp_rx_lane_ctl,

  input  logic         xn_tx_clk_r1,
  input  logic         xn_tx_clk_r2,
  input  logic         xn_tx_rst_n,
  output logic [127:0] xn_tx_lane_data,
  output logic [3:0]   xn_tx_lane_ctl,
  input  logic         xn_rx_clk_r1,
  input  logic         xn_rx_clk_r2,
  input  logic         xn_rx_rst_n,
  input  logic [127:0] xn_rx_lane_data,
  input  logic [3:0]   xn_rx_lane_ctl,

  input  logic         yp_tx_clk_r1,
  input  logic         yp_tx_clk_r2,
  input  logic         yp_tx_rst_n,
  output logic [127:0] yp_tx_lane_data,
  output logic [3:0]   yp_tx_lane_ctl,
  input  logic         yp_rx_clk_r1,
  input  logic         yp_rx_clk_r2,
  input  logic         yp_rx_rst_n,
  input  logic [127:0] yp_rx_lane_data,
  input  logic [3:0]   yp_rx_lane_ctl,

  input  logic         yn_tx_clk_r1,
  input  logic         yn_tx_clk_r2,
  input  logic         yn_tx_rst_n,
  output logic [127:0] yn_tx_lane_data,
  output logic [3:0]   yn_tx_lane_ctl,
  input  logic         yn_rx_clk_r1,
  input  logic         yn_rx_clk_r2,
  input  logic         yn_rx_rst_n,
  input  logic [127:0] yn_rx_lane_data,
  input  logic [3:0]   yn_rx_lane_ctl,

  // Local port
  input  logic         loc_rx_valid,
  input  logic [127:0] loc_rx_data,
  output logic         loc_rx_credit,
  output logic         loc_tx_valid,
  output logic [127:0] loc_tx_data,
  input  logic         loc_tx_credit,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [135:0] scan_in,
  output logic [135:0] scan_out
);

  import xch_pkg::*;

  // CLOCKS AND RESETS
  logic root_clk;
  logic apb_root_clk;
  logic core_rst;
  logic apb_rst;
  logic gate_test;
  logic gate_enable;
  logic clk_on;
  logic clk_gated;

  // The root mux gives scan_clk in test mode. The partitions take the root ungated and gate their own domains.
  xch_clk_testmux u_core_testmux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (root_clk)
  );

  xch_clk_testmux u_apb_testmux (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_root_clk)
  );

  xch_rst_sync u_core_rst_sync (
    .clk         (root_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  xch_rst_sync u_apb_rst_sync (
    .clk         (apb_root_clk),
    .rst_n_async (apb_rst_n),
    .rst         (apb_rst)
  );

  // Both root gates are held open in test and in reset, so the reset reaches every flop.
  assign gate_test = test_mode | scan_en | core_rst;

  xch_icg u_gate_on (
    .clk         (root_clk),
    .enable      (1'b1),
    .test_enable (gate_test),
    .gclk        (clk_on)
  );

  xch_icg u_gate_data (
    .clk         (root_clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gclk        (clk_gated)
  );

  // SCAN
  // The flow stitches the top's own chains; the partitions' chains pass through.
  assign scan_out[23:0] = '0;

  // LINK SIGNALS
  logic [NLINK-1:0]         link_tx_credit;
  logic [NLINK-1:0]         link_rx_avail;
  logic [NLINK-1:0]         link_rx_valid;
  logic [NLINK-1:0][127:0]  link_rx_data;
  logic [NLINK-1:0]         link_rx_last;
  logic [NLINK-1:0]         link_port_ready;
  logic [NLINK-1:0]         link_aligned;
  logic [NLINK-1:0]         link_tx_rate;
  logic [NLINK-1:0]         link_rx_rate;
  logic [NLINK-1:0][7:0]    link_peer_phase;
  logic [NLINK-1:0]         link_peer_valid;
  logic [NLINK-1:0][7:0]    link_drop_count;

  logic [NLINK-1:0]         port_ready_q;
  logic [NLINK-1:0]         aligned_q;
  logic [NLINK-1:0]         tx_rate_q;
  logic [NLINK-1:0]         rx_rate_q;
  logic [NLINK-1:0][7:0]    peer_phase_q;
  logic [NLINK-1:0]         peer_valid_q;
  logic [NLINK-1:0][7:0]    drop_count_q;

  // READ PATH
  logic [NPORT-1:0]            out_valid;
  logic [NPORT-1:0]            out_last;
  logic [NPORT-1:0][127:0]     out_data;
  logic [NPORT-1:0]            issue_valid;
  logic [NPORT-1:0]            issue_last;
  logic [NPORT-1:0][NBANK-1:0] issue_bank;
  logic                        xbar_busy;
  logic [NBANK-1:0]            bank_read_enable;
  logic [NBANK-1:0][6:0]       bank_read_addr;
  logic [NBANK-1:0][127:0]     bank_read_data;
  logic [NPORT-1:0]            credit_ok_next;
  logic [NPORT-1:0]            credit_take;
  logic [NPORT-1:0]            credit_return;

  // WRITE PATH
  logic [NPORT-1:0]            data_request;
  logic [NPORT-1:0][2:0]       data_bank;
  logic [NPORT-1:0][5:0]       data_addr;
  logic [NPORT-1:0]            plain_request;
  logic [NPORT-1:0]            grant;
  logic [NPORT-1:0]            pop;
  logic [NPORT-1:0]            token;
  logic [NLINK-1:0]            link_token;
  logic                        link_token_held;
  logic [NPORT-1:0]            arrival_valid;
  logic [NPORT-1:0]            arrival_last;
  logic [NPORT-1:0][127:0]     arrival_data;
  logic [NPORT-1:0]            write_valid;
  logic [NPORT-1:0][NBANK-1:0] write_bank;
  logic [NPORT-1:0][6:0]       write_addr;
  logic [NPORT-1:0][127:0]     write_data;
  logic [NPORT-1:0][31:0]      write_mask;
  logic [NBANK-1:0]            bank_write_enable;
  logic [NBANK-1:0][6:0]       bank_write_addr;
  logic [NBANK-1:0][127:0]     bank_write_data;
  logic [NBANK-1:0][31:0]      bank_write_mask;
  logic [NPORT-1:0]            entry_fetch_request;
  logic [NPORT-1:0][7:0]       entry_fetch_addr;
  logic [NPORT-1:0]            entry_fetch_grant;
  logic [NPORT-1:0]            entry_fetch_return;
  logic [63:0]                 entry_fetch_data;
  logic [NPORT-1:0]            mask_fetch_request;
  logic [NPORT-1:0][7:0]       mask_fetch_addr;
  logic [NPORT-1:0]            mask_fetch_grant;
  logic [NPORT-1:0]            mask_fetch_return;
  logic [127:0]                mask_fetch_data;
  logic [NPORT-1:0][7:0]       stream_phase;
  logic [NPORT-1:0]            stream_busy;
  logic [NPORT-1:0]            stream_pending;
  logic [NPORT-1:0]            error_crc;
  logic [NPORT-1:0]            error_count;
  logic [NPORT-1:0]            error_sequence;
  logic [NPORT-1:0]            error_broken;
  logic                        local_overflow;
  logic                        local_token;
  logic                        local_tx_credit;
  logic                        arb_busy;

  // SEQUENCER AND REGISTERS
  logic                              access;
  logic                              access_write;
  logic [11:0]                       access_addr;
  logic [31:0]                       access_wdata;
  logic                              access_done;
  logic [31:0]                       access_rdata;
  logic                              access_error;
  logic                              run;
  logic [7:0]                        phase_cur;
  logic [NLINK-1:0]                  rate;
  logic [31:0]                       ctrl_value;
  logic [31:0]                       status_value;
  logic [31:0]                       phase_value;
  logic [31:0]                       err_value;
  logic [31:0]                       failed_value;
  logic [31:0]                       perf_value;
  logic                              ctrl_write;
  logic                              phase_write;
  logic                              err_write;
  logic [31:0]                       reg_write_data;
  logic [31:0]                       irq_enable;
  logic [19:0]                       timeout;
  logic                              irq;
  logic [NDESC-1:0][7:0]             desc_rd_base;
  logic [NDESC-1:0][8:0]             desc_rd_count;
  logic [NDESC-1:0][NPORT-1:0]       desc_tx_mask;
  logic [NDESC-1:0][NPORT-1:0]       desc_rx_mask;
  logic [NDESC-1:0][NPORT-1:0][7:0]  desc_wr_base;
  logic [NDESC-1:0][NPORT-1:0][8:0]  desc_wr_count;
  logic [NDESC-1:0][NPORT-1:0][7:0]  desc_mask_base;
  logic                              read_active;
  logic                              read_drain;
  logic [7:0]                        read_base;
  logic [8:0]                        read_count;
  logic                              read_half;
  logic                              read_done;
  logic                              read_idle;
  logic                              read_first;
  logic                              stream_run;
  logic                              stream_discard;
  logic [7:0]                        ready_phase;
  logic                              ready_valid;

  logic                              macro_pending;
  logic                              macro_read_sched;
  logic                              macro_write_sched;
  logic                              macro_mask;
  logic                              macro_bank_read;
  logic                              macro_bank_write;
  logic                              macro_write;
  logic [7:0]                        macro_word;
  logic [2:0]                        macro_bank;
  logic [127:0]                      macro_wdata;
  logic                              sched_ack;
  logic [63:0]                       sched_rdata;
  logic                              mask_ack;
  logic [127:0]                      mask_rdata;
  logic                              bank_write_ack;
  logic                              macro_slot;
  logic [NBANK-1:0]                  macro_slot_bank;

  // PARTITION XP
  xch_link u_link_xp (
    .tx_clk_r1       (xp_tx_clk_r1),
    .tx_clk_r2       (xp_tx_clk_r2),
    .tx_rst_n        (xp_tx_rst_n),
    .tx_lane_data    (xp_tx_lane_data),
    .tx_lane_ctl     (xp_tx_lane_ctl),
    .rx_clk_r1       (xp_rx_clk_r1),
    .rx_clk_r2       (xp_rx_clk_r2),
    .rx_rst_n        (xp_rx_rst_n),
    .rx_lane_data    (xp_rx_lane_data),
    .rx_lane_ctl     (xp_rx_lane_ctl),
    .core_clk        (root_clk),
    .core_rst_n      (core_rst_n),
    .core_tx_valid   (out_valid[0]),
    .core_tx_data    (out_data[0]),
    .core_tx_last    (out_last[0]),
    .core_tx_credit  (link_tx_credit[0]),
    .core_rx_avail   (link_rx_avail[0]),
    .core_rx_credit  (pop[0]),
    .core_rx_valid   (link_rx_valid[0]),
    .core_rx_data    (link_rx_data[0]),
    .core_rx_last    (link_rx_last[0]),
    .cfg_rate        (rate[0]),
    .cfg_ready_phase (ready_phase),
    .cfg_ready_valid (ready_valid),
    .sts_port_ready  (link_port_ready[0]),
    .sts_aligned     (link_aligned[0]),
    .sts_tx_rate     (link_tx_rate[0]),
    .sts_rx_rate     (link_rx_rate[0]),
    .sts_peer_phase  (link_peer_phase[0]),
    .sts_peer_valid  (link_peer_valid[0]),
    .sts_drop_count  (link_drop_count[0]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[51:24]),
    .scan_out        (scan_out[51:24])
  );

  // PARTITION XN
  xch_link u_link_xn (
    .tx_clk_r1       (xn_tx_clk_r1),
    .tx_clk_r2       (xn_tx_clk_r2),
    .tx_rst_n        (xn_tx_rst_n),
    .tx_lane_data    (xn_tx_lane_data),
    .tx_lane_ctl     (xn_tx_lane_ctl),
    .rx_clk_r1       (xn_rx_clk_r1),
    .rx_clk_r2       (xn_rx_clk_r2),
    .rx_rst_n        (xn_rx_rst_n),
    .rx_lane_data    (xn_rx_lane_data),
    .rx_lane_ctl     (xn_rx_lane_ctl),
    .core_clk        (root_clk),
    .core_rst_n      (core_rst_n),
    .core_tx_valid   (out_valid[1]),
    .core_tx_data    (out_data[1]),
    .core_tx_last    (out_last[1]),
    .core_tx_credit  (link_tx_credit[1]),
    .core_rx_avail   (link_rx_avail[1]),
    .core_rx_credit  (pop[1]),
    .core_rx_valid   (link_rx_valid[1]),
    .core_rx_data    (link_rx_data[1]),
    .core_rx_last    (link_rx_last[1]),
    .cfg_rate        (rate[1]),
    .cfg_ready_phase (ready_phase),
    .cfg_ready_valid (ready_valid),
    .sts_port_ready  (link_port_ready[1]),
    .sts_aligned     (link_aligned[1]),
    .sts_tx_rate     (link_tx_rate[1]),
    .sts_rx_rate     (link_rx_rate[1]),
    .sts_peer_phase  (link_peer_phase[1]),
    .sts_peer_valid  (link_peer_valid[1]),
    .sts_drop_count  (link_drop_count[1]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[79:52]),
    .scan_out        (scan_out[79:52])
  );

  // PARTITION YP
  xch_link u_link_yp (
    .tx_clk_r1       (yp_tx_clk_r1),
    .tx_clk_r2       (yp_tx_clk_r2),
    .tx_rst_n        (yp_tx_rst_n),
    .tx_lane_data    (yp_tx_lane_data),
    .tx_lane_ctl     (yp_tx_lane_ctl),
    .rx_clk_r1       (yp_rx_clk_r1),
    .rx_clk_r2       (yp_rx_clk_r2),
    .rx_rst_n        (yp_rx_rst_n),
    .rx_lane_data    (yp_rx_lane_data),
    .rx_lane_ctl     (yp_rx_lane_ctl),
    .core_clk        (root_clk),
    .core_rst_n      (core_rst_n),
    .core_tx_valid   (out_valid[2]),
    .core_tx_data    (out_data[2]),
    .core_tx_last    (out_last[2]),
    .core_tx_credit  (link_tx_credit[2]),
    .core_rx_avail   (link_rx_avail[2]),
    .core_rx_credit  (pop[2]),
    .core_rx_valid   (link_rx_valid[2]),
    .core_rx_data    (link_rx_data[2]),
    .core_rx_last    (link_rx_last[2]),
    .cfg_rate        (rate[2]),
    .cfg_ready_phase (ready_phase),
    .cfg_ready_valid (ready_valid),
    .sts_port_ready  (link_port_ready[2]),
    .sts_aligned     (link_aligned[2]),
    .sts_tx_rate     (link_tx_rate[2]),
    .sts_rx_rate     (link_rx_rate[2]),
    .sts_peer_phase  (link_peer_phase[2]),
    .sts_peer_valid  (link_peer_valid[2]),
    .sts_drop_count  (link_drop_count[2]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[107:80]),
    .scan_out        (scan_out[107:80])
  );

  // PARTITION YN
  xch_link u_link_yn (
    .tx_clk_r1       (yn_tx_clk_r1),
    .tx_clk_r2       (yn_tx_clk_r2),
    .tx_rst_n        (yn_tx_rst_n),
    .tx_lane_data    (yn_tx_lane_data),
    .tx_lane_ctl     (yn_tx_lane_ctl),
    .rx_clk_r1       (yn_rx_clk_r1),
    .rx_clk_r2       (yn_rx_clk_r2),
    .rx_rst_n        (yn_rx_rst_n),
    .rx_lane_data    (yn_rx_lane_data),
    .rx_lane_ctl     (yn_rx_lane_ctl),
    .core_clk        (root_clk),
    .core_rst_n      (core_rst_n),
    .core_tx_valid   (out_valid[3]),
    .core_tx_data    (out_data[3]),
    .core_tx_last    (out_last[3]),
    .core_tx_credit  (link_tx_credit[3]),
    .core_rx_avail   (link_rx_avail[3]),
    .core_rx_credit  (pop[3]),
    .core_rx_valid   (link_rx_valid[3]),
    .core_rx_data    (link_rx_data[3]),
    .core_rx_last    (link_rx_last[3]),
    .cfg_rate        (rate[3]),
    .cfg_ready_phase (ready_phase),
    .cfg_ready_valid (ready_valid),
    .sts_port_ready  (link_port_ready[3]),
    .sts_aligned     (link_aligned[3]),
    .sts_tx_rate     (link_tx_rate[3]),
    .sts_rx_rate     (link_rx_rate[3]),
    .sts_peer_phase  (link_peer_phase[3]),
    .sts_peer_valid  (link_peer_valid[3]),
    .sts_drop_count  (link_drop_count[3]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[135:108]),
    .scan_out        (scan_out[135:108])
  );

  // LINK STATUS REGISTERS
  always_ff @(posedge clk_on) begin
    if (core_rst) begin
      port_ready_q <= '0;
      aligned_q    <= '0;
      tx_rate_q    <= '0;
      rx_rate_q    <= '0;
      peer_phase_q <= '0;
      peer_valid_q <= '0;
      drop_count_q <= '0;
    end else begin
      port_ready_q <= link_port_ready;
      aligned_q    <= link_aligned;
      tx_rate_q    <= link_tx_rate;
      rx_rate_q    <= link_rx_rate;
      peer_phase_q <= link_peer_phase;
      peer_valid_q <= link_peer_valid;
      drop_count_q <= link_drop_count;
    end
  end

  // LOCAL PORT
  xch_loc u_loc (
    .clk           (clk_on),
    .rst           (core_rst),
    .loc_rx_valid  (loc_rx_valid),
    .loc_rx_data   (loc_rx_data),
    .loc_rx_credit (loc_rx_credit),
    .loc_tx_credit (loc_tx_credit),
    .tx_credit     (local_tx_credit),
    .token         (local_token),
    .grant         (grant[NPORT-1]),
    .pop           (pop[NPORT-1]),
    .arrival_valid (arrival_valid[NPORT-1]),
    .arrival_data  (arrival_data[NPORT-1]),
    .overflow      (local_overflow)
  );

  assign arrival_last[NPORT-1] = 1'b0;
  assign loc_tx_valid          = out_valid[NPORT-1];
  assign loc_tx_data           = out_data[NPORT-1];

  assign arrival_valid[NLINK-1:0] = link_rx_valid;
  assign arrival_last[NLINK-1:0]  = link_rx_last;
  assign arrival_data[NLINK-1:0]  = link_rx_data;

  // CREDITS AND TOKENS
  assign credit_return = {local_tx_credit, link_tx_credit};
  assign token         = {local_token, link_token};

  xch_credit u_credit (
    .clk            (clk_on),
    .rst            (core_rst),
    .port_ready     (port_ready_q),
    .credit_return  (credit_return),
    .credit_take    (credit_take),
    .credit_ok_next (credit_ok_next),
    .token_add      (link_rx_avail),
    .token_take     (grant[NLINK-1:0]),
    .token          (link_token),
    .token_held     (link_token_held)
  );

  // APB AND REGISTERS
  xch_apb u_apb (
    .apb_clk      (apb_root_clk),
    .apb_rst      (apb_rst),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .core_clk     (clk_on),
    .core_rst     (core_rst),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error),
    .irq          (irq)
  );

  xch_regs u_regs (
    .clk               (clk_on),
    .rst               (core_rst),
    .access            (access),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .run               (run),
    .phase_cur         (phase_cur),
    .ctrl_value        (ctrl_value),
    .status_value      (status_value),
    .phase_value       (phase_value),
    .err_value         (err_value),
    .failed_value      (failed_value),
    .perf_value        (perf_value),
    .ctrl_write        (ctrl_write),
    .phase_write       (phase_write),
    .err_write         (err_write),
    .write_data        (reg_write_data),
    .irq_enable        (irq_enable),
    .timeout           (timeout),
    .peer_phase        (peer_phase_q),
    .peer_valid        (peer_valid_q),
    .drop_count        (drop_count_q),
    .desc_rd_base      (desc_rd_base),
    .desc_rd_count     (desc_rd_count),
    .desc_tx_mask      (desc_tx_mask),
    .desc_rx_mask      (desc_rx_mask),
    .desc_wr_base      (desc_wr_base),
    .desc_wr_count     (desc_wr_count),
    .desc_mask_base    (desc_mask_base),
    .macro_pending     (macro_pending),
    .macro_read_sched  (macro_read_sched),
    .macro_write_sched (macro_write_sched),
    .macro_mask        (macro_mask),
    .macro_bank_read   (macro_bank_read),
    .macro_bank_write  (macro_bank_write),
    .macro_write       (macro_write),
    .macro_word        (macro_word),
    .macro_bank        (macro_bank),
    .macro_wdata       (macro_wdata),
    .sched_ack         (sched_ack),
    .sched_rdata       (sched_rdata),
    .mask_ack          (mask_ack),
    .mask_rdata        (mask_rdata),
    .bank_write_ack    (bank_write_ack),
    .bank_rdata        (bank_read_data)
  );

  // SEQUENCER
  xch_seq u_seq (
    .clk            (clk_on),
    .rst            (core_rst),
    .ctrl_write     (ctrl_write),
    .phase_write    (phase_write),
    .err_write      (err_write),
    .write_data     (reg_write_data),
    .irq_enable     (irq_enable),
    .timeout        (timeout),
    .run            (run),
    .phase_cur      (phase_cur),
    .rate           (rate),
    .ctrl_value     (ctrl_value),
    .status_value   (status_value),
    .phase_value    (phase_value),
    .err_value      (err_value),
    .failed_value   (failed_value),
    .perf_value     (perf_value),
    .irq            (irq),
    .desc_rd_base   (desc_rd_base),
    .desc_rd_count  (desc_rd_count),
    .desc_tx_mask   (desc_tx_mask),
    .port_ready     (port_ready_q),
    .aligned        (aligned_q),
    .tx_rate        (tx_rate_q),
    .rx_rate        (rx_rate_q),
    .peer_phase     (peer_phase_q),
    .peer_valid     (peer_valid_q),
    .read_active    (read_active),
    .read_drain     (read_drain),
    .read_base      (read_base),
    .read_count     (read_count),
    .read_half      (read_half),
    .read_done      (read_done),
    .read_idle      (read_idle),
    .read_first     (read_first),
    .flit_out       (|out_valid),
    .stream_run     (stream_run),
    .stream_discard (stream_discard),
    .ready_phase    (ready_phase),
    .ready_valid    (ready_valid),
    .stream_phase   (stream_phase),
    .stream_busy    (stream_busy),
    .stream_pending (stream_pending),
    .error_crc      (error_crc[NLINK-1:0]),
    .error_count    (error_count[NLINK-1:0]),
    .error_sequence (error_sequence[NLINK-1:0]),
    .error_broken   (error_broken[NLINK-1:0]),
    .error_local    ((local_overflow & ~stream_discard) | error_count[NPORT-1] | error_crc[NPORT-1]
                     | error_sequence[NPORT-1] | error_broken[NPORT-1]),
    .token_held     (link_token_held | local_token),
    .datapath_busy  (arb_busy | xbar_busy | (|out_valid) | (|bank_write_enable)),
    .macro_pending  (macro_pending),
    .gate_enable    (gate_enable)
  );

  // SCHEDULES
  xch_sched u_sched (
    .clk               (clk_gated),
    .rst               (core_rst),
    .read_active       (read_active),
    .read_drain        (read_drain),
    .read_base         (read_base),
    .read_count        (read_count),
    .read_half         (read_half),
    .read_done         (read_done),
    .read_idle         (read_idle),
    .read_first        (read_first),
    .credit_ok_next    (credit_ok_next),
    .credit_take       (credit_take),
    .bank_read_enable  (bank_read_enable),
    .bank_read_addr    (bank_read_addr),
    .issue_valid       (issue_valid),
    .issue_last        (issue_last),
    .issue_bank        (issue_bank),
    .xbar_busy         (xbar_busy),
    .fetch_request     (entry_fetch_request),
    .fetch_addr        (entry_fetch_addr),
    .fetch_grant       (entry_fetch_grant),
    .fetch_return      (entry_fetch_return),
    .fetch_data        (entry_fetch_data),
    .macro_read_sched  (macro_read_sched),
    .macro_write_sched (macro_write_sched),
    .macro_bank_read   (macro_bank_read),
    .macro_write       (macro_write),
    .macro_word        (macro_word),
    .macro_bank        (macro_bank),
    .macro_wdata       (macro_wdata[63:0]),
    .macro_ack         (sched_ack),
    .macro_rdata       (sched_rdata)
  );

  xch_mask u_mask (
    .clk           (clk_gated),
    .rst           (core_rst),
    .fetch_request (mask_fetch_request),
    .fetch_addr    (mask_fetch_addr),
    .fetch_grant   (mask_fetch_grant),
    .fetch_return  (mask_fetch_return),
    .fetch_data    (mask_fetch_data),
    .macro_request (macro_mask),
    .macro_write   (macro_write),
    .macro_word    (macro_word),
    .macro_wdata   (macro_wdata),
    .macro_ack     (mask_ack),
    .macro_rdata   (mask_rdata)
  );

  // BANKS
  for (genvar k = 0; k < NBANK; k++) begin : g_bank
    xch_bank u_bank (
      .clk          (clk_gated),
      .rst          (core_rst),
      .read_enable  (bank_read_enable[k]),
      .read_addr    (bank_read_addr[k]),
      .read_data    (bank_read_data[k]),
      .write_enable (bank_write_enable[k]),
      .write_addr   (bank_write_addr[k]),
      .write_data   (bank_write_data[k]),
      .write_mask   (bank_write_mask[k])
    );
  end

  // CROSSBARS
  xch_rd_xbar u_rd_xbar (
    .clk         (clk_gated),
    .rst         (core_rst),
    .issue_valid (issue_valid),
    .issue_last  (issue_last),
    .issue_bank  (issue_bank),
    .bank_data   (bank_read_data),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_data    (out_data),
    .busy        (xbar_busy)
  );

  xch_wr_xbar u_wr_xbar (
    .port_valid  (write_valid),
    .port_bank   (write_bank),
    .port_addr   (write_addr),
    .port_data   (write_data),
    .port_mask   (write_mask),
    .macro_valid (macro_slot),
    .macro_bank  (macro_slot_bank),
    .macro_addr  (macro_word[6:0]),
    .macro_data  (macro_wdata),
    .bank_enable (bank_write_enable),
    .bank_addr   (bank_write_addr),
    .bank_data   (bank_write_data),
    .bank_mask   (bank_write_mask)
  );

  // WRITE ARBITER AND STREAMS
  xch_wr_arb u_wr_arb (
    .clk             (clk_gated),
    .rst             (core_rst),
    .data_request    (data_request),
    .data_bank       (data_bank),
    .data_addr       (data_addr),
    .plain_request   (plain_request),
    .grant           (grant),
    .pop             (pop),
    .macro_request   (macro_bank_write),
    .macro_bank      (macro_bank),
    .macro_slot      (macro_slot),
    .macro_slot_bank (macro_slot_bank),
    .macro_ack       (bank_write_ack),
    .busy            (arb_busy)
  );

  for (genvar p = 0; p < NPORT; p++) begin : g_stream
    localparam bit LOCAL = (p == NPORT - 1);

    logic [NDESC-1:0]      named;
    logic [NDESC-1:0][7:0] wr_base;
    logic [NDESC-1:0][8:0] wr_count;
    logic [NDESC-1:0][7:0] mask_base;
    logic                  ready;

    for (genvar k = 0; k < NDESC; k++) begin : g_desc
      assign named[k]     = desc_rx_mask[k][p];
      assign wr_base[k]   = desc_wr_base[k][p];
      assign wr_count[k]  = desc_wr_count[k][p];
      assign mask_base[k] = desc_mask_base[k][p];
    end

    if (LOCAL) begin : g_local
      assign ready = 1'b1;
    end else begin : g_link
      assign ready = port_ready_q[p];
    end

    xch_wr_stream #(
      .LOCAL (LOCAL)
    ) u_stream (
      .clk                 (clk_gated),
      .rst                 (core_rst),
      .run                 (stream_run),
      .discard             (stream_discard),
      .phase_cur           (phase_cur),
      .ready_phase         (ready_phase),
      .phase               (stream_phase[p]),
      .busy                (stream_busy[p]),
      .pending             (stream_pending[p]),
      .desc_named          (named),
      .desc_wr_base        (wr_base),
      .desc_wr_count       (wr_count),
      .desc_mask_base      (mask_base),
      .port_ready          (ready),
      .token               (token[p]),
      .data_request        (data_request[p]),
      .data_bank           (data_bank[p]),
      .data_addr           (data_addr[p]),
      .plain_request       (plain_request[p]),
      .grant               (grant[p]),
      .entry_fetch_request (entry_fetch_request[p]),
      .entry_fetch_addr    (entry_fetch_addr[p]),
      .entry_fetch_grant   (entry_fetch_grant[p]),
      .entry_fetch_return  (entry_fetch_return[p]),
      .entry_fetch_data    (entry_fetch_data),
      .mask_fetch_request  (mask_fetch_request[p]),
      .mask_fetch_addr     (mask_fetch_addr[p]),
      .mask_fetch_grant    (mask_fetch_grant[p]),
      .mask_fetch_return   (mask_fetch_return[p]),
      .mask_fetch_data     (mask_fetch_data),
      .arrival_valid       (arrival_valid[p]),
      .arrival_last        (arrival_last[p]),
      .arrival_data        (arrival_data[p]),
      .write_valid         (write_valid[p]),
      .write_bank          (write_bank[p]),
      .write_addr          (write_addr[p]),
      .write_data          (write_data[p]),
      .write_mask          (write_mask[p]),
      .error_crc           (error_crc[p]),
      .error_count         (error_count[p]),
      .error_sequence      (error_sequence[p]),
      .error_broken        (error_broken[p])
    );
  end

  // ASSERTIONS
  // Every pop brings its entry exactly 3 cycles later, on each link while it stays ready and on the local queue.
  // A port reset clears the partition's output register at the edge that clears sts_port_ready, one edge before
  // port_ready_q falls, so the partition's own ready bit is checked too.
  logic [2:0] pop_history   [NPORT];
  logic [3:0] ready_history [NLINK];

  always_ff @(posedge clk_on) begin
    if (core_rst) begin
      for (int p = 0; p < NPORT; p++) begin
        pop_history[p] <= '0;
      end
      for (int p = 0; p < NLINK; p++) begin
        ready_history[p] <= '0;
      end
    end else begin
      for (int p = 0; p < NPORT; p++) begin
        pop_history[p] <= {pop_history[p][1:0], pop[p]};
      end
      for (int p = 0; p < NLINK; p++) begin
        ready_history[p] <= {ready_history[p][2:0], port_ready_q[p]};
      end
    end
  end

  // The crossbar output register follows the issue register by exactly two edges.
  logic [NPORT-1:0] issue_history;
  logic [NPORT-1:0] select_history;

  always_ff @(posedge clk_gated) begin
    if (core_rst) begin
      issue_history  <= '0;
      select_history <= '0;
    end else begin
      issue_history  <= issue_valid;
      select_history <= issue_history;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!core_rst) begin
      crossbar_depth: assert (out_valid == select_history);
    end
  end

  always_ff @(posedge clk_on) begin
    if (!core_rst) begin
      for (int p = 0; p < NLINK; p++) begin
        if (&{ready_history[p], port_ready_q[p], link_port_ready[p]}) begin
          assert (link_rx_valid[p] == pop_history[p][2]);
        end
      end
      local_arrival_latency: assert (arrival_valid[NPORT-1] == pop_history[NPORT-1][2]);
    end
  end

endmodule
