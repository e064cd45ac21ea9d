// Ring input port register with a second entry behind it, ready taken from a flop
module ring_input_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             allow,

  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data,
  output logic             has_free
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             spare_next;

  // The ready flop promises room for one flit in the next cycle
  assign push = in_valid && in_ready;
  assign spare_next = spare_valid ? !out_pop : (push && out_valid && !out_pop);
  assign has_free = !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !spare_next && allow;
    end
  end

  // Head entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (out_pop || !out_valid) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        out_data <= spare_data;
      end else begin
        out_valid <= push;
        if (push) begin
          out_data <= in_data;
        end
      end
    end
  end

  // Second entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else begin
      spare_valid <= spare_next;
      if (push && out_valid && !out_pop) begin
        spare_data <= in_data;
      end
    end
  end

endmodule
