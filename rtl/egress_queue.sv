// Stage E of one ring output, followed by the output register O.
// Entries are written in place and read through a head pointer, so the late ready of
// the ring output moves only the pointer and the output register.
module egress_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Up to two flits per cycle, the first one ahead
  input  logic                     first_valid,
  input  logic [WIDTH-1:0]         first_data,
  input  logic                     second_valid,
  input  logic [WIDTH-1:0]         second_data,
  output logic [$clog2(DEPTH):0]   count,

  output logic                     out_valid,
  output logic [WIDTH-1:0]         out_data,
  input  logic                     out_ready
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = POINTER_W + 1;

  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [POINTER_W-1:0]        head;
  logic [POINTER_W-1:0]        tail;
  logic [POINTER_W-1:0]        tail_next;
  logic                        out_load;
  logic                        pop;
  logic [DEPTH-1:0]            write_first;
  logic [DEPTH-1:0]            write_second;

  assign out_load = !out_valid || out_ready;
  assign pop = out_load && count != '0;
  assign tail = head + POINTER_W'(count);
  assign tail_next = tail + POINTER_W'(1);

  // The two places after the tail are written in every cycle in which they are free,
  // the first flit or else the second into the tail. Only the data select and the count
  // wait for the valid bits, which come late from the request pipeline.
  logic tail_free;
  logic next_free;

  assign tail_free = count < COUNT_W'(DEPTH);
  assign next_free = count < COUNT_W'(DEPTH - 1);

  always_comb begin
    write_first = '0;
    write_second = '0;
    write_first[tail] = tail_free;
    write_second[tail_next] = next_free;
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_data[slot] <= '0;
      end else if (write_first[slot]) begin
        entry_data[slot] <= first_valid ? first_data : second_data;
      end else if (write_second[slot]) begin
        entry_data[slot] <= second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + POINTER_W'(pop);
      count <= count + COUNT_W'(first_valid) + COUNT_W'(second_valid) - COUNT_W'(pop);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (out_load) begin
      out_valid <= count != '0;
      if (count != '0) begin
        out_data <= entry_data[head];
      end
    end
  end

endmodule
