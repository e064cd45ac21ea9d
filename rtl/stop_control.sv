// Tag walks after resets, the input gates and the drained status
module stop_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_in_reset,
  input  logic       walk_busy,
  input  logic       hold,
  input  logic       tracker_idle,
  input  logic       table_idle,
  input  logic       command_idle,
  input  logic       record_space,

  output logic       walk_start,
  output logic       allow_req,
  output logic       drained
);

  logic walk_pending;
  logic first_walk;
  logic link_in_reset_q;

  // The walk after a ring reset keeps the request input closed, the one after a
  // cluster reset does not, because lookups meanwhile answer a miss.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_pending <= 1'b1;
      first_walk <= 1'b1;
      link_in_reset_q <= 1'b1;
    end else begin
      walk_pending <= 1'b0;
      link_in_reset_q <= link_in_reset;
      if (!walk_pending && !walk_busy) begin
        first_walk <= 1'b0;
      end
    end
  end

  assign walk_start = walk_pending || (link_in_reset && !link_in_reset_q);

  assign allow_req = !first_walk && record_space;

  assign drained = hold && tracker_idle && table_idle && command_idle;

endmodule
