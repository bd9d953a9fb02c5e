module rmi_slice_fill
  import rmi_pkg::*;
(
  input  logic [WADDR_W-1:0]   word,
  input  logic [POS_W-1:0]     fill_start,
  input  logic [POS_W:0]       fill_end,
  output logic [WORD_LLRS-1:0] filler
);

  // compare word addresses once and the lane against the low bits, to avoid a comparator per lane
  logic [WADDR_W-1:0] start_word;
  logic [WADDR_W:0]   end_word;
  logic               after_start_word;
  logic               at_start_word;
  logic               before_end_word;
  logic               at_end_word;

  assign start_word = fill_start[POS_W-1:3];
  assign end_word = fill_end[POS_W:3];
  assign after_start_word = word > start_word;
  assign at_start_word = word == start_word;
  assign before_end_word = {1'b0, word} < end_word;
  assign at_end_word = {1'b0, word} == end_word;

  always_comb begin
    for (int lane = 0; lane < WORD_LLRS; lane++) begin
      filler[lane] = (after_start_word || (at_start_word && 3'(lane) >= fill_start[2:0]))
                  && (before_end_word || (at_end_word && 3'(lane) < fill_end[2:0]));
    end
  end

endmodule
