module xch_loc_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         loc_rx_valid,
  output logic [127:0] loc_rx_data,
  input  logic         loc_rx_credit,
  input  logic         loc_tx_valid,
  input  logic [127:0] loc_tx_data,
  output logic         loc_tx_credit
);

  import xch_ref_pkg::*;
  import xch_tb_pkg::*;

  int tx_outstanding;      // flits taken from loc_tx and not yet credited
  int credit_wait [$];     // cycles left before each credit return
  int reset_cycles;

  initial begin
    loc_rx_valid = 1'b0;
    loc_rx_data = '0;
    loc_tx_credit = 1'b0;
    loc_rx_credits = 0;
    tx_outstanding = 0;
    reset_cycles = 0;
  end

  // Inputs change and outputs are sampled on the falling edge, half a cycle from the DUT's edge
  always @(negedge core_clk) begin
    // The array holds no loc_rx credit after a reset until the top gives it 8
    if (!core_rst_n) begin
      loc_rx_credits = 0;
      tx_outstanding = 0;
      credit_wait.delete();
      loc_rx_valid <= 1'b0;
      loc_tx_credit <= 1'b0;
      reset_cycles++;
      if (checks_on && reset_cycles > 3 && (loc_rx_credit !== 1'b0 || loc_tx_valid !== 1'b0))
        fail("local port active while core_rst_n is asserted");
    end else begin
      reset_cycles = 0;

      // Receive from the DUT
      if (checks_on && loc_tx_valid) begin
        loc_tx_seen++;
        tx_outstanding++;
        if (tx_outstanding > 8)
          fail($sformatf("loc_tx: %0d flits outstanding without a credit", tx_outstanding));
        if (exp_loc_tx.size() == 0) begin
          if (!loc_tolerant)
            fail($sformatf("loc_tx: unexpected flit %h", loc_tx_data));
        end else begin
          if (((loc_tx_data ^ exp_loc_tx[0]) & exp_loc_tx_care[0]) != '0)
            fail($sformatf("loc_tx: got %h expected %h", loc_tx_data, exp_loc_tx[0]));
          void'(exp_loc_tx.pop_front());
          void'(exp_loc_tx_care.pop_front());
        end
        credit_wait.push_back($urandom_range(loc_credit_delay_max, 0));
      end

      if (loc_rx_credit) begin
        loc_rx_credits++;
        if (verbose)
          note($sformatf("loc_rx_credit, the array holds %0d credits", loc_rx_credits));
        if (loc_rx_credits > 8)
          fail("loc_rx_credit: more than 8 credits given to the array");
      end

      // Credits for loc_tx, one a cycle
      foreach (credit_wait[i])
        if (credit_wait[i] > 0)
          credit_wait[i]--;
      loc_tx_credit <= 1'b0;
      if (!loc_tx_credit_pause && credit_wait.size() > 0 && credit_wait[0] == 0) begin
        void'(credit_wait.pop_front());
        loc_tx_credit <= 1'b1;
        tx_outstanding--;
      end

      // Flits for loc_rx
      loc_rx_valid <= 1'b0;
      if (!loc_rx_pause && loc_rx_credits > 0 && loc_rx_queue.size() > 0 &&
          $urandom_range(99, 0) < loc_rx_send_pct) begin
        loc_rx_valid <= 1'b1;
        loc_rx_data <= loc_rx_queue.pop_front();
        loc_rx_credits--;
        loc_rx_sent++;
        if (verbose)
          note($sformatf("loc_rx flit %0d sent, the array holds %0d credits", loc_rx_sent, loc_rx_credits));
      end
    end
  end

endmodule
