package xch_ref_pkg;

  // SIZES
  localparam int BANKS = 6;
  localparam int PORTS = 5;
  localparam int LINKS = 4;
  localparam int LOCAL = 4;

  typedef logic [127:0] flit_t;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_PHASE      = 12'h00C;
  localparam logic [11:0] REG_ERR        = 12'h010;
  localparam logic [11:0] REG_IRQ_EN     = 12'h014;
  localparam logic [11:0] REG_TIMEOUT    = 12'h018;
  localparam logic [11:0] REG_FAILED     = 12'h01C;
  localparam logic [11:0] REG_PEER_PHASE = 12'h020;
  localparam logic [11:0] REG_PEER_VALID = 12'h024;
  localparam logic [11:0] REG_DROPS      = 12'h028;
  localparam logic [11:0] REG_PERF       = 12'h02C;
  localparam logic [11:0] REG_MACRO_ADDR = 12'h030;
  localparam logic [11:0] REG_MACRO_CMD  = 12'h034;
  localparam logic [11:0] REG_MACRO_DATA = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'hABA7_0001;

  function automatic logic [11:0] desc_read_addr(int k);
    return 12'(32'h100 + 32 * k);
  endfunction

  function automatic logic [11:0] desc_mask_addr(int k);
    return 12'(32'h104 + 32 * k);
  endfunction

  function automatic logic [11:0] desc_port_addr(int k, int p);
    return 12'(32'h108 + 32 * k + 4 * p);
  endfunction

  // ERR BITS
  localparam int ERR_CRC         = 0;
  localparam int ERR_COUNT       = 4;
  localparam int ERR_SEQ         = 8;
  localparam int ERR_BROKEN      = 12;
  localparam int ERR_LOCAL_COUNT = 16;
  localparam int ERR_TIMEOUT     = 17;
  localparam int ERR_DONE        = 24;
  localparam logic [31:0] ERR_ALL = 32'h0103_FFFF;

  // MACRO TARGETS
  localparam int TARGET_RD_SCHED = 0;
  localparam int TARGET_WR_SCHED = 1;
  localparam int TARGET_MASK     = 2;
  localparam int TARGET_BANK     = 8;

  // LINK WORD TYPES
  localparam logic [7:0] TYPE_IDLE  = 8'h07;
  localparam logic [7:0] TYPE_ALIGN = 8'h1E;
  localparam logic [7:0] TYPE_READY = 8'h4B;
  localparam logic [7:0] TYPE_START = 8'h2D;
  localparam logic [7:0] TYPE_END   = 8'h3C;
  localparam logic [7:0] TYPE_RATE  = 8'h5A;
  localparam logic [7:0] TYPE_ABORT = 8'h66;

  // CRC-32, reflected, over the 16 bytes of a flit from bits 7:0 upward
  function automatic logic [31:0] crc32_update(logic [31:0] crc, flit_t flit);
    for (int b = 0; b < 16; b++) begin
      crc = crc ^ {24'h0, flit[8*b +: 8]};
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_frame(flit_t flits[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (flits[i])
      crc = crc32_update(crc, flits[i]);
    return ~crc;
  endfunction

  // Phase number comparison modulo 256, true when a is b or earlier
  function automatic bit phase_le(logic [7:0] a, logic [7:0] b);
    logic [7:0] diff;
    diff = b - a;
    return diff < 8'd128;
  endfunction

  // Mask of 32 nibble enables widened to 128 data bits
  function automatic flit_t widen_mask(logic [31:0] mask);
    flit_t wide;
    for (int i = 0; i < 32; i++)
      wide[4*i +: 4] = {4{mask[i]}};
    return wide;
  endfunction

  // Flits of one phase on every port, sent and received. An array of queues is given a power-of-two
  // size, because Verilator 5.046 pushes into a shared copy when it indexes one of another size.
  localparam int QUEUE_ARRAY = 8;

  class xch_phase_io;
    logic [7:0] phase;
    flit_t      tx_data [QUEUE_ARRAY][$];
    flit_t      tx_care [QUEUE_ARRAY][$];
    flit_t      rx_data [QUEUE_ARRAY][$];
  endclass

  // TRANSACTION MODEL
  class xch_model;
    flit_t       bank_data [BANKS][128];
    flit_t       bank_care [BANKS][128];
    logic [63:0] rd_sched  [256];
    logic [63:0] wr_sched  [256];
    flit_t       mask_mem  [256];
    bit          rd_dirty  [256];
    bit          wr_dirty  [256];
    bit          mask_dirty [256];
    bit          bank_dirty [BANKS][128];

    logic [31:0] desc_read [4];
    logic [31:0] desc_mask [4];
    logic [31:0] desc_port [4][PORTS];
    bit          desc_dirty [4];

    function new();
      foreach (bank_data[b, w]) begin
        bank_data[b][w] = '0;
        bank_care[b][w] = '0;
        bank_dirty[b][w] = 1'b0;
      end
      for (int i = 0; i < 256; i++) begin
        rd_sched[i] = '0;
        wr_sched[i] = '0;
        mask_mem[i] = '0;
        rd_dirty[i] = 1'b0;
        wr_dirty[i] = 1'b0;
        mask_dirty[i] = 1'b0;
      end
      for (int k = 0; k < 4; k++)
        clear_desc(k);
    endfunction

    function void clear_desc(int k);
      desc_read[k] = '0;
      desc_mask[k] = '0;
      for (int p = 0; p < PORTS; p++)
        desc_port[k][p] = '0;
      desc_dirty[k] = 1'b0;
    endfunction

    // Descriptor fields
    function int rd_base(int k);
      return int'(desc_read[k][7:0]);
    endfunction

    function int rd_count(int k);
      return int'(desc_read[k][24:16]);
    endfunction

    function logic [4:0] tx_mask(int k);
      return desc_mask[k][4:0];
    endfunction

    function logic [4:0] rx_mask(int k);
      return desc_mask[k][12:8];
    endfunction

    function int wr_base(int k, int p);
      return int'(desc_port[k][p][7:0]);
    endfunction

    function int wr_count(int k, int p);
      return int'(desc_port[k][p][16:8]);
    endfunction

    function int mask_base(int k, int p);
      return int'(desc_port[k][p][31:24]);
    endfunction

    function void set_desc(int k, int base, int count, logic [4:0] txm, logic [4:0] rxm);
      desc_read[k] = {7'h0, 9'(count), 8'h0, 8'(base)};
      desc_mask[k] = {19'h0, rxm, 3'h0, txm};
      desc_dirty[k] = 1'b1;
    endfunction

    function void set_desc_port(int k, int p, int base, int count, int mbase);
      desc_port[k][p] = {8'(mbase), 7'h0, 9'(count), 8'(base)};
      desc_dirty[k] = 1'b1;
    endfunction

    // Schedule and mask contents
    function void set_read_field(int slot, int p, bit valid, bit last, int bank, int addr);
      rd_sched[slot % 256][11*p +: 11] = {6'(addr), 3'(bank), last, valid};
      rd_dirty[slot % 256] = 1'b1;
    endfunction

    function void set_write_entry(int word, int j, int bank, int addr, bit masked);
      wr_sched[word % 256][10*j +: 10] = {masked, 6'(addr), 3'(bank)};
      wr_dirty[word % 256] = 1'b1;
    endfunction

    function void set_mask(int word, int j, logic [31:0] mask);
      mask_mem[word % 256][32*j +: 32] = mask;
      mask_dirty[word % 256] = 1'b1;
    endfunction

    function void host_bank_write(int bank, int word, flit_t data);
      bank_data[bank][word] = data;
      bank_care[bank][word] = '1;
      bank_dirty[bank][word] = 1'b1;
    endfunction

    // Flits that phase q sends on each port, in slot order
    function void predict_reads(logic [7:0] q, xch_phase_io io);
      int k;
      int slot;
      logic [10:0] field;
      int bank;
      int word;
      k = int'(q[1:0]);
      io.phase = q;
      for (int p = 0; p < PORTS; p++) begin
        io.tx_data[p].delete();
        io.tx_care[p].delete();
      end
      for (int s = 0; s < rd_count(k); s++) begin
        slot = (rd_base(k) + s) % 256;
        for (int p = 0; p < PORTS; p++) begin
          field = rd_sched[slot][11*p +: 11];
          if (field[0]) begin
            bank = int'(field[4:2]);
            word = {25'h0, q[0], field[10:5]};
            if (bank >= BANKS) begin
              io.tx_data[p].push_back('0);
              io.tx_care[p].push_back('1);
            end else begin
              io.tx_data[p].push_back(bank_data[bank][word]);
              io.tx_care[p].push_back(bank_care[bank][word]);
            end
          end
        end
      end
    endfunction

    // Write entry i of port p in descriptor k, with its mask when masked
    function void write_entry(int k, int p, int i, ref int mask_index,
                              output int bank, output int addr, output flit_t wide);
      logic [9:0] entry;
      logic [31:0] mask;
      int word;
      word = (wr_base(k, p) + i / 6) % 256;
      entry = wr_sched[word][10 * (i % 6) +: 10];
      bank = int'(entry[2:0]);
      addr = int'(entry[8:3]);
      if (entry[9]) begin
        mask = mask_mem[(mask_base(k, p) + mask_index / 4) % 256][32 * (mask_index % 4) +: 32];
        mask_index++;
        wide = widen_mask(mask);
      end else begin
        wide = '1;
      end
    endfunction

    // Bank writes of phase q from the flits each port delivered
    function void apply_writes(logic [7:0] q, xch_phase_io io);
      int k;
      int mask_index;
      int bank;
      int addr;
      int word;
      flit_t wide;
      k = int'(q[1:0]);
      for (int p = 0; p < PORTS; p++) begin
        if (rx_mask(k)[p]) begin
          mask_index = 0;
          for (int i = 0; i < wr_count(k, p); i++) begin
            write_entry(k, p, i, mask_index, bank, addr, wide);
            if (bank < BANKS) begin
              word = {25'h0, ~q[0], 6'(addr)};
              bank_data[bank][word] = (bank_data[bank][word] & ~wide) | (io.rx_data[p][i] & wide);
              bank_care[bank][word] = bank_care[bank][word] | wide;
            end
          end
        end
      end
    endfunction

    // Words that phase q writes lose their known value, for a phase cut by a reset
    function void forget_writes(logic [7:0] q);
      int k;
      int mask_index;
      int bank;
      int addr;
      flit_t wide;
      k = int'(q[1:0]);
      for (int p = 0; p < PORTS; p++) begin
        if (rx_mask(k)[p]) begin
          mask_index = 0;
          for (int i = 0; i < wr_count(k, p); i++) begin
            write_entry(k, p, i, mask_index, bank, addr, wide);
            if (bank < BANKS)
              bank_care[bank][{25'h0, ~q[0], 6'(addr)}] &= ~wide;
          end
        end
      end
    endfunction

    function bit word_known(int bank, int word);
      return bank_care[bank][word] == '1;
    endfunction

  endclass

endpackage
