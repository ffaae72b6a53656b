// Multi-bit status crossing by request and acknowledge toggles.
module xch_cdc_bundle #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] hold;

  // SOURCE SIDE
  // The held value stays unchanged while a request is out, so the destination samples a stable bundle.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
      hold    <= '0;
    end else if (request == acknowledge_synced && src_data != hold) begin
      request <= ~request;
      hold    <= src_data;
    end
  end

  xch_sync u_sync_acknowledge (
    .clk (src_clk),
    .rst (src_rst),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // DESTINATION SIDE
  xch_sync u_sync_request (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_data    <= '0;
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
      dst_data    <= hold;
    end
  end

endmodule
