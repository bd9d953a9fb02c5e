`timescale 1ns/1ps

module rmi_tb;
  import rmi_ref_pkg::*;

  // register map
  localparam logic [11:0] REG_CTRL      = 12'h000;
  localparam logic [11:0] REG_E         = 12'h004;
  localparam logic [11:0] REG_QM        = 12'h008;
  localparam logic [11:0] REG_K0        = 12'h00C;
  localparam logic [11:0] REG_NCB       = 12'h010;
  localparam logic [11:0] REG_FSTART    = 12'h014;
  localparam logic [11:0] REG_FLEN      = 12'h018;
  localparam logic [11:0] REG_FVALUE    = 12'h01C;
  localparam logic [11:0] REG_STATUS    = 12'h020;
  localparam logic [11:0] REG_LLRS      = 12'h024;
  localparam logic [11:0] REG_BEATS     = 12'h028;
  localparam logic [11:0] REG_STALLS    = 12'h02C;
  localparam logic [11:0] REG_CONFLICTS = 12'h030;
  localparam logic [11:0] REG_SATS      = 12'h034;
  localparam logic [11:0] REG_ID        = 12'h038;
`ifdef RMI_REVISION_E0
  localparam logic [31:0] ID_VALUE      = 32'h524D_4903;
`elsif RMI_REVISION_D1
  localparam logic [31:0] ID_VALUE      = 32'h524D_4902;
`else
  localparam logic [31:0] ID_VALUE      = 32'h524D_4901;
