// Sizes and field layouts shared by the top-level units.
package xch_pkg;

  localparam int NBANK = 6;    // frame banks, accepted 4 to 7
  localparam int NPORT = 5;    // 0 xp, 1 xn, 2 yp, 3 yn, 4 local
  localparam int NLINK = 4;
  localparam int NDESC = 4;    // phase descriptors, indexed by phase mod 4

  localparam int LINK_CREDITS  = 32;
  localparam int LOCAL_CREDITS = 8;

  // Macro access targets of MACRO_ADDR
  localparam logic [3:0] TARGET_RD_SCHED = 4'd0;
  localparam logic [3:0] TARGET_WR_SCHED = 4'd1;
  localparam logic [3:0] TARGET_MASK     = 4'd2;
  localparam logic [3:0] TARGET_BANK0    = 4'd8;

  // Write stream pop kinds, carried with each pop to its arrival
  localparam logic [1:0] POP_START = 2'd0;
  localparam logic [1:0] POP_DATA  = 2'd1;
  localparam logic [1:0] POP_END   = 2'd2;

endpackage
