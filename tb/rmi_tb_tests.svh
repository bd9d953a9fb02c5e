    // START offered together with the block's beats, giving the cycles from
    // the START offer to the last beat's acceptance
    task measured_block(input code_set_t s, input bit clear, input int kind, output int cycles);
      int unsigned offered;
      align();
      offered = cycle;
      fork
        begin
          start_block(clear);
          command_idle();
        end
        stream(beats_of(s), 0, kind);
      join
      cycles = int'(last_beat_edge - offered);
    endtask

    task check_counters(longint llrs, longint beats);
      snapshot_wait();
      apb_expect(REG_LLRS, 32'(llrs));
      apb_expect(REG_BEATS, 32'(beats));
    endtask

    task check_stalls(int tolerance = 2);
      logic [31:0] data;
      apb_read(REG_STALLS, data);
      if (int'(data) < stall_cycles - tolerance || int'(data) > stall_cycles + tolerance)
        fail($sformatf("STALL_CYCLES %0d, the bench counted %0d", data, stall_cycles));
    endtask

    task beat_traffic();
      int generation = traffic_generation;
      traffic_threads++;
      align();
      pin_opd_valid = 1'b1;
      pin_opd_data  = make_beat(LLR_SMALL);
      put();
      while (traffic_generation == generation) begin
        tick();
        if (opd_took) begin
          pin_opd_data = make_beat(LLR_SMALL);
          put();
        end
      end
      beat_idle();
      traffic_threads--;
    endtask

    task read_traffic();
      int generation = traffic_generation;
      traffic_threads++;
      align();
      pin_cmd_valid = 1'b1;
      pin_cmd_op    = OP_READ;
      pin_cmd_arg   = 16'(rand32() % WORDS);
      pin_cmd_tag   = next_tag[5:0];
      put();
      next_tag++;
      while (traffic_generation == generation) begin
        tick();
        if (cmd_took) begin
          pin_cmd_arg = 16'(rand32() % WORDS);
          pin_cmd_tag = next_tag[5:0];
          put();
          next_tag++;
        end
      end
      command_idle();
      traffic_threads--;
    endtask

    // a variable written twice in one task around a wait can lose its first
    // store in Verilator, so the threads stop on a change of generation
    task stop_traffic();
      traffic_generation++;
      while (traffic_threads > 0)
        tick();
    endtask

    // a READ held on the command port across the reset must be taken at the
    // first edge that shows cmd_ready high again
    task check_first_command();
      int waited = 0;
      tick(2);
      while (!cmd_ready_back && waited < 100) begin
        tick();
        waited++;
      end
      if (first_cmd_edge != first_ready_edge)
        fail($sformatf("first command after reset taken at cycle %0d, cmd_ready rose at cycle %0d",
                       first_cmd_edge, first_ready_edge));
    endtask

    function code_set_t workload_row(string line, output bit clear, output bit ok);
      int bg, zc, kprime, rv, qm, e, k0, ncb, fstart, flen, fvalue, clear_field;
      ok = $sscanf(line, "%d,%d,%d,%d,%d,%d,%d,%d,%d,%d,%d,%d",
                   bg, zc, kprime, rv, qm, e, k0, ncb, fstart, flen, fvalue, clear_field) == 12;
      clear = clear_field != 0;
      return make_set(e, qm, k0, ncb, fstart, flen, fvalue);
    endfunction

    // throughput pass: each block counts from the cycle after the previous
    // block's last accepted beat, where its START is offered, to its own last
    // accepted beat. A commit may begin only once the START is taken and lasts
    // longer than many blocks, so the beats wait until the next set is pending
    // and the delay of the first beat is taken off the count. The count is the
    // same as with beats offered from the START's cycle, because opd_ready does
    // not depend on opd_valid until a beat is taken.
    task workload_throughput(code_set_t sets[$], bit clears[$], output longint cycles, output longint llrs);
      int     committed = 1;
      int     started = 0;
      longint cycle_sum = 0;
      longint llr_sum = 0;

      fork
        // commands and operands
        begin
          foreach (sets[i]) begin
            int unsigned offered;
            if (committed <= i)
              fail($sformatf("bench fault: the set of workload block %0d is not pending when its START is due", i));
            while (committed <= i)
              tick();
            align();
            offered = cycle;
            if (i + 1 < sets.size()) begin
              start_block(clears[i]);
              command_idle();
              started = i + 1;
              while (committed <= i + 1)
                tick();
              stream(beats_of(sets[i]), 0, LLR_SMALL);
            end else
              fork
                begin
                  start_block(clears[i]);
                  command_idle();
                end
                stream(beats_of(sets[i]), 0, LLR_SMALL);
              join
            cycle_sum += last_beat_edge - offered - (first_beat_edge - start_ready_edge);
            llr_sum += sets[i].e;
          end
        end

        // next set: registers written ahead, COMMIT once the block before it has started
        begin
          for (int i = 1; i < sets.size(); i++) begin
            for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
              if (cfg_regs[addr[4:2]] !== set_field(sets[i], addr))
                apb_write(addr, set_field(sets[i], addr));
            while (started < i)
              ptick();
            apb_write(REG_CTRL, 32'h1);
            held = sets[i];
            held_valid = 1;
            apb_wait_commit();
            committed = i + 1;
          end
        end
      join
      cycles = cycle_sum;
      llrs = llr_sum;
    endtask

    // READ pass: a beat every cycle, START at the first cycle allowed and the
    // whole buffer read from the first cycle after each block's last beat
    task workload_reads(code_set_t sets[$], bit clears[$]);
      int committed = 1;
      int started = 0;
      int done_before = blocks_done;

      fork
        // operands
        begin
          bit taken;
          foreach (sets[i]) begin
            for (int number = 0; number < beats_of(sets[i]); number++) begin
              beat(make_beat(LLR_SMALL), taken, 20000);
              if (!taken) begin
                fail($sformatf("workload block %0d beat %0d not accepted", i, number));
                break;
              end
            end
          end
          beat_idle();
        end

        // commands
        begin
          foreach (sets[i]) begin
            while (committed <= i)
              tick();
            start_block(clears[i]);
            started = i + 1;
            command_idle();
            while (blocks_done - done_before <= i)
              tick();
            read_buffer(sets[i]);
          end
        end

        // next set committed while the current block streams
        begin
          for (int i = 1; i < sets.size(); i++) begin
            while (started < i)
              ptick();
            commit(sets[i]);
            committed = i + 1;
          end
        end
      join
      wait_reads();
    endtask

    // the mixed workload's sets and clear flags, in order
    task load_workload(output code_set_t sets[$], output bit clears[$]);
      int        file;
      string     line;
      code_set_t row;
      bit        clear;
      bit        ok;

      sets.delete();
      clears.delete();
      file = $fopen("tests/cases/workload.csv", "r");
      if (file == 0) begin
        fail("cannot open tests/cases/workload.csv");
        return;
      end
      while (!$feof(file)) begin
        if ($fgets(line, file) == 0)
          break;
        if (line.len() == 0 || line[0] == "#")
          continue;
        row = workload_row(line, clear, ok);
        if (!ok)
          continue;
        if (!set_legal(row))
          fail($sformatf("workload row is not a legal set: %s", set_text(row)));
        sets.push_back(row);
        clears.push_back(clear);
      end
      $fclose(file);
      if (sets.size() == 0)
        fail("workload list is empty");
      else
        note($sformatf("workload of %0d blocks", sets.size()));
    endtask

    // the READ pass alone, so that sign-off's power, which takes the activity of
    // this whole run, keeps its workload
    task test_workload();
      code_set_t sets[$];
      bit        clears[$];
      code_set_t last;

      load_workload(sets, clears);
      if (sets.size() == 0)
        return;
      last = sets[sets.size() - 1];

      power_up(0);
      commit(sets[0]);
      figure("activity_from_ns", $sformatf("%0.0f", $realtime));
      workload_reads(sets, clears);
      figure("activity_to_ns", $sformatf("%0.0f", $realtime));
      if (max_latency > LATENCY_LIMIT)
        fail($sformatf("read latency %0d cycles, above %0d", max_latency, LATENCY_LIMIT));

      // last block's status and counters
      check_counters(last.e, beats_of(last));
      expect_status(0, 0, 0);
      check_stalls();
      begin
        logic [31:0] conflicts;
        apb_read(REG_CONFLICTS, conflicts);
        note($sformatf("last block: %0d stall cycles, %0d conflict cycles", stall_cycles, conflicts));
        if (conflicts > 32'(block_end_edge[model.starts] - start_edge + 64))
          fail($sformatf("CONFLICT_CYCLES %0d exceeds the block's length", conflicts));
      end
    endtask

    // sustained throughput of the mixed workload, by the throughput pass
    task sustained_throughput();
      code_set_t sets[$];
      bit        clears[$];
      longint    llrs;
      longint    cycles;
      real       sustained;

      load_workload(sets, clears);
      if (sets.size() == 0)
        return;
      commit(sets[0]);
      workload_throughput(sets, clears, cycles, llrs);
      sustained = real'(llrs) / real'(cycles);
      figure("sustained_llrs_per_cycle", $sformatf("%0.2f", sustained));
      note($sformatf("sustained throughput: %0d LLRs in %0d cycles", llrs, cycles));
      if (sustained < 56.0)
        fail($sformatf("sustained %0.2f LLRs per cycle, below 56", sustained));
      read_buffer(sets[sets.size() - 1]);
      wait_reads();
    endtask

    task test_peak();
      code_set_t s;
      code_set_t aligned6;
      int best = 0;
      int first = 0;
      int cycles;
      real rate;
      logic [31:0] conflicts;

      power_up(0);
      s = make_set(32768, 1, 0, 32768, 0, 0, 0);
      commit(s);
      peak_edges.delete();
      peak_on = 1;
      measured_block(s, 1, LLR_FULL, cycles);
      peak_on = 0;
      for (int i = 0; i < peak_edges.size(); i++) begin
        while (peak_edges[i] - peak_edges[first] >= 128)
          first++;
        if (i - first + 1 > best)
          best = i - first + 1;
      end
      rate = real'(best * 64) / 128.0;
      figure("peak_llrs_per_cycle", $sformatf("%0.2f", rate));
      if (rate < 64.0)
        fail($sformatf("peak %0.2f LLRs per cycle, below 64", rate));
      note($sformatf("Qm 1 block of 512 beats in %0d cycles", cycles));
      snapshot_wait();
      apb_read(REG_CONFLICTS, conflicts);
      if (conflicts != 0)
        fail($sformatf("CONFLICT_CYCLES %0d for writes to distinct banks", conflicts));
      expect_status(0, 0, 0);
      read_buffer(s);
      wait_reads();

      // Qm 6 with word-aligned rows
      aligned6 = make_set(6 * 8 * 150, 6, 0, 7200, 0, 0, 0);
      commit(aligned6);
      measured_block(aligned6, 1, LLR_SMALL, cycles);
      rate = real'(aligned6.e) / real'(cycles);
      note($sformatf("Qm 6 aligned rows: %0.2f LLRs per cycle", rate));
      if (rate < 56.0)
        fail($sformatf("Qm 6 aligned rows reach %0.2f LLRs per cycle, below 56", rate));
      read_buffer(aligned6);
      wait_reads();

      sustained_throughput();
    endtask

    // filler ranges ending at each lane of word 14 (slice 2, bank 3), so that
    // the end compare decides the pattern of the word's first combine and READ
    task filler_ends();
      for (int lane = 1; lane < 8; lane++) begin
        int fill_end = 8 * 14 + lane;
        int flen = 9 + lane;
        int ncb = 200 + 8 * lane;
        int kept = ncb - flen;
        code_set_t s = make_set(kept + kept % 2, 2, 3 * lane, ncb, fill_end - flen, flen, 8'h50 + lane);
        commit(s);
        start_block(1);
        read(13);
        read(14);
        command_idle();
        stream(beats_of(s), 0, LLR_SMALL);
        read_buffer(s);
        wait_reads();
      end
    endtask

    // Qm 6 blocks whose last beat starts at row phase 4, 2 and 0, each with a
    // short and a long tail
    task six_tails();
      int sizes[6] = '{66, 120, 132, 186, 198, 252};
      foreach (sizes[i]) begin
        code_set_t s = make_set(sizes[i], 6, 7 * i, 400, 150, 20 + i, 8'hE0);
        commit(s);
        run_block(s, 1, 0, LLR_FULL);
      end
    endtask

    // the reference must hold exactly this value for the lane of the newest
    // READ, so that the design is compared with one value there
    function void expect_exact(int lane, int value);
      read_record record = pending_reads[$];
      if (record.lo[lane] != value || record.hi[lane] != value)
        fail($sformatf("reference gives %0d..%0d at position %0d, the case expects exactly %0d",
                       record.lo[lane], record.hi[lane], (record.word * 8 + lane) % POSITIONS, value));
    endfunction

    // READs in the cycles before a START whose pending set has another filler
    // range and value, with and without clear, the last READ once of written
    // words and once of unwritten ones
    task read_before_start();
      code_set_t sets[5];
      bit        clears[4] = '{1, 1, 0, 0};
      bit        last_written[4] = '{1, 0, 1, 0};
      int        words[4][3] = '{'{55, 93, 0}, '{5, 93, 50}, '{50, 93, 1}, '{20, 143, 90}};
      int unsigned read_edge;

      sets[0] = make_set(256, 2, 0, 1200, 400, 80, 8'h3C);
      sets[1] = make_set(320, 4, 40, 2000, 600, 300, 8'hC5);
      sets[2] = make_set(256, 2, 8, 1600, 300, 200, 8'h6B);
      sets[3] = make_set(384, 6, 100, 1000, 700, 100, 8'h81);
      sets[4] = make_set(256, 8, 0, 1400, 1000, 300, 8'h2A);
      commit(sets[0]);
      run_block(sets[0], 1, 0, LLR_FULL, 0);

      for (int round = 0; round < 4; round++) begin
        int last = words[round][2];
        bit unwritten = 1;
        commit(sets[round + 1]);
        for (int k = 0; k < 8; k++)
          if (model.word_written((last + k) % WORDS))
            unwritten = 0;
        if (last_written[round] ? !model.word_written(last) : !unwritten)
          fail($sformatf("bench fault: READ w %0d before START is not %0s", last,
                         last_written[round] ? "written" : "unwritten"));

        wait_cmd_ready();
        for (int k = 0; k < 3; k++)
          read(words[round][k]);
        read_edge = last_cmd_edge;
        start_block(clears[round]);
        if (last_cmd_edge != read_edge + 1)
          fail($sformatf("START taken %0d cycles after the READ, the case needs the next cycle",
                         last_cmd_edge - read_edge));
        for (int k = 0; k < 3; k++)
          read(words[round][k]);
        command_idle();
        wait_reads();

        stream(beats_of(sets[round + 1]), 0, LLR_FULL);
        read_buffer(sets[round + 1]);
        wait_reads();
      end
    endtask

    // blocks cut short and followed at once by the next block's START, which
    // waits while the cut block's words drain
    task cut_then_start();
      code_set_t cut = make_set(3000, 4, 17, 4000, 500, 40, 8'h09);
      code_set_t next = make_set(1280, 2, 300, 4000, 2000, 64, 8'hE7);
      int unsigned cut_edge;
      int unsigned beat_edge;
      int words[$];
      bit taken;

      // the core holds the next block's beats until its START is taken
      commit(cut);
      start_block(1);
      command_idle();
      commit(next);
      stream(20, 0, LLR_SMALL);
      cut_edge = last_beat_edge;
      start_block(0);
      command_idle();
      if (last_cmd_edge <= cut_edge + 1)
        fail("START taken in the cycle after a written beat");
      note($sformatf("START after a block cut at beat 20 taken %0d cycles after the last beat", last_cmd_edge - cut_edge));
      stream(beats_of(next), 0, LLR_SMALL);
      read_buffer(next);
      wait_reads();

      // START and the next block's beat 0 offered together: cmd_ready is low
      // while the cut block drains, so the beat is taken by the open block
      commit(cut);
      start_block(1);
      command_idle();
      commit(next);
      stream(20, 0, LLR_SMALL);
      fork
        begin
          beat(make_beat(LLR_FULL), taken);
          beat_edge = last_beat_edge;
          beat_idle();
        end
        begin
          start_block(0);
          command_idle();
        end
      join
      if (!taken)
        fail("beat offered beside the START was never taken");
      else if (beat_edge >= last_cmd_edge)
        fail($sformatf("beat offered beside the START taken at cycle %0d, not before the START at cycle %0d",
                       beat_edge, last_cmd_edge));
      for (int n = 20 * 64; n < 21 * 64; n++)
        if (!(position_of(cut, n) / 8 inside {words}))
          words.push_back(position_of(cut, n) / 8);
      foreach (words[i])
        read(words[i]);
      command_idle();
      stream(beats_of(next), 0, LLR_SMALL);
      read_buffer(next);
      wait_reads();
    endtask

    // one contribution of the close-repeat blocks, by word lane, row and the
    // number of earlier contributions of that row to the position
    function int repeat_llr(int scheme, int lane, int word, int row, int index);
      case (scheme)
        0: case (lane)
             0: return 11;
             1: return -11;
             2: return word + 1;
             3: return -(word + 3);
             4: return (index == 0) ? 127 : -1;
             5: return (index < 6) ? 60 : -9;
             6: return (index == 0) ? -128 : 12;
             default: return 127;
           endcase
        1: case (lane)
             0: return -11;
             1: return 11;
             2: return -2 * (word + 1);
             3: return -1;
             4: return (index == 0) ? -128 : 11;
             5: return -11;
             6: return 11;
             default: return -128;
           endcase
        2: case (lane)
             0: return 11;
             1: return -11;
             2: return (row == 0) ? 4 : 6;
             3: return (row == 0) ? -1 : -9;
             4: return (row == 0) ? ((index == 0) ? 127 : -1) : -2;
             5: return (row == 0) ? 30 : -4;
             6: return (row == 0) ? -30 : 5;
             default: return 127;
           endcase
        default: case (lane)
             0: return 2;
             1: return -2;
             2: return 1;
             3: return -1;
             4: return (row == 0) ? 3 : -1;
             5: return (index == 0 && row < 2) ? ((row == 0) ? 127 : -128) : 1;
             6: return -128;
             default: return 127;
           endcase
      endcase
    endfunction

    // the value that every order of the contributions gives, or NO_VALUE
    // where the order matters
    localparam int NO_VALUE = 1000;

    function int repeat_result(int scheme, int lane, int word);
      case (scheme)
        0: case (lane)
             0, 7: return 127;
             1:    return -128;
             2:    return 12 * (word + 1);
             3:    return -12 * (word + 3);
             4:    return 116;
             default: return NO_VALUE;
           endcase
        1: case (lane)
             0: return -5;
             1: return 4;
             2: return -12 * (word + 1);
             3: return sat8(-12 * (word + 4));
             6: return 127;
             7: return -128;
             default: return NO_VALUE;
           endcase
        2: case (lane)
             0, 7: return 127;
             1:    return -128;
             2:    return 60;
             3:    return -60;
             4:    return 110;
             default: return NO_VALUE;
           endcase
        default: begin
          if (word != 0)
            return NO_VALUE;
          case (lane)
            0, 7: return 127;
            1, 6: return -128;
            2:    return 64;
            3:    return -64;
            4:    return -32;
            default: return NO_VALUE;
          endcase
        end
      endcase
    endfunction

    // a block that writes positions 0 to 63 only, its beats taken with the
    // given gaps, so that a bank sees writes to one row 1, 2 or 3 cycles apart
    task repeat_block(code_set_t s, int scheme, bit clear, int gaps[$]);
      int count[64][8];
      int unsigned edges[$];
      bit taken;

      foreach (count[p, r])
        count[p][r] = 0;
      start_block(clear);
      command_idle();
      for (int b = 0; b < beats_of(s); b++) begin
        logic [511:0] data;
        for (int lane = 0; lane < 64; lane++) begin
          int n = 64 * b + lane;
          int p = position_of(s, n);
          int row = n % int'(s.qm);
          data[8*lane +: 8] = 8'(repeat_llr(scheme, p % 8, p / 8, row, count[p][row]));
          count[p][row]++;
        end
        if (b > 0 && b <= gaps.size() && gaps[b - 1] > 0) begin
          beat_idle();
          tick(gaps[b - 1]);
        end
        beat(data, taken);
        if (!taken) begin
          fail($sformatf("close-repeat beat %0d not accepted", b));
          break;
        end
        edges.push_back(last_beat_edge);
      end
      beat_idle();
      for (int b = 1; b < edges.size() && b <= gaps.size(); b++)
        if (edges[b] - edges[b - 1] != gaps[b - 1] + 1)
          fail($sformatf("close-repeat beat %0d taken %0d cycles after the one before, the case needs %0d",
                         b, edges[b] - edges[b - 1], gaps[b - 1] + 1));

      read(0);
      for (int lane = 0; lane < 64; lane++)
        if (repeat_result(scheme, lane % 8, lane / 8) != NO_VALUE)
          expect_exact(lane, repeat_result(scheme, lane % 8, lane / 8));
      command_idle();
      wait_reads();
    endtask

    // writes to one word 1, 2 and 3 cycles apart, saturating at both ends
    task close_repeats();
      code_set_t single = make_set(768, 1, 0, 64, 0, 0, 0);
      code_set_t paired = make_set(768, 2, 0, 64, 0, 0, 0);
      code_set_t one_word = make_set(512, 8, 0, 8, 0, 0, 0);
      int gaps[$];
      int none[$];

      commit(single);
      gaps = '{0, 0, 1, 2, 0, 1, 1, 2, 2, 0, 0};
      repeat_block(single, 0, 1, gaps);
      gaps = '{2, 2, 1, 0, 0, 1, 2, 0, 1, 2, 0};
      repeat_block(single, 1, 0, gaps);
      commit(paired);
      repeat_block(paired, 2, 1, none);
      commit(one_word);
      repeat_block(one_word, 3, 1, none);
    endtask

    // a partial first write after a START with clear, to words whose SRAM rows
    // hold the previous block's data
    task partial_after_clear();
      code_set_t stale = make_set(512, 1, 0, 512, 0, 0, 0);
      code_set_t first = make_set(20, 2, 3, 512, 16, 30, 8'h4D);
      code_set_t later = make_set(64, 1, 200, 512, 0, 64, 8'hA3);
      logic [511:0] data;
      bit reached[64];
      bit touched[8];
      int unsigned start_at;
      bit taken;

      for (int lane = 0; lane < 64; lane++)
        data[8*lane +: 8] = 8'd90;
      commit(stale);
      start_block(1);
      command_idle();
      for (int b = 0; b < beats_of(stale); b++) begin
        beat(data, taken);
        if (!taken)
          fail("stale block beat not accepted");
      end
      beat_idle();
      commit(first);

      // the only beat offered with the START, taken at the first cycle allowed
      for (int lane = 0; lane < 64; lane++)
        data[8*lane +: 8] = 8'(lane + 1);
      fork
        begin
          start_block(1);
          start_at = last_cmd_edge;
          command_idle();
        end
        begin
          beat(data, taken);
          beat_idle();
        end
      join
      if (!taken)
        fail("beat after the START with clear not accepted");
      note($sformatf("partial first write: beat taken %0d cycles after the START", last_beat_edge - start_at));
      foreach (reached[p])
        reached[p] = 0;
      foreach (touched[w])
        touched[w] = 0;
      for (int n = 0; n < int'(first.e); n++) begin
        reached[position_of(first, n)] = 1;
        touched[position_of(first, n) / 8] = 1;
      end

      // lanes that no LLR reaches read the new pattern, not the stale 90
      read(0);
      for (int p = 0; p < 64; p++)
        if (!reached[p])
          expect_exact(p, pattern_at(first, p));
      command_idle();
      wait_reads();

      // written whole and marked: another pattern shows only in untouched words
      commit(later);
      start_block(0);
      read(0);
      for (int p = 0; p < 64; p++)
        if (!reached[p])
          expect_exact(p, touched[p / 8] ? pattern_at(first, p) : pattern_at(later, p));
      command_idle();
      stream(beats_of(later), 0, LLR_SMALL);
      read_buffer(later);
      wait_reads();
    endtask

    // Qm 8 rows that meet the filler start with two words open, so the
    // second word is carried closed and written out after the row has jumped
    task filler_carries();
      for (int row = 0; row < 8; row++) begin
        code_set_t s = make_set(128, 8, 3, 400, 16 * row + 9, 20, 8'h5A);
        commit(s);
        run_block(s, 1, 0, LLR_FULL);
      end
    endtask

    // one LLR into a word of each bank whose other lanes are filler at 127,
    // with 100 in every lane of the beat; the ignored lanes must not be
    // counted as saturating additions
    task ignored_lanes();
      logic [511:0] data;
      bit taken;

      for (int lane = 0; lane < 64; lane++)
        data[8*lane +: 8] = 8'd100;
      for (int bank = 0; bank < 8; bank++) begin
        int word = 4 * bank + bank % 4;
        code_set_t s = make_set(1, 1, 8 * word, 4096, 8 * word + 1, 7, 8'h7F);
        commit(s);
        start_block(1);
        command_idle();
        beat(data, taken);
        beat_idle();
        if (!taken)
          fail("beat of the one-LLR block not accepted");
        read(word);
        command_idle();
        wait_reads();
        snapshot_wait();
        apb_expect(REG_SATS, 32'd0);
      end
    endtask

    // edges from the last beat's acceptance to cmd_ready
    task last_beat_to_ready(code_set_t s, output int edges);
      commit(s);
      start_block(1);
      command_idle();
      stream(beats_of(s), 0, LLR_SMALL);
      wait_cmd_ready(64);
      edges = int'(cycle - last_beat_edge);
      read_buffer(s);
      wait_reads();
    endtask

    // each pair writes the same words and differs only where rows beyond Qm
    // would have met a wrap or the filler, so cmd_ready must rise after the
    // same number of edges in both
    task rows_beyond_qm();
      code_set_t plain[3];
      code_set_t crossed[3];
      int plain_edges;
      int crossed_edges;

      plain[0] = make_set(64, 1, 0, 600, 0, 0, 0);
      crossed[0] = make_set(64, 1, 0, 80, 64, 8, 8'h21);
      plain[1] = make_set(128, 2, 0, 600, 0, 0, 0);
      crossed[1] = make_set(128, 2, 0, 140, 128, 4, 8'h22);
      plain[2] = make_set(256, 4, 0, 900, 0, 0, 0);
      crossed[2] = make_set(256, 4, 0, 264, 256, 2, 8'h24);
      foreach (plain[i]) begin
        last_beat_to_ready(plain[i], plain_edges);
        last_beat_to_ready(crossed[i], crossed_edges);
        if (crossed_edges != plain_edges)
          fail($sformatf("cmd_ready rose %0d edges after the last beat of %s, but %0d after that of %s",
                         crossed_edges, set_text(crossed[i]), plain_edges, set_text(plain[i])));
      end
    endtask

    task test_directed();
      code_set_t full;
      code_set_t filler;
      code_set_t harq;
      code_set_t aligned6;
      code_set_t unaligned6;
      code_set_t repeat6;
      code_set_t midword;
      code_set_t cut;
      code_set_t plain;
      code_set_t first;
      code_set_t second;
      code_set_t lasts[3];
      int cycles;
      int done_before;
      real rate;
      bit taken;

      power_up(0);
      lasts[0] = make_set(640, 1, 0, 1000, 0, 0, 0);
      lasts[1] = make_set(1300, 2, 37, 2000, 900, 30, 8'h44);
      lasts[2] = make_set(1000, 8, 0, 1200, 0, 0, 0);

      // every 32-word boundary and the wrap, over a fully written buffer
      full = make_set(32768, 1, 0, 32768, 0, 0, 0);
      commit(full);
      run_block(full, 1, 0, LLR_POSITION, 0);
      for (int boundary = 0; boundary < WORDS; boundary += 32)
        for (int back = 7; back >= 1; back--)
          read((boundary - back + WORDS) % WORDS);
      for (int word = 4088; word < WORDS; word++)
        read(word);
      read(0);
      command_idle();
      wait_reads();
      note("DR-3 boundary and wrap READs done");

      // READ right after START with clear, filler never written, HARQ without clear
      filler = make_set(2400, 2, 96, 3000, 1000, 100, 8'h7F);
      commit(filler);
      start_block(1);
      read(124);
      read(125);
      read(0);
      read(380);
      command_idle();
      stream(beats_of(filler), 10, LLR_SMALL);
      read_buffer(filler);
      read_range(375, 64);
      wait_reads();
      run_block(filler, 0, 0, LLR_EXTREME);
      harq = filler;
      harq.fvalue = 8'hFB;
      commit(harq);
      run_block(harq, 0, 20, LLR_SMALL);
      filler_ends();
      note("DR-2 clear, filler and HARQ done");

      // Qm 6 with aligned, unaligned and repeated rows
      aligned6 = make_set(6 * 8 * 100, 6, 0, 4800, 0, 0, 0);
      commit(aligned6);
      measured_block(aligned6, 1, LLR_SMALL, cycles);
      rate = real'(aligned6.e) / real'(cycles);
      note($sformatf("Qm 6 aligned rows: %0.2f LLRs per cycle", rate));
      // rows tied to lanes would cap this at 48
      if (rate <= 48.0)
        fail($sformatf("Qm 6 aligned rows reach %0.2f LLRs per cycle, no more than 48", rate));
      read_buffer(aligned6);
      wait_reads();
      unaligned6 = make_set(6 * 1003, 6, 13, 9000, 2000, 200, 8'hFD);
      commit(unaligned6);
      run_block(unaligned6, 1, 0, LLR_SMALL);
      repeat6 = make_set(6 * 8 * 300, 6, 800, 9600, 0, 0, 0);
      commit(repeat6);
      measured_block(repeat6, 1, LLR_SMALL, cycles);
      note($sformatf("Qm 6 aligned rows with repetition: %0.2f LLRs per cycle", real'(repeat6.e) / real'(cycles)));
      read_buffer(repeat6);
      wait_reads();
      six_tails();
      note("DR-6 and DR-7 Qm 6 rows done");

      // READ of the last beat's own words at the first cycle allowed
      foreach (lasts[i]) begin
        int words[$];
        commit(lasts[i]);
        start_block(1);
        command_idle();
        stream(beats_of(lasts[i]), 0, LLR_FULL);
        for (int n = int'(lasts[i].e) - 1; n >= (beats_of(lasts[i]) - 1) * 64; n -= 7)
          words.push_back(position_of(lasts[i], n) / 8);
        foreach (words[w])
          read(words[w]);
        command_idle();
        read_buffer(lasts[i]);
        wait_reads();
      end
      note("DR-1 READ after the last beat done");

      // block ending mid-word, READ offered with the last beat, then START
      midword = make_set(1000, 8, 0, 1200, 0, 0, 0);
      commit(midword);
      start_block(1);
      command_idle();
      stream(beats_of(midword) - 1, 0, LLR_SMALL);
      fork
        beat(make_beat(LLR_SMALL), taken);
        begin
          read(15);
          read(120);
          read(0);
        end
      join
      start_block(0);
      command_idle();
      if (!taken)
        fail("last beat of the mid-word block not accepted");
      beat_idle();
      read_buffer(midword);
      wait_reads();

      // carried words written out when no beat is offered
      start_block(1);
      command_idle();
      stream(5, 0, LLR_SMALL);
      wait_cmd_ready(64);
      read_buffer(midword);
      wait_reads();
      stream(beats_of(midword) - 5, 0, LLR_SMALL, 5);
      read_buffer(midword);
      wait_reads();

      // block cut short, READ, then START of the next block over it
      cut = make_set(3000, 4, 17, 4000, 500, 40, 8'h09);
      commit(cut);
      start_block(1);
      command_idle();
      stream(20, 0, LLR_SMALL);
      read(60);
      start_block(0);
      command_idle();
      stream(beats_of(cut), 0, LLR_SMALL);
      read_buffer(cut);
      wait_reads();
      note("DR-8 mid-word, flush and cut-short blocks done");

      // command and beat at the same edge: the command comes first
      plain = make_set(6400, 2, 0, 8000, 0, 0, 0);
      commit(plain);
      start_block(1);
      command_idle();
      stream(10, 0, LLR_SMALL);
      wait_cmd_ready();
      fork
        beat(make_beat(LLR_FULL), taken);
        read(40);
      join
      command_idle();
      beat_idle();
      if (last_cmd_edge != last_beat_edge)
        fail("READ and beat were not taken at the same edge");
      wait_cmd_ready();
      fork
        beat(make_beat(LLR_FULL), taken);
        start_block(0);
      join
      command_idle();
      beat_idle();
      if (last_cmd_edge != last_beat_edge)
        fail("START and beat were not taken at the same edge");
      stream(beats_of(plain) - 1, 0, LLR_SMALL, 1);
      read_buffer(plain);
      wait_reads();
      note("same-edge command and beat done");

      // illegal commands 0 and 3
      start_block(0);
      command_idle();
      stream(5, 0, LLR_SMALL);
      command(2'd0, 16'hFFFF);
      read(0);
      command(2'd3, 16'h0001);
      read(8);
      command_idle();
      snapshot_wait();
      expect_status(1, 1, 0);
      stream(beats_of(plain) - 5, 0, LLR_SMALL, 5);
      snapshot_wait();
      expect_status(0, 1, 0);
      start_block(0);
      command_idle();
      snapshot_wait();
      expect_status(1, 0, 0);
      stream(beats_of(plain), 0, LLR_SMALL);
      read_buffer(plain);
      wait_reads();
      note("illegal commands done");

      // beats of the next block offered before its START are held
      first = make_set(2048, 4, 0, 2048, 0, 0, 0);
      second = make_set(1024, 2, 100, 3000, 1500, 64, 8'h40);
      commit(first);
      start_block(1);
      command_idle();
      done_before = blocks_done;
      fork
        begin
          stream(beats_of(first), 0, LLR_SMALL);
          beat(make_beat(LLR_SMALL), taken, 20000);
          if (!taken)
            fail("first beat of the next block not accepted after its START");
          stream(beats_of(second) - 1, 0, LLR_SMALL, 1);
        end
        begin
          while (blocks_done == done_before)
            tick();
          read_buffer(first);
          commit(second);
          start_block(1);
          command_idle();
        end
      join
      read_buffer(second);
      wait_reads();
      note("beats held before START done");

      // next block's set committed while the current block streams and is read
      first = make_set(4800, 4, 40, 4000, 1000, 100, 8'h7F);
      second = make_set(4000, 2, 0, 5000, 3000, 100, 8'h55);
      commit(first);
      start_block(1);
      command_idle();
      fork
        stream(beats_of(first), 30, LLR_SMALL);
        commit(second);
      join
      read_buffer(first);
      read(126);
      command_idle();
      wait_reads();
      start_block(1);
      read(126);
      command_idle();
      stream(beats_of(second), 0, LLR_SMALL);
      read_buffer(second);
      wait_reads();
      note("pending and active sets done");

      read_before_start();
      note("READ in the cycle before START done");
      cut_then_start();
      note("START after a cut block done");
      close_repeats();
      note("close repeats done");
      partial_after_clear();
      note("partial first write after clear done");
      filler_carries();
      note("closed carries at the filler done");
      ignored_lanes();
      note("ignored lanes and saturation count done");
      rows_beyond_qm();
      note("rows beyond Qm done");
    endtask

    function code_set_t broken_set(code_set_t base, int field);
      code_set_t s = base;
      case (field)
        0:  s.qm = 4'd0;
        1:  s.qm = 4'd3;
        2:  s.qm = 4'd5;
        3:  s.qm = 4'd7;
        4:  s.qm = 4'd9;
        5:  s.qm = 4'd15;
        6:  s.e = 20'd0;
        7:  begin s.qm = 4'd4; s.e = 20'd642; end
        8:  s.ncb = 16'd0;
        9:  s.ncb = 16'd32769;
        10: s.ncb = 16'hFFFF;
        11: s.k0 = 15'(base.ncb);
        12: s.k0 = 15'h7FFF;
        13: begin s.fstart = 15'(int'(base.ncb) - 50); s.flen = 16'd51; end
        14: begin s.fstart = 15'd0; s.flen = base.ncb; end
        default: begin s.ncb = 16'd1; s.k0 = 15'd0; s.fstart = 15'd0; s.flen = 16'd1; end
      endcase
      return s;
    endfunction

    task test_config();
      code_set_t base;
      code_set_t bad;
      code_set_t first;
      code_set_t second;
      code_set_t current;
      int unsigned pclk_edge;
      int took_next = 0;

      power_up(0);
      base = make_set(640, 2, 3, 2000, 300, 50, 8'h33);
      commit(base);
      run_block(base, 1, 0, LLR_SMALL);

      // each illegal field, then the beats of the rejected block are dropped
      for (int field = 0; field < 16; field++) begin
        bad = broken_set(base, field);
        if (set_legal(bad))
          fail($sformatf("bench fault: set %0d is legal", field));
        commit(bad);
        start_block(1);
        command_idle();
        stream(beats_of(bad), field % 3 * 20, LLR_FULL);
        expect_no_beat(24);
        read_range(0, 96);
        wait_reads();
        snapshot_wait();
        expect_status(0, 0, 1);
      end
      commit(base);
      start_block(0);
      command_idle();
      snapshot_wait();
      expect_status(1, 0, 0);
      stream(beats_of(base), 0, LLR_SMALL);
      read_buffer(base);
      wait_reads();
      note("DR-10 illegal fields done");

      // START while the commit is still in the synchronizer takes the previous set
      first = set_a();
      second = set_b();
      commit(first);
      for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
        if (cfg_regs[addr[4:2]] !== set_field(second, addr))
          apb_write(addr, set_field(second, addr));
      fork
        begin
          apb_write(REG_CTRL, 32'h1);
          held = second;
          held_valid = 1;
        end
        begin
          while (!(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1 && apb_paddr == REG_CTRL))
            tick();
          @(posedge pclk);
          pclk_edge = cycle;
          #(0.013);
          pin_cmd_valid = 1'b1;
          pin_cmd_op    = OP_START;
          pin_cmd_arg   = 16'h0001;
          pin_cmd_tag   = next_tag[5:0];
          put();
          next_tag++;
          tick();
          if (!cmd_took)
            fail("START not taken at the first clk edge after the COMMIT write");
          command_idle();
          if (last_cmd_edge != pclk_edge + 1)
            fail($sformatf("START taken at cycle %0d, expected %0d", last_cmd_edge, pclk_edge + 1));
        end
      join
      stream(beats_of(first), 0, LLR_SMALL);
      expect_no_beat(20);
      read_buffer(first);
      read_buffer(second);
      wait_reads();
      apb_wait_commit();
      run_block(second, 1, 0, LLR_SMALL);
      note("DR-11 START before COMMIT clears done");

      // START swept over a commit transfer: either set, never a mix of the two
      current = second;
      for (int offset = 0; offset < 60; offset++) begin
        code_set_t next = (current == set_b()) ? set_c() : set_b();
        code_set_t candidates[$];
        int found;
        for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
          if (cfg_regs[addr[4:2]] !== set_field(next, addr))
            apb_write(addr, set_field(next, addr));
        fork
          begin
            apb_write(REG_CTRL, 32'h1);
            held = next;
            held_valid = 1;
          end
          begin
            while (!(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1 && apb_paddr == REG_CTRL))
              tick();
            @(posedge pclk);
            tick(offset);
            candidates = '{current, next};
            probe_start(candidates, found);
          end
        join
        if (found == 1)
          took_next++;
        apb_wait_commit();
        finish_probed_block(candidates[found]);
        current = next;
      end
      note($sformatf("START swept over a commit transfer done, new set taken %0d of 60 times", took_next));

      // core reset between commit and START
      commit(first);
      fork
        core_reset(200.0);
        begin
          ptick(4);
          apb_expect(REG_CTRL, 32'h1);
          apb_expect(REG_STATUS, 32'h8, 32'h8);
        end
      join
      // software that skips the COMMIT poll gets the reset set, which fails the check
      start_block(1);
      command_idle();
      if (first_cmd_edge != first_ready_edge)
        fail("START was not taken at the first cycle after the core reset");
      expect_no_beat(20);
      read_range(0, 64);
      wait_reads();
      apb_wait_commit();
      snapshot_wait();
      expect_status(0, 0, 1);
      run_block(first, 1, 0, LLR_SMALL);
      snapshot_wait();
      expect_status(0, 0, 0);
      note("DR-10 core reset between commit and START done");
    endtask

    task test_apb();
      logic [31:0] data;
      logic [31:0] value;
      logic [3:0]  strb;
      logic [11:0] unmapped[6] = '{12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
      code_set_t   s;
      logic [511:0] hundred;
      bit taken;

      power_up(0);

      // reset values
      snapshot_wait();
      apb_expect(REG_CTRL, 32'h0);
      for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
        apb_expect(addr, (addr == REG_FVALUE) ? 32'h7F : 32'h0);
      for (logic [11:0] addr = REG_STATUS; addr <= REG_SATS; addr += 4)
        apb_expect(addr, 32'h0);
      apb_expect(REG_ID, ID_VALUE);

      // configuration registers, whole and by byte
      for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4) begin
        apb_write(addr, 32'hFFFF_FFFF);
        apb_expect(addr, reg_mask(addr));
        apb_write(addr, 32'h0);
        apb_expect(addr, 32'h0);
        for (int i = 0; i < 6; i++) begin
          value = rand32();
          strb = 4'(rand32());
          apb_write(addr, value, strb);
          apb_expect(addr, cfg_regs[addr[4:2]]);
        end
      end
      apb_write(REG_CTRL, 32'hFFFF_FFFE);
      apb_expect(REG_CTRL, 32'h0);
      apb_write(REG_CTRL, 32'h0000_0001, 4'b1110);
      apb_expect(REG_CTRL, 32'h0);

      // pslverr: unmapped addresses and read-only registers
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], data, 1);
        apb_write(unmapped[i], rand32(), 4'hF, 1);
      end
      for (logic [11:0] addr = REG_STATUS; addr <= REG_ID; addr += 4)
        apb_write(addr, 32'hFFFF_FFFF, 4'hF, 1);
      apb_expect(REG_ID, ID_VALUE);
      snapshot_wait();
      for (logic [11:0] addr = REG_STATUS; addr <= REG_SATS; addr += 4)
        apb_expect(addr, 32'h0);

      // configuration writes while COMMIT reads 1, with the core held in reset so that it cannot take the set
      s = make_set(1280, 1, 0, 640, 0, 0, 8'h7F);
      for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
        apb_write(addr, set_field(s, addr));
      pin_rst_n = 1'b0;
      put();
      ptick(4);
      apb_write(REG_CTRL, 32'h1);
      held = s;
      held_valid = 1;
      apb_expect(REG_CTRL, 32'h1);
      apb_write(REG_E, 32'h123, 4'hF, 1);
      apb_write(REG_FVALUE, 32'h5, 4'h1, 1);
      apb_expect(REG_E, 32'(s.e));
      apb_expect(REG_FVALUE, 32'(s.fvalue));
      apb_expect(REG_STATUS, 32'h8, 32'h8);
      apb_expect(REG_CTRL, 32'h1);
      pin_rst_n = 1'b1;
      put();
      apb_wait_commit();
      apb_write(REG_FVALUE, 32'h7F);
      apb_expect(REG_FVALUE, 32'h7F);
      ptick(30);
      apb_expect(REG_STATUS, 32'h0, 32'hF);
      note("pslverr and pending-commit writes done");

      // counters: every position takes 100 twice, so each one saturates once
      for (int lane = 0; lane < 64; lane++)
        hundred[8*lane +: 8] = 8'd100;
      start_block(1);
      command_idle();
      for (int number = 0; number < beats_of(s); number++) begin
        beat(hundred, taken);
        if (!taken)
          fail("counter block beat not accepted");
      end
      beat_idle();
      read_buffer(s);
      wait_reads();
      check_counters(1280, 20);
      apb_expect(REG_SATS, 32'd640);
      check_stalls();
      expect_status(0, 0, 0);
      apb_read(REG_CONFLICTS, data);
      if (data > 32'd200)
        fail($sformatf("CONFLICT_CYCLES %0d for a 20-beat block", data));

      // every LLR goes to word 0, so each beat waits about 7 cycles for its
      // bank and STALL_CYCLES carries out of its low byte
      s = make_set(4096, 8, 0, 8, 0, 0, 8'h7F);
      commit(s);
      run_block(s, 1, 0, LLR_SMALL);
      check_counters(4096, 64);
      check_stalls();
      if (stall_cycles < 300)
        fail($sformatf("one-word block stalled for only %0d cycles", stall_cycles));
      apb_read(REG_CONFLICTS, data);
      note($sformatf("one-word block: %0d stall cycles, %0d conflict cycles", stall_cycles, data));
      if (data < 32'd300 || data > 32'(block_end_edge[model.starts] - start_edge + 64))
        fail($sformatf("CONFLICT_CYCLES %0d for a one-word block of %0d cycles", data,
                       block_end_edge[model.starts] - start_edge));

      // START clears the counters, and busy is set while the block is open
      s = make_set(1280, 2, 0, 4000, 0, 0, 8'h7F);
      commit(s);
      start_block(1);
      command_idle();
      stream(3, 0, LLR_SMALL);
      snapshot_wait();
      expect_status(1, 0, 0);
      apb_expect(REG_LLRS, 32'd192);
      apb_expect(REG_SATS, 32'd0);
      stream(beats_of(s) - 3, 40, LLR_SMALL, 3);
      check_counters(1280, 20);
      apb_expect(REG_SATS, 32'd0);
      expect_status(0, 0, 0);
      check_stalls();

      // error bits
      command(2'd3, 16'h0);
      command_idle();
      snapshot_wait();
      expect_status(0, 1, 0);
      commit(make_set(0, 2, 0, 4000, 0, 0, 0));
      start_block(0);
      command_idle();
      snapshot_wait();
      expect_status(0, 0, 1);
      commit(s);
      start_block(0);
      command_idle();
      stream(beats_of(s), 0, LLR_SMALL);
      read_buffer(s);
      wait_reads();

      // reads during a core reset give the last snapshot and the core_reset flag
      check_counters(1280, 20);
      pin_rst_n = 1'b0;
      put();
      ptick(5);
      apb_read(REG_STATUS, data);
      if (!data[3])
        fail("STATUS.core_reset clear during a core reset");
      apb_read(REG_LLRS, data);
      if (data != 32'd1280 && data != 32'd0)
        fail($sformatf("LLR_COUNT %0d during a core reset, expected the snapshot 1280 or 0", data));
      apb_read(REG_BEATS, data);
      if (data != 32'd20 && data != 32'd0)
        fail($sformatf("BEAT_COUNT %0d during a core reset, expected the snapshot 20 or 0", data));
      apb_expect(REG_CTRL, 32'h1);
      pin_rst_n = 1'b1;
      put();
      apb_wait_commit();
      ptick(30);
      apb_expect(REG_STATUS, 32'h0, 32'hF);
      apb_expect(REG_LLRS, 32'h0);
      apb_expect(REG_ID, ID_VALUE);
      note("status and counters done");
    endtask

    // core reset in mid-traffic, with valid held high on both core ports
    task core_reset_in_traffic(code_set_t s, real length_ns, bit reads_during);
      logic [31:0] data;
      start_block(1);
      command_idle();
      fork
        beat_traffic();
        read_traffic();
        begin
          tick(rand_range(20, 60));
          fork
            core_reset(length_ns);
            begin
              if (reads_during) begin
                ptick(4);
                apb_read(REG_STATUS, data);
                if (!data[3])
                  fail("STATUS.core_reset clear during a core reset");
                apb_expect(REG_CTRL, 32'h1);
              end
            end
          join
          check_first_command();
          tick(20);
          stop_traffic();
        end
      join
      wait_reads();
      apb_wait_commit();
      run_block(s, 1, 10, LLR_SMALL);
    endtask

    task test_reset_core();
      code_set_t big;
      code_set_t current;
      code_set_t next;
      code_set_t candidates[$];
      int found;
      bit flag_seen;
      logic [31:0] data;

      power_up(1);
      big = make_set(6000, 6, 60, 9000, 2000, 300, 8'h7F);
      commit(big);
      run_block(big, 1, 0, LLR_SMALL);
      core_reset_in_traffic(big, 200.0, 1);
      note("long core reset in traffic done");
      core_reset_in_traffic(big, reset_ns, 0);
      note("min-length core reset in traffic done");

      // reset start swept over a commit transfer, after which the committed set must be taken
      current = big;
      for (int offset = 0; offset < 80; offset++) begin
        next = (current == set_a()) ? set_b() : set_a();
        for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
          if (cfg_regs[addr[4:2]] !== set_field(next, addr))
            apb_write(addr, set_field(next, addr));
        apb_write(REG_CTRL, 32'h1);
        held = next;
        held_valid = 1;
        tick(offset);
        core_reset();
        apb_wait_commit();
        candidates = '{next, current, set_zero()};
        probe_start(candidates, found);
        if (found != 0)
          fail($sformatf("core reset %0d cycles into a commit: START used %s, expected %s",
                         offset, set_text(candidates[found]), set_text(next)));
        finish_probed_block(candidates[found]);
        current = next;
      end
      note("core reset swept over commit transfers done");

      // reset start swept over status snapshot transfers, with err_cmd set
      // before each reset so that a snapshot from before it shows
      for (int offset = 0; offset < 60; offset++) begin
        bit cleared = 0;
        run_block(current, 1, 0, LLR_SMALL, 0);
        command(2'd3, 16'h0);
        command_idle();
        check_counters(current.e, beats_of(current));
        expect_status(0, 1, 0);
        @(posedge pclk);
        tick(offset);
        flag_seen = 0;
        fork
          core_reset();
          begin
            for (int i = 0; i < 40 && !cleared; i++) begin
              apb_read(REG_STATUS, data);
              if (data[3])
                flag_seen = 1;
              else if (flag_seen) begin
                cleared = 1;
                if (data[2:0] != 3'b000)
                  fail($sformatf("STATUS 0x%0h: core_reset cleared by a snapshot from before the core reset", data));
              end
              apb_read(REG_LLRS, data);
              if (data != 32'(current.e) && data != 32'd0)
                fail($sformatf("LLR_COUNT %0d around a core reset, expected %0d or 0", data, current.e));
              if (cleared && data != 32'd0)
                fail($sformatf("LLR_COUNT %0d after core_reset cleared, expected 0", data));
            end
          end
        join
        if (!flag_seen)
          fail($sformatf("STATUS.core_reset never read 1 around a core reset at offset %0d", offset));
        else if (!cleared)
          fail($sformatf("STATUS.core_reset still 1 long after a core reset at offset %0d", offset));
        apb_wait_commit();
        snapshot_wait();
        apb_expect(REG_STATUS, 32'h0, 32'hF);
        apb_expect(REG_LLRS, 32'h0);
        apb_expect(REG_BEATS, 32'h0);
      end
      note("core reset swept over snapshot transfers done");

      // COMMIT reads 1 until the resent set is taken: START right after it clears
      for (int offset = 0; offset < 6; offset++) begin
        fork
          core_reset();
          begin
            ptick(3);
            apb_expect(REG_CTRL, 32'h1);
          end
        join
        do
          apb_read(REG_CTRL, data);
        while (data[0]);
        model.pending = held;
        tick(offset);
        run_block(current, 1, 0, LLR_SMALL);
        snapshot_wait();
        expect_status(0, 0, 0);
      end
      note("COMMIT after core reset done");
    endtask

    // back-to-back APB accesses until stopped, each one checked
    task apb_traffic();
      int generation = traffic_generation;
      traffic_threads++;
      while (traffic_generation == generation) begin
        case (rand32() % 3)
          0: apb_write(REG_K0, rand32());
          1: apb_expect(REG_K0, cfg_regs[REG_K0[4:2]]);
          default: apb_expect(REG_FVALUE, cfg_regs[REG_FVALUE[4:2]]);
        endcase
      end
      traffic_threads--;
    endtask

    task test_reset_apb();
      code_set_t big;
      code_set_t current;
      code_set_t next;
      code_set_t candidates[$];
      int found;
      int took_next = 0;

      power_up(1);
      big = make_set(9600, 4, 100, 12000, 4000, 400, 8'h7F);
      commit(big);

      // APB reset alone while the core streams and reads, with an APB access held across it
      start_block(1);
      command_idle();
      fork
        stream(beats_of(big), 20, LLR_SMALL);
        begin
          for (int i = 0; i < 12; i++) begin
            tick(rand_range(10, 40));
            read(rand32() % WORDS);
            command_idle();
          end
        end
        apb_traffic();
        begin
          ptick(rand_range(8, 14));
          #(rand_range(0, 9) * 1.0);
          apb_reset();
          ptick(40);
          traffic_generation++;
        end
      join
      read_buffer(big);
      wait_reads();
      apb_expect(REG_CTRL, 32'h0);
      for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
        apb_expect(addr, cfg_regs[addr[4:2]]);
      // the core keeps its pending set
      run_block(big, 0, 0, LLR_SMALL);
      snapshot_wait();
      apb_expect(REG_LLRS, 32'(big.e));
      note("APB reset in traffic done");

      // reset start swept over a commit transfer, where either set may be taken
      current = set_a();
      commit(current);
      for (int offset = 0; offset < 80; offset++) begin
        next = (current == set_a()) ? set_b() : set_a();
        for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
          if (cfg_regs[addr[4:2]] !== set_field(next, addr))
            apb_write(addr, set_field(next, addr));
        apb_write(REG_CTRL, 32'h1);
        tick(offset);
        apb_reset();
        ptick(APB_RISE_EDGES + 2);
        apb_expect(REG_CTRL, 32'h0);
        apb_expect(REG_E, 32'h0);
        candidates = '{next, current};
        probe_start(candidates, found);
        if (found == 0)
          took_next++;
        finish_probed_block(candidates[found]);
        current = candidates[found];
      end
      note($sformatf("APB reset swept over commit transfers done, new set taken %0d of 80 times", took_next));

      // reset start swept over status snapshot transfers, after which the snapshot must resume
      for (int offset = 0; offset < 60; offset++) begin
        @(posedge pclk);
        tick(offset);
        apb_reset();
        snapshot_wait();
        apb_expect(REG_LLRS, 32'(model.llr_count));
        apb_expect(REG_BEATS, 32'(model.beat_count));
        apb_expect(REG_STATUS, 32'h0, 32'hF);
      end
      note("APB reset swept over snapshot transfers done");
    endtask

    task test_reset_both();
      code_set_t big;
      code_set_t candidates[$];
      int found;
      int lead[7] = '{0, -10, -3, -1, 1, 3, 10};
      logic [31:0] data;

      power_up(1);
      big = make_set(6000, 8, 0, 8000, 1000, 80, 8'h7F);
      commit(big);
      run_block(big, 1, 0, LLR_SMALL, 0);

      foreach (lead[i]) begin
        commit(set_a());
        start_block(1);
        command_idle();
        fork
          beat_traffic();
          read_traffic();
          begin
            tick(rand_range(10, 40));
            fork
              begin
                if (lead[i] > 0)
                  tick(lead[i]);
                core_reset();
              end
              begin
                if (lead[i] < 0)
                  tick(-lead[i]);
                apb_reset();
              end
              // an APB read waits across the reset and completes at the first ready cycle
              begin
                for (int waited = 0; waited < 20 && !(apb_pin_low && pready_fell); waited++)
                  ptick();
                apb_expect(REG_FVALUE, 32'h7F);
              end
            join
            check_first_command();
            tick(20);
            stop_traffic();
          end
        join
        wait_reads();
        apb_expect(REG_CTRL, 32'h0);
        apb_expect(REG_FVALUE, 32'h7F);
        // nothing is held on the APB side, so the core keeps its reset set
        candidates = '{set_zero(), set_a()};
        probe_start(candidates, found);
        if (found != 0)
          fail($sformatf("after both resets (lead %0d) START used %s", lead[i], set_text(candidates[found])));
        finish_probed_block(candidates[found]);
        snapshot_wait();
        expect_status(0, 0, 1);
      end
      note("both resets done");
      commit(big);
      run_block(big, 1, 0, LLR_SMALL);
    endtask

    function code_set_t random_set();
      int qm_values[5] = '{1, 2, 4, 6, 8};
      int qm = qm_values[rand_range(0, 4)];
      int ncb;
      int flen;
      int fstart;
      int k0;
      int kept;
      int rows;
      case (rand_range(0, 9))
        0, 1:    ncb = rand_range(1, 63);
        8, 9:    ncb = rand_range(4097, 32768);
        default: ncb = rand_range(64, 4096);
      endcase
      flen = chance(40) ? 0 : rand_range(0, (ncb - 1 < 1500) ? ncb - 1 : 1500);
      fstart = rand_range(0, ncb - flen);
      k0 = rand_range(0, ncb - 1);
      kept = ncb - flen;
      rows = ((3 * kept < 4000) ? 3 * kept : 4000) / qm;
      return make_set(qm * rand_range(1, (rows < 1) ? 1 : rows), qm, k0, ncb, fstart, flen, int'(rand32() % 256));
    endfunction

    task random_status();
      snapshot_wait();
      expect_status(model.open, model.err_cmd, model.err_cfg);
      if (!model.err_cfg) begin
        apb_expect(REG_LLRS, 32'(model.llr_count));
        apb_expect(REG_BEATS, 32'(model.beat_count));
      end
    endtask

    task test_random();
      code_set_t s;
      code_set_t next;
      bit next_committed;
      int blocks = 0;

      power_up(0);
      s = random_set();
      commit(s);
      for (int iteration = 0; iteration < 60; iteration++) begin
        int beats = beats_of(s);
        int kind = rand_range(0, 2);
        if (chance(15) && beats > 1)
          beats = rand_range(1, beats - 1);
        next = random_set();
        if (chance(15))
          next = broken_set(next, rand_range(0, 15));
        next_committed = 0;
        start_block(chance(70));
        command_idle();
        fork
          stream(beats, chance(50) ? rand_range(0, 70) : 0, kind);
          begin
            int commands = rand_range(0, 6);
            for (int i = 0; i < commands; i++) begin
              tick(rand_range(0, 30));
              if (chance(10))
                command(chance(50) ? 2'd0 : 2'd3, 16'(rand32()));
              else
                read(rand32() % WORDS);
              command_idle();
            end
          end
          begin
            if (chance(40)) begin
              commit(next);
              next_committed = 1;
            end
          end
        join
        for (int i = rand_range(2, 10); i > 0; i--) begin
          if (set_legal(model.active) && beats > 0 && chance(60))
            read((position_of(model.active, rand_range(0, int'(model.active.e) - 1)) / 8 - rand_range(0, 7) + WORDS) % WORDS);
          else
            read(rand32() % WORDS);
        end
        if (set_legal(model.active) && model.active.ncb <= 8192 && chance(30))
          read_buffer(model.active);
        command_idle();
        wait_reads();
        if (chance(25))
          random_status();
        if (!next_committed)
          commit(next);
        s = next;
        blocks++;
      end
      note($sformatf("%0d random blocks", blocks));
    endtask

    // stored values that the extremes test expects, by position; a position
    // missing here holds the active set's clear pattern
    int extreme_values[int];

    // each position of a word takes one of eight kinds, which move on by one
    // lane from word to word, so every READ lane meets every kind
    function int extreme_kind(int p);
      return (p % 8 + p / 8) % 8;
    endfunction

    // repeats: the kind's LLR in its first repeats and 0 after them, one sign
    // per kind, so that every order of combining gives one value
    function int repeat_extreme_llr(int kind, int index);
      int llrs[8] = '{-100, -16, -127, -63, 127, -65, -1, -20};
      int counts[8] = '{8, 8, 1, 2, 8, 2, 8, 8};
      return (index < counts[kind]) ? llrs[kind] : 0;
    endfunction

    function int harq_extreme_llr(int kind, int transmission);
      int first[8] = '{-100, -64, -100, 100, -128, -128, 50, -127};
      int second[8] = '{-100, -64, -27, -128, 0, -1, 60, -1};
      return (transmission == 0) ? first[kind] : second[kind];
    endfunction

    // stage 0 repeats, 1 filler, 2 and 3 the two HARQ transmissions
    function int extreme_llr(int stage, int p, int index);
      case (stage)
        0:       return repeat_extreme_llr(extreme_kind(p), index);
        1:       return int'($signed(8'(p * 29 + 3)));
        default: return harq_extreme_llr(extreme_kind(p), stage - 2);
      endcase
    endfunction

    // the open block's beats, one a cycle, with the stored values and the
    // saturating additions that they leave
    task extreme_stream(code_set_t s, int stage, output int sats);
      int repeats[int];
      bit taken;
      sats = 0;
      for (int b = 0; b < beats_of(s); b++) begin
        logic [511:0] data;
        data = make_beat(LLR_FULL);
        for (int lane = 0; lane < llrs_in_beat(s, b); lane++) begin
          int p = position_of(s, 64 * b + lane);
          int index = repeats.exists(p) ? repeats[p] : 0;
          int llr = extreme_llr(stage, p, index);
          int sum = (extreme_values.exists(p) ? extreme_values[p] : pattern_at(s, p)) + llr;
          if (sum < -128 || sum > 127)
            sats++;
          extreme_values[p] = sat8(sum);
          repeats[p] = index + 1;
          data[8*lane +: 8] = 8'(llr);
        end
        beat(data, taken);
        if (!taken) begin
          fail($sformatf("extremes beat %0d not accepted", b));
          break;
        end
      end
      beat_idle();
    endtask

    // READs back to back, each lane held to one stored value
    task extreme_reads(code_set_t s, string name, int words[$]);
      int lowest = 0;
      foreach (words[i]) begin
        read(words[i]);
        for (int lane = 0; lane < READ_LLRS; lane++) begin
          int p = (words[i] * 8 + lane) % POSITIONS;
          int value = extreme_values.exists(p) ? extreme_values[p] : pattern_at(s, p);
          expect_exact(lane, value);
          if (value == -128)
            lowest++;
        end
      end
      command_idle();
      wait_reads();
      note($sformatf("%s: %0d READs, %0d lanes hold -128 and read %0d, %0d errors so far",
                     name, words.size(), lowest, read_llr(-128), errors));
    endtask

    task expect_sat_events(int sats);
      snapshot_wait();
      apb_expect(REG_SATS, 32'(sats));
    endtask

    function int word_bank(int word);
      int row = (word >> 5) & 7;
      return ((word >> 2) & 7) ^ row ^ (row >> 1);
    endfunction

    // one block of +100 at the chosen positions and 0 elsewhere, in which each
    // chosen position must saturate once
    task chosen_saturations(code_set_t s, bit chosen[int], string name);
      int values[int];
      int sats = 0;
      logic [31:0] data;
      bit taken;

      start_block(1);
      command_idle();
      for (int b = 0; b < beats_of(s); b++) begin
        logic [511:0] beat_data = '0;
        for (int lane = 0; lane < llrs_in_beat(s, b); lane++) begin
          int p = position_of(s, 64 * b + lane);
          int llr = chosen.exists(p) ? 100 : 0;
          int sum = (values.exists(p) ? values[p] : pattern_at(s, p)) + llr;
          if (sum < -128 || sum > 127)
            sats++;
          values[p] = sat8(sum);
          beat_data[8*lane +: 8] = 8'(llr);
        end
        beat(beat_data, taken);
        if (!taken) begin
          fail($sformatf("%s: beat %0d not accepted", name, b));
          break;
        end
      end
      beat_idle();
      if (sats != chosen.size())
        fail($sformatf("bench fault: %s gives %0d saturations for %0d positions", name, sats, chosen.size()));

      read_buffer(s);
      wait_reads();
      snapshot_wait();
      apb_read(REG_SATS, data);
      if (data !== 32'(sats))
        fail($sformatf("SAT_EVENTS %0d with %s, expected %0d", data, name, sats));
    endtask

    // Qm 1 blocks with one word in every bank of every slice and two LLRs at
    // every position, saturating one lane of every word, then one bank of
    // every slice and then every word of one slice
    task isolated_saturations();
      code_set_t s = make_set(512, 1, 0, 256, 0, 0, 0);
      int words = int'(s.ncb) / 8;
      bit chosen[int];
      int per_slice[4];

      commit(s);
      for (int lane = 0; lane < 8; lane++) begin
        chosen.delete();
        for (int word = 0; word < words; word++)
          chosen[word * 8 + lane] = 1;
        chosen_saturations(s, chosen, $sformatf("lane %0d saturating alone in its words", lane));
      end

      for (int bank = 0; bank < 8; bank++) begin
        chosen.delete();
        per_slice = '{0, 0, 0, 0};
        for (int word = 0; word < words; word++)
          if (word_bank(word) == bank) begin
            per_slice[word % 4]++;
            for (int lane = 0; lane < 8; lane++)
              chosen[word * 8 + lane] = 1;
          end
        foreach (per_slice[slice])
          if (per_slice[slice] != 1)
            fail($sformatf("bench fault: %0d words of bank %0d in slice %0d", per_slice[slice], bank, slice));
        chosen_saturations(s, chosen, $sformatf("bank %0d saturating alone in its slice", bank));
      end

      for (int slice = 0; slice < 4; slice++) begin
        chosen.delete();
        for (int word = slice; word < words; word += 4)
          for (int lane = 0; lane < 8; lane++)
            chosen[word * 8 + lane] = 1;
        chosen_saturations(s, chosen, $sformatf("slice %0d saturating alone", slice));
      end
    endtask

    // -128 reached by saturating repeats, by a filler value of 0x80 and by
    // HARQ combining, each read back in every lane, and the ID register
    task test_extremes();
      code_set_t repeats = make_set(512, 1, 0, 64, 0, 0, 0);
      code_set_t filler = make_set(354, 2, 30, 400, 100, 46, 8'h80);
      code_set_t first = make_set(512, 4, 0, 512, 0, 0, 0);
      code_set_t second = make_set(512, 4, 200, 512, 0, 0, 0);
      int sats;

      power_up(0);
      apb_expect(REG_ID, ID_VALUE);
      note($sformatf("ID 0x%08h", ID_VALUE));

      // eight repeats of every position, back to back
      commit(repeats);
      start_block(1);
      command_idle();
      extreme_values.delete();
      extreme_stream(repeats, 0, sats);
      extreme_reads(repeats, "saturating repeats", '{0, 1, 2, 3, 4, 5, 6, 7, 4095});
      expect_sat_events(sats);

      // filler of 0x80 before and after the block's beats
      commit(filler);
      start_block(1);
      extreme_values.delete();
      extreme_reads(filler, "filler before beats", '{8, 12, 16, 17});
      extreme_stream(filler, 1, sats);
      extreme_reads(filler, "filler after beats", '{0, 8, 12, 13, 16, 24, 32, 40, 48, 4095});
      expect_sat_events(sats);

      // second transmission at another k0, combined without clear
      commit(first);
      start_block(1);
      command_idle();
      extreme_values.delete();
      extreme_stream(first, 2, sats);
      extreme_reads(first, "HARQ first transmission", '{0, 8, 16, 24, 32, 40, 48, 56, 3});
      expect_sat_events(sats);
      commit(second);
      start_block(0);
      command_idle();
      extreme_stream(second, 3, sats);
      extreme_reads(second, "HARQ second transmission", '{0, 8, 16, 24, 32, 40, 48, 56, 3, 4093});
      expect_sat_events(sats);
      note($sformatf("HARQ: %0d saturating additions", sats));

      // saturations confined to one lane, one bank or one slice
      isolated_saturations();
      note("isolated saturations done");
    endtask

    // short run for the four-state check of control outputs after reset
    task test_xprop();
      code_set_t s;
      power_up(0);
      s = make_set(256, 2, 3, 600, 100, 20, 8'h7F);
      commit(s);
      run_block(s, 1, 20, LLR_FULL);
      command(2'd0, 16'h0);
      command_idle();
      snapshot_wait();
      expect_status(0, 1, 0);
    endtask

    // READs back to back from the first one offered, giving the edges that
    // accepted the first and the last
    task read_stream(input int count, output int unsigned first, output int unsigned last);
      for (int i = 0; i < count; i++) begin
        read(rand32() % WORDS);
        if (i == 0)
          first = last_cmd_edge;
      end
      last = last_cmd_edge;
      command_idle();
    endtask

    // 300 READs back to back through a commit, and again after a core reset
    // that resends the held set
    task reads_through_commit();
      code_set_t first = make_set(2400, 2, 96, 3000, 1000, 100, 8'h3C);
      code_set_t second = make_set(1920, 2, 40, 3000, 1000, 100, 8'hC5);
      int unsigned first_read;
      int unsigned last_read;
      int unsigned commit_edge;

      commit(first);
      run_block(first, 1, 0, LLR_SMALL);

      fork
        read_stream(300, first_read, last_read);
        begin
          tick(10);
          for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
            if (cfg_regs[addr[4:2]] !== set_field(second, addr))
              apb_write(addr, set_field(second, addr));
          apb_write(REG_CTRL, 32'h1);
          held = second;
          held_valid = 1;
          commit_edge = cycle;
        end
      join
      wait_reads();
      apb_wait_commit();
      note($sformatf("READs accepted from cycle %0d to %0d, COMMIT written at cycle %0d", first_read, last_read, commit_edge));
      if (commit_edge + 30 > last_read)
        fail($sformatf("bench fault: COMMIT written at cycle %0d, too late for READs that ended at cycle %0d",
                       commit_edge, last_read));
      if (last_read - first_read + 1 != 300)
        fail($sformatf("300 READs through a commit accepted in %0d cycles, expected 300", last_read - first_read + 1));

      core_reset();
      read_stream(300, first_read, last_read);
      wait_reads();
      apb_wait_commit();
      if (last_read - first_read + 1 != 300)
        fail($sformatf("300 READs after a core reset with a set held accepted in %0d cycles, expected 300",
                       last_read - first_read + 1));

      // the set taken beside the READs is whole
      run_block(second, 1, 0, LLR_SMALL);
    endtask

    // READs back to back in an open block that has stopped, with a pending set
    // of one beat and of two, and the block's next beat offered from the cycle
    // after the first READ
    task operands_beside_reads();
      code_set_t open_set = make_set(12800, 4, 0, 32768, 0, 0, 8'h7F);
      code_set_t pending_sets[2];
      int unsigned offered;
      int unsigned beat_edge;
      bit taken;

      pending_sets[0] = make_set(6, 2, 0, 600, 0, 0, 8'h7F);
      pending_sets[1] = make_set(128, 2, 0, 600, 0, 0, 8'h7F);
      foreach (pending_sets[i]) begin
        commit(open_set);
        start_block(1);
        command_idle();
        stream(20, 0, LLR_SMALL);
        commit(pending_sets[i]);
        tick(20);
        read(rand32() % WORDS);
        offered = cycle;
        fork
          begin
            for (int k = 1; k < 40; k++)
              read(rand32() % WORDS);
            command_idle();
          end
          begin
            beat(make_beat(LLR_SMALL), taken);
            beat_edge = last_beat_edge;
            stream(beats_of(open_set) - 21, 0, LLR_SMALL, 21);
          end
        join
        if (!taken)
          fail("beat offered beside the READs never taken");
        else if (beat_edge != offered + 1)
          fail($sformatf("beat offered beside back-to-back READs with a %0d-beat set pending taken %0d edges after its offer, expected 1",
                         beats_of(pending_sets[i]), beat_edge - offered));
        wait_reads();
        read_buffer(open_set);
        wait_reads();
      end
    endtask

    // a block whose additions all land on position 0 and saturate, then the
    // START of a block of zeros at the first cycle allowed
    task saturation_after_start();
      code_set_t saturating = make_set(608, 2, 0, 58, 1, 57, 8'h7F);
      code_set_t zeros = make_set(64, 1, 16384, 32768, 0, 0, 8'h7F);
      int blocks = 96;
      int leaks = 0;
      logic [31:0] data;
      bit taken;

      for (int block = 0; block < blocks; block++) begin
        commit(saturating);
        start_block(1);
        command_idle();
        fork
          stream(beats_of(saturating), 0, LLR_FULL);
          commit(zeros);
        join
        fork
          begin
            start_block(1);
            command_idle();
          end
          begin
            beat('0, taken);
            beat_idle();
          end
        join
        if (!taken)
          fail("beat of zeros not accepted");
        ptick(14);
        apb_read(REG_SATS, data);
        if (data != 32'd0) begin
          if (leaks == 0)
            fail($sformatf("SAT_EVENTS %0d for a block of zeros started after a saturating block, expected 0", data));
          leaks++;
        end
        apb_expect(REG_LLRS, 32'd64);
        apb_expect(REG_BEATS, 32'd1);
        apb_expect(REG_CONFLICTS, 32'd0);
      end
      note($sformatf("%0d of %0d blocks of zeros counted a saturation", leaks, blocks));
    endtask

    // status reads through a 2 us core reset, each reset started at another
    // clk edge after a pclk edge, must return the snapshot from before it
    task status_in_core_reset();
      code_set_t s = make_set(1280, 2, 0, 4000, 300, 40, 8'h7F);
      int resets = 40;
      int stale = 0;
      logic [31:0] data;

      commit(s);
      for (int offset = 0; offset < resets; offset++) begin
        realtime reset_at;
        bit wrong;
        wrong = 0;
        run_block(s, 1, 0, LLR_SMALL, 0);
        command(2'd3, 16'h0);
        command_idle();
        check_counters(s.e, beats_of(s));
        expect_status(0, 1, 0);
        @(posedge pclk);
        tick(offset);
        reset_at = $realtime;
        fork
          core_reset(2000.0);
          begin
            ptick(5);
            while ($realtime < reset_at + 1850.0) begin
              apb_read(REG_BEATS, data);
              if (data != 32'(beats_of(s)) && !wrong && stale == 0)
                fail($sformatf("BEAT_COUNT %0d during a core reset, expected %0d from before it", data, beats_of(s)));
              wrong |= data != 32'(beats_of(s));
              apb_read(REG_LLRS, data);
              if (data != 32'(s.e) && !wrong && stale == 0)
                fail($sformatf("LLR_COUNT %0d during a core reset, expected %0d from before it", data, s.e));
              wrong |= data != 32'(s.e);
              apb_read(REG_STATUS, data);
              if (data[3:0] != 4'hA && !wrong && stale == 0)
                fail($sformatf("STATUS 0x%0h during a core reset, expected 0xa (core_reset, and err_cmd from before it)",
                               data[3:0]));
              wrong |= data[3:0] != 4'hA;
            end
          end
        join
        if (wrong)
          stale++;
        apb_wait_commit();
        snapshot_wait();
        apb_expect(REG_STATUS, 32'h0, 32'hF);
        apb_expect(REG_LLRS, 32'h0);
        apb_expect(REG_BEATS, 32'h0);
      end
      note($sformatf("%0d of %0d core resets read counts other than those from before the reset", stale, resets));
    endtask

    // reads of CTRL back to back from the pclk edge just passed until COMMIT
    // reads 0. Reads are counted in pclk periods after edge from, to the edge
    // that ends the read's setup phase, at which prdata is sampled.
    task commit_reads(input int unsigned from, output int first_zero, output int last_one);
      logic [31:0] data;
      bit err;
      bit discard;
      int polls = 0;
      int sampled;

      last_one = 0;
      do begin
        sampled = int'(pcycle - from) + 1;
        apb_transfer(0, REG_CTRL, 32'h0, 4'h0, data, err, discard);
        if (err)
          fail("APB read 0x000: pslverr 1, expected 0");
        if (data[0])
          last_one = sampled;
        polls++;
      end while (data[0] && polls < COMMIT_POLLS);
      apb_idle();
      first_zero = sampled;
      if (data[0])
        fail("COMMIT still reads 1 after polling");
    endtask

    task commit_write_now(output bit err);
      logic [31:0] data;
      bit discard;
      apb_transfer(1, REG_CTRL, 32'h1, 4'hF, data, err, discard);
    endtask

    // a write of CTRL = 1 that follows a write of CTRL = 1 back to back, and so
    // finds COMMIT reading 1, has no effect
    task repeated_commit_write();
      code_set_t s = make_set(640, 2, 0, 5000, 0, 0, 8'h7F);
      int unsigned first_write;
      int first_zero;
      int last_one;
      bit err;

      for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
        apb_write(addr, set_field(s, addr));
      apb_expect(REG_CTRL, 32'h0);

      ptick();
      commit_write_now(err);
      first_write = pcycle;
      held = s;
      held_valid = 1;
      commit_write_now(err);
      if (err)
        fail("APB write 0x000 while COMMIT reads 1: pslverr 1, expected 0");
      commit_reads(first_write, first_zero, last_one);
      note($sformatf("repeated write of CTRL = 1: COMMIT read 0 %0d pclk periods after the first write", first_zero));
      if (first_zero > 11)
        fail($sformatf("COMMIT read 1 %0d pclk periods after a write of CTRL = 1 repeated while it read 1, expected 0 by 11",
                       last_one));

      apb_wait_commit();
      run_block(s, 1, 0, LLR_SMALL);
    endtask

    // a write of CTRL = 1 after every refused write of the next set's CFG
    // registers, from the cycle after the commit's own write. One of these can
    // land just after COMMIT falls and commit the held set again, so COMMIT
    // must read 0 by 11 pclk periods after the last of them.
    task commit_writes_between_refusals();
      code_set_t s = make_set(640, 2, 0, 5000, 0, 0, 8'h7F);
      code_set_t next = make_set(1200, 4, 16, 6000, 100, 20, 8'h40);
      int unsigned first_write;
      int unsigned last_write;
      int refused = 0;
      int first_zero;
      int last_one;
      logic [31:0] data;
      bit err;
      bit discard;

      for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
        apb_write(addr, set_field(s, addr));
      apb_expect(REG_CTRL, 32'h0);

      ptick();
      commit_write_now(err);
      first_write = pcycle;
      last_write = pcycle;
      held = s;
      held_valid = 1;
      for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4) begin
        apb_transfer(1, addr, set_field(next, addr), 4'hF, data, err, discard);
        if (!err) begin
          shadow_write(addr, set_field(next, addr), 4'hF);
          continue;
        end
        refused++;
        commit_write_now(err);
        last_write = pcycle;
        if (err)
          fail("APB write 0x000 after a refused CFG write: pslverr 1, expected 0");
      end
      commit_reads(last_write, first_zero, last_one);
      note($sformatf("writes of CTRL = 1 after %0d refused CFG writes: COMMIT read 0 %0d pclk periods after the last, %0d after the first",
                     refused, first_zero, first_zero + int'(last_write - first_write)));
      if (refused == 0)
        fail("bench fault: no CFG write was refused during the commit");
      if (first_zero > 11)
        fail($sformatf("COMMIT read 1 %0d pclk periods after the last write of CTRL = 1 after a refused CFG write (%0d after the first), expected 0 by 11",
                       last_one, last_one + int'(last_write - first_write)));

      apb_wait_commit();
      run_block(s, 1, 0, LLR_SMALL);
    endtask

    // rejected sets whose filler range ends above 65,535, and one below, after
    // a core reset so that every word reads the clear pattern
    task rejected_filler_end();
      code_set_t sets[4];

      sets[0] = make_set(128, 4, 0, 70, 32767, 65535, 8'h5A);
      sets[1] = make_set(128, 4, 0, 70, 32767, 32769, 8'h5A);
      sets[2] = make_set(128, 4, 0, 70, 100, 65500, 8'h5A);
      sets[3] = make_set(128, 4, 0, 70, 30000, 5000, 8'h5A);
      core_reset();
      apb_wait_commit();
      foreach (sets[i]) begin
        if (set_legal(sets[i]))
          fail($sformatf("bench fault: %s is legal", set_text(sets[i])));
        commit(sets[i]);
        start_block(1);
        command_idle();
        stream(beats_of(sets[i]), 0, LLR_FULL);
        expect_no_beat(20);
        read(4095);
        if (int'(sets[i].fstart) / 8 != 4095)
          read(int'(sets[i].fstart) / 8);
        command_idle();
        wait_reads();
        snapshot_wait();
        expect_status(0, 0, 1);
      end
    endtask

    // rules that stepping E0 mends, the rejected filler end last because its
    // failures fill the log
    task test_e0_rules();
      power_up(0);
      reads_through_commit();
      note("READs through a commit done");
      operands_beside_reads();
      note("operand beats beside READs done");
      saturation_after_start();
      note("SAT_EVENTS after a START done");
      status_in_core_reset();
      note("status reads in a core reset done");
      repeated_commit_write();
      commit_writes_between_refusals();
      note("writes of CTRL = 1 while COMMIT reads 1 done");
      rejected_filler_end();
      note("rejected filler end done");
    endtask