`endif

  localparam logic [1:0] OP_START = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  // timing rules
  localparam int LATENCY          = 7;
  localparam int LATENCY_LIMIT    = 8;
  localparam int READY_FALL_EDGES = 6;
  localparam int CORE_RISE_EDGES  = 32;
  localparam int APB_RISE_EDGES   = 12;
  localparam int WRITE_EDGES      = 3;
  localparam int SNAPSHOT_PCLKS   = 16;
  localparam int COMMIT_POLLS     = 80;

  // llr kinds
  localparam int LLR_SMALL    = 0;
  localparam int LLR_FULL     = 1;
  localparam int LLR_EXTREME  = 2;
  localparam int LLR_POSITION = 3;

  // clocks and resets
  real  period_ns      = 1.0;
  real  pclk_period_ns = 9.97;
  real  skew_ns        = 0.2;
  real  pclk_skew_ns   = 1.0;
  real  reset_ns;
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  // ports
  logic         opd_valid   = 1'b0;
  logic         opd_ready;
  logic [511:0] opd_data    = '0;
  logic         cmd_valid   = 1'b0;
  logic         cmd_ready;
  logic [1:0]   cmd_op      = '0;
  logic [15:0]  cmd_arg     = '0;
  logic [5:0]   cmd_tag     = '0;
  logic         res_valid;
  logic [5:0]   res_tag;
  logic [511:0] res_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [23:0]  scan_in     = '0;
  logic [23:0]  scan_out;

  rmi_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .opd_valid   (opd_valid),
    .opd_ready   (opd_ready),
    .opd_data    (opd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_op      (cmd_op),
    .cmd_arg     (cmd_arg),
    .cmd_tag     (cmd_tag),
    .res_valid   (res_valid),
    .res_tag     (res_tag),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string       test_name = "directed";
  int          seed      = 1;
  rmi_model    model;
  bit          armed      = 0;
  bit          check_reads = 1;
  int          errors     = 0;
  string       first_error = "";
  bit          finished   = 0;
  real         watchdog_ns = 200000.0;
  logic [63:0] rng_state;

  // core monitor state
  int unsigned cycle = 0;
  realtime     clk_edge_time  = 0;
  realtime     clk_drive_time = -1;
  bit          cmd_took = 0;
  bit          opd_took = 0;
  bit          core_pin_low = 0;
  int unsigned core_fall_edge = 0;
  int unsigned core_release_edge = 0;
  int          core_resets = 0;
  bit          cmd_ready_fell = 0;
  bit          opd_ready_fell = 0;
  bit          cmd_ready_back = 1;
  bit          cmd_ready_late = 0;
  bit          opd_ready_late = 0;
  int unsigned first_ready_edge = 0;
  int unsigned first_cmd_edge = 0;
  int          discarded = 0;
  int unsigned last_write_edge = 0;
  bit          any_write = 0;
  int unsigned last_beat_edge = 0;
  int unsigned last_cmd_edge = 0;
  int unsigned start_edge = 0;
  bit          start_ready_seen = 1;
  int unsigned start_ready_edge = 0;
  int unsigned first_beat_edge = 0;
  int          blocks_done = 0;
  int unsigned block_end_edge[int];
  int          stall_cycles = 0;
  int          beats_taken = 0;
  longint      llrs_taken = 0;
  int          reads_issued = 0;
  int          reads_checked = 0;
  int          illegal_taken = 0;
  int          max_latency = 0;
  int          next_tag = 0;
  read_record  pending_reads[$];
  logic [511:0] raw_data[$];
  int          raw_words[$];
  bit          peak_on = 0;
  int unsigned peak_edges[$];
  int          traffic_generation = 0;
  int          traffic_threads = 0;

  // apb monitor state
  int unsigned pcycle = 0;
  realtime     pclk_edge_time = 0;
  bit          apb_took = 0;
  logic [31:0] apb_seen_rdata;
  bit          apb_seen_err;
  bit          apb_seen_discard;
  bit          apb_pin_low = 0;
  int unsigned apb_fall_edge = 0;
  int unsigned apb_release_edge = 0;
  int          apb_resets = 0;
  bit          pready_fell = 0;
  bit          pready_back = 1;
  bit          pready_late = 0;

  // register shadow
  logic [31:0] cfg_regs[8];
  code_set_t   held;
  bit          held_valid = 0;

  // Pins that the bench drives are written only by the copy block below,
  // because a class method that writes a module variable directly can leave
  // the design's combinational logic stale in Verilator.
  event drive;

  // The bench is a class so that each of its tasks is compiled once. A task
  // of the module would be copied by Verilator into every place that calls it.
  class rmi_bench;

    logic         pin_opd_valid   = 1'b0;
    logic [511:0] pin_opd_data    = '0;
    logic         pin_cmd_valid   = 1'b0;
    logic [1:0]   pin_cmd_op      = '0;
    logic [15:0]  pin_cmd_arg     = '0;
    logic [5:0]   pin_cmd_tag     = '0;
    logic         pin_apb_psel    = 1'b0;
    logic         pin_apb_penable = 1'b0;
    logic         pin_apb_pwrite  = 1'b0;
    logic [11:0]  pin_apb_paddr   = '0;
    logic [31:0]  pin_apb_pwdata  = '0;
    logic [3:0]   pin_apb_pstrb   = '0;
    logic [2:0]   pin_apb_pprot   = '0;
    logic         pin_rst_n       = 1'b0;
    logic         pin_presetn     = 1'b0;

    task put();
      -> drive;
    endtask

    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[47:16];
    endfunction

    function int rand_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    function void fail(string message);
      errors++;
      if (first_error == "")
        first_error = message;
      if (errors <= 30)
        $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    endfunction

    function void note(string message);
      $display("%0.3f ns: %s", $realtime, message);
    endfunction

    function void figure(string name, string value);
      $display("FIGURE %s %s", name, value);
    endfunction

    task finish_run();
      if (finished)
        return;
      finished = 1;
      if (reads_issued > 0)
        figure("read_latency_cycles", $sformatf("%0d", max_latency));
      figure("cycles", $sformatf("%0d", cycle));
      note($sformatf("%0d reads checked, %0d beats, %0d LLRs, %0d illegal commands, %0d core resets, %0d apb resets, %0d transfers discarded",
                     reads_checked, beats_taken, llrs_taken, illegal_taken, core_resets, apb_resets, discarded));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    endtask

    // clock steps



    task tick(int count = 1);
      repeat (count) @(posedge clk);
      #(skew_ns);
      clk_drive_time = $realtime;
    endtask

    task align();
      if ($realtime != clk_drive_time)
        tick();
    endtask

    task ptick(int count = 1);
      repeat (count) @(posedge pclk);
      #(pclk_skew_ns);
    endtask

    // core side monitor


    // Every variable that a class method writes is written only by class
    // methods, because Verilator loses such a write when the calling always
    // block assigns the same variable.
    function void setup();
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0001_0000_01B3);
      for (int i = 0; i < test_name.len(); i++)
        rng_state = (rng_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
      if (rng_state == 0)
        rng_state = 1;
      model = new();
      shadow_reset();
    endfunction

    function void clk_edge();
      cycle++;
      clk_edge_time = $realtime;
      cmd_took = 0;
      opd_took = 0;
      if (armed && !finished)
        core_edge();
    endfunction

    function void pclk_edge();
      pcycle++;
      pclk_edge_time = $realtime;
      apb_took = 0;
      if (armed && !finished)
        apb_edge();
    endfunction

    function void core_edge();
      bit open_before;
      if ($isunknown({opd_ready, cmd_ready, res_valid}))
        fail($sformatf("unknown control output: opd_ready %b cmd_ready %b res_valid %b", opd_ready, cmd_ready, res_valid));
      if (res_valid === 1'b1 && $isunknown({res_tag, res_data}))
        fail("unknown res_tag or res_data with res_valid");
      if ($isunknown(scan_out))
        fail("unknown scan_out");

      if (rst_n !== 1'b1) begin
        if (!core_pin_low) begin
          core_pin_low = 1;
          core_fall_edge = cycle;
          cmd_ready_fell = 0;
          opd_ready_fell = 0;
          cmd_ready_late = 0;
          opd_ready_late = 0;
          core_resets++;
          model.reset_core();
          foreach (pending_reads[i])
            pending_reads[i].optional = 1;
        end
        reset_ready_check(cmd_ready, "cmd_ready", cmd_ready_fell, cmd_ready_late);
        reset_ready_check(opd_ready, "opd_ready", opd_ready_fell, opd_ready_late);
        if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
          cmd_took = 1;
          discarded++;
        end
        if (opd_valid === 1'b1 && opd_ready === 1'b1) begin
          opd_took = 1;
          discarded++;
        end
      end else begin
        if (core_pin_low) begin
          core_pin_low = 0;
          core_release_edge = cycle;
          cmd_ready_back = 0;
          first_cmd_edge = 0;
        end
        if (cycle - core_release_edge < 2 && (cmd_ready === 1'b1 || opd_ready === 1'b1))
          fail("ready high in the first two edges after rst_n release");
        if (!cmd_ready_back) begin
          if (cmd_ready === 1'b1) begin
            cmd_ready_back = 1;
            first_ready_edge = cycle;
          end else if (cycle - core_release_edge > CORE_RISE_EDGES) begin
            fail($sformatf("cmd_ready still low %0d edges after rst_n release", CORE_RISE_EDGES));
            cmd_ready_back = 1;
          end
        end

        // first edge after a START at which a beat could be taken
        if (!start_ready_seen && opd_ready === 1'b1 && cycle > start_edge) begin
          start_ready_seen = 1;
          start_ready_edge = cycle;
        end

        open_before = model.open;
        if (opd_ready === 1'b1 && !open_before)
          fail("opd_ready high with no block open");
        if (open_before && opd_valid === 1'b1 && opd_ready !== 1'b1)
          stall_cycles++;
        if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
          cmd_took = 1;
          take_command();
        end
        if (opd_valid === 1'b1 && opd_ready === 1'b1) begin
          opd_took = 1;
          take_beat();
        end
      end
      check_results();
    endfunction

    // the reset needs a few edges to reach the ready registers, and a ready
    // may still change in that window
    function void reset_ready_check(logic ready, string name, ref bit fell, ref bit late);
      if (ready !== 1'b1)
        fell = 1;
      if (!late && ready === 1'b1 && cycle - core_fall_edge >= READY_FALL_EDGES) begin
        fail($sformatf("%s high %0d edges after rst_n fell", name, cycle - core_fall_edge));
        late = 1;
      end
    endfunction

    function void take_command();
      read_record record;
      if (any_write && cycle - last_write_edge < WRITE_EDGES)
        fail($sformatf("command accepted %0d edges after a written beat, before its write can reach an SRAM",
                       cycle - last_write_edge));
      last_cmd_edge = cycle;
      if (first_cmd_edge == 0)
        first_cmd_edge = cycle;
      case (cmd_op)
        OP_START: begin
          void'(model.start(cmd_arg[0]));
          start_edge = cycle;
          start_ready_seen = 0;
          stall_cycles = 0;
        end
        OP_READ: begin
          record = model.expect_read(int'(cmd_arg[11:0]));
          record.tag = int'(cmd_tag);
          record.accepted = cycle;
          record.due = cycle + LATENCY + 1;
          record.checked = check_reads;
          pending_reads.push_back(record);
          reads_issued++;
        end
        default: begin
          model.illegal_command();
          illegal_taken++;
        end
      endcase
    endfunction

    function void take_beat();
      int  llrs;
      int  result;
      bit  dropping = model.dropping;
      llrs = model.open ? llrs_in_beat(model.active, model.beat_index) : 0;
      if (model.open && model.beat_index == 0)
        first_beat_edge = cycle;
      result = model.beat(opd_data);
      if (result < 0) begin
        fail("beat accepted with no block open");
        return;
      end
      beats_taken++;
      last_beat_edge = cycle;
      if (result == 1) begin
        last_write_edge = cycle;
        any_write = 1;
        llrs_taken += llrs;
        if (peak_on)
          peak_edges.push_back(cycle);
      end
      if (!model.open) begin
        block_end_edge[model.starts] = cycle;
        blocks_done++;
      end
      if (dropping && result != 0)
        fail("beat of a rejected block was written");
    endfunction

    function void check_results();
      read_record record;
      int latency;
      while (pending_reads.size() > 0 && pending_reads[0].optional && pending_reads[0].due < cycle)
        void'(pending_reads.pop_front());
      if (res_valid === 1'b1) begin
        if (pending_reads.size() == 0) begin
          fail("res_valid with no READ outstanding");
          return;
        end
        record = pending_reads.pop_front();
        latency = int'(cycle - record.accepted) - 1;
        if (cycle < record.due) begin
          fail($sformatf("READ w %0d answered after %0d cycles, expected %0d", record.word, latency, LATENCY));
          return;
        end
        if (!record.optional) begin
          if (latency > max_latency)
            max_latency = latency;
          if (latency != LATENCY)
            fail($sformatf("READ w %0d answered after %0d cycles, expected %0d", record.word, latency, LATENCY));
        end
        if (record.checked)
          check_read(record, res_tag, res_data);
        else begin
          raw_data.push_back(res_data);
          raw_words.push_back(record.word);
        end
      end else if (pending_reads.size() > 0 && !pending_reads[0].optional && cycle > pending_reads[0].due + 16) begin
        record = pending_reads.pop_front();
        fail($sformatf("no result for READ w %0d tag %0d accepted at cycle %0d", record.word, record.tag, record.accepted));
      end
    endfunction

    function void check_read(read_record record, logic [5:0] tag, logic [511:0] data);
      int bad = 0;
      if (tag !== record.tag[5:0])
        fail($sformatf("READ w %0d: res_tag %0d, expected %0d", record.word, tag, record.tag));
      for (int lane = 0; lane < READ_LLRS; lane++) begin
        int value = int'($signed(data[8*lane +: 8]));
        int low = read_llr(record.lo[lane]);
        int high = read_llr(record.hi[lane]);
        if (value < low || value > high) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("READ w %0d lane %0d (position %0d): got %0d, expected %0d..%0d",
                           record.word, lane, (record.word * 8 + lane) % POSITIONS, value, low, high));
        end
      end
      reads_checked++;
      if (bad == 0)
        model.observe(record, data);
    endfunction



    // apb monitor


    function void apb_edge();
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("unknown control output: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      if (presetn !== 1'b1) begin
        if (!apb_pin_low) begin
          apb_pin_low = 1;
          apb_fall_edge = pcycle;
          pready_fell = 0;
          pready_late = 0;
          apb_resets++;
        end
        if (apb_pready !== 1'b1)
          pready_fell = 1;
        if (!pready_late && apb_pready === 1'b1 && pcycle - apb_fall_edge >= READY_FALL_EDGES) begin
          fail($sformatf("apb_pready high %0d pclk edges after presetn fell", pcycle - apb_fall_edge));
          pready_late = 1;
        end
      end else begin
        if (apb_pin_low) begin
          apb_pin_low = 0;
          apb_release_edge = pcycle;
          pready_back = 0;
          if (!pready_fell)
            fail("apb_pready never fell while presetn was low");
        end
        if (pcycle - apb_release_edge < 2 && apb_pready === 1'b1)
          fail("apb_pready high in the first two pclk edges after presetn release");
        if (!pready_back) begin
          if (apb_pready === 1'b1)
            pready_back = 1;
          else if (pcycle - apb_release_edge > APB_RISE_EDGES) begin
            fail($sformatf("apb_pready still low %0d pclk edges after presetn release", APB_RISE_EDGES));
            pready_back = 1;
          end
        end else if (apb_pready !== 1'b1)
          fail("apb_pready low outside an APB reset");
      end
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
        apb_took = 1;
        apb_seen_rdata = apb_prdata;
        apb_seen_err = apb_pslverr;
        apb_seen_discard = apb_pin_low;
        if (!apb_pwrite && $isunknown(apb_prdata))
          fail($sformatf("unknown apb_prdata reading 0x%03h", apb_paddr));
        if (apb_pin_low)
          discarded++;
      end
    endfunction

    // apb master

    function logic [31:0] reg_mask(logic [11:0] addr);
      case (addr)
        REG_E:      return 32'h000F_FFFF;
        REG_QM:     return 32'h0000_000F;
        REG_K0:     return 32'h0000_7FFF;
        REG_NCB:    return 32'h0000_FFFF;
        REG_FSTART: return 32'h0000_7FFF;
        REG_FLEN:   return 32'h0000_FFFF;
        REG_FVALUE: return 32'h0000_00FF;
        default:    return 32'h0;
      endcase
    endfunction

    function bit is_cfg(logic [11:0] addr);
      return addr >= REG_E && addr <= REG_FVALUE && addr[1:0] == 2'b00;
    endfunction

    function logic [31:0] set_field(code_set_t s, logic [11:0] addr);
      case (addr)
        REG_E:      return 32'(s.e);
        REG_QM:     return 32'(s.qm);
        REG_K0:     return 32'(s.k0);
        REG_NCB:    return 32'(s.ncb);
        REG_FSTART: return 32'(s.fstart);
        REG_FLEN:   return 32'(s.flen);
        REG_FVALUE: return 32'(s.fvalue);
        default:    return 32'h0;
      endcase
    endfunction

    function void shadow_reset();
      foreach (cfg_regs[i])
        cfg_regs[i] = '0;
      cfg_regs[REG_FVALUE[4:2]] = 32'h7F;
      held_valid = 0;
    endfunction

    // a transfer whose setup phase starts at the pclk edge just passed. The
    // bus is left selected, so the next transfer can follow back to back.
    task apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                      input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                      output bit discard);
      int waited = 0;
      pin_apb_psel    = 1'b1;
      pin_apb_penable = 1'b0;
      pin_apb_pwrite  = write;
      pin_apb_paddr   = addr;
      pin_apb_pwdata  = wdata;
      pin_apb_pstrb   = write ? strb : 4'h0;
      pin_apb_pprot   = 3'(rand32());
      put();
      ptick();
      pin_apb_penable = 1'b1;
      put();
      do begin
        ptick();
        waited++;
      end while (!apb_took && waited < 400);
      if (!apb_took)
        fail($sformatf("APB access to 0x%03h never completed", addr));
      rdata   = apb_seen_rdata;
      err     = apb_seen_err;
      discard = apb_seen_discard;
    endtask

    task apb_idle();
      pin_apb_psel    = 1'b0;
      pin_apb_penable = 1'b0;
      pin_apb_pwrite  = 1'b0;
      put();
    endtask

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                    output bit discard);
      ptick();
      apb_transfer(write, addr, wdata, strb, rdata, err, discard);
      apb_idle();
    endtask

    function void shadow_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [31:0] bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      cfg_regs[addr[4:2]] = ((cfg_regs[addr[4:2]] & ~bytes) | (data & bytes)) & reg_mask(addr);
    endfunction

    task apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                             input bit expect_err = 0);
      logic [31:0] rdata;
      bit err;
      bit discard;
      apb_access(1, addr, data, strb, rdata, err, discard);
      if (discard)
        return;
      if (err != expect_err)
        fail($sformatf("APB write 0x%03h: pslverr %0d, expected %0d", addr, err, expect_err));
      if (!err && is_cfg(addr))
        shadow_write(addr, data, strb);
    endtask

    task apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_err = 0);
      bit err;
      bit discard;
      apb_access(0, addr, 32'h0, 4'h0, data, err, discard);
      if (discard)
        return;
      if (err != expect_err)
        fail($sformatf("APB read 0x%03h: pslverr %0d, expected %0d", addr, err, expect_err));
      if (err && data !== 32'h0)
        fail($sformatf("APB read 0x%03h with pslverr returned 0x%08h, expected 0", addr, data));
    endtask

    task apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      apb_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expected, mask));
    endtask

    task apb_program(code_set_t s);
      for (logic [11:0] addr = REG_E; addr <= REG_FVALUE; addr += 4)
        apb_write(addr, set_field(s, addr));
      apb_write(REG_CTRL, 32'h1);
      held = s;
      held_valid = 1;
    endtask

    // wait until COMMIT reads 0, after which the core holds the set as its pending set
    task apb_wait_commit();
      logic [31:0] data;
      int polls = 0;
      do begin
        apb_read(REG_CTRL, data);
        polls++;
      end while (data[0] && polls < COMMIT_POLLS);
      if (data[0])
        fail("COMMIT still reads 1 after polling");
      if (held_valid)
        model.pending = held;
    endtask

    task commit(code_set_t s);
      apb_program(s);
      apb_wait_commit();
    endtask

    task snapshot_wait();
      ptick(SNAPSHOT_PCLKS);
    endtask

    task expect_status(bit busy, bit err_cmd, bit err_cfg);
      apb_expect(REG_STATUS, {28'h0, 1'b0, err_cfg, err_cmd, busy}, 32'hF);
    endtask

    // core side drivers

    function logic [7:0] make_llr(int kind);
      case (kind)
        LLR_FULL:    return 8'(rand32());
        LLR_EXTREME: return chance(50) ? (chance(50) ? 8'd127 : 8'h80) : 8'(rand_range(-100, 100));
        default:     return 8'(rand_range(-48, 47));
      endcase
    endfunction

    function logic [511:0] make_beat(int kind, int beat_number = 0);
      logic [511:0] data;
      for (int lane = 0; lane < 64; lane++)
        data[8*lane +: 8] = (kind == LLR_POSITION) ? 8'((beat_number * 64 + lane) * 37 + beat_number) : make_llr(kind);
      return data;
    endfunction

    task command(input logic [1:0] op, input logic [15:0] arg, input int limit = 4000);
      int waited = 0;
      align();
      pin_cmd_valid = 1'b1;
      pin_cmd_op    = op;
      pin_cmd_arg   = arg;
      pin_cmd_tag   = next_tag[5:0];
      put();
      next_tag++;
      do begin
        tick();
        waited++;
      end while (!cmd_took && waited < limit);
      if (!cmd_took)
        fail($sformatf("command %0d arg 0x%04h not accepted in %0d cycles", op, arg, limit));
    endtask

    task command_idle();
      align();
      pin_cmd_valid = 1'b0;
      pin_cmd_op    = 2'(rand32());
      pin_cmd_arg   = 16'(rand32());
      put();
    endtask

    task start_block(bit clear);
      command(OP_START, {15'(rand32()), clear});
    endtask

    task read(int word);
      command(OP_READ, {4'(rand32()), 12'(word)});
    endtask

    // READs of words first .. first+count-1, eight words each, back to back
    task read_range(int first, int count);
      for (int word = first; word < first + count; word += 8)
        read(word % WORDS);
      command_idle();
    endtask

    task read_buffer(code_set_t s);
      read_range(0, (int'(s.ncb) + 7) / 8);
    endtask

    task wait_reads(int limit = 200);
      int waited = 0;
      command_idle();
      while (pending_reads.size() > 0 && waited < limit) begin
        tick();
        waited++;
      end
      if (pending_reads.size() > 0)
        fail("READ results still outstanding");
    endtask

    // one beat; returns whether it was accepted within limit cycles
    task beat(input logic [511:0] data, output bit taken, input int limit = 4000);
      int waited = 0;
      align();
      pin_opd_valid = 1'b1;
      pin_opd_data  = data;
      put();
      do begin
        tick();
        waited++;
      end while (!opd_took && waited < limit);
      taken = opd_took;
    endtask

    task beat_idle();
      align();
      pin_opd_valid = 1'b0;
      pin_opd_data  = make_beat(LLR_FULL);
      put();
    endtask

    task stream(int count, int gap_percent = 0, int kind = LLR_SMALL, int first = 0);
      bit taken;
      for (int number = first; number < first + count; number++) begin
        while (chance(gap_percent)) begin
          beat_idle();
          tick();
        end
        beat(make_beat(kind, number), taken);
        if (!taken) begin
          fail($sformatf("beat %0d not accepted", number));
          break;
        end
      end
      beat_idle();
    endtask

    // offer beats and check that none is taken
    task expect_no_beat(int cycles);
      bit taken;
      beat(make_beat(LLR_FULL), taken, cycles);
      if (taken)
        fail("beat accepted after the block's last beat");
      beat_idle();
    endtask

    task wait_cmd_ready(int limit = 400);
      int waited = 0;
      align();
      while (cmd_ready !== 1'b1 && waited < limit) begin
        tick();
        waited++;
      end
      if (cmd_ready !== 1'b1)
        fail($sformatf("cmd_ready still low after %0d cycles", limit));
    endtask

    task run_block(code_set_t s, bit clear, int gap_percent = 0, int kind = LLR_SMALL, bit read_all = 1);
      start_block(clear);
      command_idle();
      stream(beats_of(s), gap_percent, kind);
      if (read_all) begin
        read_buffer(s);
        wait_reads();
      end
    endtask

    // resets

    task core_reset(real length_ns = 0.0);
      if (length_ns == 0.0)
        length_ns = reset_ns;
      pin_rst_n = 1'b0;
      put();
      #(length_ns);
      pin_rst_n = 1'b1;
      put();
    endtask

    task apb_reset(real length_ns = 0.0);
      if (length_ns == 0.0)
        length_ns = reset_ns;
      pin_presetn = 1'b0;
      put();
      shadow_reset();
      #(length_ns);
      pin_presetn = 1'b1;
      put();
    endtask

    task power_up(bit traffic);
      pin_rst_n   = 1'b0;
      pin_presetn = 1'b0;
      put();
      if (traffic) begin
        // run the design from its power-up state before the first reset
        pin_rst_n   = 1'b1;
        pin_presetn = 1'b1;
        put();
        for (int i = 0; i < 300; i++) begin
          tick();
          pin_opd_valid = chance(60);
          pin_opd_data  = make_beat(LLR_FULL);
          pin_cmd_valid = chance(50);
          pin_cmd_op    = 2'(rand32());
          pin_cmd_arg   = 16'(rand32());
          pin_cmd_tag   = 6'(rand32());
          pin_apb_psel    = chance(30);
          pin_apb_penable = pin_apb_psel && chance(50);
          pin_apb_pwrite  = chance(50);
          pin_apb_paddr   = 12'(rand32() & 32'h3C);
          pin_apb_pwdata  = rand32();
          pin_apb_pstrb   = 4'(rand32());
          put();
        end
        pin_opd_valid   = 1'b0;
        pin_cmd_valid   = 1'b0;
        pin_apb_psel    = 1'b0;
        pin_apb_penable = 1'b0;
        put();
        tick();
        pin_rst_n   = 1'b0;
        pin_presetn = 1'b0;
        put();
      end
      #(2.0 * reset_ns);

      // arm while both pins are low, so that the monitors see the release
      shadow_reset();
      model.reset_core();
      pending_reads.delete();
      core_pin_low   = 1;
      core_fall_edge = cycle;
      cmd_ready_fell = 1;
      opd_ready_fell = 1;
      apb_pin_low    = 1;
      apb_fall_edge  = pcycle;
      pready_fell    = 1;
      armed = 1;
      tick();
      pin_rst_n   = 1'b1;
      pin_presetn = 1'b1;
      put();
      wait_cmd_ready();
      ptick(APB_RISE_EDGES);
    endtask

    // START with clear on an uncertain pending set, then find which candidate it took
    task probe_start(input code_set_t candidates[$], output int found);
      int words[$];
      bit ready_seen;
      found = -1;
      foreach (candidates[i])
        if (set_legal(candidates[i])) begin
          model.pending = candidates[i];
          break;
        end
      raw_data.delete();
      raw_words.delete();
      check_reads = 0;
      start_block(1'b1);
      words.push_back(0);
      foreach (candidates[i]) begin
        words.push_back(int'(candidates[i].fstart) / 8);
        words.push_back((int'(candidates[i].fstart) + int'(candidates[i].flen)) / 8 % WORDS);
      end
      foreach (words[i])
        read(words[i]);
      command_idle();
      ready_seen = opd_ready === 1'b1;
      wait_reads();
      check_reads = 1;
      foreach (candidates[i]) begin
        bit match = set_legal(candidates[i]) == ready_seen;
        foreach (raw_data[r])
          for (int lane = 0; lane < 64; lane++)
            if (int'($signed(raw_data[r][8*lane +: 8])) != read_llr(pattern_at(candidates[i], (raw_words[r] * 8 + lane) % POSITIONS)))
              match = 0;
        if (match && found < 0)
          found = i;
      end
      if (found < 0) begin
        fail("START used a set that matches none of the candidates");
        found = 0;
      end
      model.pending = candidates[found];
      void'(model.start(1'b1));
    endtask

    // stream a probed block and read it back
    task finish_probed_block(code_set_t s);
      if (set_legal(s)) begin
        stream(beats_of(s));
        expect_no_beat(20);
        read_buffer(s);
        wait_reads();
      end else
        expect_no_beat(20);
    endtask

    // sets used by several tests

    function code_set_t set_a();
      return make_set(128, 2, 5, 512, 64, 64, 8'h11);
    endfunction

    function code_set_t set_b();
      return make_set(192, 4, 9, 1024, 128, 128, 8'h22);
    endfunction

    function code_set_t set_c();
      return make_set(256, 4, 17, 900, 200, 40, 8'h33);
    endfunction

    function code_set_t set_zero();
      return '0;
    endfunction

    `include "rmi_tb_tests.svh"

  endclass

  rmi_bench bench = new();

  always @(drive) begin
    opd_valid   = bench.pin_opd_valid;
    opd_data    = bench.pin_opd_data;
    cmd_valid   = bench.pin_cmd_valid;
    cmd_op      = bench.pin_cmd_op;
    cmd_arg     = bench.pin_cmd_arg;
    cmd_tag     = bench.pin_cmd_tag;
    apb_psel    = bench.pin_apb_psel;
    apb_penable = bench.pin_apb_penable;
    apb_pwrite  = bench.pin_apb_pwrite;
    apb_paddr   = bench.pin_apb_paddr;
    apb_pwdata  = bench.pin_apb_pwdata;
    apb_pstrb   = bench.pin_apb_pstrb;
    apb_pprot   = bench.pin_apb_pprot;
    rst_n       = bench.pin_rst_n;
    presetn     = bench.pin_presetn;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    skew_ns = period_ns / 5.0;
    reset_ns = 4.0 * pclk_period_ns + 8.0 * period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is 9.97 ns so that its edges walk across the clk phase
  initial begin
    #(3.3);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    bench.clk_edge();

  // outputs of registers change only at their clock edge
  always @(opd_ready or cmd_ready or res_valid)
    if (armed && !finished && $realtime != clk_edge_time)
      bench.fail("opd_ready, cmd_ready or res_valid changed between clk edges");

  always @(apb_pready)
    if (armed && !finished && $realtime != pclk_edge_time)
      bench.fail("apb_pready changed between pclk edges");

  always @(posedge pclk)
    bench.pclk_edge();

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench.setup();
    #0;
    case (test_name)
      "workload":   begin watchdog_ns = 400000.0; bench.test_workload(); end
      "peak":       begin watchdog_ns = 100000.0; bench.test_peak(); end
      "directed":   begin watchdog_ns = 400000.0; bench.test_directed(); end
      "config":     begin watchdog_ns = 200000.0; bench.test_config(); end
      "apb":        begin watchdog_ns = 200000.0; bench.test_apb(); end
      "reset_core": begin watchdog_ns = 400000.0; bench.test_reset_core(); end
      "reset_apb":  begin watchdog_ns = 400000.0; bench.test_reset_apb(); end
      "reset_both": begin watchdog_ns = 200000.0; bench.test_reset_both(); end
      "random":     begin watchdog_ns = 400000.0; bench.test_random(); end
      "extremes":   begin watchdog_ns = 100000.0; bench.test_extremes(); end
      "xprop":      begin watchdog_ns = 50000.0; bench.test_xprop(); end
`ifdef RMI_REVISION_E0
      "e0_rules":   begin watchdog_ns = 400000.0; bench.test_e0_rules(); end
`else
      "e0_rules":   bench.fail("test e0_rules checks rules of stepping E0 and does not apply to this revision");
`endif
      default:      bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.wait_reads();
    bench.finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns * period_ns);
    bench.fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    bench.finish_run();
  end

endmodule
