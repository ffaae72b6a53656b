// TX framer: frames, CRC-32, idle, alignment, ready and rate words onto four lanes.
module xch_framer
  import xch_link_pkg::*;
(
  input  logic         tx_clk,
  input  logic         tx_gclk,          // gated by gate_enable
  input  logic         tx_rst,
  input  logic         tx_test_enable,
  input  logic         tx_open,          // every domain of the port is out of reset

  // TX FIFO head
  input  logic         fifo_not_empty,
  input  logic [136:0] fifo_data,        // phase, last, flit
  output logic         fifo_read,

  // Control, synchronized into the TX clock
  input  logic         rate_request,
  input  logic [7:0]   ready_phase,
  input  logic         ready_valid,
  input  logic [7:0]   peer_phase,
  input  logic         peer_valid,
  input  logic         peer_rx_aligned,
  input  logic         peer_rx_rate,
  input  logic         rx_aligned,       // this port's receiver state, sent in every marker
  input  logic         rx_rate,

  output logic         tx_rate,
  output logic         gate_enable,
  output logic [127:0] lane_data,
  output logic [3:0]   lane_ctl
);

  logic         flit_clk;

  logic         flit_valid;
  logic [127:0] flit_data;
  logic         flit_last;
  logic [7:0]   flit_phase;

  logic         in_frame;
  logic         end_due;
  logic [7:0]   frame_phase;
  logic [8:0]   flit_count;
  logic [31:0]  crc;
  logic [31:0]  crc_next;

  logic [3:0]   since_align;               // words after the last ALIGN on the lanes, held at 15
  logic         last_align;                // the word on the lanes is ALIGN
  logic         align_spaced;              // the last ALIGN is four or more words back
  logic         abort_due;
  logic [10:0]  marker_state;
  logic [10:0]  marker_sent;

  logic [7:0]   peer_lead;
  logic         peer_allows;
  logic         start_wanted;
  logic         send_end;
  logic         send_data;
  logic         send_abort;
  logic         send_align;
  logic         send_rate;
  logic         send_ready;
  logic         send_start;

  // WORD CHOICE
  // A START goes out only directly after an ALIGN, so a receiver that lost a word just before
  // the frame is aligned again in time for it. A waiting START therefore calls for an ALIGN
  // first, once the last ALIGN is four or more words back. Two ALIGN words are at least four
  // words apart, one more than the largest lane skew, since the receiver matches the latest
  // ALIGN of each lane. The peer must also report its receiver aligned at this transmitter's
  // rate, since a receiver still hunting for the rate would lose the frame.
  assign marker_state = {rx_rate, rx_aligned, ready_valid, ready_phase};
  assign peer_lead    = peer_phase - flit_phase;
  assign peer_allows  = peer_valid && peer_lead < 8'd128 && peer_rx_aligned && peer_rx_rate == tx_rate;
  assign start_wanted = !in_frame && !abort_due && tx_open && flit_valid && peer_allows;

  assign send_end   = in_frame && end_due;
  assign send_data  = in_frame && !end_due && flit_valid;
  assign send_abort = !in_frame && abort_due;
  assign align_spaced = since_align >= 4'd3;
  assign send_align = !in_frame && !abort_due && align_spaced && (since_align == 4'd15 || start_wanted);
  assign send_start = start_wanted && last_align;
  assign send_rate  = !in_frame && !abort_due && !send_align && !last_align && tx_open
                      && rate_request != tx_rate && !flit_valid && !fifo_not_empty;
  assign send_ready = !in_frame && !abort_due && !send_align && !send_start && !send_rate
                      && marker_state != marker_sent;

  assign fifo_read = fifo_not_empty && (!flit_valid || send_data);

  // CLOCK GATES
  // The frame state runs only while a frame is open or a flit waits, and the flit register
  // loads only on a FIFO read.
  assign gate_enable = fifo_not_empty || flit_valid || in_frame;

  xch_icg u_gate_flit (
    .clk         (tx_clk),
    .enable      (fifo_read),
    .test_enable (tx_test_enable),
    .gclk        (flit_clk)
  );

  // FLIT REGISTER
  always_ff @(posedge flit_clk) begin
    {flit_phase, flit_last, flit_data} <= fifo_data;
  end

  // FRAME STATE
  xch_crc32_next u_crc (
    .crc      (crc),
    .data     (flit_data),
    .crc_next (crc_next)
  );

  always_ff @(posedge tx_gclk) begin
    if (tx_rst) begin
      flit_valid  <= 1'b0;
      in_frame    <= 1'b0;
      end_due     <= 1'b0;
      frame_phase <= '0;
      flit_count  <= '0;
      crc         <= '1;
    end else begin
      if (fifo_read) begin
        flit_valid <= 1'b1;
      end else if (send_data) begin
        flit_valid <= 1'b0;
      end

      if (send_start) begin
        in_frame    <= 1'b1;
        frame_phase <= flit_phase;
        flit_count  <= '0;
        crc         <= '1;
      end

      if (send_data) begin
        end_due    <= flit_last;
        flit_count <= flit_count + 1'b1;
        crc        <= crc_next;
      end

      if (send_end) begin
        in_frame <= 1'b0;
        end_due  <= 1'b0;
      end
    end
  end

  // IDLE-SIDE STATE
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      since_align <= '0;
      last_align  <= 1'b0;
      abort_due   <= 1'b1;
      marker_sent <= '0;
      tx_rate     <= 1'b0;
    end else begin
      last_align <= send_align;

      // The word after a RATE word is launched on the old clock and stays in the lane registers
      // while the rate mux switches, so the PHY sends it more than once. The ALIGN is made due
      // one word later, as the first word on the new clock. A RATE word never follows an ALIGN
      // directly, so that ALIGN is at least four words after the one before.
      if (send_align) begin
        since_align <= '0;
      end else if (send_rate) begin
        since_align <= 4'd14;
      end else if (since_align != 4'd15) begin
        since_align <= since_align + 1'b1;
      end

      if (send_abort) begin
        abort_due <= 1'b0;
      end

      if (send_align || send_ready) begin
        marker_sent <= marker_state;
      end

      if (send_rate) begin
        tx_rate <= ~tx_rate;
      end
    end
  end

  // LANE REGISTERS
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      lane_ctl  <= '1;
      lane_data <= {4{TYPE_IDLE, 24'h0}};
    end else if (send_data) begin
      lane_ctl  <= '0;
      lane_data <= flit_data;
    end else begin
      lane_ctl <= '1;
      if (send_end) begin
        lane_data <= {TYPE_END, 7'h0, flit_count, frame_phase,
                      TYPE_END, 16'h0, ~crc[31:24],
                      TYPE_END, ~crc[23:0],
                      TYPE_END, 7'h0, flit_count, frame_phase};
      end else if (send_abort) begin
        lane_data <= {4{TYPE_ABORT, 24'h0}};
      end else if (send_align) begin
        lane_data <= {4{TYPE_ALIGN, 12'h0, rx_rate, rx_aligned, tx_rate, ready_valid, ready_phase}};
      end else if (send_rate) begin
        lane_data <= {4{TYPE_RATE, 23'h0, ~tx_rate}};
      end else if (send_ready) begin
        lane_data <= {4{TYPE_READY, 12'h0, rx_rate, rx_aligned, tx_rate, ready_valid, ready_phase}};
      end else if (send_start) begin
        lane_data <= {4{TYPE_START, 16'h0, flit_phase}};
      end else begin
        lane_data <= {4{TYPE_IDLE, 24'h0}};
      end
    end
  end

endmodule
