    // CASE RUNS
    // A case runs with TIMEOUT set, so a phase that loses a frame fails by the timeout and the run goes
    // on to the next case
    static task start_case(input logic [7:0] first, input logic [7:0] last_plus_one, input int timeout_cycles);
      for (int p = 0; p < LINKS; p++) begin
        far_ready[p] = last_plus_one - 8'd1;
        far_ready_valid[p] = 1'b1;
      end
      sync_model();
      reg_write(REG_TIMEOUT, timeout_cycles);
      start_run(first, last_plus_one);
    endtask

    static task end_case(input logic [7:0] first, input logic [7:0] last_plus_one, input int timeout_cycles,
                         input string what);
      logic [31:0] err;
      logic [31:0] failed;
      logic [31:0] phase;
      logic [31:0] status;
      int errors_before;
      errors_before = error_count;
      wait_run_end(timeout_cycles * core_period + 5000.0, err, failed, phase);
      reg_write(REG_TIMEOUT, 32'd0);
      if (err != (32'h1 << ERR_DONE) || phase[7:0] != last_plus_one) begin
        reg_read(REG_STATUS, status);
        fail($sformatf("%s, phases %0d to %0d: ERR 0x%08h, FAILED 0x%08h, PHASE_CUR %0d, STATUS 0x%08h", what,
                       first, last_plus_one - 8'd1, err, failed, phase[7:0], status));
        for (int q = int'(first); q != int'(last_plus_one); q = (q + 1) % 256)
          model.forget_writes(8'(q));
        #(2000.0);
        clear_traffic();
        clear_err();
        return;
      end
      drain(3000.0);
      clear_err();
      for (int q = int'(first); q != int'(last_plus_one); q = (q + 1) % 256)
        check_last_writes(8'(q));
      if (error_count == errors_before)
        note($sformatf("%s, phases %0d to %0d passed", what, first, last_plus_one - 8'd1));
    endtask

    // CONFLICT BOUND
    // Phase q has one read slot that names no word and takes counts[p] unmasked writes from link p, whose
    // write entries the caller sets first
    static function void plan_write_phase(logic [7:0] q, int counts [LINKS]);
      xch_phase_io io;
      phase_knobs knobs;
      logic [4:0] rxm;
      int k;
      k = int'(q[1:0]);
      io = new;
      knobs = new;
      rxm = '0;
      for (int p = 0; p < LINKS; p++)
        rxm[p] = counts[p] > 0;
      model.set_desc(k, 64 * k, 1, 5'h00, rxm);
      model.rd_sched[64 * k] = '0;
      model.rd_dirty[64 * k] = 1'b1;
      model.set_desc_port(k, LOCAL, 0, 0, 0);
      for (int p = 0; p < LINKS; p++) begin
        model.set_desc_port(k, p, 64 * k + 12 * p, counts[p], 64 * k + 12 * p);
        knobs.rx_count[p] = counts[p];
        for (int i = 0; i < counts[p]; i++)
          io.rx_data[p].push_back({$urandom, $urandom, $urandom, $urandom});
      end
      model.predict_reads(q, io);
      model.apply_writes(q, io);
      plan_io[int'(q)] = io;
      plan_knobs[int'(q)] = knobs;
    endfunction

    static function void set_link_entry(logic [7:0] q, int p, int i, int bank, int addr);
      int k;
      k = int'(q[1:0]);
      model.set_write_entry(64 * k + 12 * p + i / 6, i % 6, bank, addr, 1'b0);
    endfunction

    // Reads back every word that port p wrote into bank in phase q
    static task check_port_bank(input logic [7:0] q, input int p, input int bank, input string what);
      flit_t data;
      flit_t wide;
      int k;
      int mask_index;
      int entry_bank;
      int addr;
      int word;
      int checked;
      k = int'(q[1:0]);
      mask_index = 0;
      checked = 0;
      for (int i = 0; i < model.wr_count(k, p); i++) begin
        model.write_entry(k, p, i, mask_index, entry_bank, addr, wide);
        word = {25'h0, ~q[0], 6'(addr)};
        if (entry_bank == bank) begin
          macro_read(TARGET_BANK + bank, word, data, 4);
          if (((data ^ model.bank_data[bank][word]) & model.bank_care[bank][word]) != '0)
            fail($sformatf("%s: port %0d entry %0d, bank %0d word %0d reads %h, expected %h", what, p, i, bank,
                           word, data, model.bank_data[bank][word]));
          checked++;
        end
      end
      if (checked == 0)
        fail($sformatf("%s: no word of port %0d in bank %0d to check", what, p, bank));
    endtask

    static task conflict_bound_cases(input logic [7:0] q);
      int counts [LINKS];
      int errors_before;
      string what;

      // Link xp writes 52 entries into bank 2 and yn writes its entries 6 to 17 there, so bank 2 takes 24
      // flits in 12 cycles while both links run at line rate
      what = "R2-3 two links at R1 into bank 2";
      errors_before = error_count;
      counts = '{52, 0, 0, 24};
      for (int i = 0; i < 52; i++)
        set_link_entry(q, 0, i, 2, i);
      for (int i = 0; i < 24; i++)
        if (i >= 6 && i < 18)
          set_link_entry(q, 3, i, 2, 46 + i);
        else
          set_link_entry(q, 3, i, 4, i);
      plan_write_phase(q, counts);
      queue_phase(q, 1'b1);
      start_case(q, q + 8'd1, 8000);
      end_case(q, q + 8'd1, 8000, what);
      if (error_count == errors_before)
        check_port_bank(q, 3, 2, what);
      for (int i = 0; i < 3 && error_count == errors_before; i++) begin
        flit_t data;
        int word;
        word = {25'h0, ~q[0], 6'(10 + 10 * i)};
        macro_read(TARGET_BANK + 2, word, data, 4);
        if (((data ^ model.bank_data[2][word]) & model.bank_care[2][word]) != '0)
          fail($sformatf("%s: port 0, bank 2 word %0d reads %h, expected %h", what, word, data,
                         model.bank_data[2][word]));
      end

      // Every link writes 40 entries into a bank of its own, apart from entries 16 to 18, which go to
      // three words of bank 5 that no other link writes: 12 flits for bank 5 within a few cycles
      what = "R2-3 four links at R1 with three flits each into bank 5";
      errors_before = error_count;
      counts = '{40, 40, 40, 40};
      for (int p = 0; p < LINKS; p++)
        for (int i = 0; i < 40; i++)
          if (i >= 16 && i < 19)
            set_link_entry(q + 8'd1, p, i, 5, 3 * p + i - 16);
          else
            set_link_entry(q + 8'd1, p, i, p, i);
      plan_write_phase(q + 8'd1, counts);
      queue_phase(q + 8'd1, 1'b1);
      start_case(q + 8'd1, q + 8'd2, 8000);
      end_case(q + 8'd1, q + 8'd2, 8000, what);
      for (int p = 0; p < LINKS && error_count == errors_before; p++)
        check_port_bank(q + 8'd1, p, 5, what);

      // Link xn writes its entries 0 to 29 into bank 2 and xp every third of its 60 entries, so the rotation
      // past each winner keeps xp level and xn at most 10 behind. A pointer that stays on xn after xn wins
      // leaves xp about 28 behind, which overflows its RX FIFO.
      what = "bank 2 rotation between xp and xn";
      errors_before = error_count;
      counts = '{60, 40, 0, 0};
      for (int i = 0; i < 60; i++)
        if (i % 3 == 0)
          set_link_entry(q + 8'd2, 0, i, 2, i / 3);
        else
          set_link_entry(q + 8'd2, 0, i, 0, i);
      for (int i = 0; i < 40; i++)
        if (i < 30)
          set_link_entry(q + 8'd2, 1, i, 2, 30 + i);
        else
          set_link_entry(q + 8'd2, 1, i, 1, i);
      plan_write_phase(q + 8'd2, counts);
      queue_phase(q + 8'd2, 1'b1);
      start_case(q + 8'd2, q + 8'd3, 8000);
      end_case(q + 8'd2, q + 8'd3, 8000, what);
      for (int p = 0; p < 2 && error_count == errors_before; p++)
        check_port_bank(q + 8'd2, p, 2, what);
    endtask

    // BAD WORD AHEAD OF A FRAME
    // Every link's frame of phase q follows a control word of unknown type and lead idle words, then the
    // ALIGN and START. The phase must take every frame with no error.
    static task bad_lead_phase(input logic [7:0] q, input int lead [LINKS], input string what);
      phase_knobs knobs;
      knobs = random_knobs(8);
      for (int p = 0; p < LINKS; p++) begin
        knobs.rx_count[p] = $urandom_range(8, 2);
        knobs.gap[p] = 2;
      end
      plan_phase(q, knobs);
      queue_phase(q, 1'b1);
      for (int p = 0; p < LINKS; p++)
        far_tx_queue[p][far_tx_queue[p].size() - 1].bad_lead = lead[p];
      start_case(q, q + 8'd1, 6000);
      end_case(q, q + 8'd1, 6000, what);
    endtask

    static task bad_lead_cases(input logic [7:0] q);
      int saved_skew [LINKS][4];
      saved_skew = far_skew;
      for (int p = 0; p < LINKS; p++)
        for (int l = 0; l < 4; l++)
          far_skew[p][l] = 0;
      bad_lead_phase(q, '{0, 1, 2, 3}, "M-2 word 0x99 ahead of ALIGN and START, lanes in step");
      for (int p = 0; p < LINKS; p++)
        for (int l = 0; l < 4; l++)
          far_skew[p][l] = $urandom_range(3, 0);
      far_skew[0][$urandom_range(3, 0)] = 3;
      bad_lead_phase(q + 8'd1, '{0, 3, 2, 1}, "M-2 word 0x99 ahead of ALIGN and START, lane skew up to 3 words");
      bad_lead_phase(q + 8'd2, '{1, 0, 3, 2}, "M-2 word 0x99 ahead of ALIGN and START, lane skew up to 3 words");
      far_skew = saved_skew;
    endtask

    // RATE CHANGE WITH NO RATE WORD
    // Phase q names port p, whose far end has just changed its transmit rate without a RATE word reaching
    // the DUT. The receiver must find the new rate by its hunt within 4096 of its cycles.
    static task unannounced_rate_phase(input logic [7:0] q, input int p, input string what);
      phase_knobs knobs;
      knobs = random_knobs(8);
      knobs.rx_count[p] = $urandom_range(8, 2);
      plan_phase(q, knobs);
      queue_phase(q, 1'b1);
      start_case(q, q + 8'd1, 12000);
      end_case(q, q + 8'd1, 12000, what);
    endtask

    // Port p of the DUT switches its transmitter, and the far end follows with a RATE word
    static task link_rates(input int p, input bit tx_rate, input bit rx_rate);
      far_rate_word[p] = 1'b1;
      far_rate_target[p] = rx_rate;
      rate_request[p] = tx_rate;
      reg_write(REG_CTRL, {20'h0, rate_request, 8'h00});
      wait_rates(rate_request, 4'(rx_rate << p), 4'hF, 10000.0);
    endtask

    static task unannounced_rate_cases(input logic [7:0] q);
      int p;
      int saved_skew [4];
      p = 1;
      saved_skew = far_skew[p];
      for (int l = 0; l < 4; l++)
        far_skew[p][l] = 0;
      far_tolerant[p] = 1'b1;
      #(300.0);
      wait_links(4'hF, 5000.0);
      far_tolerant[p] = 1'b0;

      // An ALIGN every 7 words, so a receiver at half the rate meets one whichever words it samples
      far_align_every[p] = 7;
      far_rate_word[p] = 1'b0;
      far_rate_target[p] = 1'b1;
      unannounced_rate_phase(q, p, "R2-6 far end of xn from R1 to R2, its RATE word lost");
      link_rates(p, 1'b0, 1'b0);
      link_rates(p, 1'b1, 1'b1);
      far_rate_word[p] = 1'b0;
      far_rate_target[p] = 1'b0;
      unannounced_rate_phase(q + 8'd1, p, "R2-6 far end of xn from R2 to R1, its RATE word lost");
      link_rates(p, 1'b1, 1'b1);

      // The far die alone is reset and comes back at R1 with ABORT. Its receiver is taken to have found
      // the DUT's R2 by its own hunt.
      far_rate_word[p] = 1'b0;
      far_rate_target[p] = 1'b0;
      far_abort[p] = 1'b1;
      far_aligned[p] = 1'b0;
      unannounced_rate_phase(q + 8'd2, p, "R2-6 far die of xn reset alone at R2, back at R1 with ABORT");

      // As the case from R2 to R1, with every marker on a word that the DUT's receiver at R2 does not
      // sample. The framer's own ALIGN cadence of 16 words does this to one sampling phase in two.
      link_rates(p, 1'b1, 1'b1);
      far_align_every[p] = 8;
      far_markers_hidden[p] = 1'b1;
      far_rate_word[p] = 1'b0;
      far_rate_target[p] = 1'b0;
      unannounced_rate_phase(q + 8'd3, p, "R2-6 far end of xn from R2 to R1, its RATE word lost, no marker sampled at R2");
      far_markers_hidden[p] = 1'b0;

      far_align_every[p] = 8;
      link_rates(p, 1'b0, 1'b0);
      far_skew[p] = saved_skew;
    endtask

    // LOOPBACK
    // The die is its own neighbour: the TX lanes of xp reach the RX lanes of xn and those of xn reach xp,
    // and yp and yn likewise, each through the lane skew of the receiving port. Phase q sends on every
    // link and takes each frame back.
    static function void plan_loop_phase(logic [7:0] q);
      phase_knobs knobs;
      xch_phase_io io;
      knobs = random_knobs(10);
      knobs.slots = 10;
      for (int p = 0; p < LINKS; p++)
        knobs.tx_count[p] = $urandom_range(10, 4);
      for (int p = 0; p < LINKS; p++)
        knobs.rx_count[p] = knobs.tx_count[p ^ 1];
      knobs.zero_pct = 0;
      plan_phase(q, knobs);

      // Each link writes what its partner reads, applied again over the planned flits
      io = plan_io[int'(q)];
      for (int p = 0; p < LINKS; p++)
        io.rx_data[p] = io.tx_data[p ^ 1];
      model.apply_writes(q, io);
      queue_phase(q, 1'b1);
      for (int p = 0; p < LINKS; p++)
        far_tx_queue[p].delete();
    endfunction

    // RATE SWITCH IN LOOPBACK
    // Phases first and first+1 run while the links switch to the new rate between frames
    static task loopback_switch(input logic [7:0] first, input bit rate, input string what);
      int starts;
      int close [LINKS];
      close = align_close;
      for (int i = 0; i < 2; i++)
        plan_loop_phase(first + 8'(i));
      starts = starts_seen[0];
      start_case(first, first + 8'd2, 8000);
      while (starts_seen[0] == starts)
        #(core_period);
      rate_request = {4{rate}};
      reg_write(REG_CTRL, {20'h0, rate_request, 8'h01});
      end_case(first, first + 8'd2, 8000, what);
      wait_rates({4{rate}}, {4{rate}}, 4'hF, 5000.0);
      for (int p = 0; p < LINKS; p++)
        if (align_close[p] != close[p])
          fail($sformatf("%s: port %0d sent %0d ALIGN words fewer than four words after the one before", what, p,
                         align_close[p] - close[p]));
    endtask

    // BAD WORD AHEAD OF A LOOPED FRAME
    // The die's own framer feeds its receiver, whose lanes are up to three words apart, and the
    // channel corrupts the IDLE word seven words ahead of each frame's ALIGN. The receiver then takes
    // its alignment again from the ALIGN ahead of the frame's one. The TX lanes of xp are noisy while
    // the phase starts, so the phase waits in step 1 until the receiver of xn is aligned again. Each
    // START then comes to wait a fixed time after the ALIGN of xp that xn took, which the loop delay
    // of xn sets: 21 and 22 R1 words put it one and two words after a periodic ALIGN. With +async the
    // ports' ALIGN words drift apart, so up to four more phases run, with delays of 21 to 23 words,
    // until four such frames have been sent.
    static task loopback_bad_word(input logic [7:0] first, input string what);
      int saved_skew [LINKS][4];
      int near_frames;
      saved_skew = far_skew;
      far_skew = '{'{0, 1, 3, 3}, '{1, 3, 3, 0}, '{3, 3, 0, 1}, '{3, 0, 1, 3}};
      loop_delay = '{default: 10};
      #(300.0);
      wait_links(4'hF, 5000.0);
      loop_bad_ahead = 7;
      loop_bad_near = '{default: 0};
      loop_bad_words = '{default: 0};
      near_frames = 0;
      for (int i = 0; i < 6 && (i < 2 || near_frames < 4); i++) begin
        plan_loop_phase(first + 8'(i));
        sync_model();
        reg_write(REG_TIMEOUT, 8000);
        loop_noise[0] = 1'b1;
        loop_delay[1] = 21 + i % 3;
        #(100.0);
        start_run(first + 8'(i), first + 8'(i + 1));
        #(150.0);
        loop_noise[0] = 1'b0;
        end_case(first + 8'(i), first + 8'(i + 1), 8000, what);
        near_frames = loop_bad_near.sum();
      end
      note($sformatf("%s: %0d frames with a corrupted word ahead, %0d of them with the START waiting next to a periodic ALIGN",
                     what, loop_bad_words.sum(), near_frames));
      if (near_frames < 4)
        fail($sformatf("%s: %0d of 4 frames with the START waiting next to a periodic ALIGN", what, near_frames));
      loop_bad_ahead = -1;
      loop_delay = '{default: 2};
      far_skew = saved_skew;
    endtask

    // A PHY's receive clock is recovered from the line, so each looped receive clock takes the period
    // of the transmit clock that feeds it. With +async they would otherwise differ by up to 0.6% and
    // the receiving PHY would drop or repeat words.
    static task loopback_cases(input logic [7:0] first);
      real saved_period [LINKS][4];
      saved_period = link_period;
      for (int p = 0; p < LINKS; p++) begin
        loop_words[p].delete();
        loop_times[p].delete();
        far_loop_from[p] = p ^ 1;
        link_period[p][2] = saved_period[p ^ 1][0];
        link_period[p][3] = saved_period[p ^ 1][1];
      end
      #(300.0);
      wait_links(4'hF, 5000.0);
      loopback_switch(first, 1'b1, "xp, xn, yp and yn in loopback, switch to R2 under traffic");
      loopback_switch(first + 8'd2, 1'b0, "xp, xn, yp and yn in loopback, switch to R1 under traffic");
      loopback_bad_word(first + 8'd4, "word 0x99 seven words ahead of a looped frame's ALIGN, lane skew of 3 words");
      for (int p = 0; p < LINKS; p++)
        far_loop_from[p] = -1;
      link_period = saved_period;
      #(300.0);
      wait_links(4'hF, 5000.0);
    endtask

