    `include "xch_tb_replay_cases.svh"
    `include "xch_tb_link_cases.svh"

    // WORKLOAD
    // Phase 0 sends the flits of read slot 63 and fills 64 words of banks 0 to 3 from the links. Phase 1
    // reads those 256 words, one bank per link port in every slot, and writes the other half.
    static function void plan_workload_phase(logic [7:0] q);
      xch_phase_io io;
      phase_knobs knobs;
      io = new;
      knobs = new;
      for (int p = 0; p < LINKS; p++)
        for (int i = 0; i < 64; i++)
          io.rx_data[p].push_back({$urandom, $urandom, $urandom, $urandom});
      model.predict_reads(q, io);
      model.apply_writes(q, io);
      plan_io[int'(q)] = io;
      plan_knobs[int'(q)] = knobs;
    endfunction

    static task test_workload();
      logic [31:0] perf;
      realtime start_ns;
      realtime end_ns;
      real span_cycles;
      real port_span;
      int phases;

      start_up(1'b0);
      reg_write(REG_IRQ_EN, ERR_ALL);

      for (int s = 0; s < 64; s++)
        for (int p = 0; p < LINKS; p++)
          model.set_read_field(s, p, 1'b1, s == 63, (p + s) % 4, s);
      for (int p = 0; p < LINKS; p++)
        for (int i = 0; i < 64; i++)
          model.set_write_entry(16 * p + i / 6, i % 6, p, i, 1'b0);
      for (int k = 0; k < 2; k++) begin
        model.set_desc(k, k == 0 ? 63 : 0, k == 0 ? 1 : 64, 5'h0F, 5'h0F);
        for (int p = 0; p < LINKS; p++)
          model.set_desc_port(k, p, 16 * p, 64, 0);
      end

      plan_workload_phase(8'd0);
      run_phases(8'd0, 8'd1, 20000.0);

      phases = 1;
      for (int q = 1; q <= phases; q++)
        plan_workload_phase(8'(q));
      sync_model();

      start_ns = $realtime;
      $display("FIGURE workload_start_ns %0d", longint'(start_ns));
      run_phases(8'd1, 8'(phases + 1), 20000.0);
      end_ns = $realtime;
      $display("FIGURE workload_end_ns %0d", longint'(end_ns));

      // PERF against the lanes: every port carries a flit of each slot, so the last phase's data on each port
      // spans its phase_cycles less the 6-cycle read latency. The longest port is taken, not the span over all
      // ports, because a START may wait until its ALIGN can go out four words after the port's last one, and
      // PERF does not count that wait.
      reg_read(REG_PERF, perf);
      span_cycles = 0;
      for (int p = 0; p < LINKS; p++)
        if ((last_data_time[p] - first_data_time[p]) / core_period > span_cycles)
          span_cycles = (last_data_time[p] - first_data_time[p]) / core_period;
      note($sformatf("PERF %0d cycles; last phase's data on the lanes spans %0.1f core cycles on the longest port",
                     perf[15:0], span_cycles));
      if (perf[15:0] < 16'd70)
        fail($sformatf("PERF reads %0d, below the 64 slots and 6 cycles of latency of a 256-flit phase", perf[15:0]));
      if (real'(perf[15:0]) - 7.0 < span_cycles - 4.0 || real'(perf[15:0]) - 7.0 > span_cycles + 4.0)
        fail($sformatf("PERF %0d disagrees with the lanes, where a port's data spans %0.1f cycles", perf[15:0],
                       span_cycles));
      for (int p = 0; p < LINKS; p++) begin
        port_span = (last_data_time[p] - first_data_time[p]) / link_period[p][0];
        if (port_span > 67.0)
          fail($sformatf("port %0d: 64 flits took %0.1f transmit cycles on the lanes", p, port_span + 1.0));
      end
      $display("FIGURE phase_cycles %0d", perf[15:0]);

      check_bank_words(3, 0);
      check_bank_words(3, 1);
    endtask

    // IDLE
    static task test_idle();
      int starts [LINKS];
      int local_flits;
      logic [31:0] perf;
      phase_knobs knobs;

      start_up(1'b0);
      reg_write(REG_IRQ_EN, ERR_ALL);
      for (int p = 0; p < LINKS; p++)
        starts[p] = starts_seen[p];
      local_flits = loc_tx_seen;

      $display("FIGURE idle_start_ns %0d", longint'($realtime));
      #(4000.0);
      $display("FIGURE idle_end_ns %0d", longint'($realtime));

      for (int p = 0; p < LINKS; p++) begin
        if (starts_seen[p] != starts[p])
          fail($sformatf("port %0d: a frame left while no phase was scheduled", p));
        if (!far_aligned[p])
          fail($sformatf("port %0d: far end lost alignment on an idle link", p));
      end
      if (loc_tx_seen != local_flits)
        fail("local port sent a flit while no phase was scheduled");
      if (irq_level !== 1'b0)
        fail("irq_level raised while idle");
      reg_expect(REG_STATUS, 32'h0000_0FF3, 32'h0000_0FF0, "STATUS while idle");
      reg_expect(REG_ERR, 32'hFFFF_FFFF, 32'h0, "ERR while idle");
      reg_read(REG_PERF, perf);
      if (perf != 0)
        fail($sformatf("PERF reads %0d with no phase run", perf));

      // The unit still works after a long idle
      knobs = random_knobs(8);
      plan_phase(8'd0, knobs);
      run_phases(8'd0, 8'd1, 20000.0);

      // Empty read slots after the last flit
      perf_tail_case(8'd1, 13, 3);
      perf_tail_case(8'd2, 29, 12);
    endtask

    // Each port named in ports writes count masked entries into a bank of its own, the links with gap idle words
    // between flits. At full rate that asks up to five masks a cycle of the mask memory, which gives four, so the
    // streams wait for masks. A frame of up to 14 flits fits its RX FIFO however long they wait.
    static function void plan_masked_phase(logic [7:0] q, int count, logic [4:0] ports, int gap);
      xch_phase_io io;
      phase_knobs knobs;
      int k;
      k = int'(q[1:0]);
      io = new;
      knobs = new;
      model.set_desc(k, 64 * k, 1, 5'h00, ports);
      model.rd_sched[64 * k] = '0;
      model.rd_dirty[64 * k] = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p])
          continue;
        model.set_desc_port(k, p, 64 * k + 12 * p, count, 64 * k + 12 * p);
        for (int i = 0; i < count; i++) begin
          model.set_write_entry(64 * k + 12 * p + i / 6, i % 6, p, i, 1'b1);
          model.set_mask(64 * k + 12 * p + i / 4, i % 4, $urandom | 32'h1);
          io.rx_data[p].push_back({$urandom, $urandom, $urandom, $urandom});
        end
        knobs.rx_count[p] = count;
        if (p < LINKS)
          knobs.gap[p] = gap;
      end
      model.predict_reads(q, io);
      model.apply_writes(q, io);
      plan_io[int'(q)] = io;
      plan_knobs[int'(q)] = knobs;
    endfunction

    // SINGLE MASKED STREAM
    // Phases first to first+3 each take 48 masked flits at line rate from one link alone, which a single masked
    // stream keeps up with. Each phase runs alone, so its barrier drops the ready valid bit. With the clocks in
    // lockstep every link has the same path from the END word on its lanes to that barrier, so the valid bit must
    // fall equally long after each link's END word. With +async each link clock has its own phase and period, so
    // the clocks are not in lockstep even with +lockstep.
    static task single_masked_links(input logic [7:0] first);
      realtime latency [LINKS];
      realtime fall;
      real spread_cycles;
      int shortest;
      int longest;

      for (int p = 0; p < LINKS; p++) begin
        plan_masked_phase(first + 8'(p), 48, 5'(1 << p), 0);
        run_phases(first + 8'(p), first + 8'(p + 1), 20000.0);
        check_last_writes(first + 8'(p));

        fall = 0;
        for (int r = 0; r < LINKS; r++)
          if (ready_fall_at[r] > far_end_at[p] && (fall == 0 || ready_fall_at[r] < fall))
            fall = ready_fall_at[r];
        if (fall == 0)
          fail($sformatf("phase %0d: no link announced the ready phase invalid after the END word of port %0d",
                         first + 8'(p), p));
        latency[p] = fall - far_end_at[p];
      end

      shortest = 0;
      longest = 0;
      for (int p = 1; p < LINKS; p++) begin
        if (latency[p] < latency[shortest])
          shortest = p;
        if (latency[p] > latency[longest])
          longest = p;
      end
      spread_cycles = (latency[longest] - latency[shortest]) / core_period;
      note($sformatf("END word to ready valid low: %0.1f %0.1f %0.1f %0.1f ns on ports 0 to 3", latency[0], latency[1],
                     latency[2], latency[3]));
      if (lockstep && !async_links && spread_cycles > 1.0)
        fail($sformatf("the barrier followed the END word of port %0d %0.1f core cycles sooner than that of port %0d",
                       shortest, spread_cycles, longest));
    endtask

    // MERGES, DUPLICATES AND BANK CONFLICTS
    // The phases are numbered from 62, so the run crosses from 63 to 64.
    static task test_merge();
      phase_knobs knobs;
      logic [7:0] q;
      int empty_link;
      logic [4:0] masked_ports;
      int masked_gap;
      int masked_count;

      start_up(1'b0);
      reg_write(REG_IRQ_EN, ERR_ALL);

      // Known words in half 0 from the host, written before the phases are planned, because planning
      // applies their writes to the model's banks
      for (int i = 0; i < 18; i++)
        model.host_bank_write(i % BANKS, $urandom_range(63, 0), {$urandom, $urandom, $urandom, $urandom});
      sync_model();

      // Phase 62: three links merge their first flits into one word, all five ports read one word in slot 0,
      // and slot 1 reads different words of one bank
      q = 8'd62;
      knobs = new;
      knobs.slots = 10;
      for (int p = 0; p < PORTS; p++) begin
        knobs.tx_count[p] = 10;
        knobs.rx_count[p] = 10;
      end
      for (int p = 0; p < LINKS; p++)
        knobs.gap[p] = 4;
      knobs.first_merge = 5'b00111;
      knobs.dup_first_slot = 1'b1;
      knobs.conflict_second_slot = 1'b1;
      knobs.merge_pct = 50;
      knobs.masked_pct = 40;
      plan_phase(q, knobs);

      // Phase 63: two links merge their first flits, the other flits merge at random in different cycles
      knobs = new;
      knobs.slots = 14;
      for (int p = 0; p < PORTS; p++) begin
        knobs.tx_count[p] = 14 - p;
        knobs.rx_count[p] = 12;
      end
      for (int p = 0; p < LINKS; p++)
        knobs.gap[p] = 4;
      knobs.first_merge = 5'b01001;
      knobs.dup_first_slot = 1'b1;
      knobs.conflict_second_slot = 1'b1;
      knobs.merge_pct = 60;
      knobs.masked_pct = 30;
      knobs.dup_pct = 30;
      knobs.conflict_pct = 40;
      plan_phase(q + 8'd1, knobs);
      run_phases(q, q + 8'd2, 20000.0);

      // Phase 64 names no link in RX_MASK, so every link's write stream passes over it, and phase 65 names
      // every port with 8 write entries. The peers announce phase 189 throughout, 123 to 125 phases ahead,
      // which still counts as later. Phase 66 is random, except that it names one link and the local port
      // with no write entry, so that link delivers an empty frame.
      q = q + 8'd2;
      for (int i = 0; i < 3; i++) begin
        knobs = random_knobs(8);
        knobs.merge_pct = 50;
        knobs.dup_pct = 30;
        knobs.conflict_pct = 40;
        if (i == 0) begin
          for (int p = 0; p < LINKS; p++)
            knobs.rx_count[p] = 0;
          knobs.rx_count[LOCAL] = $urandom_range(8, 1);
        end else if (i == 1) begin
          for (int p = 0; p < PORTS; p++)
            knobs.rx_count[p] = 8;
          for (int p = 0; p < LINKS; p++)
            knobs.gap[p] = LINKS;
        end else begin
          empty_link = $urandom_range(LINKS - 1, 0);
          knobs.empty_named = 5'(1 << empty_link) | 5'(1 << LOCAL);
          knobs.rx_count[empty_link] = 0;
          knobs.rx_count[LOCAL] = 0;
        end
        knobs.first_merge = 5'($urandom_range(31, 0)) & 5'(((knobs.rx_count[0] > 0) ? 1 : 0) |
                            ((knobs.rx_count[1] > 0) ? 2 : 0) | ((knobs.rx_count[2] > 0) ? 4 : 0) |
                            ((knobs.rx_count[3] > 0) ? 8 : 0) | ((knobs.rx_count[4] > 0) ? 16 : 0));
        plan_phase(q + 8'(i), knobs);
      end
      run_phases(q, q + 8'd3, 20000.0, 189);
      check_last_writes(q + 8'd2);

      // Phase 67: 12 masked writes from every port at full rate, or as +masked_ports, +masked_count and
      // +masked_gap give
      if (!$value$plusargs("masked_ports=%h", masked_ports))
        masked_ports = 5'h1F;
      if (!$value$plusargs("masked_count=%d", masked_count))
        masked_count = 12;
      if (!$value$plusargs("masked_gap=%d", masked_gap))
        masked_gap = 0;
      plan_masked_phase(q + 8'd3, masked_count, masked_ports, masked_gap);
      run_phases(q + 8'd3, q + 8'd4, 20000.0);
      check_last_writes(q + 8'd3);

      single_masked_links(q + 8'd4);
      conflict_bound_cases(q + 8'd8);

      check_bank_words(8, 0);
      check_bank_words(8, 1);
    endtask

    // NEIGHBOURS OUT OF STEP
    // The far end of port p raises its ready phase some time after each of the DUT's frames arrives
    static task advance_ready(input int p, input logic [7:0] first, input logic [7:0] last);
      far_ready[p] = first;
      far_ready_valid[p] = 1'b1;
      while (far_ready[p] != last) begin
        while (exp_tx_queue[p].size() > 0 && exp_tx_queue[p][0].phase == far_ready[p])
          #(core_period);
        #(core_period * $urandom_range(200, 0));
        far_ready[p] = far_ready[p] + 8'd1;
      end
    endtask

    static task pause_local(input int after_flits, input int cycles);
      int start;
      start = loc_rx_sent;
      while (loc_rx_sent < start + after_flits && loc_rx_queue.size() > 0)
        #(core_period);
      loc_rx_pause = 1'b1;
      loc_tx_credit_pause = 1'b1;
      #(core_period * cycles);
      loc_rx_pause = 1'b0;
      loc_tx_credit_pause = 1'b0;
    endtask

    static task test_skew();
      phase_knobs knobs;
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      logic [7:0] first;

      start_up(1'b0);
      reg_write(REG_IRQ_EN, ERR_ALL);

      // Phases 126 to 129 cross from 127 to 128
      first = 8'd126;
      for (int segment = 0; segment < 1; segment++) begin
        for (int i = 0; i < 4; i++) begin
          knobs = random_knobs(12);
          knobs.start_delay_max = 200;
          knobs.tx_count[LOCAL] = knobs.slots;
          knobs.rx_count[LOCAL] = 20;
          plan_phase(first + 8'(i), knobs);
        end
        for (int i = 0; i < 4; i++)
          queue_phase(first + 8'(i), 1'b1);
        sync_model();
        for (int p = 0; p < LINKS; p++) begin
          automatic int port = p;
          automatic logic [7:0] from = first;
          fork
            advance_ready(port, from, from + 8'd3);
          join_none
        end
        fork
          pause_local(6, 150);
        join_none
        start_run(first, first + 8'd4);
        wait_run_end(40000.0, err, failed, phase);
        if (err != (32'h1 << ERR_DONE))
          fail($sformatf("skewed phases %0d to %0d: ERR 0x%08h, FAILED 0x%08h", first, first + 8'd3, err, failed));
        if (phase[7:0] != first + 8'd4)
          fail($sformatf("PHASE_CUR is %0d, expected %0d", phase[7:0], first + 8'd4));
        drain(5000.0);
        clear_err();
        note($sformatf("skewed phases %0d to %0d passed", first, first + 8'd3));
        check_last_writes(first + 8'd3);
        first = first + 8'd4;
      end
      check_bank_words(4, 0);
      check_bank_words(4, 1);
    endtask

    // WAKE FROM IDLE
    static task test_wake();
      phase_knobs knobs;
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      logic [31:0] status;
      int starts [LINKS];

      start_up(1'b0);
      reg_write(REG_IRQ_EN, ERR_ALL);

      // Phase 254 only receives, and its frames come 3 us after RUN
      knobs = new;
      knobs.slots = 1;
      for (int p = 0; p < PORTS; p++)
        knobs.rx_count[p] = 8;
      for (int p = 0; p < LINKS; p++)
        knobs.gap[p] = 5;
      knobs.masked_pct = 0;
      knobs.merge_pct = 0;
      plan_phase(8'd254, knobs);
      queue_phase(8'd254, 1'b0);
      sync_model();
      #(2000.0);
      start_run(8'd254, 8'd255);
      #(3000.0);
      reg_read(REG_STATUS, status);
      if (!status[0])
        fail($sformatf("RUN cleared before any frame arrived, STATUS 0x%08h", status));
      for (int p = 0; p < LINKS; p++)
        far_ready_valid[p] = 1'b1;
      queue_phase(8'd254, 1'b1, 1'b0);
      wait_run_end(20000.0, err, failed, phase);
      if (err != (32'h1 << ERR_DONE))
        fail($sformatf("phase 254 woken by its neighbours: ERR 0x%08h, FAILED 0x%08h", err, failed));
      drain(3000.0);
      clear_err();

      // Phase 255 sends to every port and waits 3 us for the neighbours' ready phase and frames
      knobs = random_knobs(8);
      for (int p = 0; p < PORTS; p++)
        knobs.tx_count[p] = $urandom_range(knobs.slots, 1);
      knobs.rx_count[LOCAL] = 8;
      plan_phase(8'd255, knobs);
      queue_phase(8'd255, 1'b0);
      for (int p = 0; p < LINKS; p++) begin
        far_ready[p] = 8'd254;
        far_ready_valid[p] = 1'b1;
        starts[p] = starts_seen[p];
      end
      sync_model();
      start_run(8'd255, 8'd0);
      #(3000.0);
      for (int p = 0; p < LINKS; p++)
        if (starts_seen[p] != starts[p])
          fail($sformatf("port %0d: frame sent before the neighbour's ready phase allowed it", p));
      for (int p = 0; p < LINKS; p++)
        far_ready[p] = 8'd255;
      queue_phase(8'd255, 1'b1, 1'b0);
      wait_run_end(20000.0, err, failed, phase);
      if (err != (32'h1 << ERR_DONE))
        fail($sformatf("phase 255 woken by its neighbours: ERR 0x%08h, FAILED 0x%08h", err, failed));
      drain(3000.0);
      clear_err();

      // A die left idle with RUN clear, then an ordinary phase numbered 0
      #(3000.0);
      knobs = random_knobs(8);
      plan_phase(8'd0, knobs);
      run_phases(8'd0, 8'd1, 20000.0);
      check_last_writes(8'd0);
      rewind_case();
      check_bank_words(4, 0);
      check_bank_words(4, 1);
    endtask

    // PHASE_CUR moved back from 70 to 10, with RUN set at once. While RUN is set the ready phase is valid and
    // equals PHASE_CUR, so no peer may see a later one. Phase 10 sends bank 1 words 0 to 15 to the local port,
    // and phase 11 writes them from port 0, whose peer sends as soon as the ready phase allows.
    static task rewind_case();
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      xch_phase_io io;
      bit watching;
      int announced_max;

      for (int w = 0; w < 16; w++)
        model.host_bank_write(1, w, {$urandom, $urandom, $urandom, $urandom});
      sync_model();
      reg_write(REG_PHASE, {16'h0, 8'd70, 8'd70});
      #(300.0);

      for (int s = 0; s < 32; s++) begin
        model.rd_sched[128 + s] = '0;
        model.set_read_field(128 + s, LOCAL, 1'b1, s == 31, 1, s % 16);
      end
      model.set_desc(2, 128, 32, 5'h10, 5'h00);
      for (int p = 0; p < PORTS; p++)
        model.set_desc_port(2, p, 0, 0, 0);
      io = new;
      model.predict_reads(8'd10, io);
      plan_io[10] = io;
      plan_knobs[10] = new;

      model.rd_sched[192] = '0;
      model.rd_dirty[192] = 1'b1;
      model.set_desc(3, 192, 1, 5'h00, 5'h01);
      for (int p = 0; p < PORTS; p++)
        model.set_desc_port(3, p, 200, p == 0 ? 16 : 0, 0);
      for (int i = 0; i < 16; i++)
        model.set_write_entry(200 + i / 6, i % 6, 1, i, 1'b0);
      io = new;
      for (int i = 0; i < 16; i++)
        io.rx_data[0].push_back({$urandom, $urandom, $urandom, $urandom});
      model.predict_reads(8'd11, io);
      model.apply_writes(8'd11, io);
      plan_io[11] = io;
      plan_knobs[11] = new;

      queue_phase(8'd10, 1'b1);
      queue_phase(8'd11, 1'b1);
      for (int p = 0; p < LINKS; p++) begin
        far_ready[p] = 8'd11;
        far_ready_valid[p] = 1'b1;
      end
      sync_model();
      watching = 1'b1;
      announced_max = -1;
      fork
        while (watching) begin
          for (int p = 0; p < LINKS; p++)
            if (dut_ready_valid[p] && !(dut_ready[p] inside {8'd10, 8'd11, 8'd12})
                && int'(dut_ready[p]) > announced_max)
              announced_max = int'(dut_ready[p]);
          #(core_period);
        end
      join_none
      start_run(8'd10, 8'd12);
      wait_run_end(20000.0, err, failed, phase);
      watching = 1'b0;
      if (announced_max >= 0)
        fail($sformatf("a link announced ready phase %0d as valid after RUN was set with PHASE_CUR 10", announced_max));
      if (err != (32'h1 << ERR_DONE))
        fail($sformatf("phases 10 and 11 after PHASE_CUR moved back: ERR 0x%08h, FAILED 0x%08h", err, failed));
      drain(3000.0);
      clear_err();
    endtask

    // RATE CHANGES
    static task wait_rates(input logic [3:0] tx_rate, input logic [3:0] rx_rate, input logic [3:0] ports,
                              input realtime limit_ns);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        reg_read(REG_STATUS, status);
        if ((status[15:12] & ports) == (tx_rate & ports) && (status[19:16] & ports) == (rx_rate & ports) &&
            (status[11:8] & ports) == ports && (status[7:4] & ports) == ports)
          return;
        if ($realtime - start > limit_ns) begin
          fail($sformatf("rates not reached after %0.0f ns: STATUS 0x%08h, expected transmit %b receive %b",
                         limit_ns, status, tx_rate, rx_rate));
          return;
        end
        #(200.0);
      end
    endtask

    static task far_follow_rate(input int p, input bit rate);
      wait (far_rx_rate[p] == rate);
      #(100.0 + $urandom_range(500, 0));
      far_rate_target[p] = rate;
    endtask

    // Switches every link to the new rate while phases first to first+2 run
    static task switch_under_traffic(input logic [7:0] first, input bit rate);
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      int starts;
      phase_knobs knobs;
      for (int i = 0; i < 3; i++) begin
        knobs = random_knobs(10);
        for (int p = 0; p < LINKS; p++)
          knobs.tx_count[p] = $urandom_range(knobs.slots, 1);
        plan_phase(first + 8'(i), knobs);
        queue_phase(first + 8'(i), 1'b1);
      end
      for (int p = 0; p < LINKS; p++) begin
        far_ready[p] = first + 8'd2;
        far_ready_valid[p] = 1'b1;
      end
      sync_model();
      starts = starts_seen[0];
      start_run(first, first + 8'd3);
      while (starts_seen[0] == starts)
        #(core_period);
      rate_request = {4{rate}};
      reg_write(REG_CTRL, {20'h0, rate_request, 8'h01});
      for (int p = 0; p < LINKS; p++) begin
        automatic int port = p;
        fork
          far_follow_rate(port, rate);
        join_none
      end
      wait_run_end(40000.0, err, failed, phase);
      if (err != (32'h1 << ERR_DONE))
        fail($sformatf("phases across the switch to rate %0d: ERR 0x%08h, FAILED 0x%08h", rate, err, failed));
      drain(5000.0);
      clear_err();
      wait_rates({4{rate}}, {4{rate}}, 4'hF, 10000.0);
      note($sformatf("every link switched to R%0d under traffic", rate + 1));
    endtask

    static task test_rate();
      phase_knobs knobs;
      logic [31:0] status;
      realtime start;
      int p;

      start_up(1'b0);
      reg_write(REG_IRQ_EN, ERR_ALL);
      for (int q = 0; q < 2; q++)
        plan_phase(8'(q), random_knobs(8));
      run_phases(8'd0, 8'd2, 20000.0);

      switch_under_traffic(8'd2, 1'b1);
      for (int q = 5; q < 7; q++)
        plan_phase(8'(q), random_knobs(8));
      run_phases(8'd5, 8'd7, 20000.0);
      switch_under_traffic(8'd7, 1'b0);

      // Rate hunt: one far end moves to R2 without a RATE word, and its PHY delivers noise while the
      // DUT's receiver is at the other rate
      p = $urandom_range(LINKS - 1, 0);
      far_rate_word[p] = 1'b0;
      far_rate_target[p] = 1'b1;
      start = $realtime;
      forever begin
        reg_read(REG_STATUS, status);
        far_garbage[p] = status[16 + p] != far_tx_rate[p];
        if (!far_garbage[p] && status[8 + p])
          break;
        if ($realtime - start > 4096.0 * core_period * 3.0 + 3000.0) begin
          fail($sformatf("port %0d: receiver did not find the far end's R2 by the rate hunt, STATUS 0x%08h", p, status));
          far_garbage[p] = 1'b0;
          break;
        end
        #(150.0);
      end
      note($sformatf("port %0d: rate hunt found R2 after %0.0f ns", p, $realtime - start));
      far_rate_word[p] = 1'b1;
      wait_links(4'hF, 5000.0);
      plan_phase(8'd10, random_knobs(8));
      run_phases(8'd10, 8'd11, 20000.0);

      far_rate_target[p] = 1'b0;
      wait_rates(4'h0, 4'h0, 4'hF, 5000.0);
      plan_phase(8'd11, random_knobs(8));
      run_phases(8'd11, 8'd12, 20000.0);
      unannounced_rate_cases(8'd12);
      loopback_cases(8'd16);
      check_bank_words(4, 0);
      check_bank_words(4, 1);
    endtask

    // ERRORS AND REPLAY
    typedef enum int {
      INJECT_DROP,
      INJECT_CRC,
      INJECT_SKEW,
      INJECT_CTL,
      INJECT_TIMEOUT,
      INJECT_LATE,
      INJECT_ABORT,
      INJECT_START_MIXED,
      INJECT_RATE_MIXED,
      INJECT_UNKNOWN,
      INJECT_LONG,
      INJECT_PEER_LATE,
      INJECT_READ_STALL,
      INJECT_ALIGN_MIXED
    } inject_t;

    localparam logic [7:0] TYPE_UNKNOWN = 8'h55;

    static bit          stall_to_links;       // the stalled phase also sends to every link

    static task error_case(input inject_t kind, input logic [7:0] q, input int p, input logic [31:0] required,
                              input logic [31:0] allowed, input logic [31:0] irq_enable);
      phase_knobs knobs;
      link_frame frame;
      link_frame stale;
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      logic [31:0] first_bit;
      int saved_skew;
      int starts [LINKS];
      int local_flits;
      bit stall_links;

      // With stall_to_links or +read_stall_links the stalled slots also send to every link
      stall_links = kind == INJECT_READ_STALL && (stall_to_links || $test$plusargs("read_stall_links"));
      knobs = new;
      knobs.slots = kind == INJECT_READ_STALL ? 24 : 8;
      for (int i = 0; i < LINKS; i++) begin
        knobs.tx_count[i] = kind == INJECT_READ_STALL && !stall_links ? 0 : $urandom_range(knobs.slots, 1);
        knobs.rx_count[i] = $urandom_range(12, 8);
        knobs.gap[i] = 4;
      end
      if (kind == INJECT_READ_STALL)
        knobs.tx_count[LOCAL] = knobs.slots;
      plan_phase(q, knobs);
      queue_phase(q, 1'b1);

      frame = far_tx_queue[p][far_tx_queue[p].size() - 1];
      saved_skew = far_skew[p][1];
      case (kind)
        INJECT_DROP:    frame.drop_index = 5;
        INJECT_CRC:     frame.crc_flip_index = 3;
        INJECT_CTL:     frame.ctl_flip_index = 4;
        INJECT_SKEW: begin
          frame.skew_index = 6;
          frame.skew_words = 5;
        end
        INJECT_TIMEOUT: void'(far_tx_queue[p].pop_back());
        INJECT_LATE: begin
          stale = new;
          stale.phase = q - 8'd1;
          for (int i = 0; i < 5; i++)
            stale.data.push_back({$urandom, $urandom, $urandom, $urandom});
          far_tx_queue[p].push_front(stale);
        end
        INJECT_ABORT: begin
          frame.control_index = 5;
          frame.control_type = TYPE_ABORT;
        end
        INJECT_START_MIXED: begin
          frame.control_index = 2;
          frame.control_type = TYPE_START;
          frame.control_mixed = 1'b1;
        end
        INJECT_RATE_MIXED: begin
          frame.control_index = 3;
          frame.control_type = TYPE_RATE;
          frame.control_mixed = 1'b1;
        end
        INJECT_UNKNOWN: begin
          frame.control_index = 6;
          frame.control_type = TYPE_UNKNOWN;
        end
        INJECT_LONG: frame.data.push_back({$urandom, $urandom, $urandom, $urandom});
        INJECT_ALIGN_MIXED: begin
          frame.control_index = 5;
          frame.control_type = TYPE_ALIGN;
          frame.control_mixed = 1'b1;
        end
        default: ;
      endcase
      if (kind == INJECT_TIMEOUT)
        reg_write(REG_TIMEOUT, 32'd3000);
      else if (kind == INJECT_PEER_LATE || kind == INJECT_READ_STALL)
        reg_write(REG_TIMEOUT, 32'd1000);
      reg_write(REG_IRQ_EN, irq_enable);
      for (int i = 0; i < LINKS; i++) begin
        far_ready[i] = kind == INJECT_PEER_LATE && i == p ? q - 8'd1 : q;
        far_ready_valid[i] = 1'b1;
        starts[i] = starts_seen[i];
        if (stall_links)
          far_tolerant[i] = 1'b1;
      end
      local_flits = loc_tx_seen;
      if (kind == INJECT_READ_STALL) begin
        loc_tx_credit_pause = 1'b1;
        loc_tolerant = 1'b1;
      end
      sync_model();
      start_run(q, q + 8'd1);
      wait_run_end(30000.0, err, failed, phase);
      far_skew[p][1] = saved_skew;
      forget_unsent_frames();

      // A phase that times out waiting for a peer issues no read, and one stalled in its reads sends at most
      // the local flits that the array had credits for
      if (kind == INJECT_PEER_LATE) begin
        for (int i = 0; i < LINKS; i++)
          if (starts_seen[i] != starts[i])
            fail($sformatf("port %0d: frame sent in phase %0d, which timed out before its reads", i, q));
        if (loc_tx_seen != local_flits)
          fail($sformatf("local port: %0d flits sent in phase %0d, which timed out before its reads",
                         loc_tx_seen - local_flits, q));
      end
      if (kind == INJECT_READ_STALL && loc_tx_seen - local_flits != 8)
        fail($sformatf("local port: %0d flits sent while the array returned no credit, expected 8",
                       loc_tx_seen - local_flits));

      // Outcome of the failed phase
      if ((err & required) != required || (err & ~(required | allowed)) != 0)
        fail($sformatf("%s on port %0d: ERR 0x%08h, required 0x%08h, allowed 0x%08h", kind.name(), p, err,
                       required, allowed));
      if (failed[8:0] != {1'b1, q})
        fail($sformatf("%s on port %0d: FAILED 0x%08h, expected phase %0d", kind.name(), p, failed, q));
      if (phase[7:0] != q)
        fail($sformatf("%s on port %0d: PHASE_CUR %0d after the failure, expected %0d", kind.name(), p, phase[7:0], q));
      #(200.0);
      if (irq_level !== ((err & irq_enable) != 0))
        fail($sformatf("%s: irq_level %b with ERR 0x%08h and IRQ_EN 0x%08h", kind.name(), irq_level, err, irq_enable));

      // ERR clears bit by bit
      first_bit = required & ~(required - 32'h1);
      reg_write(REG_ERR, first_bit);
      reg_expect(REG_ERR, 32'hFFFF_FFFF, err & ~first_bit, "ERR after clearing one bit");
      clear_err();
      #(200.0);
      if (irq_level !== 1'b0)
        fail("irq_level still high with ERR clear");
      if (kind == INJECT_TIMEOUT || kind == INJECT_PEER_LATE || kind == INJECT_READ_STALL)
        reg_write(REG_TIMEOUT, 32'd0);
      reg_write(REG_IRQ_EN, ERR_ALL);

      // Flits that the failed phase never read are not waited for
      if (kind == INJECT_PEER_LATE || kind == INJECT_READ_STALL) begin
        for (int i = 0; i < LINKS; i++)
          exp_tx_queue[i].delete();
        exp_loc_tx.delete();
        exp_loc_tx_care.delete();
      end
      loc_tx_credit_pause = 1'b0;
      far_ready[p] = q;

      // Replay
      wait_links(4'hF, 5000.0);
      drain(3000.0);
      clear_traffic();
      if (stall_links || kind == INJECT_READ_STALL) begin
        while (far_tx_busy[0] || far_tx_busy[1] || far_tx_busy[2] || far_tx_busy[3])
          #(core_period);
        #(500.0);
        for (int i = 0; i < LINKS; i++)
          far_tolerant[i] = 1'b0;
        loc_tolerant = 1'b0;
      end
      replay_run(q, q + 8'd1);
      wait_run_end(30000.0, err, failed, phase);
      if (err != (32'h1 << ERR_DONE))
        fail($sformatf("replay of phase %0d after %s: ERR 0x%08h, FAILED 0x%08h", q, kind.name(), err, failed));
      drain(3000.0);
      clear_err();
      note($sformatf("%s on port %0d reported and replayed", kind.name(), p));
    endtask

    // Every link delivers 40 flits at one a cycle into different words of bank 0, four times the rate that
    // the conflict bound allows. The rotation shares the bank among the links, so the RX FIFOs overflow. Only
    // errors up to FAILED are reported, so at least one link reports a broken frame, and the others may
    // report their own errors too. The replay writes each link into a bank of its own.
    static task overflow_case(input logic [7:0] q);
      xch_phase_io io;
      phase_knobs knobs;
      link_frame frame;
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      logic [31:0] allowed;
      int k;

      k = int'(q[1:0]);
      io = new;
      knobs = new;
      model.set_desc(k, 64 * k, 1, 5'h00, 5'h0F);
      model.rd_sched[64 * k] = '0;
      model.rd_dirty[64 * k] = 1'b1;
      model.set_desc_port(k, LOCAL, 0, 0, 0);
      for (int p = 0; p < LINKS; p++) begin
        model.set_desc_port(k, p, 64 * k + 12 * p, 40, 64 * k + 12 * p);
        for (int i = 0; i < 40; i++) begin
          model.set_write_entry(64 * k + 12 * p + i / 6, i % 6, 0, 16 * p + i % 16, 1'b0);
          io.rx_data[p].push_back({$urandom, $urandom, $urandom, $urandom});
        end
        frame = new;
        frame.phase = q;
        frame.data = io.rx_data[p];
        far_tx_queue[p].push_back(frame);
        far_ready[p] = q;
        far_ready_valid[p] = 1'b1;
      end
      model.forget_writes(q);
      sync_model();
      start_run(q, q + 8'd1);
      wait_run_end(30000.0, err, failed, phase);
      forget_unsent_frames();
      allowed = (32'hF << ERR_CRC) | (32'hF << ERR_COUNT) | (32'hF << ERR_SEQ);
      if ((err & (32'hF << ERR_BROKEN)) == 0 || (err & ~(allowed | (32'hF << ERR_BROKEN))) != 0)
        fail($sformatf("four links at full rate into bank 0: ERR 0x%08h, expected a broken frame on a link", err));
      if (failed[8:0] != {1'b1, q} || phase[7:0] != q)
        fail($sformatf("four links at full rate into bank 0: FAILED 0x%08h, PHASE 0x%08h", failed, phase));
      note($sformatf("four links at full rate into bank 0 failed phase %0d with ERR 0x%08h", q, err));
      clear_err();
      wait_links(4'hF, 5000.0);
      drain(3000.0);

      // Replay
      for (int p = 0; p < LINKS; p++)
        for (int i = 0; i < 40; i++)
          model.set_write_entry(64 * k + 12 * p + i / 6, i % 6, p + 1, i, 1'b0);
      model.apply_writes(q, io);
      for (int p = 0; p < LINKS; p++)
        knobs.rx_count[p] = 40;
      plan_io[int'(q)] = io;
      plan_knobs[int'(q)] = knobs;
      peers_ready(q);
      sync_model();
      replay_run(q, q + 8'd1);
      expect_replay("four links at full rate into bank 0", q + 8'd1);
      check_last_writes(q);
    endtask

    static task test_errors();
      logic [31:0] status;
      int p;

      start_up(1'b0);
      reg_write(REG_IRQ_EN, ERR_ALL);
      plan_phase(8'd0, random_knobs(8));
      run_phases(8'd0, 8'd1, 20000.0);

      error_case(INJECT_DROP, 8'd1, 0, 32'h1 << (ERR_COUNT + 0), 32'h1 << (ERR_CRC + 0), ERR_ALL);
      error_case(INJECT_CRC, 8'd2, 1, 32'h1 << (ERR_CRC + 1), 32'h0, 32'hF << ERR_CRC);
      error_case(INJECT_SKEW, 8'd3, 2, 32'h1 << (ERR_BROKEN + 2),
                 (32'h1 << (ERR_CRC + 2)) | (32'h1 << (ERR_COUNT + 2)) | (32'h1 << (ERR_SEQ + 2)), ERR_ALL);
      error_case(INJECT_CTL, 8'd4, 3, 32'h1 << (ERR_BROKEN + 3),
                 (32'h1 << (ERR_CRC + 3)) | (32'h1 << (ERR_COUNT + 3)) | (32'h1 << (ERR_SEQ + 3)), ERR_ALL);
      error_case(INJECT_TIMEOUT, 8'd5, 0, 32'h1 << ERR_TIMEOUT, 32'h0, ERR_ALL);
      error_case(INJECT_LATE, 8'd6, 1, 32'h1 << (ERR_SEQ + 1), 32'h0, ERR_ALL & ~(32'hF << ERR_SEQ));
      overflow_case(8'd7);

      // Lane skew: 4 words is beyond the deskew buffers and 3 words is absorbed
      p = $urandom_range(LINKS - 1, 0);
      far_tolerant[p] = 1'b1;
      for (int l = 0; l < 4; l++)
        far_skew[p][l] = 0;
      // The far end sends ALIGN every 8 words, so a skew of 5 would pass for one of 3 the other way
      far_skew[p][2] = 4;
      #(1500.0);
      reg_read(REG_STATUS, status);
      if (status[8 + p])
        fail($sformatf("port %0d: receiver aligned with 4 words of lane skew", p));
      far_skew[p][2] = 3;
      far_skew[p][0] = 1;
      wait_links(4'hF, 2000.0);
      far_tolerant[p] = 1'b0;
      plan_phase(8'd8, random_knobs(8));
      run_phases(8'd8, 8'd9, 20000.0);

      // Words that break a frame at the receiver, a frame longer than WR_COUNT, and timeouts before and during
      // the reads
      error_case(INJECT_ABORT, 8'd9, 2, 32'h1 << (ERR_BROKEN + 2),
                 (32'h1 << (ERR_CRC + 2)) | (32'h1 << (ERR_COUNT + 2)) | (32'h1 << (ERR_SEQ + 2)), ERR_ALL);
      error_case(INJECT_START_MIXED, 8'd10, 3, 32'h1 << (ERR_BROKEN + 3),
                 (32'h1 << (ERR_CRC + 3)) | (32'h1 << (ERR_COUNT + 3)) | (32'h1 << (ERR_SEQ + 3)), ERR_ALL);
      error_case(INJECT_RATE_MIXED, 8'd11, 0, 32'h1 << (ERR_BROKEN + 0),
                 (32'h1 << (ERR_CRC + 0)) | (32'h1 << (ERR_COUNT + 0)) | (32'h1 << (ERR_SEQ + 0)), ERR_ALL);
      error_case(INJECT_UNKNOWN, 8'd12, 1, 32'h1 << (ERR_BROKEN + 1),
                 (32'h1 << (ERR_CRC + 1)) | (32'h1 << (ERR_COUNT + 1)) | (32'h1 << (ERR_SEQ + 1)), ERR_ALL);
      error_case(INJECT_LONG, 8'd13, 2, 32'h1 << (ERR_COUNT + 2), 32'h0, ERR_ALL);
      error_case(INJECT_PEER_LATE, 8'd14, 3, 32'h1 << ERR_TIMEOUT, 32'h0, ERR_ALL);
      error_case(INJECT_READ_STALL, 8'd15, 0, 32'h1 << ERR_TIMEOUT, 32'h0, ERR_ALL);

      // An ALIGN word whose lanes disagree, four idle words after a flit. Neither wakes the RX datapath, so the
      // loss of alignment alone must break the frame.
      error_case(INJECT_ALIGN_MIXED, 8'd16, 1, 32'h1 << (ERR_BROKEN + 1),
                 (32'h1 << (ERR_CRC + 1)) | (32'h1 << (ERR_COUNT + 1)) | (32'h1 << (ERR_SEQ + 1)), ERR_ALL);

      // A timeout in the reads of a phase that also sends to every link. The remaining link slots must still
      // issue, so that each open frame ends with its last flit and END before the replay sends it again.
      stall_to_links = 1'b1;
      error_case(INJECT_READ_STALL, 8'd17, 0, 32'h1 << ERR_TIMEOUT, 32'h0, ERR_ALL);
      stall_to_links = 1'b0;
      replay_cases(8'd18);
      bad_lead_cases(8'd24);
      check_bank_words(4, 0);
      check_bank_words(4, 1);
    endtask

    // REGISTERS
    static task check_rw(input logic [11:0] addr, input logic [31:0] writable, input string name);
      logic [31:0] value;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, 32'hFFFF_FFFF, writable, name);
      value = $urandom;
      reg_write(addr, value);
      reg_expect(addr, 32'hFFFF_FFFF, value & writable, name);
      reg_write(addr, 32'h0);
      reg_expect(addr, 32'hFFFF_FFFF, 32'h0, name);
    endtask

    static task check_value(input logic [11:0] addr, input logic [31:0] writable, input string name);
      logic [31:0] value;
      value = $urandom;
      reg_write(addr, value);
      reg_expect(addr, 32'hFFFF_FFFF, value & writable, name);
    endtask

    static task check_ro(input logic [11:0] addr, input string name);
      logic [31:0] previous;
      reg_read(addr, previous);
      reg_write(addr, ~previous);
      reg_expect(addr, 32'hFFFF_FFFF, previous, name);
    endtask

    // Writes a pattern into one word of a macro and reads it back, keeping the model in step
    static task check_macro_word(input int target, input int word);
      flit_t pattern;
      flit_t data;
      int words;
      words = target == TARGET_RD_SCHED || target == TARGET_WR_SCHED ? 2 : 4;
      pattern = {$urandom, $urandom, $urandom, $urandom};
      if (words == 2)
        pattern[127:64] = '0;
      macro_write(target, word, pattern, words);
      macro_read(target, word, data, words);
      if (data != pattern)
        fail($sformatf("macro target %0d word %0d reads %h after writing %h", target, word, data, pattern));
      case (target)
        TARGET_RD_SCHED: model.rd_sched[word] = pattern[63:0];
        TARGET_WR_SCHED: model.wr_sched[word] = pattern[63:0];
        TARGET_MASK:     model.mask_mem[word] = pattern;
        default: begin
          model.bank_data[target - TARGET_BANK][word] = pattern;
          model.bank_care[target - TARGET_BANK][word] = '1;
        end
      endcase
    endtask

    static task test_apb();
      logic [31:0] data;
      logic [31:0] saved;
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      flit_t word;
      phase_knobs knobs;
      int base;
      int target_bank;
      int target_word;
      int other_bank;
      int other_word;
      logic [11:0] unlisted [8] = '{12'h038, 12'h03C, 12'h050, 12'h0FC, 12'h11C, 12'h180, 12'h200, 12'hFFC};

      start_up(1'b0);

      // Reset values
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
      reg_expect(REG_STATUS, 32'h100F_FFF3, 32'h0000_0FF0, "STATUS");
      reg_expect(REG_PHASE, 32'hFFFF_FFFF, 32'h0, "PHASE");
      reg_expect(REG_ERR, 32'hFFFF_FFFF, 32'h0, "ERR");
      reg_expect(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0, "IRQ_EN");
      reg_expect(REG_TIMEOUT, 32'hFFFF_FFFF, 32'h0, "TIMEOUT");
      reg_expect(REG_FAILED, 32'hFFFF_FFFF, 32'h0, "FAILED");
      reg_expect(REG_PEER_VALID, 32'hFFFF_FFFF, 32'h0, "PEER_VALID");
      reg_expect(REG_PERF, 32'hFFFF_FFFF, 32'h0, "PERF");
      reg_expect(REG_MACRO_ADDR, 32'hFFFF_FFFF, 32'h0, "MACRO_ADDR");
      for (int i = 0; i < 4; i++)
        reg_expect(12'(REG_MACRO_DATA + 4 * i), 32'hFFFF_FFFF, 32'h0, "MACRO_DATA");
      for (int k = 0; k < 4; k++) begin
        reg_expect(desc_read_addr(k), 32'hFFFF_FFFF, 32'h0, "DESC_READ");
        reg_expect(desc_mask_addr(k), 32'hFFFF_FFFF, 32'h0, "DESC_MASK");
        for (int p = 0; p < PORTS; p++)
          reg_expect(desc_port_addr(k, p), 32'hFFFF_FFFF, 32'h0, "DESC_PORT");
      end
      if (irq_level !== 1'b0)
        fail("irq_level high after reset");

      // Ready phases of the peers
      for (int p = 0; p < LINKS; p++) begin
        far_ready[p] = 8'(17 * (p + 1));
        far_ready_valid[p] = 1'b1;
      end
      #(300.0);
      reg_expect(REG_PEER_PHASE, 32'hFFFF_FFFF, 32'h4433_2211, "PEER_PHASE");
      reg_expect(REG_PEER_VALID, 32'hFFFF_FFFF, 32'h0000_000F, "PEER_VALID");

      // Read-write fields
      check_rw(REG_IRQ_EN, ERR_ALL, "IRQ_EN");
      check_rw(REG_TIMEOUT, 32'h000F_FFFF, "TIMEOUT");
      check_rw(REG_PHASE, 32'h0000_FFFF, "PHASE");
      check_rw(REG_MACRO_ADDR, 32'h0000_FF0F, "MACRO_ADDR");
      for (int i = 0; i < 4; i++)
        check_rw(12'(REG_MACRO_DATA + 4 * i), 32'hFFFF_FFFF, "MACRO_DATA");
      forget_macro_shadow();
      // Every field of descriptor 0, and one value in each register of the others to check the decode
      check_rw(desc_read_addr(0), 32'h01FF_00FF, "DESC_READ");
      check_rw(desc_mask_addr(0), 32'h0000_1F1F, "DESC_MASK");
      for (int p = 0; p < PORTS; p++)
        check_rw(desc_port_addr(0, p), 32'hFF01_FFFF, "DESC_PORT");
      for (int k = 1; k < 4; k++) begin
        check_value(desc_read_addr(k), 32'h01FF_00FF, "DESC_READ");
        check_value(desc_mask_addr(k), 32'h0000_1F1F, "DESC_MASK");
        for (int p = 0; p < PORTS; p++)
          check_value(desc_port_addr(k, p), 32'hFF01_FFFF, "DESC_PORT");
      end
      for (int k = 0; k < 4; k++) begin
        reg_write(desc_read_addr(k), 32'h0);
        reg_write(desc_mask_addr(k), 32'h0);
        for (int p = 0; p < PORTS; p++)
          reg_write(desc_port_addr(k, p), 32'h0);
      end
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0F00, "CTRL");
      reg_write(REG_CTRL, 32'h0);
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
      wait_rates(4'h0, 4'h0, 4'hF, 10000.0);

      // Read-only registers, unlisted addresses and W1C
      check_ro(REG_ID, "ID");
      check_ro(REG_FAILED, "FAILED");
      check_ro(REG_PEER_PHASE, "PEER_PHASE");
      check_ro(REG_PEER_VALID, "PEER_VALID");
      check_ro(REG_DROPS, "DROPS");
      check_ro(REG_PERF, "PERF");
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h0000_0003, 32'h0, "STATUS after a write");
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], 32'hFFFF_FFFF);
        reg_expect(unlisted[i], 32'hFFFF_FFFF, 32'h0, "an unlisted address");
      end
      reg_write(REG_ERR, 32'hFFFF_FFFF);
      reg_expect(REG_ERR, 32'hFFFF_FFFF, 32'h0, "ERR after writing ones");

      // MACRO_CMD refused: bad command values and missing targets
      for (int i = 0; i < 4; i++)
        reg_write(12'(REG_MACRO_DATA + 4 * i), 32'hA5A5_0000 + i);
      reg_write(REG_MACRO_ADDR, macro_addr_value(TARGET_BANK, 3));
      reg_write_refused(REG_MACRO_CMD, 32'd0);
      reg_write_refused(REG_MACRO_CMD, 32'd3);
      reg_write_refused(REG_MACRO_CMD, 32'hFFFF_FFFF);
      for (int i = 0; i < 7; i++) begin
        int missing [7] = '{3, 4, 5, 6, 7, 14, 15};
        reg_write(REG_MACRO_ADDR, macro_addr_value(missing[i], 5));
        reg_write_refused(REG_MACRO_CMD, 32'd1);
        reg_write_refused(REG_MACRO_CMD, 32'd2);
      end
      for (int i = 0; i < 4; i++)
        reg_expect(12'(REG_MACRO_DATA + 4 * i), 32'hFFFF_FFFF, 32'hA5A5_0000 + i, "MACRO_DATA after refused commands");
      forget_macro_shadow();

      // Every macro, first and last word; banks in both halves
      for (int t = 0; t < 9; t++) begin
        int target;
        int last_word;
        target = t < 3 ? t : TARGET_BANK + t - 3;
        last_word = target >= TARGET_BANK ? 127 : 255;
        check_macro_word(target, 0);
        check_macro_word(target, last_word);
      end

      // A phase stalled on local credits, with APB writes refused and macro access between its reads
      reg_write(REG_IRQ_EN, ERR_ALL);
      for (int i = 0; i < 12; i++)
        model.host_bank_write($urandom_range(BANKS - 1, 0), $urandom_range(63, 0), {$urandom, $urandom, $urandom, $urandom});
      knobs = random_knobs(8);
      knobs.slots = 24;
      knobs.tx_count[LOCAL] = 24;
      knobs.zero_pct = 0;
      knobs.dup_pct = 0;
      plan_phase(8'd0, knobs);
      base = int'(model.rd_base(0));
      target_bank = -1;
      other_bank = -1;
      for (int s = 16; s < 24 && target_bank < 0; s++) begin
        logic [10:0] field;
        bit early;
        field = model.rd_sched[base + s][11*LOCAL +: 11];
        if (field[4:2] >= 3'(BANKS))
          continue;
        early = 1'b0;
        for (int e = 0; e < 12; e++)
          for (int p = 0; p < PORTS; p++)
            if (model.rd_sched[base + e][11*p] && model.rd_sched[base + e][11*p+2 +: 9] == field[10:2])
              early = 1'b1;
        if (!early) begin
          target_bank = int'(field[4:2]);
          target_word = int'(field[10:5]);
        end
      end
      for (int b = 0; b < BANKS && other_bank < 0; b++)
        for (int w = 64; w < 128 && other_bank < 0; w++)
          if (model.word_known(b, w)) begin
            other_bank = b;
            other_word = w;
          end
      if (target_bank >= 0) begin
        word = {$urandom, $urandom, $urandom, $urandom};
        model.bank_data[target_bank][target_word] = word;
        model.predict_reads(8'd0, plan_io[0]);
      end
      loc_tx_credit_pause = 1'b1;
      base = loc_tx_seen;
      queue_phase(8'd0, 1'b1);
      for (int p = 0; p < LINKS; p++) begin
        far_ready[p] = 8'd1;
        far_ready_valid[p] = 1'b1;
      end
      sync_model();
      start_run(8'd0, 8'd2);
      while (loc_tx_seen < base + 8)
        #(core_period);
      #(100.0);
      reg_expect(REG_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS RUN and BUSY during a phase");
      reg_write_refused(REG_PHASE, 32'h0000_0505);
      reg_expect(REG_PHASE, 32'hFFFF_FFFF, 32'h0000_0200, "PHASE after a refused write");
      reg_read(desc_read_addr(0), saved);
      reg_write_refused(desc_read_addr(0), 32'h0001_0000);
      reg_expect(desc_read_addr(0), 32'hFFFF_FFFF, saved, "descriptor of PHASE_CUR after a refused write");
      reg_read(desc_port_addr(1, 2), saved);
      reg_write_refused(desc_port_addr(1, 2), ~saved);
      reg_expect(desc_port_addr(1, 2), 32'hFFFF_FFFF, saved, "descriptor of PHASE_CUR+1 after a refused write");
      reg_write(desc_mask_addr(2), model.desc_mask[2]);
      if (target_bank >= 0)
        macro_write(TARGET_BANK + target_bank, target_word, word, 4);
      else
        note("no read of the local port late in the phase to overwrite");
      if (other_bank >= 0) begin
        flit_t data128;
        macro_read(TARGET_BANK + other_bank, other_word, data128, 4);
        if (((data128 ^ model.bank_data[other_bank][other_word]) & model.bank_care[other_bank][other_word]) != '0)
          fail($sformatf("bank %0d word %0d reads %h during a phase, expected %h", other_bank, other_word, data128,
                         model.bank_data[other_bank][other_word]));
      end
      macro_read(TARGET_RD_SCHED, model.rd_base(0), word, 2);
      if (word[63:0] != model.rd_sched[model.rd_base(0)])
        fail("read schedule word differs when read during its phase");

      // Words that the phase neither reads nor writes, written and read back while it runs: one of the mask
      // memory, one of the write schedule, and one in the destination half of every bank. The bank words
      // differ only in their low lane, so each write changes one MACRO_DATA register.
      check_macro_word(TARGET_MASK, 62);
      check_macro_word(TARGET_WR_SCHED, 63);
      word = {$urandom, $urandom, $urandom, $urandom};
      for (int b = 0; b < BANKS; b++) begin
        flit_t data128;
        int free_word;
        free_word = -1;
        for (int w = 64; w < 128 && free_word < 0; w++)
          if (model.bank_care[b][w] == '0)
            free_word = w;
        if (free_word < 0)
          continue;
        word[31:0] = word[31:0] ^ 32'(b + 1);
        macro_write(TARGET_BANK + b, free_word, word, 4);
        macro_read(TARGET_BANK + b, free_word, data128, 4);
        if (data128 != word)
          fail($sformatf("bank %0d word %0d reads %h during a phase after writing %h", b, free_word, data128, word));
        model.bank_data[b][free_word] = word;
        model.bank_care[b][free_word] = '1;
      end

      // RUN written as 0 stops after the current phase
      reg_write(REG_CTRL, 32'h0);
      loc_tx_credit_pause = 1'b0;
      wait_run_end(20000.0, err, failed, phase);
      if (err != 0 || phase[7:0] != 8'd1)
        fail($sformatf("RUN cleared during phase 0: ERR 0x%08h, PHASE 0x%08h, expected no error and PHASE_CUR 1",
                       err, phase));
      drain(3000.0);
      plan_phase(8'd1, random_knobs(8));
      queue_phase(8'd1, 1'b1);
      sync_model();
      start_run(8'd1, 8'd2);
      wait_run_end(20000.0, err, failed, phase);
      if (err != (32'h1 << ERR_DONE))
        fail($sformatf("phase 1 after a stop: ERR 0x%08h, FAILED 0x%08h", err, failed));
      drain(3000.0);
      clear_err();

      // RUN with PHASE_CUR equal to PHASE_END is done at once
      start_run(8'd2, 8'd2);
      #(200.0);
      reg_expect(REG_STATUS, 32'h0000_0001, 32'h0, "STATUS RUN with PHASE_CUR equal to PHASE_END");
      reg_expect(REG_ERR, 32'hFFFF_FFFF, 32'h1 << ERR_DONE, "ERR with PHASE_CUR equal to PHASE_END");
      clear_err();
      reset_apb_sweep();
      check_bank_words(4, 0);
      check_bank_words(4, 1);
    endtask

    // RESETS
    static bit          side_done;
    static logic [31:0] side_data;
    static bit          side_abandoned;

    static task side_read(input logic [11:0] addr);
      bit error;
      side_done = 1'b0;
      transfer(1'b0, addr, 32'h0, side_data, error, side_abandoned);
      side_done = 1'b1;
    endtask

    static task side_write(input logic [11:0] addr, input logic [31:0] data);
      bit error;
      logic [31:0] unused;
      side_done = 1'b0;
      transfer(1'b1, addr, data, unused, error, side_abandoned);
      side_done = 1'b1;
    endtask

    // Plans and starts phases q to q+count-1 with traffic on every port, except that the ports in send_only
    // deliver nothing
    static task start_traffic(input logic [7:0] q, input int count, input logic [4:0] send_only = 5'h0);
      phase_knobs knobs;
      for (int i = 0; i < count; i++) begin
        knobs = random_knobs(10);
        for (int p = 0; p < PORTS; p++) begin
          knobs.tx_count[p] = $urandom_range(knobs.slots, 1);
          knobs.rx_count[p] = send_only[p] ? 0 : $urandom_range(12, 6);
        end
        plan_phase(q + 8'(i), knobs);
        queue_phase(q + 8'(i), 1'b1);
      end
      for (int p = 0; p < LINKS; p++) begin
        far_ready[p] = q + 8'(count - 1);
        far_ready_valid[p] = 1'b1;
      end
      sync_model();
      start_run(q, q + 8'(count));
    endtask

    // Waits until port p has a frame on the way in either direction, then up to a seeded number of core
    // cycles while it still has one
    static task wait_mid_traffic(input int p, input int extra_cycles);
      realtime start;
      int waited;
      start = $realtime;
      while (!(far_tx_busy[p] || exp_tx_queue[p].size() > 0) && $realtime - start < 5000.0)
        #(core_period);
      waited = 0;
      while ((far_tx_busy[p] || exp_tx_queue[p].size() > 0) && waited < extra_cycles) begin
        #(core_period);
        waited++;
      end
    endtask

    // Bench state after a reset that cut phases q and q+1
    static function void after_cut(logic [7:0] q, bit core);
      for (int p = 0; p < LINKS; p++)
        far_tolerant[p] = 1'b1;
      loc_tolerant = core;
      clear_traffic();
      model.forget_writes(q);
      model.forget_writes(q + 8'd1);
      if (core) begin
        model_core_reset();
        rate_request = 4'h0;
      end
    endfunction

    // One phase after a reset, whose local flits the array sends as soon as it has credits
    static task phase_after_reset(input logic [7:0] q);
      phase_knobs knobs;
      knobs = random_knobs(8);
      knobs.rx_count[LOCAL] = 8;
      plan_phase(q, knobs);
      for (int p = 0; p < LINKS; p++)
        far_tolerant[p] = 1'b0;
      loc_tolerant = 1'b0;
      run_phases(q, q + 8'd1, 20000.0);
    endtask

    static task test_reset_core();
      logic [7:0] q;
      logic [31:0] timeout_value;
      phase_knobs knobs;
      int iterations;

      start_up(1'b0);
      reg_write(REG_IRQ_EN, ERR_ALL);
      plan_phase(8'd0, random_knobs(8));
      run_phases(8'd0, 8'd1, 20000.0);
      q = 8'd1;
      if (!$value$plusargs("iterations=%d", iterations))
        iterations = 2;
      for (int it = 0; it < iterations; it++) begin
        timeout_value = 32'h80000 + it;
        reg_write(REG_TIMEOUT, timeout_value);
        start_traffic(q, 2);
        if (it % 2 == 0) begin
          wait_mid_traffic($urandom_range(LINKS - 1, 0), $urandom_range(60, 0));
        end else begin
          fork
            side_read(REG_TIMEOUT);
          join_none
          #(core_period * (it * 9 + $urandom_range(8, 0)));
        end
        assert_resets(1'b1, 1'b0, 4'h0, 4'h0);
        after_cut(q, 1'b1);
        note($sformatf("drive_core_rst_n asserted in iteration %0d", it));
        q = q + 8'd2;

        // The array sends its flits in the first cycles after the top gives it credits again
        knobs = random_knobs(8);
        knobs.rx_count[LOCAL] = 8;
        plan_phase(q, knobs);
        foreach (plan_io[int'(q)].rx_data[LOCAL][i])
          loc_rx_queue.push_back(plan_io[int'(q)].rx_data[LOCAL][i]);
        #(RESET_NS);
        drive_core_rst_n = 1'b1;
        -> reset_change;
        note($sformatf("drive_core_rst_n released with %0d local flits waiting to be sent", loc_rx_queue.size()));
        if (it % 2 == 1) begin
          wait (side_done);
          if (side_abandoned)
            fail("APB read abandoned across a core reset");
          if (side_data != timeout_value && side_data != 32'h0)
            fail($sformatf("TIMEOUT read across a core reset gave 0x%08h, expected 0x%08h or 0", side_data, timeout_value));
        end
        reg_expect(REG_PHASE, 32'hFFFF_FFFF, 32'h0, "PHASE after drive_core_rst_n");
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after drive_core_rst_n");
        reg_expect(REG_TIMEOUT, 32'hFFFF_FFFF, 32'h0, "TIMEOUT after drive_core_rst_n");
        reg_expect(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0, "IRQ_EN after drive_core_rst_n");
        reg_write(REG_IRQ_EN, ERR_ALL);
        wait_links(4'hF, 5000.0);
        drain(2000.0);
        for (int p = 0; p < LINKS; p++)
          far_tolerant[p] = 1'b0;
        loc_tolerant = 1'b0;
        for (int k = 0; k < 4; k++)
          model.desc_dirty[k] = 1'b1;
        // Local flits are already queued in the DUT, so only the links and expectations are queued here
        queue_phase(q, 1'b0);
        for (int p = 0; p < LINKS; p++)
          if (model.rx_mask(int'(q[1:0]))[p]) begin
            link_frame frame;
            frame = new;
            frame.phase = q;
            frame.data = plan_io[int'(q)].rx_data[p];
            frame.gap = plan_knobs[int'(q)].gap[p];
            far_tx_queue[p].push_back(frame);
          end
        for (int p = 0; p < LINKS; p++) begin
          far_ready[p] = q;
          far_ready_valid[p] = 1'b1;
        end
        sync_model();
        begin
          logic [31:0] err;
          logic [31:0] failed;
          logic [31:0] phase;
          start_run(q, q + 8'd1);
          wait_run_end(20000.0, err, failed, phase);
          if (err != (32'h1 << ERR_DONE))
            fail($sformatf("phase %0d after drive_core_rst_n: ERR 0x%08h, FAILED 0x%08h", q, err, failed));
          drain(3000.0);
          clear_err();
        end
        q = q + 8'd1;
      end
      check_bank_words(4, 0);
      check_bank_words(4, 1);
    endtask

    static task test_reset_apb();
      logic [7:0] q;
      logic [31:0] timeout_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      int iterations;

      start_up(1'b0);
      reg_write(REG_IRQ_EN, ERR_ALL);
      timeout_value = 32'h7_0000;
      reg_write(REG_TIMEOUT, timeout_value);
      q = 8'd0;
      if (!$value$plusargs("iterations=%d", iterations))
        iterations = 4;
      for (int it = 0; it < iterations; it++) begin
        if (it % 4 == 3) begin
          // Mid-phase: the phase goes on untouched
          start_traffic(q, 2);
          wait_mid_traffic($urandom_range(LINKS - 1, 0), $urandom_range(40, 0));
          assert_resets(1'b0, 1'b1, 4'h0, 4'h0);
          #(RESET_NS);
          drive_apb_rst_n = 1'b1;
          -> reset_change;
          reg_expect(REG_PHASE, 32'h0000_FF00, {16'h0, q + 8'd2, 8'h0}, "PHASE_END after drive_apb_rst_n mid-phase");
          wait_run_end(20000.0, err, failed, phase);
          if (err != (32'h1 << ERR_DONE))
            fail($sformatf("phases %0d and %0d across drive_apb_rst_n: ERR 0x%08h, FAILED 0x%08h", q, q + 8'd1, err, failed));
          drain(3000.0);
          clear_err();
          q = q + 8'd2;
        end else begin
          // Mid-transfer: a write or a read abandoned at a seeded offset
          new_value = 32'h7_0100 + it;
          fork
            if (it % 2 == 0)
              side_write(REG_TIMEOUT, new_value);
            else
              side_read(REG_ID);
          join_none
          #(core_period * (it * 8 + $urandom_range(8, 0)));
          assert_resets(1'b0, 1'b1, 4'h0, 4'h0);
          wait (side_done);
          #(RESET_NS);
          drive_apb_rst_n = 1'b1;
          -> reset_change;
          reg_read(REG_TIMEOUT, data);
          if (it % 2 == 0) begin
            if (data != timeout_value && data != new_value)
              fail($sformatf("TIMEOUT 0x%08h after a write cut by drive_apb_rst_n, expected 0x%08h or 0x%08h", data,
                             timeout_value, new_value));
            timeout_value = data;
          end else if (data != timeout_value) begin
            fail($sformatf("TIMEOUT 0x%08h in the first access after drive_apb_rst_n, expected 0x%08h", data, timeout_value));
          end
          reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after drive_apb_rst_n");
          reg_expect(REG_IRQ_EN, 32'hFFFF_FFFF, ERR_ALL, "IRQ_EN after drive_apb_rst_n");
        end
        #(200.0);
        if (irq_level !== 1'b0)
          fail("irq_level high after drive_apb_rst_n with ERR clear");
      end
      check_bank_words(4, 0);
      check_bank_words(4, 1);
    endtask

    static task test_reset_port();
      logic [7:0] q;
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      logic [31:0] drops;
      logic [31:0] allowed;
      int p;
      bit rx_side;
      int iterations;
      bit send_only;
      int send_only_count;

      start_up(1'b0);
      reg_write(REG_IRQ_EN, ERR_ALL);
      plan_phase(8'd0, random_knobs(8));
      run_phases(8'd0, 8'd1, 20000.0);
      q = 8'd1;
      if (!$value$plusargs("iterations=%d", iterations))
        iterations = 4;
      // In the first half of the iterations, or in all of them with +reset_send_only, the phase sends to the
      // port and receives nothing from it, so the reset cuts only the frame that the phase sends
      send_only_count = $test$plusargs("reset_send_only") ? iterations : iterations / 2;
      for (int it = 0; it < iterations; it++) begin
        p = (seed + it) % LINKS;
        rx_side = it % 2 == 1;
        send_only = it < send_only_count;

        // One phase at a time, so that the ready phase never passes the phase that the reset cuts. The array
        // holds its flits until the reset is over, so that the reset lands before the barrier at any APB
        // period. At 10 ns the write of RUN can complete after a short phase has passed its barrier.
        loc_rx_pause = 1'b1;
        start_traffic(q, 1, send_only ? 5'(1 << p) : 5'h0);
        wait_mid_traffic(p, $urandom_range(30, 0));
        assert_resets(1'b0, 1'b0, rx_side ? 4'h0 : 4'(1 << p), rx_side ? 4'(1 << p) : 4'h0);
        far_tolerant[p] = 1'b1;
        far_cut[p] = 1'b1;
        note($sformatf("%s_rst_n of port %0d asserted", rx_side ? "rx" : "tx", p));
        #(RESET_NS);
        drive_tx_rst_n[p] = 1'b1;
        drive_rx_rst_n[p] = 1'b1;
        -> reset_change;

        // A frame from the far end in the first cycle after the release, which the port must drop
        if (!far_tx_busy[p]) begin
          link_frame junk;
          junk = new;
          junk.phase = q;
          for (int i = 0; i < 6; i++)
            junk.data.push_back({$urandom, $urandom, $urandom, $urandom});
          far_tx_queue[p].push_front(junk);
          dut_ready_valid[p] = 1'b1;
          dut_ready[p] = q;
        end
        // With +reset_local_held the array keeps its flits back until the replay, and the failed phase must
        // end at its barrier without them
        if (!$test$plusargs("reset_local_held"))
          loc_rx_pause = 1'b0;
        reg_read(REG_STATUS, err);

        wait_run_end(20000.0, err, failed, phase);
        forget_unsent_frames();
        allowed = (32'h1 << (ERR_CRC + p)) | (32'h1 << (ERR_COUNT + p)) | (32'h1 << (ERR_SEQ + p));
        if (!err[ERR_BROKEN + p] || (err & ~(allowed | (32'h1 << (ERR_BROKEN + p)))) != 0)
          fail($sformatf("port %0d reset in phase %0d: ERR 0x%08h, expected a broken frame on the port", p, q, err));
        if (failed[8:0] != {1'b1, q} || phase[7:0] != q)
          fail($sformatf("port %0d reset in phase %0d: FAILED 0x%08h, PHASE 0x%08h", p, q, failed, phase));
        reg_read(REG_DROPS, drops);
        if (drops[8*p +: 8] == 0)
          fail($sformatf("port %0d: DROPS 0x%08h counts no word dropped before the port was ready", p, drops));
        clear_err();
        wait_links(4'hF, 5000.0);

        // Replay
        clear_traffic();
        loc_rx_pause = 1'b0;
        while (far_tx_busy[0] || far_tx_busy[1] || far_tx_busy[2] || far_tx_busy[3])
          #(core_period);
        #(200.0);
        far_tolerant[p] = 1'b0;
        far_cut[p] = 1'b0;
        replay_run(q, q + 8'd1);
        wait_run_end(20000.0, err, failed, phase);
        if (err != (32'h1 << ERR_DONE))
          fail($sformatf("replay after the reset of port %0d: ERR 0x%08h, FAILED 0x%08h", p, err, failed));
        drain(3000.0);
        clear_err();
        q = q + 8'd1;
      end
      held_receiver_case((seed + iterations) % LINKS);
      unnamed_reset_case(q);
      check_bank_words(4, 0);
      check_bank_words(4, 1);
    endtask

    // Phase q names only the local port, and the array holds back its flits, so the phase waits in its writes
    // while each link is reset in turn, from the TX and the RX side alternately. A phase fails only for a port
    // that it names, so this one must pass once the array sends.
    static task unnamed_reset_case(input logic [7:0] q);
      phase_knobs knobs;
      logic [31:0] status;
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      int local_flits;

      knobs = new;
      knobs.slots = 8;
      knobs.tx_count[LOCAL] = 8;
      knobs.rx_count[LOCAL] = 8;
      plan_phase(q, knobs);
      loc_rx_pause = 1'b1;
      queue_phase(q, 1'b1);
      for (int p = 0; p < LINKS; p++) begin
        far_ready[p] = q;
        far_ready_valid[p] = 1'b1;
      end
      local_flits = loc_tx_seen;
      sync_model();
      start_run(q, q + 8'd1);
      while (loc_tx_seen < local_flits + 8)
        #(core_period);

      for (int p = 0; p < LINKS; p++) begin
        assert_resets(1'b0, 1'b0, p % 2 == 0 ? 4'(1 << p) : 4'h0, p % 2 == 0 ? 4'h0 : 4'(1 << p));
        far_tolerant[p] = 1'b1;
        #(RESET_NS);
        drive_tx_rst_n[p] = 1'b1;
        drive_rx_rst_n[p] = 1'b1;
        -> reset_change;
        wait_links(4'hF, 5000.0);
        far_tolerant[p] = 1'b0;
      end

      reg_read(REG_STATUS, status);
      if (!status[0])
        fail($sformatf("phase %0d ended before the array sent its flits, STATUS 0x%08h", q, status));
      loc_rx_pause = 1'b0;
      wait_run_end(20000.0, err, failed, phase);
      if (err != (32'h1 << ERR_DONE))
        fail($sformatf("phase %0d, which names no link, after a reset of each link: ERR 0x%08h, FAILED 0x%08h", q,
                       err, failed));
      if (phase[7:0] != q + 8'd1)
        fail($sformatf("PHASE_CUR is %0d after phase %0d, expected %0d", phase[7:0], q, q + 8'd1));
      drain(3000.0);
      clear_err();
      check_last_writes(q);
      note($sformatf("every link reset in turn during phase %0d, which names none of them", q));
    endtask

    // The PHY stops both receive clocks of port p within its reset, so the RX side stays in reset after the
    // pin is released. The port must not become ready, and its transmitter must not take up a rate request.
    static task held_receiver_case(input int p);
      logic [31:0] status;

      assert_resets(1'b0, 1'b0, 4'(1 << p), 4'h0);
      far_tolerant[p] = 1'b1;
      #(RESET_NS / 2.0);
      link_clock_stopped[p][2] = 1'b1;
      link_clock_stopped[p][3] = 1'b1;
      #(RESET_NS / 2.0);
      drive_tx_rst_n[p] = 1'b1;
      -> reset_change;

      rate_request[p] = 1'b1;
      reg_write(REG_CTRL, {20'h0, rate_request, 8'h00});
      #(1000.0);
      reg_read(REG_STATUS, status);
      if (status[4 + p])
        fail($sformatf("port %0d: ready with its receive clocks stopped in reset, STATUS 0x%08h", p, status));
      if (status[12 + p])
        fail($sformatf("port %0d: transmitter switched to R2 while its RX side was held in reset, STATUS 0x%08h", p,
                       status));

      // The request is withdrawn before the clocks return, so the link comes back at R1
      rate_request[p] = 1'b0;
      reg_write(REG_CTRL, {20'h0, rate_request, 8'h00});
      #(20.0);
      link_clock_stopped[p][2] = 1'b0;
      link_clock_stopped[p][3] = 1'b0;
      wait_links(4'hF, 5000.0);
      far_tolerant[p] = 1'b0;
      note($sformatf("port %0d: receive clocks stopped in reset, transmitter held at R1", p));
    endtask

    static task test_reset_all();
      logic [7:0] q;
      logic [31:0] drops;
      int iterations;

      start_up(1'b1);
      reg_write(REG_IRQ_EN, ERR_ALL);
      plan_phase(8'd0, random_knobs(8));
      run_phases(8'd0, 8'd1, 20000.0);
      q = 8'd1;
      if (!$value$plusargs("iterations=%d", iterations))
        iterations = 2;
      for (int it = 0; it < iterations; it++) begin
        start_traffic(q, 2);
        if (it % 2 == 0)
          wait_mid_traffic($urandom_range(LINKS - 1, 0), $urandom_range(40, 0));
        else begin
          fork
            side_read(REG_ID);
          join_none
          #(core_period * (it * 11 + $urandom_range(10, 0)));
        end
        assert_resets(1'b1, 1'b1, 4'hF, 4'hF);
        after_cut(q, 1'b1);
        note($sformatf("every reset asserted in iteration %0d", it));

        // Far end p sends READY on lane p alone until the port is well past ready, so each port drops only
        // words that are IDLE on every lane but one
        if (it == 0)
          for (int p = 0; p < LINKS; p++)
            far_lane_probe[p] = 1'b1;
        if (it % 2 == 1)
          wait (side_done);
        #(RESET_NS);
        release_resets();
        if (it == 0)
          fork
            begin
              #(30.0);
              for (int p = 0; p < LINKS; p++)
                far_lane_probe[p] = 1'b0;
            end
          join_none
        reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first access after every reset");
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after every reset");
        reg_expect(REG_PHASE, 32'hFFFF_FFFF, 32'h0, "PHASE after every reset");
        reg_write(REG_IRQ_EN, ERR_ALL);
        wait_links(4'hF, 5000.0);
        if (it == 0) begin
          reg_read(REG_DROPS, drops);
          for (int p = 0; p < LINKS; p++)
            if (drops[8*p +: 8] == 8'h0)
              fail($sformatf("port %0d: DROPS 0x%08h counts none of the words with READY on lane %0d alone that came before the port was ready",
                             p, drops, p));
        end
        drain(2000.0);
        for (int k = 0; k < 4; k++)
          model.desc_dirty[k] = 1'b1;
        q = q + 8'd2;
        phase_after_reset(q);
        q = q + 8'd1;
      end
      check_bank_words(4, 0);
      check_bank_words(4, 1);
    endtask
