// Register map, phase descriptors and macro access in the core domain.
module xch_regs
  import xch_pkg::*;
(
  input  logic                          clk,            // always-on branch
  input  logic                          rst,

  // Access from the APB handshake
  input  logic                          access,
  input  logic                          access_write,
  input  logic [11:0]                   access_addr,
  input  logic [31:0]                   access_wdata,
  output logic                          access_done,
  output logic [31:0]                   access_rdata,
  output logic                          access_error,

  // Sequencer registers
  input  logic                          run,
  input  logic [7:0]                    phase_cur,
  input  logic [31:0]                   ctrl_value,
  input  logic [31:0]                   status_value,
  input  logic [31:0]                   phase_value,
  input  logic [31:0]                   err_value,
  input  logic [31:0]                   failed_value,
  input  logic [31:0]                   perf_value,
  output logic                          ctrl_write,
  output logic                          phase_write,
  output logic                          err_write,
  output logic [31:0]                   write_data,
  output logic [31:0]                   irq_enable,
  output logic [19:0]                   timeout,

  // Link status
  input  logic [NLINK-1:0][7:0]         peer_phase,
  input  logic [NLINK-1:0]              peer_valid,
  input  logic [NLINK-1:0][7:0]         drop_count,

  // Descriptors
  output logic [NDESC-1:0][7:0]         desc_rd_base,
  output logic [NDESC-1:0][8:0]         desc_rd_count,
  output logic [NDESC-1:0][NPORT-1:0]   desc_tx_mask,
  output logic [NDESC-1:0][NPORT-1:0]   desc_rx_mask,
  output logic [NDESC-1:0][NPORT-1:0][7:0] desc_wr_base,
  output logic [NDESC-1:0][NPORT-1:0][8:0] desc_wr_count,
  output logic [NDESC-1:0][NPORT-1:0][7:0] desc_mask_base,

  // Macro access
  output logic                          macro_pending,
  output logic                          macro_read_sched,
  output logic                          macro_write_sched,
  output logic                          macro_mask,
  output logic                          macro_bank_read,
  output logic                          macro_bank_write,
  output logic                          macro_write,
  output logic [7:0]                    macro_word,
  output logic [2:0]                    macro_bank,
  output logic [127:0]                  macro_wdata,
  input  logic                          sched_ack,
  input  logic [63:0]                   sched_rdata,
  input  logic                          mask_ack,
  input  logic [127:0]                  mask_rdata,
  input  logic                          bank_write_ack,
  input  logic [NBANK-1:0][127:0]       bank_rdata
);

  typedef enum logic [1:0] {
    MACRO_IDLE,
    MACRO_CLEAR,
    MACRO_BUSY
  } macro_state_t;

  logic [9:0]          word_index;
  logic [1:0]          desc_k;
  logic [2:0]          desc_p;
  logic                desc_space;
  logic                desc_locked;
  logic [3:0]          macro_target;
  logic [7:0]          macro_addr_word;
  logic [3:0][31:0]    macro_data;
  logic                target_exists;
  logic                target_bank;
  logic                command_good;
  logic [31:0]         read_value;
  logic                write_refused;
  macro_state_t        macro_state;
  logic                macro_command_read;
  logic                any_ack;
  logic                unit_ack;
  logic [127:0]        bank_word;
  logic [7:0]          wr_base   [NDESC][NPORT];
  logic [8:0]          wr_count  [NDESC][NPORT];
  logic [7:0]          mask_base [NDESC][NPORT];

  // DECODE
  assign word_index  = access_addr[11:2];
  assign desc_space  = (access_addr[11:8] == 4'h1) & (access_addr[7] == 1'b0);
  assign desc_k      = access_addr[6:5];
  assign desc_p      = access_addr[4:2] - 3'd2;
  assign desc_locked = run & ((access_addr[6:5] == phase_cur[1:0]) | (access_addr[6:5] == phase_cur[1:0] + 2'd1));

  assign target_bank   = (macro_target >= TARGET_BANK0) & (macro_target < TARGET_BANK0 + 4'(NBANK));
  assign target_exists = (macro_target <= TARGET_MASK) | target_bank;
  assign command_good  = ((access_wdata == 32'd1) | (access_wdata == 32'd2)) & target_exists;

  // Writes that fail with PSLVERR change nothing.
  always_comb begin
    write_refused = 1'b0;
    if (word_index == 10'h003 && run) begin
      write_refused = 1'b1;
    end
    if (desc_space && access_addr[4:2] <= 3'd6 && desc_locked) begin
      write_refused = 1'b1;
    end
    if (word_index == 10'h00D && !command_good) begin
      write_refused = 1'b1;
    end
  end

  assign ctrl_write  = access & access_write & (word_index == 10'h001);
  assign phase_write = access & access_write & (word_index == 10'h003) & ~write_refused;
  assign err_write   = access & access_write & (word_index == 10'h004);
  assign write_data  = access_wdata;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable      <= '0;
      timeout         <= '0;
      macro_target    <= '0;
      macro_addr_word <= '0;
    end else if (access && access_write) begin
      case (word_index)
        10'h005: irq_enable <= access_wdata & 32'h0103_FFFF;
        10'h006: timeout    <= access_wdata[19:0];
        10'h00C: begin
          macro_target    <= access_wdata[3:0];
          macro_addr_word <= access_wdata[15:8];
        end
        default: ;
      endcase
    end
  end

  // DESCRIPTORS
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_rd_base  <= '0;
      desc_rd_count <= '0;
      desc_tx_mask  <= '0;
      desc_rx_mask  <= '0;
      for (int k = 0; k < NDESC; k++) begin
        for (int p = 0; p < NPORT; p++) begin
          wr_base[k][p]   <= '0;
          wr_count[k][p]  <= '0;
          mask_base[k][p] <= '0;
        end
      end
    end else if (access && access_write && desc_space && !write_refused) begin
      case (access_addr[4:2])
        3'd0: begin
          desc_rd_base[desc_k]  <= access_wdata[7:0];
          desc_rd_count[desc_k] <= access_wdata[24:16];
        end
        3'd1: begin
          desc_tx_mask[desc_k] <= access_wdata[4:0];
          desc_rx_mask[desc_k] <= access_wdata[12:8];
        end
        3'd7: ;
        default: begin
          wr_base[desc_k][desc_p]   <= access_wdata[7:0];
          wr_count[desc_k][desc_p]  <= access_wdata[16:8];
          mask_base[desc_k][desc_p] <= access_wdata[31:24];
        end
      endcase
    end
  end

  for (genvar k = 0; k < NDESC; k++) begin : g_desc
    for (genvar p = 0; p < NPORT; p++) begin : g_port
      assign desc_wr_base[k][p]   = wr_base[k][p];
      assign desc_wr_count[k][p]  = wr_count[k][p];
      assign desc_mask_base[k][p] = mask_base[k][p];
    end
  end

  // MACRO ACCESS
  // A command waits until every unit has dropped the acknowledge of the one before, then holds its request until
  // the unit acknowledges. The APB transfer completes after that.
  assign any_ack  = sched_ack | mask_ack | bank_write_ack;
  assign unit_ack = (macro_read_sched | macro_write_sched | macro_bank_read) ? sched_ack
                  : macro_mask ? mask_ack
                  : bank_write_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_state        <= MACRO_IDLE;
      macro_command_read <= 1'b0;
    end else begin
      case (macro_state)
        MACRO_IDLE: begin
          if (access && access_write && word_index == 10'h00D && command_good) begin
            macro_command_read <= (access_wdata == 32'd1);
            macro_state        <= MACRO_CLEAR;
          end
        end
        MACRO_CLEAR: begin
          if (!any_ack) begin
            macro_state <= MACRO_BUSY;
          end
        end
        default: begin
          if (unit_ack) begin
            macro_state <= MACRO_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    logic busy;
    busy              = (macro_state == MACRO_BUSY);
    macro_read_sched  = busy & (macro_target == TARGET_RD_SCHED);
    macro_write_sched = busy & (macro_target == TARGET_WR_SCHED);
    macro_mask        = busy & (macro_target == TARGET_MASK);
    macro_bank_read   = busy & target_bank & macro_command_read;
    macro_bank_write  = busy & target_bank & ~macro_command_read;
  end

  assign macro_pending = (macro_state != MACRO_IDLE) | any_ack;
  assign macro_write   = ~macro_command_read;
  assign macro_word    = target_bank ? {1'b0, macro_addr_word[6:0]} : macro_addr_word;
  assign macro_bank    = macro_target[2:0];
  assign macro_wdata   = {macro_data[3], macro_data[2], macro_data[1], macro_data[0]};

  always_comb begin
    bank_word = '0;
    for (int k = 0; k < NBANK; k++) begin
      bank_word = bank_word | ({128{macro_target[2:0] == 3'(k)}} & bank_rdata[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_data <= '0;
    end else if (macro_state == MACRO_BUSY && unit_ack && macro_command_read) begin
      if (target_bank) begin
        macro_data <= bank_word;
      end else if (macro_mask) begin
        macro_data <= mask_rdata;
      end else begin
        macro_data[1:0] <= sched_rdata;
      end
    end else if (access && access_write && word_index >= 10'h010 && word_index <= 10'h013) begin
      macro_data[word_index[1:0]] <= access_wdata;
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (word_index)
      10'h000: read_value = 32'hABA7_0001;
      10'h001: read_value = ctrl_value;
      10'h002: read_value = status_value;
      10'h003: read_value = phase_value;
      10'h004: read_value = err_value;
      10'h005: read_value = irq_enable;
      10'h006: read_value = {12'd0, timeout};
      10'h007: read_value = failed_value;
      10'h008: read_value = {peer_phase[3], peer_phase[2], peer_phase[1], peer_phase[0]};
      10'h009: read_value = {28'd0, peer_valid};
      10'h00A: read_value = {drop_count[3], drop_count[2], drop_count[1], drop_count[0]};
      10'h00B: read_value = perf_value;
      10'h00C: read_value = {16'd0, macro_addr_word, 4'd0, macro_target};
      10'h010: read_value = macro_data[0];
      10'h011: read_value = macro_data[1];
      10'h012: read_value = macro_data[2];
      10'h013: read_value = macro_data[3];
      default: begin
        if (desc_space) begin
          case (access_addr[4:2])
            3'd0: read_value = {7'd0, desc_rd_count[desc_k], 8'd0, desc_rd_base[desc_k]};
            3'd1: read_value = {19'd0, desc_rx_mask[desc_k], 3'd0, desc_tx_mask[desc_k]};
            3'd7: read_value = '0;
            default: read_value = {mask_base[desc_k][desc_p], 7'd0, wr_count[desc_k][desc_p],
                                   wr_base[desc_k][desc_p]};
          endcase
        end
      end
    endcase
  end

  // A macro command completes when its unit acknowledges; every other access completes at once.
  always_comb begin
    access_done  = (access & ~(access_write & (word_index == 10'h00D) & command_good))
                 | ((macro_state == MACRO_BUSY) & unit_ack);
    access_rdata = access_write ? 32'd0 : read_value;
    access_error = access & access_write & write_refused;
  end

endmodule
