package xch_tb_env_pkg;

  import xch_ref_pkg::*;
  import xch_tb_pkg::*;

  class phase_knobs;
    int slots = 16;
    int tx_count [PORTS];     // flits sent on each port, 0 when the port is not in TX_MASK
    int rx_count [PORTS];     // flits delivered by each port, 0 when not in RX_MASK
    logic [4:0] empty_named = '0;   // ports in RX_MASK with no write entry, which a link meets with an empty frame
    int dup_pct = 15;         // the port takes the word of an earlier port in the slot
    int zero_pct = 5;         // bank 6 or 7
    int conflict_pct = 15;    // another word of a bank that the slot already reads
    int masked_pct = 30;
    int merge_pct = 30;       // a masked write into a word that another write of the phase uses
    int drop_pct = 3;         // a write to bank 6 or 7
    logic [4:0] first_merge = '0;   // ports whose first entries merge into one word
    bit dup_first_slot = 1'b0;      // every port of slot 0 reads one word
    bit conflict_second_slot = 1'b0;  // every port of slot 1 reads another word of one bank
    int gap [LINKS];
    int start_delay_max = 0;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        tx_count[p] = 0;
        rx_count[p] = 0;
      end
      for (int p = 0; p < LINKS; p++)
        gap[p] = 0;
    endfunction
  endclass

  class xch_env;

    // REGISTER ACCESS
    // One APB transfer, carried out on the pins by the bench's APB master
    static task transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit error, output bit abandoned);
      apb_request request;
      request = new;
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      apb_queue.push_back(request);
      wait (request.done);
      rdata = request.rdata;
      error = request.error;
      abandoned = request.abandoned;
    endtask


    static logic [31:0] macro_shadow [4] = '{default: 0};
    static bit          macro_shadow_valid [4] = '{default: 0};

    static task reg_read(input logic [11:0] addr, output logic [31:0] data);
      bit error;
      bit abandoned;
      transfer(1'b0, addr, 32'h0, data, error, abandoned);
      if (error)
        fail($sformatf("PSLVERR on a read of 0x%03h", addr));
    endtask

    static task reg_write(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bit abandoned;
      transfer(1'b1, addr, data, unused, error, abandoned);
      if (error)
        fail($sformatf("PSLVERR on a write of 0x%08h to 0x%03h", data, addr));
    endtask

    static task reg_write_refused(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bit abandoned;
      transfer(1'b1, addr, data, unused, error, abandoned);
      if (!error)
        fail($sformatf("no PSLVERR on a write of 0x%08h to 0x%03h", data, addr));
    endtask

    static task reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                              input string name);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, addr, data, value, mask));
    endtask

    static function logic [31:0] macro_addr_value(int target, int word);
      return {16'h0, 8'(word), 4'h0, 4'(target)};
    endfunction

    static task macro_write(input int target, input int word, input flit_t data, input int words);
      reg_write(REG_MACRO_ADDR, macro_addr_value(target, word));
      for (int i = 0; i < words; i++) begin
        if (!macro_shadow_valid[i] || macro_shadow[i] != data[32*i +: 32]) begin
          reg_write(12'(REG_MACRO_DATA + 4 * i), data[32*i +: 32]);
          macro_shadow[i] = data[32*i +: 32];
          macro_shadow_valid[i] = 1'b1;
        end
      end
      reg_write(REG_MACRO_CMD, 32'd2);
    endtask

    static task macro_read(input int target, input int word, output flit_t data, input int words);
      logic [31:0] part;
      data = '0;
      reg_write(REG_MACRO_ADDR, macro_addr_value(target, word));
      reg_write(REG_MACRO_CMD, 32'd1);
      for (int i = 0; i < words; i++) begin
        reg_read(12'(REG_MACRO_DATA + 4 * i), part);
        data[32*i +: 32] = part;
        macro_shadow[i] = part;
        macro_shadow_valid[i] = 1'b1;
      end
    endtask

    static function void forget_macro_shadow();
      for (int i = 0; i < 4; i++)
        macro_shadow_valid[i] = 1'b0;
    endfunction

    // Writes every changed schedule, mask, bank word and descriptor of the model into the DUT. Bank words
    // are written as the model holds them, so host words must be synced before a phase that writes them
    // is planned.
    static task sync_model();
      for (int i = 0; i < 256; i++) begin
        if (model.rd_dirty[i]) begin
          macro_write(TARGET_RD_SCHED, i, {64'h0, model.rd_sched[i]}, 2);
          model.rd_dirty[i] = 1'b0;
        end
        if (model.wr_dirty[i]) begin
          macro_write(TARGET_WR_SCHED, i, {64'h0, model.wr_sched[i]}, 2);
          model.wr_dirty[i] = 1'b0;
        end
        if (model.mask_dirty[i]) begin
          macro_write(TARGET_MASK, i, model.mask_mem[i], 4);
          model.mask_dirty[i] = 1'b0;
        end
      end
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < 128; w++)
          if (model.bank_dirty[b][w]) begin
            macro_write(TARGET_BANK + b, w, model.bank_data[b][w], 4);
            model.bank_dirty[b][w] = 1'b0;
          end
      for (int k = 0; k < 4; k++)
        if (model.desc_dirty[k]) begin
          reg_write(desc_read_addr(k), model.desc_read[k]);
          reg_write(desc_mask_addr(k), model.desc_mask[k]);
          for (int p = 0; p < PORTS; p++)
            reg_write(desc_port_addr(k, p), model.desc_port[k][p]);
          model.desc_dirty[k] = 1'b0;
        end
    endtask

    // Reads bank words back over APB and compares the bits the model knows
    static task check_bank_words(input int samples, input int half);
      flit_t data;
      int checked;
      int b;
      int w;
      checked = 0;
      // No continue in this loop: Verilator 5.046 skips the count after a continue in a loop that waits
      for (int i = 0; i < 2000 && checked < samples; i++) begin
        b = $urandom_range(BANKS - 1, 0);
        w = half * 64 + $urandom_range(63, 0);
        if (model.bank_care[b][w] != '0) begin
          macro_read(TARGET_BANK + b, w, data, 4);
          if (((data ^ model.bank_data[b][w]) & model.bank_care[b][w]) != '0)
            fail($sformatf("bank %0d word %0d reads %h, expected %h (known bits %h)", b, w, data,
                           model.bank_data[b][w], model.bank_care[b][w]));
          checked++;
        end
      end
      note($sformatf("%0d bank words of half %0d read back", checked, half));
    endtask

    // Reads back the word of each port's last write entry of phase q, which reaches its bank as the phase ends
    static task check_last_writes(input logic [7:0] q);
      flit_t data;
      flit_t wide;
      int k;
      int mask_index;
      int bank;
      int addr;
      int word;
      k = int'(q[1:0]);
      for (int p = 0; p < PORTS; p++) begin
        if (model.rx_mask(k)[p] && model.wr_count(k, p) > 0) begin
          mask_index = 0;
          for (int i = 0; i < model.wr_count(k, p); i++)
            model.write_entry(k, p, i, mask_index, bank, addr, wide);
          word = {25'h0, ~q[0], 6'(addr)};
          if (bank < BANKS && model.bank_care[bank][word] != '0) begin
            macro_read(TARGET_BANK + bank, word, data, 4);
            if (((data ^ model.bank_data[bank][word]) & model.bank_care[bank][word]) != '0)
              fail($sformatf("phase %0d, port %0d: last write to bank %0d word %0d reads %h, expected %h (known bits %h)",
                             q, p, bank, word, data, model.bank_data[bank][word], model.bank_care[bank][word]));
          end
        end
      end
    endtask

    // RESETS
    static task assert_resets(input bit core, input bit apb, input logic [3:0] tx, input logic [3:0] rx);
      if (core)
        drive_core_rst_n = 1'b0;
      if (apb)
        drive_apb_rst_n = 1'b0;
      drive_tx_rst_n = drive_tx_rst_n & ~tx;
      drive_rx_rst_n = drive_rx_rst_n & ~rx;
      -> reset_change;
      for (int p = 0; p < LINKS; p++)
        if (core || tx[p] || rx[p])
          port_reset_seen(p);
      if (core) begin
        loc_rx_queue.delete();
        forget_macro_shadow();
      end
    endtask

    static task release_resets();
      drive_core_rst_n = 1'b1;
      drive_apb_rst_n = 1'b1;
      drive_tx_rst_n = 4'hF;
      drive_rx_rst_n = 4'hF;
      -> reset_change;
    endtask

    // Descriptors and rate requests return to zero with core_rst_n; schedules and banks are macros and keep their words
    static function void model_core_reset();
      for (int k = 0; k < 4; k++)
        model.clear_desc(k);
      for (int p = 0; p < LINKS; p++)
        far_rate_target[p] = far_tx_rate[p];
    endfunction

    static task wait_links(input logic [3:0] ports, input realtime limit_ns);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        reg_read(REG_STATUS, status);
        if ((status[7:4] & ports) == ports && (status[11:8] & ports) == ports) begin
          bit all_far;
          all_far = 1'b1;
          for (int p = 0; p < LINKS; p++)
            if (ports[p] && !far_aligned[p])
              all_far = 1'b0;
          if (all_far)
            return;
        end
        if ($realtime - start > limit_ns) begin
          fail($sformatf("links %b not up after %0.0f ns: STATUS 0x%08h, far ends aligned %0d%0d%0d%0d", ports,
                         limit_ns, status, far_aligned[3], far_aligned[2], far_aligned[1], far_aligned[0]));
          return;
        end
        #(150.0);
      end
    endtask

    // Power-on: every reset asserted, released in a random order within a few nanoseconds. From a random
    // state the resets are held a random time beyond their minimum length.
    static task start_up(input bit from_random_state);
      realtime release_at [10];
      assert_resets(1'b1, 1'b1, 4'hF, 4'hF);
      #(RESET_NS + $urandom_range(from_random_state ? 200 : 20, 0));
      for (int i = 0; i < 10; i++)
        release_at[i] = $urandom_range(5000, 0) / 1000.0;
      fork
        begin #(release_at[0]); drive_core_rst_n = 1'b1; -> reset_change; end
        begin #(release_at[1]); drive_apb_rst_n = 1'b1; -> reset_change; end
        begin #(release_at[2]); drive_tx_rst_n[0] = 1'b1; -> reset_change; end
        begin #(release_at[3]); drive_tx_rst_n[1] = 1'b1; -> reset_change; end
        begin #(release_at[4]); drive_tx_rst_n[2] = 1'b1; -> reset_change; end
        begin #(release_at[5]); drive_tx_rst_n[3] = 1'b1; -> reset_change; end
        begin #(release_at[6]); drive_rx_rst_n[0] = 1'b1; -> reset_change; end
        begin #(release_at[7]); drive_rx_rst_n[1] = 1'b1; -> reset_change; end
        begin #(release_at[8]); drive_rx_rst_n[2] = 1'b1; -> reset_change; end
        begin #(release_at[9]); drive_rx_rst_n[3] = 1'b1; -> reset_change; end
      join
      checks_on = 1'b1;
      model_core_reset();
      wait_links(4'hF, 5000.0);
    endtask

    // PHASE GENERATION


    static function int link_count(logic [4:0] ports);
      int n;
      n = 0;
      for (int p = 0; p < LINKS; p++)
        n += int'(ports[p]);
      return n;
    endfunction

    // Builds phase q in the model with random schedule words, writes and flits. Descriptor q mod 4 owns
    // read slots 64k to 64k+63, and write schedule and mask words 64k+12p to 64k+12p+11 for port p.
    static function xch_phase_io gen_phase(logic [7:0] q, phase_knobs knobs);
      xch_phase_io io;
      int k;
      int half;
      int known [QUEUE_ARRAY][$];
      logic [4:0] txm;
      logic [4:0] rxm;
      int slot_bank [PORTS];
      int slot_addr [PORTS];
      bit slot_valid [PORTS];
      logic [31:0] claimed [int];
      int choice;
      int bank;
      int addr;
      int key;
      int tries;
      logic [31:0] mask;
      bit masked;
      int mask_index;
      int merge_key;
      int merge_part;
      int slot_conflict_bank;

      io = new;
      k = int'(q[1:0]);
      half = int'(q[0]);
      txm = '0;
      rxm = '0;
      for (int p = 0; p < PORTS; p++) begin
        txm[p] = knobs.tx_count[p] > 0;
        rxm[p] = knobs.rx_count[p] > 0 || knobs.empty_named[p];
        if (knobs.tx_count[p] > knobs.slots)
          knobs.tx_count[p] = knobs.slots;
      end

      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < 64; w++)
          if (model.word_known(b, half * 64 + w))
            known[b].push_back(w);

      // Read slots
      slot_conflict_bank = $urandom_range(BANKS - 1, 0);
      for (int s = 0; s < knobs.slots; s++) begin
        model.rd_sched[(64 * k + s) % 256] = '0;
        model.rd_dirty[(64 * k + s) % 256] = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          slot_valid[p] = 1'b0;
          if (s >= knobs.tx_count[p])
            continue;
          choice = $urandom_range(99, 0);
          bank = -1;
          if (s == 0 && knobs.dup_first_slot)
            choice = 0;
          if (s == 1 && knobs.conflict_second_slot && known[slot_conflict_bank].size() > p) begin
            bank = slot_conflict_bank;
            addr = known[bank][p];
          end else if (choice < knobs.dup_pct) begin
            for (int e = 0; e < p; e++)
              if (slot_valid[e]) begin
                bank = slot_bank[e];
                addr = slot_addr[e];
              end
          end else if (choice < knobs.dup_pct + knobs.zero_pct) begin
            bank = 6 + $urandom_range(1, 0);
            addr = $urandom_range(63, 0);
          end
          if (bank < 0) begin
            tries = 0;
            do begin
              bank = $urandom_range(BANKS - 1, 0);
              tries++;
              if (known[bank].size() == 0)
                continue;
              if (choice >= knobs.dup_pct + knobs.zero_pct + knobs.conflict_pct) begin
                bit used;
                used = 1'b0;
                for (int e = 0; e < p; e++)
                  if (slot_valid[e] && slot_bank[e] == bank)
                    used = 1'b1;
                if (used && tries < 20)
                  continue;
              end
              break;
            end while (tries < 40);
            if (known[bank].size() == 0) begin
              bank = 6 + $urandom_range(1, 0);
              addr = $urandom_range(63, 0);
            end else begin
              addr = known[bank][$urandom_range(known[bank].size() - 1, 0)];
            end
          end
          slot_valid[p] = 1'b1;
          slot_bank[p] = bank;
          slot_addr[p] = addr;
          model.set_read_field(64 * k + s, p, 1'b1, s == knobs.tx_count[p] - 1, bank, addr);
        end
      end

      // Write entries and masks
      // The eighths that first_merge gives out are claimed ahead, so no random write of the phase overlaps them
      merge_key = $urandom_range(63, 0);
      merge_part = 0;
      for (int p = 0; p < PORTS; p++)
        if (knobs.first_merge[p] && rxm[p]) begin
          claimed[merge_key] = (claimed.exists(merge_key) ? claimed[merge_key] : 32'h0) | (32'hF << (4 * (merge_part % 8)));
          merge_part++;
        end
      merge_part = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!rxm[p])
          continue;
        mask_index = 0;
        for (int i = 0; i < knobs.rx_count[p]; i++) begin
          choice = $urandom_range(99, 0);
          masked = 1'b0;
          mask = '1;
          if (i == 0 && knobs.first_merge[p]) begin
            // Every port named in first_merge writes its own eighth of one word of bank 0
            bank = 0;
            addr = merge_key;
            masked = 1'b1;
            mask = 32'hF << (4 * (merge_part % 8));
            merge_part++;
          end else if (choice < knobs.drop_pct) begin
            bank = 6 + $urandom_range(1, 0);
            addr = $urandom_range(63, 0);
          end else begin
            tries = 0;
            forever begin
              tries++;
              if (choice < knobs.drop_pct + knobs.merge_pct && claimed.num() > 0 && tries < 30) begin
                int pick;
                int n;
                pick = $urandom_range(claimed.num() - 1, 0);
                n = 0;
                foreach (claimed[key_it]) begin
                  if (n == pick)
                    key = key_it;
                  n++;
                end
                bank = key / 64;
                addr = key % 64;
                masked = 1'b1;
              end else begin
                bank = $urandom_range(BANKS - 1, 0);
                addr = $urandom_range(63, 0);
                masked = choice < knobs.drop_pct + knobs.merge_pct + knobs.masked_pct || tries > 30;
              end
              key = bank * 64 + addr;
              if (masked) begin
                mask = $urandom & ~(claimed.exists(key) ? claimed[key] : 32'h0);
                if (mask != '0)
                  break;
              end else if (!claimed.exists(key)) begin
                mask = '1;
                break;
              end
              if (tries > 200) begin
                bank = 6;
                masked = 1'b0;
                mask = '1;
                break;
              end
            end
          end
          if (bank < BANKS) begin
            key = bank * 64 + addr;
            claimed[key] = (claimed.exists(key) ? claimed[key] : 32'h0) | mask;
          end
          model.set_write_entry(64 * k + 12 * p + i / 6, i % 6, bank, addr, masked);
          if (masked) begin
            model.set_mask(64 * k + 12 * p + mask_index / 4, mask_index % 4, mask);
            mask_index++;
          end
          io.rx_data[p].push_back({$urandom, $urandom, $urandom, $urandom});
        end
      end

      model.set_desc(k, 64 * k, knobs.slots, txm, rxm);
      for (int p = 0; p < PORTS; p++)
        model.set_desc_port(k, p, 64 * k + 12 * p, knobs.rx_count[p], 64 * k + 12 * p);

      model.predict_reads(q, io);
      model.apply_writes(q, io);
      return io;
    endfunction

    // Random knobs for an ordinary phase
    static function phase_knobs random_knobs(int max_flits);
      phase_knobs knobs;
      logic [4:0] txm;
      logic [4:0] rxm;
      knobs = new;
      txm = 5'($urandom_range(31, 1));
      rxm = 5'($urandom_range(31, 1));
      knobs.slots = $urandom_range(max_flits, 4);
      for (int p = 0; p < PORTS; p++) begin
        knobs.tx_count[p] = txm[p] ? $urandom_range(knobs.slots, 1) : 0;
        knobs.rx_count[p] = rxm[p] ? $urandom_range(max_flits, 1) : 0;
      end
      for (int p = 0; p < LINKS; p++)
        knobs.gap[p] = link_count(rxm);
      return knobs;
    endfunction

    // TRAFFIC
    static xch_phase_io plan_io [int];
    static phase_knobs  plan_knobs [int];

    // Queues what phase q sends and expects on every port
    static function void queue_phase(logic [7:0] q, bit send_rx, bit expect_tx = 1'b1);
      xch_phase_io io;
      phase_knobs knobs;
      link_frame frame;
      int k;
      io = plan_io[int'(q)];
      knobs = plan_knobs[int'(q)];
      k = int'(q[1:0]);
      for (int p = 0; p < LINKS; p++) begin
        if (expect_tx && model.tx_mask(k)[p]) begin
          frame = new;
          frame.phase = q;
          frame.data = io.tx_data[p];
          frame.care = io.tx_care[p];
          exp_tx_queue[p].push_back(frame);
        end
        if (send_rx && model.rx_mask(k)[p]) begin
          frame = new;
          frame.phase = q;
          frame.data = io.rx_data[p];
          frame.gap = knobs.gap[p];
          frame.start_delay = knobs.start_delay_max > 0 ? $urandom_range(knobs.start_delay_max, 0) : 0;
          far_tx_queue[p].push_back(frame);
        end
      end
      if (expect_tx && model.tx_mask(k)[LOCAL])
        foreach (io.tx_data[LOCAL][i]) begin
          exp_loc_tx.push_back(io.tx_data[LOCAL][i]);
          exp_loc_tx_care.push_back(io.tx_care[LOCAL][i]);
        end
      if (send_rx && model.rx_mask(k)[LOCAL])
        foreach (io.rx_data[LOCAL][i])
          loc_rx_queue.push_back(io.rx_data[LOCAL][i]);
    endfunction

    static function void plan_phase(logic [7:0] q, phase_knobs knobs);
      plan_knobs[int'(q)] = knobs;
      plan_io[int'(q)] = gen_phase(q, knobs);
    endfunction

    static logic [3:0] rate_request = 4'h0;

    static task start_run(input logic [7:0] first, input logic [7:0] last_plus_one);
      reg_write(REG_PHASE, {16'h0, last_plus_one, first});
      reg_write(REG_CTRL, {20'h0, rate_request, 7'h0, 1'b1});
    endtask

    // Frames and flits still on the way, for a run that hangs
    static function void show_traffic();
      for (int p = 0; p < LINKS; p++)
        note($sformatf("port %0d: %0d frames to send%0s, %0d frames expected, far ready %0d, DUT ready %0d (valid %0d)",
                       p, far_tx_queue[p].size(), far_tx_busy[p] ? " and one sending" : "", exp_tx_queue[p].size(),
                       far_ready[p], dut_ready[p], dut_ready_valid[p]));
      note($sformatf("local port: %0d flits to send, %0d flits expected, %0d of 8 credits held, %0d flits sent",
                     loc_rx_queue.size(), exp_loc_tx.size(), loc_rx_credits, loc_rx_sent));
    endfunction

    // Waits for RUN to clear and returns ERR, FAILED and PHASE
    static task wait_run_end(input realtime limit_ns, output logic [31:0] err, output logic [31:0] failed,
                                output logic [31:0] phase);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        if (irq_level !== 1'b1)
          #(100.0);
        reg_read(REG_STATUS, status);
        if (!status[0])
          break;
        if ($realtime - start > limit_ns) begin
          fail($sformatf("phase run still busy after %0.0f ns, STATUS 0x%08h", limit_ns, status));
          show_traffic();
          break;
        end
        #(100.0);
      end
      reg_read(REG_ERR, err);
      reg_read(REG_FAILED, failed);
      reg_read(REG_PHASE, phase);
    endtask

    // Waits until every queued frame and flit has moved, then clears ERR
    static task drain(input realtime limit_ns);
      realtime start;
      bit busy;
      start = $realtime;
      forever begin
        busy = loc_rx_queue.size() > 0 || exp_loc_tx.size() > 0;
        for (int p = 0; p < LINKS; p++)
          if (exp_tx_queue[p].size() > 0 || far_tx_queue[p].size() > 0 || far_tx_busy[p])
            busy = 1'b1;
        if (!busy)
          break;
        if ($realtime - start > limit_ns) begin
          for (int p = 0; p < LINKS; p++)
            if (exp_tx_queue[p].size() > 0 || far_tx_queue[p].size() > 0)
              fail($sformatf("port %0d: %0d expected frames never arrived, %0d frames never sent", p,
                             exp_tx_queue[p].size(), far_tx_queue[p].size()));
          if (loc_rx_queue.size() > 0 || exp_loc_tx.size() > 0)
            fail($sformatf("local port: %0d flits not taken, %0d expected flits not seen", loc_rx_queue.size(),
                           exp_loc_tx.size()));
          break;
        end
        #(50.0);
      end
    endtask

    static task clear_err();
      logic [31:0] err;
      reg_write(REG_ERR, ERR_ALL);
      reg_read(REG_ERR, err);
      if (err != 0)
        fail($sformatf("ERR reads 0x%08h after writing ones to clear it", err));
    endtask

    // Runs phases first to last_plus_one-1, which must pass. The peers announce the last of them, or
    // peer_ready when it is given.
    static task run_phases(input logic [7:0] first, input logic [7:0] last_plus_one, input realtime limit_ns,
                           input int peer_ready = -1);
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      for (int q = int'(first); q != int'(last_plus_one); q = (q + 1) % 256)
        queue_phase(8'(q), 1'b1);
      for (int p = 0; p < LINKS; p++) begin
        far_ready[p] = peer_ready < 0 ? last_plus_one - 8'd1 : 8'(peer_ready);
        far_ready_valid[p] = 1'b1;
      end
      sync_model();
      start_run(first, last_plus_one);
      wait_run_end(limit_ns, err, failed, phase);
      if (err != (32'h1 << ERR_DONE))
        fail($sformatf("phases %0d to %0d: ERR 0x%08h, FAILED 0x%08h", first, last_plus_one - 8'd1, err, failed));
      if (phase[7:0] != last_plus_one)
        fail($sformatf("PHASE_CUR is %0d after the run, expected %0d", phase[7:0], last_plus_one));
      drain(3000.0);
      clear_err();
      note($sformatf("phases %0d to %0d passed", first, last_plus_one - 8'd1));
    endtask

    // Far ends: random lane skew within the deskew depth, ready phase not valid
    static function void far_defaults(bit skewed);
      for (int p = 0; p < LINKS; p++) begin
        for (int l = 0; l < 4; l++)
          far_skew[p][l] = skewed ? $urandom_range(3, 0) : 0;
        far_ready_valid[p] = 1'b0;
        far_ready[p] = 8'h0;
        far_tolerant[p] = 1'b0;
      end
    endfunction

    static function void clear_traffic();
      for (int p = 0; p < LINKS; p++) begin
        far_tx_queue[p].delete();
        exp_tx_queue[p].delete();
      end
      exp_loc_tx.delete();
      exp_loc_tx_care.delete();
      loc_rx_queue.delete();
    endfunction


    `include "xch_tb_tests.svh"

  endclass

endpackage
