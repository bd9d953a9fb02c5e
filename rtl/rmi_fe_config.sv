module rmi_fe_config (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             cfg_load,
  input  logic [19:0]      cfg_e,
  input  logic [3:0]       cfg_qm,
  input  logic [14:0]      cfg_k0,
  input  logic [15:0]      cfg_ncb,
  input  logic [14:0]      cfg_fstart,
  input  logic [15:0]      cfg_flen,
  input  logic [7:0]       cfg_fvalue,
  output logic             cfg_done,
  output logic             busy,

  input  logic             start,
  output logic             start_small,

  output logic             pending_legal,
  output logic [14:0]      pending_beats,
  output logic [6:0]       pending_last_llrs,
  output logic [4:0]       pending_qm_select,
  output logic [7:0][6:0]  pending_last_lengths,
  output logic [7:0][14:0] pending_row_position,
  output logic [7:0][15:0] pending_row_distance,
  output logic [7:0]       pending_row_below,

  output logic [4:0]       qm_select,
  output logic [6:0]       last_llrs,
  output logic [7:0][6:0]  last_lengths,
  output logic [14:0]      filler_position,
  output logic [15:0]      filler_distance,
  output logic [14:0]      wrap_position,
  output logic [15:0]      wrap_distance,
  output logic             wrap_below,
  output logic [14:0]      fill_start,
  output logic [15:0]      fill_end,
  output logic [7:0]       fill_value
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    DIVIDE_ROW,
    DIVIDE_STEP,
    ROWS,
    FINISH
  } state_t;

`ifdef RMI_REVISION_E0
  // the new set is built beside the pending set and replaces it whole at the
  // edge that samples cfg_done, so a START finds one set or the other complete
`else
  // the pending set is built in place: it is taken two cycles after cfg_load,
  // so a START accepted before then still finds the previous set whole, and
  // busy holds cmd_ready low until the new set is complete
`endif
  state_t state;
  logic   load_delay;
  logic   load_now;

`ifdef RMI_REVISION_E0
  // set being built
`else
  // pending set as committed
`endif
  logic [19:0] set_e;
  logic [3:0]  set_qm;
  logic [14:0] set_k0;
  logic [15:0] set_ncb;
  logic [14:0] set_fstart;
  logic [15:0] set_flen;
  logic [7:0]  set_fvalue;

  // derived values
  logic [15:0] nprime;
  logic [16:0] fend;
  logic [14:0] beats;
  logic [6:0]  tail_llrs;
  logic [3:0]  e_remainder;

  // sequencer working registers
  logic [19:0] dividend;
  logic [15:0] remainder;
  logic [4:0]  count;
  logic [14:0] step;
  logic [15:0] step_less;
  logic [14:0] q;
  logic [2:0]  row;

`ifdef RMI_REVISION_E0
  // rows of the set being built, each as its q and whether q lies before the filler
  logic [7:0][14:0] build_q;
  logic [7:0]       build_before;
  logic [7:0][6:0]  build_last_lengths;

  // pending set
  logic [7:0][14:0] pending_q;
  logic [7:0]       pending_before;
  logic [14:0]      pending_fstart;
  logic [14:0]      pending_flen;
  logic [7:0]       pending_fvalue;
  logic [15:0]      pending_nprime;
  logic [16:0]      pending_fend;
  logic             pending_jump;

`endif
  assign busy = load_delay || load_now || (state != IDLE);

  // qm decode
  logic [4:0] set_qm_select;

  always_comb begin
    set_qm_select[0] = set_qm == 4'd1;
    set_qm_select[1] = set_qm == 4'd2;
    set_qm_select[2] = set_qm == 4'd4;
    set_qm_select[3] = set_qm == 4'd6;
    set_qm_select[4] = set_qm == 4'd8;
  end

  // filler geometry and the START check
  logic has_jump;

  assign has_jump = (set_flen != 16'd0) && (fend < {1'b0, set_ncb});

