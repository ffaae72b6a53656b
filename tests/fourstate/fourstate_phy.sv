`timescale 1ns/1ps

// PHY stand-in for one link port: a known receive stream and checks on the transmit lanes.
module fourstate_phy #(
  parameter string NAME = "xp",
  parameter real   R1_OFFSET_NS = 0.0,
  parameter real   R2_OFFSET_NS = 0.0
) (
  input  logic         checking,
  output logic         tx_clk_r1,
  output logic         tx_clk_r2,
  output logic         rx_clk_r1,
  output logic         rx_clk_r2,
  input  logic [127:0] tx_lane_data,
  input  logic [3:0]   tx_lane_ctl,
  output logic [127:0] rx_lane_data,
  output logic [3:0]   rx_lane_ctl
);

  localparam real R1_HALF_NS = 0.4705;
  localparam real R2_HALF_NS = 0.941;

  int lane_checks = 0;
  int errors = 0;

  // CLOCKS
  initial begin
    tx_clk_r1 = 1'b0;
    rx_clk_r1 = 1'b0;
    #(R1_OFFSET_NS);
    forever begin
      #(R1_HALF_NS);
      tx_clk_r1 = ~tx_clk_r1;
      rx_clk_r1 = tx_clk_r1;
    end
  end

  initial begin
    tx_clk_r2 = 1'b0;
    rx_clk_r2 = 1'b0;
    #(R2_OFFSET_NS);
    forever begin
      #(R2_HALF_NS);
      tx_clk_r2 = ~tx_clk_r2;
      rx_clk_r2 = tx_clk_r2;
    end
  end

  // RECEIVE STREAM
  // IDLE words with an ALIGN word in every 16, changed a tenth of a nanosecond after the edge.
  int unsigned word_count = 0;

  initial begin
    rx_lane_ctl  = 4'hF;
    rx_lane_data = {4{8'h07, 24'h0}};
  end

  always @(posedge rx_clk_r1) begin
    word_count++;
    if (word_count % 16 == 0) begin
      rx_lane_data <= #0.1 {4{8'h1E, 24'h0}};
    end else begin
      rx_lane_data <= #0.1 {4{8'h07, 24'h0}};
    end
    rx_lane_ctl <= #0.1 4'hF;
  end

  // TRANSMIT LANE CHECKS
  always @(posedge tx_clk_r1) begin
    if (checking) begin
      lane_checks++;
      if ((^tx_lane_ctl) === 1'bx) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR at %0.3f ns: unknown %s_tx_lane_ctl %b", $realtime, NAME, tx_lane_ctl);
        end
      end
      if ((^tx_lane_data) === 1'bx) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR at %0.3f ns: unknown bits in %s_tx_lane_data %h", $realtime, NAME, tx_lane_data);
        end
      end
    end
  end

endmodule
