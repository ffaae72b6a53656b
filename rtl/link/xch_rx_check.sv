// RX frame check: start, data and end entries, CRC-32 and count check, broken frames.
module xch_rx_check
  import xch_link_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         rx_test_enable,

  input  logic [2:0]   word_kind,
  input  logic [127:0] word_data,
  input  logic         lost,
  input  logic         wake,

  input  logic         fifo_full,
  output logic         fifo_write,
  output logic [128:0] fifo_write_data   // last flag, entry
);

  logic         rx_gclk;
  logic         gate_enable;

  logic [2:0]   check_kind;
  logic [127:0] check_data;

  logic         in_frame;
  logic         close_pending;
  logic [7:0]   frame_phase;
  logic [8:0]   flit_count;
  logic [31:0]  crc;
  logic [31:0]  crc_next;

  logic [7:0]   end_phase;
  logic [8:0]   end_count;
  logic [31:0]  end_crc;
  logic         breaks_frame;
  logic         write_start;
  logic         write_data;
  logic         write_end;
  logic         write_broken;
  logic         open_frame;
  logic         close_frame;
  logic         defer_close;

  // CLOCK GATE
  // The lane register and the aligned word register run ungated, so a wake from the lane
  // registers opens this gate before the word reaches the check register.
  assign gate_enable = wake || lost || check_kind != KIND_NONE || close_pending;

  xch_icg u_gate (
    .clk         (rx_clk),
    .enable      (gate_enable),
    .test_enable (rx_test_enable),
    .gclk        (rx_gclk)
  );

  // CHECK REGISTER
  always_ff @(posedge rx_gclk) begin
    if (rx_rst) begin
      check_kind <= KIND_NONE;
    end else begin
      check_kind <= word_kind;
    end
    check_data <= word_data;
  end

  // END WORD FIELDS
  assign end_phase = check_data[7:0];
  assign end_count = check_data[16:8];
  assign end_crc   = {check_data[71:64], check_data[55:32]};

  // FRAME DECISIONS
  // A full FIFO turns the entry that cannot be written into a broken frame, and the end entry
  // follows as soon as there is room.
  assign breaks_frame = in_frame && (lost || check_kind == KIND_START || check_kind == KIND_RATE
                                     || check_kind == KIND_ABORT);

  always_comb begin
    write_start  = 1'b0;
    write_data   = 1'b0;
    write_end    = 1'b0;
    write_broken = 1'b0;
    open_frame   = 1'b0;
    close_frame  = 1'b0;
    defer_close  = 1'b0;
    if (close_pending) begin
      write_broken = !fifo_full;
    end else if (breaks_frame) begin
      close_frame  = 1'b1;
      write_broken = !fifo_full;
      defer_close  = fifo_full;
    end else if (in_frame && check_kind == KIND_DATA) begin
      write_data  = !fifo_full;
      close_frame = fifo_full;
      defer_close = fifo_full;
    end else if (in_frame && check_kind == KIND_END) begin
      close_frame = 1'b1;
      write_end   = !fifo_full;
      defer_close = fifo_full;
    end else if (!in_frame && check_kind == KIND_START) begin
      open_frame  = !fifo_full;
      write_start = !fifo_full;
      defer_close = fifo_full;
    end
  end

  assign fifo_write = write_start || write_data || write_end || write_broken;

  always_comb begin
    fifo_write_data = '0;
    if (write_data) begin
      fifo_write_data = {1'b0, check_data};
    end else if (write_start) begin
      fifo_write_data[128]  = 1'b1;
      fifo_write_data[15:8] = check_data[7:0];
    end else if (write_end) begin
      fifo_write_data[128]   = 1'b1;
      fifo_write_data[0]     = end_crc != ~crc;
      fifo_write_data[1]     = end_count != flit_count;
      fifo_write_data[2]     = end_phase != frame_phase;
      fifo_write_data[4]     = 1'b1;
      fifo_write_data[15:8]  = end_phase;
      fifo_write_data[24:16] = end_count;
    end else begin
      fifo_write_data[128]   = 1'b1;
      fifo_write_data[3]     = 1'b1;
      fifo_write_data[4]     = 1'b1;
      fifo_write_data[15:8]  = frame_phase;
      fifo_write_data[24:16] = flit_count;
    end
  end

  // FRAME STATE
  xch_crc32_next u_crc (
    .crc      (crc),
    .data     (check_data),
    .crc_next (crc_next)
  );

  always_ff @(posedge rx_gclk) begin
    if (rx_rst) begin
      in_frame      <= 1'b0;
      close_pending <= 1'b0;
      frame_phase   <= '0;
      flit_count    <= '0;
      crc           <= '1;
    end else begin
      if (open_frame) begin
        in_frame <= 1'b1;
      end else if (close_frame) begin
        in_frame <= 1'b0;
      end

      if (write_broken) begin
        close_pending <= 1'b0;
      end else if (defer_close) begin
        close_pending <= 1'b1;
      end

      if (!in_frame && !close_pending && check_kind == KIND_START) begin
        frame_phase <= check_data[7:0];
        flit_count  <= '0;
        crc         <= '1;
      end else if (write_data) begin
        flit_count <= flit_count + 1'b1;
        crc        <= crc_next;
      end
    end
  end

endmodule
