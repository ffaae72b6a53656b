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

  logic             macro_take;
  logic             macro_stage;
  logic             issue_enable;
  logic             issue_write;
  logic             issue_macro;
  logic [7:0]       issue_addr;
  logic [NPORT-1:0] issue_port;
  logic [2:0]       fetch_pointer;
  logic [7:0]       fetch_addr_mux;
  logic [3:0]       fetch_rank [NPORT];
  logic [127:0]     mask_data;

  // MACRO ACCESS
  assign macro_take = macro_request & ~issue_macro & ~macro_stage & ~macro_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_stage <= 1'b0;
      macro_ack   <= 1'b0;
    end else begin
      macro_stage <= issue_macro;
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

  // ISSUE REGISTER
  // The macro sits in the east column, far from the streams, so the chosen access is registered beside it and
  // the macro is read a cycle after the grant. The port loads the word two cycles after its grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_enable  <= 1'b0;
      issue_write   <= 1'b0;
      issue_macro   <= 1'b0;
      issue_port    <= '0;
      fetch_pointer <= '0;
      fetch_return  <= '0;
    end else begin
      issue_enable <= (|fetch_grant) | macro_take;
      issue_write  <= macro_take & macro_write;
      issue_macro  <= macro_take;
      issue_port   <= fetch_grant;
      fetch_return <= issue_port;
      for (int p = 0; p < NPORT; p++) begin
        if (fetch_grant[p]) begin
          fetch_pointer <= (p == NPORT - 1) ? 3'd0 : 3'(p + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_addr <= fetch_addr_mux;
  end

  xch_ram_256x128 u_mask (
    .clk        (clk),
    .enable     (issue_enable),
    .write      (issue_write),
    .addr       (issue_addr),
    .write_data (macro_wdata),
    .read_data  (mask_data)
  );

  assign fetch_data = mask_data;

endmodule
