// Two-entry skid buffer, so that the input ready and the output come from flops
module skid_buffer #(
  parameter int WIDTH = 46
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;

  assign in_ready = ~spare_valid;
  assign push = in_valid & ~spare_valid;
  assign pop = out_valid & out_ready;

  // Head entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (spare_valid) begin
      if (pop) begin
        out_data <= spare_data;
      end
    end else if (push && (!out_valid || pop)) begin
      out_valid <= 1'b1;
      out_data <= in_data;
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  // Spare entry, filled when the head is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else if (spare_valid) begin
      if (pop) begin
        spare_valid <= 1'b0;
      end
    end else if (push && out_valid && !pop) begin
      spare_valid <= 1'b1;
      spare_data <= in_data;
    end
  end

endmodule