`ifdef RMI_REVISION_E0
  logic set_legal;

  assign set_legal = (|set_qm_select)
                  && (set_e != 20'd0)
                  && (e_remainder == 4'd0)
                  && (set_ncb != 16'd0)
                  && (set_ncb <= 16'd32768)
                  && ({1'b0, set_k0} < set_ncb)
                  && (fend <= {1'b0, set_ncb})
                  && (set_flen < set_ncb);

  // start_small leads the rest by one edge, because the front end reads it in
  // the cycle before a START that reads the others
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_small <= 1'b1;
    end else if (state == FINISH) begin
      start_small <= beats < 15'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_legal <= 1'b0;
      pending_beats <= 15'd0;
      pending_last_llrs <= 7'd0;
      pending_qm_select <= 5'd0;
      pending_fstart <= 15'd0;
      pending_flen <= 15'd0;
      pending_fvalue <= 8'd0;
      pending_nprime <= 16'd0;
      pending_fend <= 17'd0;
      pending_jump <= 1'b0;
    end else if (cfg_done) begin
      pending_legal <= set_legal;
      pending_beats <= beats;
      pending_last_llrs <= tail_llrs;
      pending_qm_select <= set_qm_select;
      pending_fstart <= set_fstart;
      pending_flen <= set_flen[14:0];
      pending_fvalue <= set_fvalue;
      pending_nprime <= nprime;
      pending_fend <= fend;
      pending_jump <= has_jump;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_done) begin
      pending_q <= build_q;
      pending_before <= build_before;
      pending_last_lengths <= build_last_lengths;
    end
  end

  // row starts of the pending set
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pending_row_position[j] = pending_before[j] ? pending_q[j] : pending_q[j] + pending_flen;
      pending_row_below[j] = pending_jump && pending_before[j];
      pending_row_distance[j] = pending_row_below[j] ? {1'b0, pending_fstart} - {1'b0, pending_q[j]}
                                                     : pending_nprime - {1'b0, pending_q[j]};
    end
  end
`else
  assign pending_legal = (|set_qm_select)
                      && (set_e != 20'd0)
                      && (e_remainder == 4'd0)
                      && (set_ncb != 16'd0)
                      && (set_ncb <= 16'd32768)
                      && ({1'b0, set_k0} < set_ncb)
                      && (fend <= {1'b0, set_ncb})
                      && (set_flen < set_ncb);

  assign pending_beats = beats;
  assign pending_last_llrs = tail_llrs;
  assign pending_qm_select = set_qm_select;
  assign start_small = beats < 15'd2;
`endif

  // division steps
  logic [4:0]  row_trial;
  logic        row_fits;
  logic [16:0] step_trial;
  logic        step_fits;

  assign row_trial = {remainder[3:0], dividend[19]};
  assign row_fits = row_trial >= {1'b0, set_qm};
  assign step_trial = {remainder, dividend[19]};
  assign step_fits = step_trial >= {1'b0, nprime};

  // k0 in the compressed index space
  logic [14:0] q_start;

  always_comb begin
    if (set_k0 < set_fstart) begin
      q_start = set_k0;
    end else if ({2'b00, set_k0} < fend) begin
      q_start = set_fstart;
    end else begin
      q_start = set_k0 - set_flen[14:0];
    end
    if ({1'b0, q_start} >= nprime) begin
      q_start = 15'd0;
    end
  end

  // one row start per cycle
  logic        row_below;
  logic [14:0] row_next_position;
  logic        row_next_below;
  logic [15:0] row_next_distance;
  logic [14:0] q_sum;
  logic [14:0] q_next;

  assign row_below = q < set_fstart;
  assign row_next_position = row_below ? q : q + set_flen[14:0];
  assign row_next_below = has_jump && row_below;
  assign row_next_distance = row_next_below ? {1'b0, set_fstart} - {1'b0, q} : nprime - {1'b0, q};
  logic [15:0] q_over;

  // step - nprime is negative, so the sign of q_over tells whether q + step wraps
  assign q_sum = q + step;
  assign q_over = {1'b0, q} + step_less;
  assign q_next = q_over[15] ? q_sum : q_over[14:0];

  // the last beat's run lengths; the row phase of beat b is 64b mod 6, cycling 0, 4, 2
  logic [1:0]  last_phase;
  logic [1:0]  tail_phase;
  logic [14:0] last_beat;
  logic [4:0]  digit_sum;
  logic [3:0]  phase_sum;
  logic [2:0]  row_offset;
  logic [6:0]  lane_span;
  logic [6:0]  row_count;
  logic        row_exists;
  logic [6:0]  row_next_last_length;

  assign last_beat = beats - 15'd1;

  always_comb begin
    digit_sum = 5'd0;
    for (int d = 0; d < 7; d++) begin
      digit_sum = digit_sum + {3'b000, last_beat[2*d +: 2]};
    end
    digit_sum = digit_sum + {4'b0000, last_beat[14]};
    phase_sum = {2'b00, digit_sum[1:0]} + {2'b00, digit_sum[3:2]} + {3'b000, digit_sum[4]};
    case (phase_sum)
      4'd0, 4'd3, 4'd6: tail_phase = 2'd0;
      4'd1, 4'd4, 4'd7: tail_phase = 2'd1;
      default:          tail_phase = 2'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE_ROW) begin
      last_phase <= tail_phase;
    end
  end

  always_comb begin
    row_offset = row;
    if (set_qm_select[3]) begin
      case (last_phase)
        2'd1:    row_offset = (row >= 3'd4) ? row - 3'd4 : row + 3'd2;
        2'd2:    row_offset = (row >= 3'd2) ? row - 3'd2 : row + 3'd4;
        default: row_offset = row;
      endcase
    end
    row_exists = (set_qm_select[0] && row == 3'd0)
              || (set_qm_select[1] && row < 3'd2)
              || (set_qm_select[2] && row < 3'd4)
              || (set_qm_select[3] && row < 3'd6)
              || set_qm_select[4];
    lane_span = tail_llrs - 7'd1 - {4'b0000, row_offset};
    row_count = lane_span;
    if (set_qm_select[1]) begin
      row_count = {1'b0, lane_span[6:1]};
    end
    if (set_qm_select[2]) begin
      row_count = {2'b00, lane_span[6:2]};
    end
    if (set_qm_select[4]) begin
      row_count = {3'b000, lane_span[6:3]};
    end
    // x / 6 as (x * 43) >> 8, exact for x below 64
    if (set_qm_select[3]) begin
      row_count = 7'(({7'd0, lane_span} * 14'd43) >> 8);
    end
    if (row_exists && tail_llrs > {4'b0000, row_offset}) begin
      row_next_last_length = row_count + 7'd1;
    end else begin
      row_next_last_length = 7'd0;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_delay <= 1'b0;
      load_now <= 1'b0;
      state <= IDLE;
      cfg_done <= 1'b0;
    end else begin
      load_delay <= cfg_load;
      load_now <= load_delay;
      cfg_done <= state == FINISH;
      if (load_now) begin
        state <= PREPARE;
      end else begin
        case (state)
          PREPARE: begin
            state <= DIVIDE_ROW;
          end
          DIVIDE_ROW: begin
            if (count == 5'd19) begin
              state <= DIVIDE_STEP;
            end
          end
          DIVIDE_STEP: begin
            if (count == 5'd19) begin
              state <= ROWS;
            end
          end
          ROWS: begin
            if (row == 3'd7) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            state <= IDLE;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // the top holds cfg_* from cfg_load until cfg_done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_e <= 20'd0;
      set_qm <= 4'd0;
      set_k0 <= 15'd0;
      set_ncb <= 16'd0;
      set_fstart <= 15'd0;
      set_flen <= 16'd0;
      set_fvalue <= 8'd0;
    end else if (load_now) begin
      set_e <= cfg_e;
      set_qm <= cfg_qm;
      set_k0 <= cfg_k0;
      set_ncb <= cfg_ncb;
      set_fstart <= cfg_fstart;
      set_flen <= cfg_flen;
      set_fvalue <= cfg_fvalue;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nprime <= 16'd0;
      fend <= 17'd0;
      beats <= 15'd0;
      tail_llrs <= 7'd0;
      e_remainder <= 4'd0;
    end else begin
      if (state == PREPARE) begin
        nprime <= set_ncb - set_flen;
        fend <= {2'b00, set_fstart} + {1'b0, set_flen};
        beats <= 15'(({1'b0, set_e} + 21'd63) >> 6);
        tail_llrs <= (set_e[5:0] == 6'd0) ? 7'd64 : {1'b0, set_e[5:0]};
      end
      if (state == DIVIDE_ROW && count == 5'd19) begin
        e_remainder <= row_fits ? 4'(row_trial - {1'b0, set_qm}) : row_trial[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      PREPARE: begin
        dividend <= set_e;
        remainder <= 16'd0;
        count <= 5'd0;
      end
      DIVIDE_ROW: begin
        dividend <= {dividend[18:0], row_fits};
        remainder <= row_fits ? {11'd0, row_trial - {1'b0, set_qm}} : {11'd0, row_trial};
        count <= count + 5'd1;
        if (count == 5'd19) begin
          remainder <= 16'd0;
          count <= 5'd0;
        end
      end
      DIVIDE_STEP: begin
        dividend <= {dividend[18:0], 1'b0};
        remainder <= step_fits ? 16'(step_trial - {1'b0, nprime}) : step_trial[15:0];
        count <= count + 5'd1;
        if (count == 5'd19) begin
          step <= step_fits ? 15'(step_trial - {1'b0, nprime}) : step_trial[14:0];
          step_less <= (step_fits ? 16'(step_trial - {1'b0, nprime}) : step_trial[15:0]) - nprime;
          q <= q_start;
          row <= 3'd0;
        end
      end
      ROWS: begin
`ifdef RMI_REVISION_E0
        build_q[row] <= q;
        build_before[row] <= row_below;
        build_last_lengths[row] <= row_next_last_length;
`else
        pending_row_position[row] <= row_next_position;
        pending_row_distance[row] <= row_next_distance;
        pending_row_below[row] <= row_next_below;
        pending_last_lengths[row] <= row_next_last_length;
`endif
        q <= q_next;
        row <= row + 3'd1;
      end
      default: begin
      end
    endcase
  end

  // active set
`ifdef RMI_REVISION_E0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      qm_select <= 5'd0;
      last_llrs <= 7'd0;
      fill_start <= 15'd0;
      fill_end <= 16'd0;
      fill_value <= 8'd0;
    end else if (start) begin
      qm_select <= pending_qm_select;
      last_llrs <= pending_last_llrs;
      fill_start <= pending_fstart;
      fill_end <= (pending_fend > 17'd32768) ? 16'd32768 : pending_fend[15:0];
      fill_value <= pending_fvalue;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_lengths <= pending_last_lengths;
      filler_position <= pending_fend[14:0];
      filler_distance <= pending_nprime - {1'b0, pending_fstart};
      wrap_below <= pending_jump && (pending_fstart != 15'd0);
      wrap_position <= (pending_jump && (pending_fstart == 15'd0)) ? pending_flen : 15'd0;
      wrap_distance <= (pending_jump && (pending_fstart != 15'd0)) ? {1'b0, pending_fstart} : pending_nprime;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      qm_select <= 5'd0;
      last_llrs <= 7'd0;
      fill_start <= 15'd0;
      fill_end <= 16'd0;
      fill_value <= 8'd0;
    end else if (start) begin
      qm_select <= set_qm_select;
      last_llrs <= tail_llrs;
      fill_start <= set_fstart;
      fill_end <= fend[15:0];
      fill_value <= set_fvalue;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_lengths <= pending_last_lengths;
      filler_position <= fend[14:0];
      filler_distance <= nprime - {1'b0, set_fstart};
      wrap_below <= has_jump && (set_fstart != 15'd0);
      wrap_position <= (has_jump && (set_fstart == 15'd0)) ? set_flen[14:0] : 15'd0;
      wrap_distance <= (has_jump && (set_fstart != 15'd0)) ? {1'b0, set_fstart} : nprime;
    end
  end
`endif

endmodule
