// Kept two-input AND gate, to be rewired by a metal-only change
module eco_and2 (
  input  logic a,
  input  logic b,
  output logic y
);

  AND2x2_ASAP7_75t_R u_and (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
