module rmi_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  // both edges are sampled, because the kit's scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    if (!rst_async_n) begin
      first <= 1'b0;
    end else begin
      first <= 1'b1;
    end
    second <= first;
  end

  assign rst_sync_n = test_mode ? rst_async_n : second;

endmodule
