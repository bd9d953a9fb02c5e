module rmi_bank
  import rmi_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic [1:0]                         slice_id,
  input  logic                               clear,
  input  logic [POS_W-1:0]                   fill_start,
  input  logic [POS_W:0]                     fill_end,
  input  logic [LLR_W-1:0]                   fill_value,
  input  logic [WRITE_LANES-1:0]             lane_select,
  input  logic [WRITE_LANES*(WADDR_W-2)-1:0] lane_addr,
  input  logic [WRITE_LANES*WORD_W-1:0]      lane_data,
  input  logic [WRITE_LANES*WORD_LLRS-1:0]   lane_mask,
  input  logic                               read_select,
  input  logic [ROW_W-1:0]                   read_row,
  output logic [WORD_W-1:0]                  read_data,
  output logic                               read_written,
  output logic                               request_pending,
  output logic [3:0]                         saturated_count
);

  localparam int LANE_ADDR_W = WADDR_W - 2;

  // lane select
  logic                 lane_hit;
  logic [ROW_W-1:0]     lane_row;
  logic [WORD_W-1:0]    lane_word;
  logic [WORD_LLRS-1:0] lane_word_mask;

  always_comb begin
    lane_row = '0;
    lane_word = '0;
    lane_word_mask = '0;
    for (int i = 0; i < WRITE_LANES; i++) begin
      lane_row = lane_row | ({ROW_W{lane_select[i]}} & lane_addr[LANE_ADDR_W*i+3 +: ROW_W]);
      lane_word = lane_word | ({WORD_W{lane_select[i]}} & lane_data[WORD_W*i +: WORD_W]);
      lane_word_mask = lane_word_mask | ({WORD_LLRS{lane_select[i]}} & lane_mask[WORD_LLRS*i +: WORD_LLRS]);
    end
  end

  assign lane_hit = |lane_select;

  // sram read port, shared with the read command
  logic              sram_read_enable;
  logic [ROW_W-1:0]  sram_read_row;
  logic [WORD_W-1:0] sram_read_data;

  assign sram_read_enable = lane_hit | read_select;
  assign sram_read_row = read_select ? read_row : lane_row;

  // pipeline valids, never gated
  logic request_valid;
  logic combine_valid;
  logic forward_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      combine_valid <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      request_valid <= lane_hit;
      combine_valid <= request_valid;
      forward_valid <= combine_valid;
    end
  end

  // clock gate
  logic bank_active;
  logic bank_clk;

  // the forward registers load only while a later request is in the bank, because only that request reads them
  assign bank_active = sram_read_enable | request_valid;

  rmi_clock_gate u_gate (
    .clk         (clk),
    .enable      (bank_active),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  // request stage
  logic [ROW_W-1:0]     request_row;
  logic [WORD_W-1:0]    request_data;
  logic [WORD_LLRS-1:0] request_mask;

  always_ff @(posedge bank_clk) begin
    request_row <= sram_read_row;
    request_data <= lane_word;
    request_mask <= lane_word_mask;
  end

  // written bits
  logic [ROWS-1:0]  written;
  logic             request_written;
  logic [ROW_W-1:0] combine_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (clear) begin
      written <= '0;
    end else if (combine_valid) begin
      written[combine_row] <= 1'b1;
    end
  end

  assign request_written = written[request_row];
  assign read_written = request_written;
  assign request_pending = request_valid;

  // clear pattern of the request row
  logic [WADDR_W-1:0]   request_word;
  logic [WORD_LLRS-1:0] request_fill;

  assign request_word = {request_row, BANK ^ swz(request_row), slice_id};

  rmi_slice_fill u_fill (
    .word       (request_word),
    .fill_start (fill_start),
    .fill_end   (fill_end),
    .filler     (request_fill)
  );

  // forward compares, a cycle ahead of the combine
  logic [ROW_W-1:0] forward_row;
  logic             hit_newer;
  logic             hit_older;
  logic             request_whole;

  assign hit_newer = combine_valid && request_row == combine_row;
  assign hit_older = forward_valid && request_row == forward_row;
  assign request_whole = !hit_newer && !hit_older && !request_written;

  // combine stage
  logic [WORD_W-1:0]    combine_data;
  logic [WORD_LLRS-1:0] combine_mask;
  logic [WORD_W-1:0]    combine_read;
  logic                 use_newer;
  logic                 use_older;
  logic                 use_read;
  logic [WORD_LLRS-1:0] use_fill;
  logic [LLR_W-1:0]     combine_fill_value;
  logic                 combine_whole;

  always_ff @(posedge bank_clk) begin
    combine_row <= request_row;
    combine_data <= request_data;
    combine_mask <= request_mask;
    combine_read <= sram_read_data;
    use_newer <= hit_newer;
    use_older <= !hit_newer && hit_older;
    use_read <= !hit_newer && !hit_older && request_written;
    use_fill <= {WORD_LLRS{request_whole}} & request_fill;
    combine_fill_value <= fill_value;
    combine_whole <= request_whole;
  end

  // saturating add
  logic [WORD_W-1:0]    forward_newer;
  logic [WORD_W-1:0]    forward_older;
  logic [WORD_W-1:0]    write_word;
  logic [WORD_LLRS-1:0] write_mask;
  logic [WORD_LLRS-1:0] saturated;

  always_comb begin
    for (int k = 0; k < WORD_LLRS; k++) begin
      logic [LLR_W-1:0] base;
      logic [LLR_W-1:0] data;
      logic [LLR_W:0]   sum;
      logic             overflow;
      logic [LLR_W-1:0] clamped;
      base = ({LLR_W{use_newer}} & forward_newer[LLR_W*k +: LLR_W])
           | ({LLR_W{use_older}} & forward_older[LLR_W*k +: LLR_W])
           | ({LLR_W{use_read}} & combine_read[LLR_W*k +: LLR_W])
           | ({LLR_W{use_fill[k]}} & combine_fill_value);
      data = combine_data[LLR_W*k +: LLR_W];
      sum = {base[LLR_W-1], base} + {data[LLR_W-1], data};
      overflow = sum[LLR_W] ^ sum[LLR_W-1];
      clamped = overflow ? {sum[LLR_W], {(LLR_W-1){~sum[LLR_W]}}} : sum[LLR_W-1:0];
      write_word[LLR_W*k +: LLR_W] = combine_mask[k] ? clamped : base;
      saturated[k] = combine_valid && combine_mask[k] && overflow;
    end
  end

  // an unwritten row is written whole with the pattern around the new lanes
  assign write_mask = combine_mask | {WORD_LLRS{combine_whole}};

  // forward registers hold the last two words written
  always_ff @(posedge bank_clk) begin
    forward_row <= combine_row;
    forward_newer <= write_word;
    forward_older <= forward_newer;
  end

  // saturation count, registered here because the sum over the slice does not fit behind the add
  logic [1:0] saturated_pair [4];
  logic [2:0] saturated_quad [2];
  logic [3:0] saturated_sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      saturated_pair[i] = {1'b0, saturated[2*i]} + {1'b0, saturated[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      saturated_quad[i] = {1'b0, saturated_pair[2*i]} + {1'b0, saturated_pair[2*i+1]};
    end
    saturated_sum = {1'b0, saturated_quad[0]} + {1'b0, saturated_quad[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated_count <= '0;
    end else begin
      saturated_count <= saturated_sum;
    end
  end

  // memory
  rmi_sram u_sram (
    .clk          (clk),
    .write_enable (combine_valid),
    .write_mask   (write_mask),
    .write_row    (combine_row),
    .write_data   (write_word),
    .read_enable  (sram_read_enable),
    .read_row     (sram_read_row),
    .read_data    (sram_read_data)
  );

  assign read_data = sram_read_data;

  // assertions wait for seven reset cycles, because gate-level runs start every flop at random
  logic [2:0] checks_count = 3'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n && !checks_armed) begin
      checks_count <= checks_count + 3'd1;
    end
  end

  assign checks_armed = &checks_count;

  // a clear or a read command follows every older write to its sram
  clear_after_writes: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !clear || (!request_valid && !combine_valid));

  read_after_writes: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !read_select || (!request_valid && !combine_valid));

endmodule
