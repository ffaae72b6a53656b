// Local port: pin registers, the 8-entry receive queue and its pop pipeline.
module xch_loc (
  input  logic         clk,               // always-on branch
  input  logic         rst,

  // Pins
  input  logic         loc_rx_valid,
  input  logic [127:0] loc_rx_data,
  output logic         loc_rx_credit,
  input  logic         loc_tx_credit,

  // Transmit credit returned by the array, registered
  output logic         tx_credit,

  // Receive queue toward the local write stream
  output logic         token,
  input  logic         grant,             // pop decided in this cycle
  input  logic         pop,               // the registered pop, one cycle later
  output logic         arrival_valid,     // 3 cycles after the pop, as on a link
  output logic [127:0] arrival_data,
  output logic         overflow
);

  localparam int DEPTH = 8;

  logic         rx_valid_q;
  logic [127:0] rx_data_q;
  logic [127:0] queue [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   fill;
  logic [3:0]   token_count;
  logic [1:0]   pop_delay;
  logic         queue_write;
  logic         queue_read;
  logic [3:0]   initial_credits;          // still to be given after reset

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_q <= 1'b0;
      tx_credit  <= 1'b0;
    end else begin
      rx_valid_q <= loc_rx_valid;
      tx_credit  <= loc_tx_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (loc_rx_valid) begin
      rx_data_q <= loc_rx_data;
    end
  end

  // RECEIVE QUEUE
  // A flit sent without a credit finds the queue full and is dropped, and the stream reports a local count error.
  assign queue_write = rx_valid_q & ((fill != 4'(DEPTH)) | queue_read);
  assign queue_read  = pop_delay[1];
  assign overflow    = rx_valid_q & ~queue_write;

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue[write_pointer] <= rx_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      token_count   <= '0;
      pop_delay     <= '0;
    end else begin
      pop_delay <= {pop_delay[0], pop};
      if (queue_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill        <= fill + 4'(queue_write) - 4'(queue_read);
      token_count <= token_count + 4'(queue_write) - 4'(grant);
    end
  end

  assign token = (token_count != 4'd0);

  // ARRIVAL AND CREDITS
  // The array holds no credit after reset. The queue's eight are given by pulses once the core domain is out of
  // reset, so no flit can arrive while the synchronizer still holds the queue. A credit owed for a pop goes first.
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid   <= 1'b0;
      loc_rx_credit   <= 1'b0;
      initial_credits <= 4'(DEPTH);
    end else begin
      arrival_valid <= queue_read;
      loc_rx_credit <= queue_read | (initial_credits != 4'd0);
      if (!queue_read && initial_credits != 4'd0) begin
        initial_credits <= initial_credits - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_read) begin
      arrival_data <= queue[read_pointer];
    end
  end

endmodule
