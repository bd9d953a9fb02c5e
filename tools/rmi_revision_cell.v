module rmi_revision_cell #(
  parameter VALUE = 0
) (
  output value
);

  wire high;
  wire low;

  // both cells stand in every bit, so that a metal change can move the output to the other
  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_L tie_high (
    .H(high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_L tie_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
