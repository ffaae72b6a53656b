// Mask memory: combine-mask fetch for the five write streams, and macro access.
module xch_mask
  import xch_pkg::*;
(
  input  logic                    clk,            // gated branch
  input  logic                    rst,

  // Mask fetch for the write streams
  input  logic [NPORT-1:0]        fetch_request,
  input  logic [NPORT-1:0][7:0]   fetch_addr,
  output logic [NPORT-1:0]        fetch_grant,
  output logic [NPORT-1:0]        fetch_return,   // the macro output holds the port's word now
  output logic [127:0]            fetch_data,

  // Macro access from the registers
  input  logic                    macro_request,
  input  logic                    macro_write,
  input  logic [7:0]              macro_word,
  input  logic [127:0]            macro_wdata,
  output logic                    macro_ack,
  output logic [127:0]            macro_rdata
);

  logic         macro_take;
  logic         macro_stage;
  logic [2:0]   fetch_pointer;
  logic [7:0]   fetch_addr_mux;
  logic [3:0]   fetch_rank [NPORT];
  logic [127:0] mask_data;

  // MACRO ACCESS
  assign macro_take = macro_request & ~macro_stage & ~macro_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_stage <= 1'b0;
      macro_ack   <= 1'b0;
    end else begin
      macro_stage <= macro_take;
      if (macro_stage) begin
        macro_ack <= 1'b1;
      end else if (!macro_request) begin
        macro_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (macro_stage) begin
      macro_rdata <= mask_data;
    end
  end

  // FETCH ROTATION
  // Port q ranks ahead of port p when it comes earlier in the rotation from the pointer. The ranks depend on
  // the pointer flops only, so each grant is one level of gating on the requests.
  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      fetch_rank[p] = {3'(p) < fetch_pointer, 3'(p)};
    end
    fetch_addr_mux = '0;
    for (int p = 0; p < NPORT; p++) begin
      fetch_grant[p] = fetch_request[p] & ~macro_take;
      for (int q = 0; q < NPORT; q++) begin
        if (q != p && fetch_rank[q] < fetch_rank[p]) begin
          fetch_grant[p] = fetch_grant[p] & ~fetch_request[q];
        end
      end
      fetch_addr_mux = fetch_addr_mux | ({8{fetch_grant[p]}} & fetch_addr[p]);
    end
    if (macro_take) begin
      fetch_addr_mux = macro_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pointer <= '0;
      fetch_return  <= '0;
    end else begin
      fetch_return <= fetch_grant;
      for (int p = 0; p < NPORT; p++) begin
        if (fetch_grant[p]) begin
          fetch_pointer <= (p == NPORT - 1) ? 3'd0 : 3'(p + 1);
        end
      end
    end
  end

  xch_ram_256x128 u_mask (
    .clk        (clk),
    .enable     ((|fetch_grant) | macro_take),
    .write      (macro_take & macro_write),
    .addr       (fetch_addr_mux),
    .write_data (macro_wdata),
    .read_data  (mask_data)
  );

  assign fetch_data = mask_data;

endmodule
