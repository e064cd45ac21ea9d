// Kept tie-low cell, to be rewired by a metal-only change
module eco_tie_low (
  output logic low
);

  TIELOx1_ASAP7_75t_R u_tie (
    .L(low)
  );

endmodule
