module rmi_fe_arbiter (
  input  logic             clk,
  input  logic             reset_n,

  input  logic [7:0]       head_valid,
  input  logic [7:0][83:0] head,

  output logic [7:0]       grant,
  output logic             conflict,

  output logic [7:0]       lane_valid,
  output logic [7:0][83:0] lane
);

  logic [2:0]      priority_first;
  logic [7:0][4:0] bank;
  logic [7:0][2:0] order;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      bank[q] = {head[q][73:72], rmi_pkg::bank_of(head[q][83:72])};
      order[q] = 3'(q) - priority_first;
    end
  end

  // the first requester of each bank in rotating order wins it
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      grant[q] = head_valid[q];
      for (int other = 0; other < 8; other++) begin
        if (other != q) begin
          if (head_valid[other] && bank[other] == bank[q] && order[other] < order[q]) begin
            grant[q] = 1'b0;
          end
        end
      end
    end
  end

  assign conflict = |(head_valid & ~grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_first <= 3'd0;
      lane_valid <= 8'd0;
    end else begin
      if (conflict) begin
        priority_first <= priority_first + 3'd1;
      end
      lane_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    lane <= head;
  end

endmodule
