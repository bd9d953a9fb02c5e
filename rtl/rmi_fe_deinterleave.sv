module rmi_fe_deinterleave (
  input  logic [63:0][7:0]      beat,
  input  logic [4:0]            qm_select,
  input  logic [1:0]            phase,
  output logic [7:0][63:0][7:0] runs
);

  // at Qm = 6 beat b starts at row phase 64b mod 6 (0, 4, 2 for phase 0, 1, 2),
  // so row j takes lanes r + 6i with r = (j - row phase) mod 6
  function automatic int six_offset(input int row, input int phase_index);
    int shift;
    shift = (phase_index == 1) ? 4 : ((phase_index == 2) ? 2 : 0);
    return (row + 6 - shift) % 6;
  endfunction

  logic [2:0] phase_select;

  assign phase_select[0] = qm_select[3] && (phase == 2'd0);
  assign phase_select[1] = qm_select[3] && (phase == 2'd1);
  assign phase_select[2] = qm_select[3] && (phase == 2'd2);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 64; i++) begin
        runs[j][i] = 8'd0;
        if (j == 0) begin
          runs[j][i] = runs[j][i] | ({8{qm_select[0]}} & beat[i]);
        end
        if (j < 2 && i < 32) begin
          runs[j][i] = runs[j][i] | ({8{qm_select[1]}} & beat[j + 2 * i]);
        end
        if (j < 4 && i < 16) begin
          runs[j][i] = runs[j][i] | ({8{qm_select[2]}} & beat[j + 4 * i]);
        end
        if (i < 8) begin
          runs[j][i] = runs[j][i] | ({8{qm_select[4]}} & beat[j + 8 * i]);
        end
        for (int p = 0; p < 3; p++) begin
          if (j < 6 && six_offset(j, p) + 6 * i < 64) begin
            runs[j][i] = runs[j][i] | ({8{phase_select[p]}} & beat[six_offset(j, p) + 6 * i]);
          end
        end
      end
    end
  end

endmodule
