// Link word codes and word kinds shared by the link units.
package xch_link_pkg;

  // CONTROL WORD TYPES
  localparam logic [7:0] TYPE_IDLE  = 8'h07;
  localparam logic [7:0] TYPE_ALIGN = 8'h1E;
  localparam logic [7:0] TYPE_READY = 8'h4B;
  localparam logic [7:0] TYPE_START = 8'h2D;
  localparam logic [7:0] TYPE_END   = 8'h3C;
  localparam logic [7:0] TYPE_RATE  = 8'h5A;
  localparam logic [7:0] TYPE_ABORT = 8'h66;

  // RECEIVED WORD KINDS
  localparam logic [2:0] KIND_NONE  = 3'd0;
  localparam logic [2:0] KIND_DATA  = 3'd1;
  localparam logic [2:0] KIND_START = 3'd2;
  localparam logic [2:0] KIND_END   = 3'd3;
  localparam logic [2:0] KIND_ABORT = 3'd4;
  localparam logic [2:0] KIND_RATE  = 3'd5;

endpackage
