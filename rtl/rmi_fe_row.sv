module rmi_fe_row #(
  parameter int RUN   = 64,
  parameter int WORDS = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  logic                   enable,

  input  logic                   beat_valid,
  input  logic                   beat_advance,
  input  logic [RUN-1:0][7:0]    run,
  input  logic [6:0]             run_length,
  input  logic [3:0]             slots,

  input  logic                   start,
  input  logic [14:0]            start_position,
  input  logic [15:0]            start_distance,
  input  logic                   start_below,

  input  logic [14:0]            filler_position,
  input  logic [15:0]            filler_distance,
  input  logic [14:0]            wrap_position,
  input  logic [15:0]            wrap_distance,
  input  logic                   wrap_below,

  output logic                   ready,
  output logic                   holding,
  output logic [WORDS-1:0]       word_valid,
  output logic [WORDS-1:0][83:0] word
);

  localparam int SPAN = 8 * (WORDS + 1);

  // position of run[0], and the run index of the next wrap or filler start
  logic [14:0] position;
  logic [16:0] boundary;
  logic        below_filler;
  logic [6:0]  consumed;
  logic        done;

  // carried partial word
  logic        carry_valid;
  logic        carry_closed;
  logic [11:0] carry_address;
  logic [7:0]  carry_mask;
  logic [7:0][7:0] carry_data;

  // pass control
  logic       active;
  logic       flush;
  logic       packing;
  logic       far;
  logic       at_boundary;
  logic       finished;
  logic [6:0] finish_index;

  assign active = beat_valid && !done && (run_length != 7'd0);
  assign flush = carry_valid && (!beat_valid || carry_closed);
  assign packing = active && !(carry_valid && carry_closed);
  assign far = |boundary[16:7];
  assign at_boundary = !far && (boundary[6:0] <= run_length);
  assign finish_index = at_boundary ? boundary[6:0] : run_length;
  assign finished = !at_boundary || (boundary[6:0] == run_length);
  assign ready = !active || (packing && finished);
  assign holding = carry_valid;

  // lanes of this pass, run indices from consumed up to finish_index
  function automatic logic [RUN-1:0] below(input logic [6:0] bound);
    logic [7:0]     high_more;
    logic [7:0]     high_same;
    logic [7:0]     low_more;
    logic [RUN-1:0] result;
    for (int k = 0; k < 8; k++) begin
      high_more[k] = bound[6:3] > 4'(k);
      high_same[k] = bound[6:3] == 4'(k);
      low_more[k] = bound[2:0] > 3'(k);
    end
    for (int i = 0; i < RUN; i++) begin
      result[i] = high_more[i / 8] || (high_same[i / 8] && low_more[i % 8]);
    end
    return result;
  endfunction

  logic [RUN-1:0] below_start;
  logic [RUN-1:0] below_finish;
  logic [RUN-1:0] take;

  assign below_start = below(consumed);
  assign below_finish = below(finish_index);
  assign take = below_finish & ~below_start;

  // rotate to word alignment
  logic [2:0]           offset;
  logic [SPAN-1:0][7:0] data_in;
  logic [SPAN-1:0][7:0] data_one;
  logic [SPAN-1:0][7:0] data_two;
  logic [SPAN-1:0][7:0] data_out;
  logic [SPAN-1:0]      take_in;
  logic [SPAN-1:0]      take_one;
  logic [SPAN-1:0]      take_two;
  logic [SPAN-1:0]      take_out;

  assign offset = position[2:0];

  always_comb begin
    data_in = '0;
    take_in = '0;
    for (int x = 0; x < RUN; x++) begin
      data_in[x] = run[x];
      take_in[x] = take[x];
    end
    data_one = offset[0] ? {data_in[SPAN-2:0], 8'd0} : data_in;
    take_one = offset[0] ? {take_in[SPAN-2:0], 1'b0} : take_in;
    data_two = offset[1] ? {data_one[SPAN-3:0], 16'd0} : data_one;
    take_two = offset[1] ? {take_one[SPAN-3:0], 2'b00} : take_one;
    data_out = offset[2] ? {data_two[SPAN-5:0], 32'd0} : data_two;
    take_out = offset[2] ? {take_two[SPAN-5:0], 4'b0000} : take_two;
  end

  // words, the first merged with the carried word
  logic [WORDS:0][11:0]     part_address;
  logic [WORDS:0][7:0]      part_mask;
  logic [WORDS:0][7:0][7:0] part_data;
  logic [WORDS:0]           part_has;
  logic [WORDS:0]           part_full;
  logic [WORDS:0]           part_beyond;
  logic [WORDS:0]           emit;

  always_comb begin
    for (int k = 0; k <= WORDS; k++) begin
      part_address[k] = position[14:3] + 12'(k);
      part_mask[k] = packing ? take_out[8*k +: 8] : 8'd0;
      part_data[k] = data_out[8*k +: 8];
    end
    if (carry_valid) begin
      part_address[0] = carry_address;
      part_mask[0] = part_mask[0] | carry_mask;
      for (int m = 0; m < 8; m++) begin
        if (carry_mask[m]) begin
          part_data[0][m] = carry_data[m];
        end
      end
    end
  end

  // words first_index to last_index hold the pass's lanes, all complete but
  // the last, which is complete when end_index is a multiple of 8; they come
  // from the offset and the run indices, ahead of the masks
  logic [6:0] end_index;
  logic [3:0] first_index;
  logic [3:0] last_index;
  logic       partial;
  logic       keep;

  assign end_index = {4'd0, offset} + finish_index;
  assign first_index = 4'(({4'd0, offset} + consumed) >> 3);
  assign last_index = 4'((end_index - 7'd1) >> 3);
  assign partial = end_index[2:0] != 3'd0;

  // the last word stays behind when it is partial, unless a wrap or filler jump
  // follows and it has a slot of its own
  assign keep = partial && (!at_boundary || last_index >= slots);

  always_comb begin
    for (int k = 0; k <= WORDS; k++) begin
      part_has[k] = (4'(k) >= first_index) && (4'(k) <= last_index);
      part_full[k] = (4'(k) < last_index) || !partial;
      part_beyond[k] = 4'(k) >= slots;
      emit[k] = packing && part_has[k] && (part_full[k] || at_boundary) && !part_beyond[k];
    end
  end

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      word_valid[k] = emit[k];
      word[k] = {part_address[k], part_mask[k], part_data[k]};
    end
    word_valid[0] = emit[0] || flush;
  end

  // next carried word, the pass's last word
  logic [11:0]     next_address;
  logic [7:0]      next_mask;
  logic [7:0][7:0] next_data;

  always_comb begin
    next_address = part_address[0];
    next_mask = part_mask[0];
    next_data = part_data[0];
    for (int k = 1; k <= WORDS; k++) begin
      if (last_index == 4'(k)) begin
        next_address = part_address[k];
        next_mask = part_mask[k];
        next_data = part_data[k];
      end
    end
  end

  // the carried word and the row position change only in a packing pass or at START
  logic row_clock;

  rmi_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((enable && packing) || start),
    .test_enable (test_mode),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    carry_address <= next_address;
    carry_mask <= next_mask;
    carry_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry_valid <= 1'b0;
      carry_closed <= 1'b0;
    end else if (start) begin
      carry_valid <= 1'b0;
      carry_closed <= 1'b0;
    end else if (enable) begin
      if (flush) begin
        carry_valid <= 1'b0;
        carry_closed <= 1'b0;
      end else if (packing) begin
        carry_valid <= keep;
        carry_closed <= at_boundary;
      end
    end
  end

  // row address generator
  logic [14:0] target_position;
  logic [15:0] target_distance;
  logic        target_below;

  assign target_position = below_filler ? filler_position : wrap_position;
  assign target_distance = below_filler ? filler_distance : wrap_distance;
  assign target_below = below_filler ? 1'b0 : wrap_below;

  // every candidate comes from registers; the boundary compare only selects
  logic [14:0] run_position;
  logic [16:0] run_boundary;
  logic [14:0] jump_position;
  logic [16:0] jump_boundary;

  assign run_position = position + {8'd0, run_length};
  assign run_boundary = boundary - {10'd0, run_length};
  assign jump_position = target_position - {8'd0, boundary[6:0]};
  assign jump_boundary = {10'd0, boundary[6:0]} + {1'b0, target_distance};

  always_ff @(posedge row_clock) begin
    if (start) begin
      position <= start_position;
      boundary <= {1'b0, start_distance};
      below_filler <= start_below;
    end else begin
      if (!at_boundary) begin
        position <= run_position;
        boundary <= run_boundary;
      end else if (finished) begin
        position <= target_position;
        boundary <= {1'b0, target_distance};
        below_filler <= target_below;
      end else begin
        position <= jump_position;
        boundary <= jump_boundary;
        below_filler <= target_below;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      consumed <= 7'd0;
      done <= 1'b0;
    end else if (start) begin
      consumed <= 7'd0;
      done <= 1'b0;
    end else begin
      if (enable && packing) begin
        consumed <= finished ? 7'd0 : boundary[6:0];
      end
      if (beat_advance) begin
        done <= 1'b0;
      end else if (enable && packing && finished) begin
        done <= 1'b1;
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

  // an open carried word always continues at the pass's first position,
  // and the word indices agree with the rotated lanes
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n && packing && carry_valid) begin
      assert (!carry_closed && carry_address == position[14:3] && consumed == 7'd0)
        else $error("carried word does not continue the row");
    end
    if (checks_armed && reset_n && packing) begin
      for (int k = 0; k <= WORDS; k++) begin
        assert (part_has[k] == (|part_mask[k]) && (!part_has[k] || part_full[k] == part_mask[k][7]))
          else $error("word index and lanes disagree");
      end
    end
  end

endmodule
