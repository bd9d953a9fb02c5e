module rmi_sram
  import rmi_pkg::*;
(
  input  logic                 clk,
  input  logic                 write_enable,
  input  logic [WORD_LLRS-1:0] write_mask,
  input  logic [ROW_W-1:0]     write_row,
  input  logic [WORD_W-1:0]    write_data,
  input  logic                 read_enable,
  input  logic [ROW_W-1:0]     read_row,
  output logic [WORD_W-1:0]    read_data
);

  rmi_sram_1r1w_128x64 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (~write_enable),
    .wmask0 (write_mask),
    .addr0  (write_row),
    .din0   (write_data),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_row),
    .dout1  (read_data)
  );

endmodule
