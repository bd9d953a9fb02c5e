module rmi_write_xbar
  import rmi_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [WRITE_LANES-1:0]                   wr_valid,
  input  logic [WRITE_LANES*WADDR_W-1:0]           wr_addr,
  input  logic [WRITE_LANES*WORD_W-1:0]            wr_data,
  input  logic [WRITE_LANES*WORD_LLRS-1:0]         wr_mask,
  input  logic                                     wr_clear,
  input  logic [POS_W-1:0]                         fill_start,
  input  logic [POS_W:0]                           fill_end,
  input  logic [LLR_W-1:0]                         fill_value,
  output logic [SLICES-1:0][WRITE_LANES-1:0]       lane_valid,
  output logic [WRITE_LANES*(WADDR_W-2)-1:0]       lane_addr,
  output logic [WRITE_LANES*WORD_W-1:0]            lane_data,
  output logic [WRITE_LANES*WORD_LLRS-1:0]         lane_mask,
  output logic                                     clear,
  output logic [POS_W-1:0]                         slice_fill_start,
  output logic [POS_W:0]                           slice_fill_end,
  output logic [LLR_W-1:0]                         slice_fill_value
);

  logic [SLICES-1:0][WRITE_LANES-1:0] lane_valid_d;

  // slice of each lane
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < WRITE_LANES; i++) begin
        lane_valid_d[s][i] = wr_valid[i] && (wr_addr[WADDR_W*i +: 2] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      clear      <= 1'b0;
    end else begin
      lane_valid <= lane_valid_d;
      clear      <= wr_clear;
    end
  end

  // shared by all slices
  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITE_LANES; i++) begin
      lane_addr[(WADDR_W-2)*i +: WADDR_W-2] <= wr_addr[WADDR_W*i+2 +: WADDR_W-2];
    end
    lane_data        <= wr_data;
    lane_mask        <= wr_mask;
    slice_fill_start <= fill_start;
    slice_fill_end   <= fill_end;
    slice_fill_value <= fill_value;
  end

endmodule
