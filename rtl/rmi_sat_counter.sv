module rmi_sat_counter
  import rmi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SLICES-1:0][6:0] sat_count,
  input  logic                   start,
  output logic [31:0]            events
);

  // the clear waits until the last saturations of the previous block, whose
  // writes reached their srams before start, have passed the sum stages
`ifdef RMI_REVISION_E0
  localparam int CLEAR_DELAY = 5;
`else
  localparam int CLEAR_DELAY = 4;
`endif

  logic [7:0]             pair_low;
  logic [7:0]             pair_high;
  logic [8:0]             sum;
  logic [CLEAR_DELAY-1:0] start_pipe;

  // sum tree
  always_ff @(posedge clk) begin
    pair_low  <= 8'(sat_count[0]) + 8'(sat_count[1]);
    pair_high <= 8'(sat_count[2]) + 8'(sat_count[3]);
    sum       <= 9'(pair_low) + 9'(pair_high);
  end

  always_ff @(posedge clk) begin
    start_pipe <= {start_pipe[CLEAR_DELAY-2:0], start};
  end

  // counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else if (start_pipe[CLEAR_DELAY-1]) begin
      events <= '0;
    end else begin
      events <= events + 32'(sum);
    end
  end

endmodule
