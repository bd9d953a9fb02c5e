module rmi_slice
  import rmi_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic [PART_CHAINS-1:0]             scan_in,
  output logic [PART_CHAINS-1:0]             scan_out,
  input  logic [1:0]                         slice_id,
  input  logic [WRITE_LANES-1:0]             lane_valid,
  input  logic [WRITE_LANES*(WADDR_W-2)-1:0] lane_addr,
  input  logic [WRITE_LANES*WORD_W-1:0]      lane_data,
  input  logic [WRITE_LANES*WORD_LLRS-1:0]   lane_mask,
  input  logic                               clear,
  input  logic [POS_W-1:0]                   fill_start,
  input  logic [POS_W:0]                     fill_end,
  input  logic [LLR_W-1:0]                   fill_value,
  input  logic                               rd_valid,
  input  logic [WADDR_W-1:0]                 rd_addr,
  output logic                               rdo_valid,
  output logic [2*WORD_W-1:0]                rdo_data,
  output logic [6:0]                         sat_count
);

  localparam int LANE_ADDR_W = WADDR_W - 2;

  // chains are stitched after placement
  assign scan_out = '0;

  // input registers
  logic [1:0]                         slice_id_q;
  logic [WRITE_LANES-1:0]             lane_valid_q;
  logic [WRITE_LANES*LANE_ADDR_W-1:0] lane_addr_q;
  logic [WRITE_LANES*WORD_W-1:0]      lane_data_q;
  logic [WRITE_LANES*WORD_LLRS-1:0]   lane_mask_q;
  logic                               clear_q;
  logic [POS_W-1:0]                   fill_start_q;
  logic [POS_W:0]                     fill_end_q;
  logic [LLR_W-1:0]                   fill_value_q;
  logic                               read_valid_q;
  logic [WADDR_W-1:0]                 read_addr_q;

  // local reset register, so the port drives one flop and the written bits see a full cycle
  logic                               reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid_q <= '0;
      clear_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_valid;
      clear_q <= clear;
      read_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
    lane_addr_q <= lane_addr;
    lane_data_q <= lane_data;
    lane_mask_q <= lane_mask;
    fill_start_q <= fill_start;
    fill_end_q <= fill_end;
    fill_value_q <= fill_value;
    read_addr_q <= rd_addr;
  end

  // lanes by bank
  logic [WRITE_LANES-1:0] bank_lanes [BANKS];

  always_comb begin
    for (int i = 0; i < WRITE_LANES; i++) begin
      logic [2:0] bank;
      bank = bank_of({lane_addr_q[LANE_ADDR_W*i +: LANE_ADDR_W], slice_id_q});
      for (int k = 0; k < BANKS; k++) begin
        bank_lanes[k][i] = lane_valid_q[i] && bank == 3'(k);
      end
    end
  end

  // the slice's two words of a read: the first at or after rd_addr, and four words on
  logic [LANE_ADDR_W-1:0] read_first_high;
  logic [WADDR_W-1:0]     read_first_word;
  logic [WADDR_W-1:0]     read_second_word;
  logic [2:0]             read_first_bank;
  logic [2:0]             read_second_bank;
  logic [BANKS-1:0]       read_select;
  logic [ROW_W-1:0]       read_row [BANKS];

  assign read_first_high = read_addr_q[WADDR_W-1:2] + LANE_ADDR_W'(read_addr_q[1:0] > slice_id_q);
  assign read_first_word = {read_first_high, slice_id_q};
  assign read_second_word = {read_first_high + LANE_ADDR_W'(1), slice_id_q};
  assign read_first_bank = bank_of(read_first_word);
  assign read_second_bank = bank_of(read_second_word);

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      read_select[k] = read_valid_q && (read_first_bank == 3'(k) || read_second_bank == 3'(k));
      read_row[k] = read_first_bank == 3'(k) ? row_of(read_first_word) : row_of(read_second_word);
    end
  end

  // banks
  logic [WORD_W-1:0] bank_read_data [BANKS];
  logic [BANKS-1:0]  bank_read_written;
  logic [BANKS-1:0]  bank_pending;
  logic [3:0]        bank_saturated [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    rmi_bank #(
      .BANK (3'(k))
    ) u_bank (
      .clk             (clk),
      .rst_n           (reset_n),
      .test_mode       (test_mode),
      .slice_id        (slice_id_q),
      .clear           (clear_q),
      .fill_start      (fill_start_q),
      .fill_end        (fill_end_q),
      .fill_value      (fill_value_q),
      .lane_select     (bank_lanes[k]),
      .lane_addr       (lane_addr_q),
      .lane_data       (lane_data_q),
      .lane_mask       (lane_mask_q),
      .read_select     (read_select[k]),
      .read_row        (read_row[k]),
      .read_data       (bank_read_data[k]),
      .read_written    (bank_read_written[k]),
      .request_pending (bank_pending[k]),
      .saturated_count (bank_saturated[k])
    );
  end

  // read stage, in step with the sram read
  logic [WORD_LLRS-1:0] read_first_fill;
  logic [WORD_LLRS-1:0] read_second_fill;
  logic                 read_stage_valid;
  logic [2:0]           read_stage_first_bank;
  logic [2:0]           read_stage_second_bank;
  logic [WORD_LLRS-1:0] read_stage_first_fill;
  logic [WORD_LLRS-1:0] read_stage_second_fill;
  logic [LLR_W-1:0]     read_stage_fill_value;

  rmi_slice_fill u_first_fill (
    .word       (read_first_word),
    .fill_start (fill_start_q),
    .fill_end   (fill_end_q),
    .filler     (read_first_fill)
  );

  rmi_slice_fill u_second_fill (
    .word       (read_second_word),
    .fill_start (fill_start_q),
    .fill_end   (fill_end_q),
    .filler     (read_second_fill)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_first_bank <= read_first_bank;
    read_stage_second_bank <= read_second_bank;
    read_stage_first_fill <= read_first_fill;
    read_stage_second_fill <= read_second_fill;
    read_stage_fill_value <= fill_value_q;
  end

  // an unwritten row reads as the clear pattern
  logic [WORD_W-1:0] read_first_data;
  logic [WORD_W-1:0] read_second_data;

  always_comb begin
    for (int k = 0; k < WORD_LLRS; k++) begin
      if (bank_read_written[read_stage_first_bank]) begin
        read_first_data[LLR_W*k +: LLR_W] = bank_read_data[read_stage_first_bank][LLR_W*k +: LLR_W];
      end else begin
        read_first_data[LLR_W*k +: LLR_W] = {LLR_W{read_stage_first_fill[k]}} & read_stage_fill_value;
      end
      if (bank_read_written[read_stage_second_bank]) begin
        read_second_data[LLR_W*k +: LLR_W] = bank_read_data[read_stage_second_bank][LLR_W*k +: LLR_W];
      end else begin
        read_second_data[LLR_W*k +: LLR_W] = {LLR_W{read_stage_second_fill[k]}} & read_stage_fill_value;
      end
    end
  end

  // output registers
  logic read_clk;

  rmi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_stage_valid),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdo_data <= {read_second_data, read_first_data};
  end

  // saturation count
  logic [4:0] saturated_pair [4];
  logic [5:0] saturated_quad [2];
  logic [6:0] saturated_total;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      saturated_pair[i] = {1'b0, bank_saturated[2*i]} + {1'b0, bank_saturated[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      saturated_quad[i] = {1'b0, saturated_pair[2*i]} + {1'b0, saturated_pair[2*i+1]};
    end
    saturated_total = {1'b0, saturated_quad[0]} + {1'b0, saturated_quad[1]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rdo_valid <= 1'b0;
      sat_count <= '0;
    end else begin
      rdo_valid <= read_stage_valid;
      sat_count <= saturated_total;
    end
  end

  // front end guarantees
  logic [BANKS-1:0] bank_multiple;
  logic [BANKS-1:0] bank_busy;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_multiple[k] = (bank_lanes[k] & (bank_lanes[k] - WRITE_LANES'(1))) != '0;
      bank_busy[k] = bank_lanes[k] != '0;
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

  one_lane_per_bank: assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    bank_multiple == '0);

  read_banks_apart: assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    !read_valid_q || read_first_bank != read_second_bank);

  read_port_free: assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    (read_select & bank_busy) == '0);

  // the filler settings hold while a lane still has to take its pattern
  fill_held: assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    (lane_valid_q == '0 && bank_pending == '0)
      || (fill_start == fill_start_q && fill_end == fill_end_q && fill_value == fill_value_q));

endmodule
