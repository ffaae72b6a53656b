// Transmit credits of the five ports and receive tokens of the four links.
module xch_credit
  import xch_pkg::*;
(
  input  logic                 clk,            // always-on branch
  input  logic                 rst,

  input  logic [NLINK-1:0]     port_ready,     // registered sts_port_ready

  // Transmit credits
  input  logic [NPORT-1:0]     credit_return,  // core_tx_credit pulses and the local port's
  input  logic [NPORT-1:0]     credit_take,    // a slot issued to the port
  output logic [NPORT-1:0]     credit_ok_next, // a credit is held after this cycle's take

  // Receive tokens
  input  logic [NLINK-1:0]     token_add,      // core_rx_avail pulses
  input  logic [NLINK-1:0]     token_take,     // pop decided in this cycle
  output logic [NLINK-1:0]     token,
  output logic                 token_held
);

  logic [NPORT-1:0][5:0] credits;
  logic [NLINK-1:0][5:0] tokens;
  logic [NLINK-1:0]      ready_before;

  // CREDITS
  // A link's credits stay at zero while it is not ready and are reloaded to the TX FIFO depth when it becomes ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_before          <= '0;
      credits               <= '0;
      credits[NPORT-1]      <= 6'(LOCAL_CREDITS);
    end else begin
      ready_before <= port_ready;
      for (int p = 0; p < NLINK; p++) begin
        if (!port_ready[p]) begin
          credits[p] <= '0;
        end else if (!ready_before[p]) begin
          credits[p] <= 6'(LINK_CREDITS);
        end else begin
          credits[p] <= credits[p] + 6'(credit_return[p]) - 6'(credit_take[p]);
        end
      end
      credits[NPORT-1] <= credits[NPORT-1] + 6'(credit_return[NPORT-1]) - 6'(credit_take[NPORT-1]);
    end
  end

  // The issue check of the coming cycle leaves out this cycle's returns, which come late from the partitions. A
  // port down to its last credit therefore waits one cycle more for a returned one.
  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      credit_ok_next[p] = (credits[p] > 6'd1) | ((credits[p] == 6'd1) & ~credit_take[p]);
    end
    for (int p = 0; p < NLINK; p++) begin
      credit_ok_next[p] = port_ready[p] & (~ready_before[p] | credit_ok_next[p]);
    end
  end

  // TOKENS
  // A token and a pop in one cycle leave the count unchanged.
  always_ff @(posedge clk) begin
    if (rst) begin
      tokens <= '0;
    end else begin
      for (int p = 0; p < NLINK; p++) begin
        if (!port_ready[p]) begin
          tokens[p] <= '0;
        end else begin
          tokens[p] <= tokens[p] + 6'(token_add[p]) - 6'(token_take[p]);
        end
      end
    end
  end

  always_comb begin
    token_held = 1'b0;
    for (int p = 0; p < NLINK; p++) begin
      token[p]   = (tokens[p] != 6'd0);
      token_held = token_held | token[p];
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < NPORT; p++) begin
        assert (!credit_take[p] || credits[p] != 6'd0);
      end
      for (int p = 0; p < NLINK; p++) begin
        assert (!token_take[p] || tokens[p] != 6'd0);
      end
    end
  end

endmodule
