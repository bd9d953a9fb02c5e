module rmi_read_xbar
  import rmi_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               rd_valid,
  input  logic [WADDR_W-1:0]                 rd_addr,
  input  logic [TAG_W-1:0]                   rd_tag,
  output logic                               slice_rd_valid,
  output logic [WADDR_W-1:0]                 slice_rd_addr,
  input  logic [SLICES-1:0]                  rdo_valid,
  input  logic [SLICES-1:0][2*WORD_W-1:0]    rdo_data,
  output logic                               rdx_valid,
  output logic [TAG_W-1:0]                   rdx_tag,
  output logic [BEAT_W-1:0]                  rdx_data
);

  // slice input register, sram read, slice output register
  localparam int SLICE_LATENCY = 3;

  logic [TAG_W-1:0]                        tag;
  logic [SLICE_LATENCY-1:0]                valid_pipe;
  logic [SLICE_LATENCY-1:0][TAG_W-1:0]     tag_pipe;
  logic [SLICE_LATENCY-1:0][1:0]           rotate_pipe;
  logic [BEAT_W-1:0]                       rdx_data_d;
  logic                                    result_clk;

  // read address stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rd_valid <= 1'b0;
    end else begin
      slice_rd_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_rd_addr <= rd_addr;
    tag           <= rd_tag;
  end

  // tag and rotation alongside the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SLICE_LATENCY-2:0], slice_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe    <= {tag_pipe[SLICE_LATENCY-2:0], tag};
    rotate_pipe <= {rotate_pipe[SLICE_LATENCY-2:0], slice_rd_addr[1:0]};
  end

  // word k of the result is word w+k, held by slice (w+k) mod 4 in its
  // lower half for k < 4 and in its upper half otherwise
  always_comb begin
    logic [1:0] source;
    for (int k = 0; k < BEAT_LLRS / WORD_LLRS; k++) begin
      source = rotate_pipe[SLICE_LATENCY-1] + 2'(k);
      rdx_data_d[WORD_W*k +: WORD_W] = rdo_data[source][WORD_W*(k/SLICES) +: WORD_W];
    end
  end

  // result register
  rmi_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_pipe[SLICE_LATENCY-1]),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdx_valid <= 1'b0;
    end else begin
      rdx_valid <= valid_pipe[SLICE_LATENCY-1];
    end
  end

  always_ff @(posedge result_clk) begin
    rdx_tag  <= tag_pipe[SLICE_LATENCY-1];
    rdx_data <= rdx_data_d;
  end

  // assertions wait for seven reset cycles, because gate-level runs start every flop at random
  logic [2:0] checks_count = 3'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n && !checks_armed) begin
      checks_count <= checks_count + 3'd1;
    end
  end

  assign checks_armed = &checks_count;

  // every slice answers in step with the delay line
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n === 1'b1) begin
      slices_in_step: assert (rdo_valid == {SLICES{valid_pipe[SLICE_LATENCY-1]}});
    end
  end

endmodule
