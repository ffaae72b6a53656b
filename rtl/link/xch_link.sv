// Link partition: TX and RX of one PHY port with the core-side FIFOs.
module xch_link (
  // PHY TX
  input  logic         tx_clk_r1,
  input  logic         tx_clk_r2,
  input  logic         tx_rst_n,
  output logic [127:0] tx_lane_data,
  output logic [3:0]   tx_lane_ctl,

  // PHY RX
  input  logic         rx_clk_r1,
  input  logic         rx_clk_r2,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_lane_data,
  input  logic [3:0]   rx_lane_ctl,

  // Core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_tx_valid,
  input  logic [127:0] core_tx_data,
  input  logic         core_tx_last,
  output logic         core_tx_credit,
  output logic         core_rx_avail,
  input  logic         core_rx_credit,
  output logic         core_rx_valid,
  output logic [127:0] core_rx_data,
  output logic         core_rx_last,

  // Configuration and status, core_clk
  input  logic         cfg_rate,
  input  logic [7:0]   cfg_ready_phase,
  input  logic         cfg_ready_valid,
  output logic         sts_port_ready,
  output logic         sts_aligned,
  output logic         sts_tx_rate,
  output logic         sts_rx_rate,
  output logic [7:0]   sts_peer_phase,
  output logic         sts_peer_valid,
  output logic [7:0]   sts_drop_count,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  logic         rst_any_n;
  logic         tx_clk;
  logic         rx_clk;
  logic         core_rst;
  logic         tx_rst;
  logic         rx_rst;
  logic         core_test_enable;
  logic         tx_test_enable;
  logic         rx_test_enable;

  logic         core_alive;
  logic         tx_alive;
  logic         rx_alive;
  logic         core_alive_tx;
  logic         rx_alive_tx;
  logic         core_alive_rx;
  logic         tx_alive_rx;
  logic         tx_open;
  logic         rx_open;
  logic         tx_open_core;
  logic         rx_open_core;
  logic         port_ready_rx;
  logic         rx_accept;

  logic         tx_in_valid;
  logic         tx_in_last;
  logic [127:0] tx_in_data;
  logic         cfg_rate_in;
  logic [7:0]   cfg_phase_in;
  logic [7:0]   cfg_phase_gray;
  logic         cfg_valid_in;
  logic         tx_write;
  logic         tx_full;

  logic         tx_read;
  logic [136:0] tx_head;
  logic         tx_not_empty;
  logic         tx_rate;
  logic         tx_gate_enable;
  logic         tx_gclk;
  logic         rate_request_tx;
  logic [7:0]   ready_gray_tx;
  logic [7:0]   ready_phase_tx;
  logic         ready_valid_tx;
  logic [7:0]   peer_phase_tx;
  logic         peer_valid_tx;
  logic         peer_rx_aligned_tx;
  logic         peer_rx_rate_tx;
  logic         rx_aligned_tx;
  logic         rx_rate_tx;

  logic [2:0]   word_kind;
  logic [127:0] word_data;
  logic         word_lost;
  logic         rx_wake;
  logic         rx_aligned;
  logic         rx_rate;
  logic [7:0]   peer_phase;
  logic         peer_valid;
  logic         peer_rx_aligned;
  logic         peer_rx_rate;
  logic         peer_valid_core;
  logic         peer_rx_aligned_core;
  logic         peer_rx_rate_core;
  logic [7:0]   drop_count;
  logic         rx_write;
  logic [128:0] rx_write_data;
  logic         rx_full;

  // RATE MUXES
  // The three reset pins are combined, so a reset of any side resets the whole port.
  assign rst_any_n = core_rst_n & tx_rst_n & rx_rst_n;

  xch_clk_gfmux u_tx_mux (
    .clk_r1    (tx_clk_r1),
    .clk_r2    (tx_clk_r2),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_n     (rst_any_n),
    .select    (tx_rate),
    .clk_out   (tx_clk)
  );

  xch_clk_gfmux u_rx_mux (
    .clk_r1    (rx_clk_r1),
    .clk_r2    (rx_clk_r2),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_n     (rst_any_n),
    .select    (rx_rate),
    .clk_out   (rx_clk)
  );

  // RESET SYNCHRONIZERS
  xch_rst_sync u_core_rst (
    .clk         (core_clk),
    .rst_n_async (rst_any_n),
    .rst         (core_rst)
  );

  xch_rst_sync u_tx_rst (
    .clk         (tx_clk),
    .rst_n_async (rst_any_n),
    .rst         (tx_rst)
  );

  xch_rst_sync u_rx_rst (
    .clk         (rx_clk),
    .rst_n_async (rst_any_n),
    .rst         (rx_rst)
  );

  // Gates stay open in reset, so the synchronous reset reaches every gated flop.
  assign core_test_enable = test_mode | scan_en | core_rst;
  assign tx_test_enable   = test_mode | scan_en | tx_rst;
  assign rx_test_enable   = test_mode | scan_en | rx_rst;

  // PORT READY HANDSHAKE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_alive     <= 1'b0;
      sts_port_ready <= 1'b0;
    end else begin
      core_alive     <= 1'b1;
      sts_port_ready <= core_alive && tx_open_core && rx_open_core;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      tx_alive <= 1'b0;
      tx_open  <= 1'b0;
    end else begin
      tx_alive <= 1'b1;
      tx_open  <= tx_alive && core_alive_tx && rx_alive_tx;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_alive <= 1'b0;
      rx_open  <= 1'b0;
    end else begin
      rx_alive <= 1'b1;
      rx_open  <= rx_alive && core_alive_rx && tx_alive_rx;
    end
  end

  xch_sync u_sync_core_alive_tx (.clk(tx_clk),   .rst(tx_rst),   .d(core_alive), .q(core_alive_tx));
  xch_sync u_sync_rx_alive_tx   (.clk(tx_clk),   .rst(tx_rst),   .d(rx_alive),   .q(rx_alive_tx));
  xch_sync u_sync_core_alive_rx (.clk(rx_clk),   .rst(rx_rst),   .d(core_alive), .q(core_alive_rx));
  xch_sync u_sync_tx_alive_rx   (.clk(rx_clk),   .rst(rx_rst),   .d(tx_alive),   .q(tx_alive_rx));
  xch_sync u_sync_tx_open_core  (.clk(core_clk), .rst(core_rst), .d(tx_open),    .q(tx_open_core));
  xch_sync u_sync_rx_open_core  (.clk(core_clk), .rst(core_rst), .d(rx_open),    .q(rx_open_core));
  xch_sync u_sync_ready_rx      (.clk(rx_clk),   .rst(rx_rst),   .d(sts_port_ready), .q(port_ready_rx));

  // Words are taken only once the core side reports the port ready, so a frame sent just after a
  // port reset cannot reach the RX FIFO ahead of the top's view of the port.
  assign rx_accept = rx_open && port_ready_rx;

  // CORE INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tx_in_valid    <= 1'b0;
      cfg_rate_in    <= 1'b0;
      cfg_phase_in   <= '0;
      cfg_phase_gray <= '0;
      cfg_valid_in   <= 1'b0;
    end else begin
      tx_in_valid    <= core_tx_valid;
      cfg_rate_in    <= cfg_rate;
      cfg_phase_in   <= cfg_ready_phase;
      cfg_phase_gray <= cfg_phase_in ^ (cfg_phase_in >> 1);
      cfg_valid_in   <= cfg_ready_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tx_in_last <= core_tx_last;
    tx_in_data <= core_tx_data;
  end

  // TX FIFO
  // A frame takes its phase number from the ready phase registered with its first flit.
  assign tx_write = tx_in_valid && sts_port_ready;

  xch_tx_fifo u_tx_fifo (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_test_enable (core_test_enable),
    .write            (tx_write),
    .write_data       ({cfg_phase_in, tx_in_last, tx_in_data}),
    .full             (tx_full),
    .credit           (core_tx_credit),
    .tx_clk           (tx_clk),
    .tx_gclk          (tx_gclk),
    .tx_rst           (tx_rst),
    .read             (tx_read),
    .read_data        (tx_head),
    .not_empty        (tx_not_empty)
  );

  always @(posedge core_clk) begin
    if (!core_rst) begin
      a_tx_write_not_full: assert (!tx_write || !tx_full);
    end
  end

  // TX DOMAIN
  xch_sync u_sync_rate_request (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (cfg_rate_in),
    .q   (rate_request_tx)
  );

  xch_sync #(.WIDTH(8)) u_sync_ready_phase (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (cfg_phase_gray),
    .q   (ready_gray_tx)
  );

  xch_sync u_sync_ready_valid (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (cfg_valid_in),
    .q   (ready_valid_tx)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ready_phase_tx[i] = ^(ready_gray_tx >> i);
    end
  end

  xch_cdc_bundle #(.WIDTH(13)) u_peer_tx (
    .src_clk  (rx_clk),
    .src_rst  (rx_rst),
    .src_data ({rx_aligned, rx_rate, peer_rx_aligned, peer_rx_rate, peer_valid, peer_phase}),
    .dst_clk  (tx_clk),
    .dst_rst  (tx_rst),
    .dst_data ({rx_aligned_tx, rx_rate_tx, peer_rx_aligned_tx, peer_rx_rate_tx, peer_valid_tx, peer_phase_tx})
  );

  // The TX datapath gate closes when no frame is open and the FIFO is empty.
  xch_icg u_tx_gate (
    .clk         (tx_clk),
    .enable      (tx_gate_enable),
    .test_enable (tx_test_enable),
    .gclk        (tx_gclk)
  );

  xch_framer u_framer (
    .tx_clk         (tx_clk),
    .tx_gclk        (tx_gclk),
    .tx_rst         (tx_rst),
    .tx_test_enable (tx_test_enable),
    .tx_open        (tx_open),
    .fifo_not_empty (tx_not_empty),
    .fifo_data      (tx_head),
    .fifo_read      (tx_read),
    .rate_request   (rate_request_tx),
    .ready_phase    (ready_phase_tx),
    .ready_valid    (ready_valid_tx),
    .peer_phase     (peer_phase_tx),
    .peer_valid     (peer_valid_tx),
    .peer_rx_aligned (peer_rx_aligned_tx),
    .peer_rx_rate   (peer_rx_rate_tx),
    .rx_aligned     (rx_aligned_tx),
    .rx_rate        (rx_rate_tx),
    .tx_rate        (tx_rate),
    .gate_enable    (tx_gate_enable),
    .lane_data      (tx_lane_data),
    .lane_ctl       (tx_lane_ctl)
  );

  // RX DOMAIN
  xch_rx_align u_rx_align (
    .rx_clk       (rx_clk),
    .rx_rst       (rx_rst),
    .rx_open      (rx_accept),
    .rx_lane_data (rx_lane_data),
    .rx_lane_ctl  (rx_lane_ctl),
    .word_kind    (word_kind),
    .word_data    (word_data),
    .lost         (word_lost),
    .wake         (rx_wake),
    .aligned      (rx_aligned),
    .rx_rate      (rx_rate),
    .peer_phase   (peer_phase),
    .peer_valid   (peer_valid),
    .peer_rx_aligned (peer_rx_aligned),
    .peer_rx_rate (peer_rx_rate),
    .drop_count   (drop_count)
  );

  xch_rx_check u_rx_check (
    .rx_clk          (rx_clk),
    .rx_rst          (rx_rst),
    .rx_test_enable  (rx_test_enable),
    .word_kind       (word_kind),
    .word_data       (word_data),
    .lost            (word_lost),
    .wake            (rx_wake),
    .fifo_full       (rx_full),
    .fifo_write      (rx_write),
    .fifo_write_data (rx_write_data)
  );

  // RX FIFO
  xch_rx_fifo u_rx_fifo (
    .rx_clk           (rx_clk),
    .rx_rst           (rx_rst),
    .rx_test_enable   (rx_test_enable),
    .write            (rx_write),
    .write_data       (rx_write_data),
    .full             (rx_full),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_test_enable (core_test_enable),
    .pop_in           (core_rx_credit),
    .avail            (core_rx_avail),
    .out_valid        (core_rx_valid),
    .out_data         ({core_rx_last, core_rx_data})
  );

  // STATUS
  xch_sync u_sync_aligned (
    .clk (core_clk),
    .rst (core_rst),
    .d   (rx_aligned),
    .q   (sts_aligned)
  );

  xch_sync u_sync_rx_rate (
    .clk (core_clk),
    .rst (core_rst),
    .d   (rx_rate),
    .q   (sts_rx_rate)
  );

  xch_sync u_sync_tx_rate (
    .clk (core_clk),
    .rst (core_rst),
    .d   (tx_rate),
    .q   (sts_tx_rate)
  );

  xch_cdc_bundle #(.WIDTH(19)) u_status_core (
    .src_clk  (rx_clk),
    .src_rst  (rx_rst),
    .src_data ({drop_count, peer_rx_aligned, peer_rx_rate, peer_valid, peer_phase}),
    .dst_clk  (core_clk),
    .dst_rst  (core_rst),
    .dst_data ({sts_drop_count, peer_rx_aligned_core, peer_rx_rate_core, peer_valid_core, sts_peer_phase})
  );

  // The peer's ready phase counts only while its receiver reports alignment at this port's transmit rate.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sts_peer_valid <= 1'b0;
    end else begin
      sts_peer_valid <= peer_valid_core && peer_rx_aligned_core && peer_rx_rate_core == sts_tx_rate;
    end
  end

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = '0;

endmodule
