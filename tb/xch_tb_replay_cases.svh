    // REPLAY
    // From FAILED until RUN is set again the top drops what every port delivers, so the far ends and the
    // array send the frames and flits of the failed phase and those after it only once the write of RUN
    // has completed. The expectations are queued first, because the DUT may send soon after RUN.
    static task replay_run(input logic [7:0] first, input logic [7:0] last_plus_one);
      for (int q = int'(first); q != int'(last_plus_one); q = (q + 1) % 256)
        queue_phase(8'(q), 1'b0, 1'b1);
      start_run(first, last_plus_one);
      for (int q = int'(first); q != int'(last_plus_one); q = (q + 1) % 256)
        queue_phase(8'(q), 1'b1, 1'b0);
    endtask

    // A far end sends no frame of the failed phase while the ready phase is invalid, and sends them all after
    // the replay's RUN, so the frames that it has not started are dropped from its queue
    static function void forget_unsent_frames();
      for (int p = 0; p < LINKS; p++)
        far_tx_queue[p].delete();
    endfunction

    static task wait_far_idle(input string name);
      realtime start;
      bit busy;
      start = $realtime;
      do begin
        busy = 1'b0;
        for (int p = 0; p < LINKS; p++)
          if (far_tx_busy[p] || far_tx_queue[p].size() > 0)
            busy = 1'b1;
        if (busy && $realtime - start > 10000.0) begin
          fail($sformatf("%s: far ends still sending after 10 us", name));
          show_traffic();
          break;
        end
        if (busy)
          #(20.0);
      end while (busy);
    endtask

    // Reads back every word that the given ports of phase q wrote. The words are listed before any read,
    // because Verilator 5.046 lost a count kept across the reads of nested loops here.
    static task check_phase_writes(input logic [7:0] q, input logic [4:0] ports, input string name);
      flit_t data;
      flit_t wide;
      int k;
      int mask_index;
      int bank;
      int addr;
      int word;
      int banks [$];
      int words [$];
      int entries [$];
      k = int'(q[1:0]);
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && model.rx_mask(k)[p]) begin
          mask_index = 0;
          for (int i = 0; i < model.wr_count(k, p); i++) begin
            model.write_entry(k, p, i, mask_index, bank, addr, wide);
            word = {25'h0, ~q[0], 6'(addr)};
            if (bank < BANKS && model.bank_care[bank][word] != '0) begin
              banks.push_back(bank);
              words.push_back(word);
              entries.push_back(32 * p + i);
            end
          end
        end
      if (banks.size() == 0)
        fail($sformatf("%s: no word of phase %0d to read back", name, q));
      foreach (banks[n]) begin
        macro_read(TARGET_BANK + banks[n], words[n], data, 4);
        if (((data ^ model.bank_data[banks[n]][words[n]]) & model.bank_care[banks[n]][words[n]]) != '0)
          fail($sformatf("%s: phase %0d port %0d entry %0d, bank %0d word %0d reads %h, expected %h", name, q,
                         entries[n] / 32, entries[n] % 32, banks[n], words[n], data, model.bank_data[banks[n]][words[n]]));
      end
    endtask

    // The barrier of a failed phase waits for the reads and the granted writes only, so RUN must clear within
    // limit_ns of the error. A phase that stays at its barrier is ended by a short TIMEOUT, so that the cases
    // after it still run.
    static task expect_failed(input string name, input logic [7:0] q, input realtime limit_ns,
                              output logic [31:0] err, output bit ended);
      logic [31:0] status;
      logic [31:0] failed;
      logic [31:0] phase;
      realtime start;
      start = $realtime;
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[0])
          break;
        if ($realtime - start > limit_ns) begin
          reg_read(REG_ERR, err);
          fail($sformatf("%s: RUN still set %0.0f ns after the error of phase %0d, STATUS 0x%08h, ERR 0x%08h", name,
                         limit_ns, q, status, err));
          reg_write(REG_TIMEOUT, 32'd1);
          wait_run_end(5000.0, err, failed, phase);
          reg_write(REG_TIMEOUT, 32'd0);
          ended = 1'b0;
          return;
        end
        #(20.0);
      end
      ended = 1'b1;
      reg_read(REG_ERR, err);
      reg_read(REG_FAILED, failed);
      reg_read(REG_PHASE, phase);
      if (failed[8:0] != {1'b1, q} || phase[7:0] != q)
        fail($sformatf("%s: FAILED 0x%08h, PHASE 0x%08h, expected phase %0d failed", name, failed, phase, q));
      note($sformatf("%s: phase %0d failed %0.0f ns after the error, ERR 0x%08h", name, q, $realtime - start, err));
    endtask

    static task expect_err(input string name, input logic [31:0] err, input logic [31:0] expected,
                           input bit ended = 1'b1);
      if (ended && err != expected)
        fail($sformatf("%s: ERR 0x%08h, expected 0x%08h", name, err, expected));
    endtask

    static task expect_replay(input string name, input logic [7:0] last_plus_one);
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      wait_run_end(20000.0, err, failed, phase);
      if (err != (32'h1 << ERR_DONE) || phase[7:0] != last_plus_one)
        fail($sformatf("%s: replay gave ERR 0x%08h, FAILED 0x%08h, PHASE 0x%08h", name, err, failed, phase));
      else
        note($sformatf("%s: replay passed", name));
      drain(3000.0);
      clear_err();
    endtask

    static function phase_knobs receive_knobs(int count [PORTS]);
      phase_knobs knobs;
      knobs = new;
      knobs.slots = 1;
      knobs.masked_pct = 0;
      knobs.merge_pct = 0;
      knobs.drop_pct = 0;
      for (int p = 0; p < PORTS; p++)
        knobs.rx_count[p] = count[p];
      return knobs;
    endfunction

    static function void peers_ready(logic [7:0] q);
      for (int p = 0; p < LINKS; p++) begin
        far_ready[p] = q;
        far_ready_valid[p] = 1'b1;
      end
    endfunction

    // Phase q names port yn alone, whose far end sends a frame of phase q-1 and none of q. TIMEOUT is 0, so
    // only the failed barrier can end the phase.
    static task sequence_barrier_case(input logic [7:0] q);
      link_frame stale;
      logic [31:0] err;
      bit ended;
      string name;
      name = "failed barrier after a sequence error";
      plan_phase(q, receive_knobs('{0, 0, 0, 8, 0}));
      stale = new;
      stale.phase = q - 8'd1;
      for (int i = 0; i < 8; i++)
        stale.data.push_back({$urandom, $urandom, $urandom, $urandom});
      far_tx_queue[3].push_back(stale);
      peers_ready(q);
      reg_write(REG_TIMEOUT, 32'd0);
      sync_model();
      start_run(q, q + 8'd1);
      wait_far_idle(name);
      expect_failed(name, q, 600.0, err, ended);
      expect_err(name, err, 32'h1 << (ERR_SEQ + 3), ended);
      clear_err();
      replay_run(q, q + 8'd1);
      expect_replay(name, q + 8'd1);
      check_phase_writes(q, 5'h08, name);
    endtask

    // Phase q names xp and the local port, the array holds its flits and xp's frame has a bad CRC. The array
    // sends the flits while RUN is clear, and the top must drop them and return their credits.
    static task local_barrier_case(input logic [7:0] q);
      link_frame frame;
      logic [31:0] err;
      bit ended;
      string name;
      name = "failed barrier with the local flits held";
      plan_phase(q, receive_knobs('{8, 0, 0, 0, 4}));
      loc_rx_pause = 1'b1;
      queue_phase(q, 1'b1);
      frame = far_tx_queue[0][far_tx_queue[0].size() - 1];
      frame.crc_flip_index = 2;
      peers_ready(q);
      sync_model();
      start_run(q, q + 8'd1);
      wait_far_idle(name);
      expect_failed(name, q, 600.0, err, ended);
      expect_err(name, err, 32'h1 << (ERR_CRC + 0), ended);

      loc_rx_pause = 1'b0;
      while (loc_rx_queue.size() > 0)
        #(core_period);
      #(300.0);
      if (loc_rx_credits != 8)
        fail($sformatf("%s: the array holds %0d credits after sending its flits with RUN clear, expected 8", name,
                       loc_rx_credits));
      if (ended)
        reg_expect(REG_ERR, 32'hFFFF_FFFF, err, $sformatf("%s: ERR after the local flits with RUN clear", name));
      clear_err();
      replay_run(q, q + 8'd1);
      expect_replay(name, q + 8'd1);
      check_phase_writes(q, 5'h11, name);
    endtask

    // Phase q names xp and xn. xp's frame has a bad CRC and fails the phase. xn's frame, also with a bad CRC,
    // starts with xp's but has 120 idle words after each flit, so it ends about 1 us later with RUN clear. It
    // must be dropped unreported and not be taken for the frame of the replay.
    static task late_frame_case(input logic [7:0] q);
      link_frame frame;
      logic [31:0] err;
      logic [31:0] status;
      bit ended;
      string name;
      name = "late frame of a failed phase";
      plan_phase(q, receive_knobs('{8, 8, 0, 0, 0}));
      queue_phase(q, 1'b1);
      far_tx_queue[0][far_tx_queue[0].size() - 1].crc_flip_index = 1;
      frame = far_tx_queue[1][far_tx_queue[1].size() - 1];
      frame.crc_flip_index = 5;
      frame.gap = 120;
      peers_ready(q);
      sync_model();
      start_run(q, q + 8'd1);
      while (far_tx_busy[0] || far_tx_queue[0].size() > 0)
        #(core_period);
      expect_failed(name, q, 600.0, err, ended);
      expect_err(name, err, 32'h1 << (ERR_CRC + 0), ended);
      if (!far_tx_busy[1])
        fail($sformatf("%s: xn's frame was not on its way when phase %0d failed", name, q));
      wait_far_idle(name);
      #(200.0);
      reg_read(REG_STATUS, status);
      if (status[0])
        fail($sformatf("%s: RUN set after the late frame, STATUS 0x%08h", name, status));
      if (ended)
        reg_expect(REG_ERR, 32'hFFFF_FFFF, err, $sformatf("%s: ERR after the late frame landed with RUN clear", name));
      clear_err();
      replay_run(q, q + 8'd1);
      expect_replay(name, q + 8'd1);
      check_phase_writes(q, 5'h03, name);
    endtask

    // Phases q and q+1 both name the local port, and q names xn. The array sends both phases' flits back to
    // back, and xn's frame of q, with a bad CRC, comes after the local stream has taken q's flits. The replay
    // of q and q+1 must write each phase's own flits.
    static task early_local_case(input logic [7:0] q);
      link_frame frame;
      logic [31:0] err;
      bit ended;
      string name;
      name = "replay with the next phase's local flits sent early";
      plan_phase(q, receive_knobs('{0, 8, 0, 0, 3}));
      plan_phase(q + 8'd1, receive_knobs('{0, 0, 0, 0, 4}));
      for (int i = 0; i < 2; i++)
        queue_phase(q + 8'(i), 1'b0, 1'b1);
      peers_ready(q + 8'd1);
      sync_model();
      start_run(q, q + 8'd2);
      for (int i = 0; i < 2; i++)
        queue_phase(q + 8'(i), 1'b1, 1'b0);
      frame = far_tx_queue[1][0];
      frame.crc_flip_index = 4;
      frame.start_delay = 300;
      wait_far_idle(name);
      expect_failed(name, q, 600.0, err, ended);
      expect_err(name, err, 32'h1 << (ERR_CRC + 1), ended);
      if (loc_rx_sent == 0 || loc_rx_queue.size() > 0)
        fail($sformatf("%s: the array had not sent every flit of phases %0d and %0d before the failure", name, q,
                       q + 8'd1));
      #(300.0);
      if (loc_rx_credits != 8)
        fail($sformatf("%s: the array holds %0d credits after FAILED, expected 8", name, loc_rx_credits));
      clear_err();
      replay_run(q, q + 8'd2);
      expect_replay(name, q + 8'd2);
      check_phase_writes(q, 5'h12, name);
      check_phase_writes(q + 8'd1, 5'h10, name);
    endtask

    // yp's far end sends a frame of 30 flits at line rate where WR_COUNT is 19, then stays idle for 6 us
    static task long_frame_case(input logic [7:0] q);
      link_frame frame;
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      string name;
      name = "replay after a count error from a 30-flit frame";
      plan_phase(q, receive_knobs('{0, 0, 19, 0, 0}));
      queue_phase(q, 1'b1);
      frame = far_tx_queue[2][0];
      frame.gap = 0;
      for (int i = 0; i < 11; i++)
        frame.data.push_back({$urandom, $urandom, $urandom, $urandom});
      peers_ready(q);
      sync_model();
      start_run(q, q + 8'd1);
      wait_run_end(20000.0, err, failed, phase);
      expect_err(name, err, 32'h1 << (ERR_COUNT + 2));
      if (failed[8:0] != {1'b1, q})
        fail($sformatf("%s: FAILED 0x%08h, expected phase %0d", name, failed, q));
      wait_far_idle(name);
      #(6000.0);
      clear_err();
      replay_run(q, q + 8'd1);
      expect_replay(name, q + 8'd1);
      check_phase_writes(q, 5'h04, name);
    endtask

    static task replay_cases(input logic [7:0] q);
      sequence_barrier_case(q);
      local_barrier_case(q + 8'd1);
      late_frame_case(q + 8'd2);
      early_local_case(q + 8'd3);
      long_frame_case(q + 8'd5);
    endtask

    // PHASE TIME WITH EMPTY SLOTS
    // Phase q has slots read slots, and every link takes a word of its own bank in slots 0 to last alone
    static task perf_tail_case(input logic [7:0] q, input int slots, input int last);
      xch_phase_io io;
      logic [31:0] perf;
      int k;
      int half;
      k = int'(q[1:0]);
      half = int'(q[0]);
      for (int s = 0; s <= last; s++)
        for (int p = 0; p < LINKS; p++)
          model.host_bank_write((p + s) % LINKS, half * 64 + s, {$urandom, $urandom, $urandom, $urandom});
      for (int s = 0; s < slots; s++) begin
        model.rd_sched[64 * k + s] = '0;
        model.rd_dirty[64 * k + s] = 1'b1;
        if (s <= last)
          for (int p = 0; p < LINKS; p++)
            model.set_read_field(64 * k + s, p, 1'b1, s == last, (p + s) % LINKS, s);
      end
      model.set_desc(k, 64 * k, slots, 5'h0F, 5'h00);
      for (int p = 0; p < PORTS; p++)
        model.set_desc_port(k, p, 0, 0, 0);
      io = new;
      model.predict_reads(q, io);
      plan_io[int'(q)] = io;
      plan_knobs[int'(q)] = new;
      run_phases(q, q + 8'd1, 20000.0);
      reg_read(REG_PERF, perf);
      if (perf != 32'(last + 7))
        fail($sformatf("PERF %0d for %0d read slots with the last flit in slot %0d, expected %0d", perf, slots, last,
                       last + 7));
      else
        note($sformatf("PERF %0d for %0d read slots with the last flit in slot %0d", perf, slots, last));
    endtask

    // CORE RESET DURING AN APB ACCESS
    // core_rst_n falls offset_ns after the setup phase of a read of ID or a write of 3 to MACRO_CMD and stays
    // low for 40 ns. The sweep from 8 to 60 ns covers the span in which the core has answered and the APB side
    // has not yet seen the acknowledge, and at every offset the access must complete with the core's answer.
    static task reset_during_access(input bit write, input realtime offset_ns);
      apb_request request;
      request = new;
      request.write = write;
      request.addr = write ? REG_MACRO_CMD : REG_ID;
      request.wdata = 32'd3;
      apb_queue.push_back(request);
      wait (request.setup_at > 0);
      #(offset_ns);
      assert_resets(1'b1, 1'b0, 4'h0, 4'h0);
      #(RESET_NS);
      drive_core_rst_n = 1'b1;
      -> reset_change;
      wait (request.done);
      if (request.abandoned)
        fail($sformatf("core reset %0.1f ns after the setup phase: %s abandoned", offset_ns,
                       write ? "MACRO_CMD write" : "ID read"));
      else if (write && !request.error)
        fail($sformatf("core reset %0.1f ns after the setup phase: MACRO_CMD write of 3 answered OKAY", offset_ns));
      else if (!write && (request.error || request.rdata != ID_VALUE))
        fail($sformatf("core reset %0.1f ns after the setup phase: ID read gave 0x%08h (PSLVERR %0d)", offset_ns,
                       request.rdata, request.error));
    endtask

    static task reset_apb_sweep();
      for (int p = 0; p < LINKS; p++)
        far_tolerant[p] = 1'b1;
      loc_tolerant = 1'b1;
      for (int offset = 8; offset <= 60; offset++) begin
        reset_during_access(1'b0, real'(offset));
        reset_during_access(1'b1, real'(offset));
      end
      model_core_reset();
      rate_request = 4'h0;
      forget_macro_shadow();
      wait_links(4'hF, 5000.0);
      for (int p = 0; p < LINKS; p++)
        far_tolerant[p] = 1'b0;
      loc_tolerant = 1'b0;
      note("core reset swept over APB accesses of ID and MACRO_CMD");
    endtask
