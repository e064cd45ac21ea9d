// Two-clock FIFO in flops for the narrow cluster response and completion channels
module cdc_fifo_flops #(
  parameter int WIDTH = 24,
  parameter int ADDR_W = 3
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  // Eight entries cover the pointer round trip of seven cycles, so one word per cycle flows at equal clocks
  localparam int DEPTH = 2 ** ADDR_W;

  logic              write_full;
  logic              push;
  logic [ADDR_W-1:0] write_addr;
  logic              read_empty;
  logic              pop;
  logic [ADDR_W-1:0] read_addr;
  logic [WIDTH-1:0]  store [DEPTH];

  cdc_fifo_ctrl #(
    .ADDR_W(ADDR_W)
  ) u_ctrl (
    .write_clk  (write_clk),
    .write_rst_n(write_rst_n),
    .write_push (push),
    .write_full (write_full),
    .write_addr (write_addr),
    .read_clk   (read_clk),
    .read_rst_n (read_rst_n),
    .read_pop   (pop),
    .read_empty (read_empty),
    .read_addr  (read_addr)
  );

  // Write
  assign write_ready = ~write_full;
  assign push = write_valid & ~write_full;

  // Storage is read only after the synchronized write pointer has passed it, so it has no reset
  always_ff @(posedge write_clk) begin
    if (push) begin
      store[write_addr] <= write_data;
    end
  end

  // Read
  assign read_valid = ~read_empty;
  assign pop = read_valid & read_ready;
  assign read_data = store[read_addr];

endmodule
