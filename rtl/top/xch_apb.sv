// APB slave with a request and acknowledge handshake into the core domain.
module xch_apb (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Core side
  input  logic        core_clk,         // always-on branch
  input  logic        core_rst,
  output logic        access,           // one cycle for each transfer
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        irq
);

  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_apb;
  logic        in_transfer;
  logic [1:0]  settle;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        performing;
  logic [31:0] result_rdata;
  logic        result_error;

  // APB SIDE
  // After a reset of this side the acknowledge is watched for two cycles first, so that a transfer still held by
  // the core side is not taken for a new one.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      request     <= 1'b0;
      in_transfer <= 1'b0;
      settle      <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (!in_transfer) begin
        if (apb_psel && apb_penable && !apb_pready && settle == 2'd3 && !acknowledge_apb) begin
          request     <= 1'b1;
          in_transfer <= 1'b1;
        end
      end else if (request && acknowledge_apb) begin
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= result_error;
        apb_prdata  <= result_rdata;
      end else if (!request && !acknowledge_apb) begin
        in_transfer <= 1'b0;
      end
    end
  end

  // Address, data and direction stay stable while the request is out.
  always_ff @(posedge apb_clk) begin
    if (!in_transfer) begin
      hold_addr  <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  xch_sync u_sync_ack (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  xch_sync u_sync_irq (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (irq),
    .q   (apb_irq)
  );

  // CORE SIDE
  // Each request is performed once. The acknowledge holds the result until the request falls.
  xch_sync u_sync_request (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_core)
  );

  assign access       = request_core & ~acknowledge & ~performing;
  assign access_write = hold_write;
  assign access_addr  = hold_addr;
  assign access_wdata = hold_wdata;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      performing  <= 1'b0;
    end else begin
      if (access) begin
        performing <= 1'b1;
      end
      if (access_done) begin
        performing  <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The result has no reset. A core reset can clear the acknowledge after the APB side has already taken it
  // into its synchronizer, and that side then completes the transfer with the result as the core left it.
  always_ff @(posedge core_clk) begin
    if (access_done) begin
      result_rdata <= access_rdata;
      result_error <= access_error;
    end
  end

endmodule
