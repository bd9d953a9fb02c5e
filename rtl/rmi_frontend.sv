module rmi_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         opd_valid,
  output logic         opd_ready,
  input  logic [511:0] opd_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [15:0]  cmd_arg,
  input  logic [5:0]   cmd_tag,

  output logic         res_valid,
  output logic [5:0]   res_tag,
  output logic [511:0] res_data,

  output logic [7:0]   wr_valid,
  output logic [95:0]  wr_addr,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_mask,
  output logic         wr_clear,
  output logic [14:0]  fill_start,
  output logic [15:0]  fill_end,
  output logic [7:0]   fill_value,

  output logic         rd_valid,
  output logic [11:0]  rd_addr,
  output logic [5:0]   rd_tag,
  input  logic         rdx_valid,
  input  logic [5:0]   rdx_tag,
  input  logic [511:0] rdx_data,

  input  logic         cfg_load,
  input  logic [19:0]  cfg_e,
  input  logic [3:0]   cfg_qm,
  input  logic [14:0]  cfg_k0,
  input  logic [15:0]  cfg_ncb,
  input  logic [14:0]  cfg_fstart,
  input  logic [15:0]  cfg_flen,
  input  logic [7:0]   cfg_fvalue,
  output logic         cfg_done,

  output logic         st_busy,
  output logic         st_err_cmd,
  output logic         st_err_cfg,
  output logic         st_start,
  output logic [31:0]  st_llrs,
  output logic [31:0]  st_beats,
  output logic [31:0]  st_stalls,
  output logic [31:0]  st_conflicts
);

  localparam int ROW_RUN [8] = '{64, 32, 16, 16, 11, 11, 8, 8};
  localparam int ROW_WORDS [8] = '{8, 4, 2, 2, 2, 2, 1, 1};

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // the ready registers take rst_n directly and everything else this copy, so
  // ready falls a cycle before the logic enters reset and rises a cycle after
  // it has left
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration
  logic             start_now;
  logic             config_busy;
  logic             start_small;
  logic             pending_legal;
  logic [14:0]      pending_beats;
  logic [6:0]       pending_last_llrs;
  logic [4:0]       pending_qm_select;
  logic [7:0][6:0]  pending_last_lengths;
  logic [7:0][14:0] pending_row_position;
  logic [7:0][15:0] pending_row_distance;
  logic [7:0]       pending_row_below;
  logic [4:0]       qm_select;
  logic [6:0]       last_llrs;
  logic [7:0][6:0]  last_lengths;
  logic [14:0]      filler_position;
  logic [15:0]      filler_distance;
  logic [14:0]      wrap_position;
  logic [15:0]      wrap_distance;
  logic             wrap_below;

  rmi_fe_config u_config (
    .clk                  (clk),
    .reset_n              (reset_n),
    .cfg_load             (cfg_load),
    .cfg_e                (cfg_e),
    .cfg_qm               (cfg_qm),
    .cfg_k0               (cfg_k0),
    .cfg_ncb              (cfg_ncb),
    .cfg_fstart           (cfg_fstart),
    .cfg_flen             (cfg_flen),
    .cfg_fvalue           (cfg_fvalue),
    .cfg_done             (cfg_done),
    .busy                 (config_busy),
    .start                (start_now),
    .start_small          (start_small),
    .pending_legal        (pending_legal),
    .pending_beats        (pending_beats),
    .pending_last_llrs    (pending_last_llrs),
    .pending_qm_select    (pending_qm_select),
    .pending_last_lengths (pending_last_lengths),
    .pending_row_position (pending_row_position),
    .pending_row_distance (pending_row_distance),
    .pending_row_below    (pending_row_below),
    .qm_select            (qm_select),
    .last_llrs            (last_llrs),
    .last_lengths         (last_lengths),
    .filler_position      (filler_position),
    .filler_distance      (filler_distance),
    .wrap_position        (wrap_position),
    .wrap_distance        (wrap_distance),
    .wrap_below           (wrap_below),
    .fill_start           (fill_start),
    .fill_end             (fill_end),
    .fill_value           (fill_value)
  );

  // command port
  logic        command_valid;
  logic [1:0]  command_op;
  logic [11:0] command_arg;
  logic [5:0]  command_tag;
  logic        read_now;
  logic        illegal_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= cmd_op;
    command_arg <= cmd_arg[11:0];
    command_tag <= cmd_tag;
  end

  assign start_now = command_valid && (command_op == rmi_pkg::OP_START);
  assign read_now = command_valid && (command_op == rmi_pkg::OP_READ);
  assign illegal_now = command_valid && (command_op == 2'd0 || command_op == 2'd3);

  // operand port
  logic         beat_taken;
  logic         beat_offered;
  logic [511:0] port_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_taken <= 1'b0;
      beat_offered <= 1'b0;
    end else begin
      beat_taken <= opd_valid && opd_ready;
      beat_offered <= opd_valid;
    end
  end

  logic port_clock;

  rmi_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (opd_ready),
    .test_enable (test_mode),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= opd_data;
  end

  // block accounting; a START taken with a beat owns that beat
  logic [14:0] beats_left;
  logic        dropping;
  logic [14:0] left_before;
  logic [14:0] left_now;
  logic        block_legal;

  assign left_before = start_now ? pending_beats : beats_left;
  assign block_legal = start_now ? pending_legal : !dropping;
  assign left_now = (beat_taken && left_before != 15'd0) ? left_before - 15'd1 : left_before;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_left <= 15'd0;
      dropping <= 1'b0;
    end else begin
      beats_left <= left_now;
      if (start_now) begin
        dropping <= !pending_legal;
      end
    end
  end

  // port and skid registers
  logic         port_keep;
  logic         port_full;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_next;
  logic         head_valid;
  logic [511:0] head_data;
  logic         beat_valid;
  logic         beat_advance;
  logic         take_skid;
  logic         take_port;
  logic         enable;
  logic [7:0]   row_ready;

  assign port_full = (beat_taken && block_legal && left_before != 15'd0) || port_keep;
  assign head_valid = skid_valid || port_full;
  assign head_data = skid_valid ? skid_data : port_data;

  // in a START's cycle the rows and the active set are reloaded, so the
  // packers' words of that cycle are dropped and the head beat stays
  assign beat_valid = head_valid;
  assign beat_advance = enable && beat_valid && (&row_ready) && !start_now;
  assign take_skid = beat_advance && skid_valid;
  assign take_port = beat_advance && !skid_valid && port_full;
  assign skid_next = (skid_valid && !take_skid) || (port_full && !take_port && opd_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      port_keep <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      port_keep <= port_full && !take_port && !opd_ready;
    end
  end

  logic skid_clock;

  rmi_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (port_full && !take_port && opd_ready),
    .test_enable (test_mode),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= port_data;
  end

  // run lengths of the head beat
  function automatic logic [7:0][6:0] beat_lengths(
    input logic [4:0]      select,
    input logic [1:0]      phase,
    input logic            last,
    input logic [7:0][6:0] tail
  );
    logic [7:0][6:0] lengths;
    logic [2:0]      offset;
    for (int j = 0; j < 8; j++) begin
      lengths[j] = 7'd0;
      if (select[0] && j == 0) begin
        lengths[j] = 7'd64;
      end
      if (select[1] && j < 2) begin
        lengths[j] = 7'd32;
      end
      if (select[2] && j < 4) begin
        lengths[j] = 7'd16;
      end
      if (select[4]) begin
        lengths[j] = 7'd8;
      end
      if (select[3] && j < 6) begin
        case (phase)
          2'd1:    offset = 3'((j + 2) % 6);
          2'd2:    offset = 3'((j + 4) % 6);
          default: offset = 3'(j);
        endcase
        lengths[j] = (offset < 3'd4) ? 7'd11 : 7'd10;
      end
      if (last) begin
        lengths[j] = tail[j];
      end
    end
    return lengths;
  endfunction

  logic [14:0]     head_left;
  logic [1:0]      head_phase;
  logic [1:0]      next_phase;
  logic [7:0][6:0] run_length;

  assign next_phase = (head_phase == 2'd2) ? 2'd0 : head_phase + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_left <= 15'd0;
      head_phase <= 2'd0;
      run_length <= '0;
    end else if (start_now) begin
      head_left <= pending_legal ? pending_beats : 15'd0;
      head_phase <= 2'd0;
      run_length <= beat_lengths(pending_qm_select, 2'd0, pending_beats == 15'd1, pending_last_lengths);
    end else if (beat_advance) begin
      head_left <= head_left - 15'd1;
      head_phase <= next_phase;
      run_length <= beat_lengths(qm_select, next_phase, head_left == 15'd2, last_lengths);
    end
  end

  // deinterleaver
  logic [7:0][63:0][7:0] runs;

  rmi_fe_deinterleave u_deinterleave (
    .beat      (head_data),
    .qm_select (qm_select),
    .phase     (head_phase),
    .runs      (runs)
  );

  // address generators and packers
  logic [3:0]            slots;
  logic [7:0]            row_holding;
  logic [7:0][7:0]       row_valid;
  logic [7:0][7:0][83:0] row_word;

  always_comb begin
    if (qm_select[0]) begin
      slots = 4'd8;
    end else if (qm_select[1]) begin
      slots = 4'd4;
    end else if (qm_select[2] || qm_select[3]) begin
      slots = 4'd2;
    end else begin
      slots = 4'd1;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_row
    logic [ROW_WORDS[j]-1:0]       part_valid;
    logic [ROW_WORDS[j]-1:0][83:0] part_word;

    rmi_fe_row #(
      .RUN   (ROW_RUN[j]),
      .WORDS (ROW_WORDS[j])
    ) u_row (
      .clk             (clk),
      .reset_n         (reset_n),
      .test_mode       (test_mode),
      .enable          (enable),
      .beat_valid      (beat_valid),
      .beat_advance    (beat_advance),
      .run             (runs[j][ROW_RUN[j]-1:0]),
      .run_length      (run_length[j]),
      .slots           (slots),
      .start           (start_now && pending_legal),
      .start_position  (pending_row_position[j]),
      .start_distance  (pending_row_distance[j]),
      .start_below     (pending_row_below[j]),
      .filler_position (filler_position),
      .filler_distance (filler_distance),
      .wrap_position   (wrap_position),
      .wrap_distance   (wrap_distance),
      .wrap_below      (wrap_below),
      .ready           (row_ready[j]),
      .holding         (row_holding[j]),
      .word_valid      (part_valid),
      .word            (part_word)
    );

    assign row_valid[j] = 8'(part_valid);
    assign row_word[j] = 672'(part_word);
  end

  // dealing to the request queues
  logic             deal_holding;
  logic [7:0][2:0]  occupancy;
  logic [7:0]       push_first;
  logic [7:0]       push_second;
  logic [7:0][83:0] first_word;
  logic [7:0][83:0] second_word;
  logic [7:0]       queue_valid;
  logic [7:0][83:0] queue_head;
  logic [7:0]       grant;

  rmi_fe_deal u_deal (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .qm_select   (qm_select),
    .discard     (start_now),
    .row_valid   (row_valid),
    .row_word    (row_word),
    .occupancy   (occupancy),
    .enable      (enable),
    .holding     (deal_holding),
    .push_first  (push_first),
    .push_second (push_second),
    .first_word  (first_word),
    .second_word (second_word)
  );

  for (genvar q = 0; q < 8; q++) begin : g_queue
    rmi_fe_queue u_queue (
      .clk         (clk),
      .reset_n     (reset_n),
      .push_first  (push_first[q]),
      .first_word  (first_word[q]),
      .push_second (push_second[q]),
      .second_word (second_word[q]),
      .pop         (grant[q]),
      .occupancy   (occupancy[q]),
      .head_valid  (queue_valid[q]),
      .head        (queue_head[q])
    );
  end

  // bank arbiter and write lanes
  logic             conflict;
  logic [7:0]       lane_valid;
  logic [7:0][83:0] lane;

  rmi_fe_arbiter u_arbiter (
    .clk        (clk),
    .reset_n    (reset_n),
    .head_valid (queue_valid),
    .head       (queue_head),
    .grant      (grant),
    .conflict   (conflict),
    .lane_valid (lane_valid),
    .lane       (lane)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      wr_valid[i] = lane_valid[i];
      wr_addr[12*i +: 12] = lane[i][83:72];
      wr_mask[8*i +: 8] = lane[i][71:64];
      wr_data[64*i +: 64] = lane[i][63:0];
    end
  end

  // ready registers
  logic pipeline_empty;
  logic opd_ready_next;
  logic cmd_ready_next;

  assign pipeline_empty = !port_full && !skid_valid && !deal_holding && !(|queue_valid) && !(|row_holding);

  // cmd_ready must be low after every edge that takes a beat, and opd_ready
  // after a START that opens a block too short for a second beat, so opd_valid
  // and cmd_valid each reach one of these registers through two gates
`ifdef RMI_REVISION_E0
  assign opd_ready_next = reset_n
                       && (left_now > {14'd0, opd_ready})
                       && !skid_next
                       && !(cmd_valid && cmd_ready && start_small && (cmd_op == rmi_pkg::OP_START));
  assign cmd_ready_next = reset_n && pipeline_empty && !(opd_valid && opd_ready);
`else
  assign opd_ready_next = reset_n
                       && (left_now > {14'd0, opd_ready})
                       && !skid_next
                       && !(cmd_valid && cmd_ready && start_small);
  assign cmd_ready_next = reset_n && pipeline_empty && !config_busy && !(opd_valid && opd_ready);
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opd_ready <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      opd_ready <= opd_ready_next;
      cmd_ready <= cmd_ready_next;
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      wr_clear <= 1'b0;
      st_start <= 1'b0;
      st_err_cmd <= 1'b0;
      st_err_cfg <= 1'b0;
    end else begin
      rd_valid <= read_now;
      wr_clear <= start_now && command_arg[0] && pending_legal;
      st_start <= start_now;
      if (start_now) begin
        st_err_cmd <= 1'b0;
        st_err_cfg <= !pending_legal;
      end else if (illegal_now) begin
        st_err_cmd <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      rd_addr <= command_arg[11:0];
      rd_tag <= command_tag;
    end
  end

  // result port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= rdx_valid;
    end
  end

  // from D1 on a stored -128 reads as -127, since the decoder takes sign and magnitude
  logic [511:0] read_data;
`ifdef RMI_REVISION_D1
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      read_data[lane*8 +: 8] = (rdx_data[lane*8 +: 8] == 8'h80) ? 8'h81 : rdx_data[lane*8 +: 8];
    end
  end
`else
  assign read_data = rdx_data;
`endif

  always_ff @(posedge clk) begin
    res_tag <= rdx_tag;
    res_data <= read_data;
  end

  // status
  logic [6:0] beat_llrs;
  logic [6:0] llr_step;
  logic       stall_armed;
  logic       conflict_seen;
  logic [2:0] flight;

  assign beat_llrs = (left_before == 15'd1) ? (start_now ? pending_last_llrs : last_llrs) : 7'd64;
  assign llr_step = (beat_taken && block_legal && left_before != 15'd0) ? beat_llrs : 7'd0;

  // increments come from the registers alone; the late events only select
  logic [31:0] beats_next;
  logic [31:0] stalls_next;
  logic [31:0] conflicts_next;
  logic [24:0] llr_high_next;
  logic [7:0]  llr_low;
  logic [24:0] llr_high;

  // byte-wise increment with the carry formed from whole-byte terms
  function automatic logic [31:0] count_up(input logic [31:0] value);
    logic [31:0] result;
    logic        carry;
    carry = 1'b1;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = carry ? value[8*b +: 8] + 8'd1 : value[8*b +: 8];
      carry = carry && (&value[8*b +: 8]);
    end
    return result;
  endfunction

  assign beats_next = count_up(st_beats);
  assign stalls_next = count_up(st_stalls);
  assign conflicts_next = count_up(st_conflicts);
  assign llr_high_next = 25'(count_up({7'd0, st_llrs[31:7]}));
  assign llr_low = (start_now ? 8'd0 : {1'b0, st_llrs[6:0]}) + {1'b0, llr_step};
  assign llr_high = start_now ? 25'd0 : (llr_low[7] ? llr_high_next : st_llrs[31:7]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_armed <= 1'b0;
      conflict_seen <= 1'b0;
      flight <= 3'd0;
      st_busy <= 1'b0;
      st_llrs <= 32'd0;
      st_beats <= 32'd0;
      st_stalls <= 32'd0;
      st_conflicts <= 32'd0;
    end else begin
      stall_armed <= !opd_ready && (left_now != 15'd0);
      conflict_seen <= conflict;
      if (|grant) begin
        flight <= 3'd5;
      end else if (flight != 3'd0) begin
        flight <= flight - 3'd1;
      end
      st_busy <= (left_now != 15'd0) || !pipeline_empty || (flight != 3'd0);
      st_llrs <= {llr_high, llr_low[6:0]};
      if (start_now) begin
        st_beats <= {31'd0, beat_taken};
        st_stalls <= 32'd0;
        st_conflicts <= 32'd0;
      end else begin
        if (beat_taken) begin
          st_beats <= beats_next;
        end
        if (beat_offered && stall_armed) begin
          st_stalls <= stalls_next;
        end
        if (conflict_seen) begin
          st_conflicts <= conflicts_next;
        end
      end
    end
  end

  // assertions wait for seven reset cycles, because gate-level runs start every flop at random
  logic [2:0] checks_count = 3'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!reset_n && !checks_armed) begin
      checks_count <= checks_count + 3'd1;
    end
  end

  assign checks_armed = &checks_count;

  // a START finds the pipeline empty, apart from a beat taken at its own edge
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n && start_now) begin
      assert (!skid_valid && !port_keep && !deal_holding && !(|queue_valid) && !(|row_holding))
        else $error("START with writes outstanding");
    end
  end

endmodule
