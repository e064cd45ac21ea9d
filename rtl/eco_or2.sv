// Kept two-input OR gate, to be rewired by a metal-only change
module eco_or2 (
  input  logic a,
  input  logic b,
  output logic y
);

  OR2x2_ASAP7_75t_R u_or (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
