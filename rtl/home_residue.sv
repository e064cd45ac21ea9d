// First part of the home stop: L[37:3] mod 3 reduced to two residues, and the low fold.
// The 35 bits are cut into 2-bit chunks, each worth 1 mod 3, and summed in a tree.
module home_residue
  import bayamo_pkg::*;
(
  input  logic [LINE_W-1:0] line,
  output logic [1:0]        residue_a,
  output logic [1:0]        residue_b,
  output logic [2:0]        fold
);

  logic [17:0][1:0] level0;
  logic [8:0][1:0]  level1;
  logic [4:0][1:0]  level2;
  logic [2:0][1:0]  level3;

  // Chunks L[4:3] to L[36:35], and L[37] alone
  for (genvar chunk = 0; chunk < 17; chunk++) begin : g_chunk
    assign level0[chunk] = chunk_mod3(line[2 * chunk + 4 -: 2]);
  end
  assign level0[17] = {1'b0, line[37]};

  for (genvar node = 0; node < 9; node++) begin : g_level1
    assign level1[node] = add_mod3(level0[2 * node], level0[2 * node + 1]);
  end

  for (genvar node = 0; node < 4; node++) begin : g_level2
    assign level2[node] = add_mod3(level1[2 * node], level1[2 * node + 1]);
  end
  assign level2[4] = level1[8];

  assign level3[0] = add_mod3(level2[0], level2[1]);
  assign level3[1] = add_mod3(level2[2], level2[3]);
  assign level3[2] = level2[4];

  assign residue_a = add_mod3(level3[0], level3[1]);
  assign residue_b = level3[2];
  assign fold = line[2:0] ^ line[5:3];

endmodule
