// Two-clock FIFO on register-file macros.
// Words are written straight into the macros. The macro read is synchronous and its
// output holds between reads, so the read side issues a read whenever that output is
// free or moves on in the same cycle, and an output register takes the word from it.
// One word per read clock then flows while the consumer is ready. Header bits that the
// macros have no room for sit in a flop array beside them, moved by the same pointers.
module cdc_fifo_macro #(
  parameter int ADDR_W = 5,
  parameter int DATA_W = 46,
  parameter int RAM_W = 46
) (
  // Write side
  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              write_valid,
  output logic              write_ready,
  input  logic [DATA_W-1:0] write_data,

  // Read side
  input  logic              read_clk,
  input  logic              read_rst_n,
  output logic              read_valid,
  input  logic              read_ready,
  output logic [DATA_W-1:0] read_data,

  // Macro pins
  output logic              ram_write,
  output logic [ADDR_W-1:0] ram_write_addr,
  output logic [RAM_W-1:0]  ram_write_data,
  output logic              ram_read,
  output logic [ADDR_W-1:0] ram_read_addr,
  input  logic [RAM_W-1:0]  ram_read_data
);

  localparam int HEADER_W = DATA_W - RAM_W;

  logic              write_full;
  logic              push;
  logic [ADDR_W-1:0] write_addr;
  logic              read_empty;
  logic              issue;
  logic [ADDR_W-1:0] read_addr;
  logic              macro_valid;
  logic              move;
  logic [DATA_W-1:0] macro_word;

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
    .read_pop   (issue),
    .read_empty (read_empty),
    .read_addr  (read_addr)
  );

  // Write
  assign write_ready = ~write_full;
  assign push = write_valid & ~write_full;
  assign ram_write = push;
  assign ram_write_addr = write_addr;
  assign ram_write_data = write_data[DATA_W-1-:RAM_W];

  // Read issue
  assign move = macro_valid & (~read_valid | read_ready);
  assign issue = ~read_empty & (~macro_valid | ~read_valid | read_ready);
  assign ram_read = issue;
  assign ram_read_addr = read_addr;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= issue | (macro_valid & ~move);
    end
  end

  // Header beside the macros
  if (HEADER_W > 0) begin : g_header
    logic [HEADER_W-1:0] store [2**ADDR_W];
    logic [HEADER_W-1:0] header_read;

    // Storage is read only after the synchronized write pointer has passed it, so it has no reset
    always_ff @(posedge write_clk) begin
      if (push) begin
        store[write_addr] <= write_data[HEADER_W-1:0];
      end
    end

    always_ff @(posedge read_clk) begin
      if (!read_rst_n) begin
        header_read <= '0;
      end else if (issue) begin
        header_read <= store[read_addr];
      end
    end

    assign macro_word = {ram_read_data, header_read};
  end else begin : g_no_header
    assign macro_word = ram_read_data;
  end

  // Output register
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else if (move) begin
      read_valid <= 1'b1;
      read_data <= macro_word;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
