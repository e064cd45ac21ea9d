// Two-flop synchronizer for single bits and Gray codes
module sync_cell #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
