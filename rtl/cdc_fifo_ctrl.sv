// Pointers and flags of a two-clock FIFO.
// Each side counts its pointer in binary and publishes it in Gray code, which the
// other side samples through a two-flop synchronizer, as in the dual-clock FIFOs of
// "Hardware and Applications of AsAP: An Asynchronous Array of Simple Processors".
// Both flags are registered. The compare is made for the held and for the advanced
// pointer, and the push or pop only selects between the two, so a late push or pop
// passes one mux before its flop.
module cdc_fifo_ctrl #(
  parameter int ADDR_W = 5
) (
  // Write side
  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              write_push,
  output logic              write_full,
  output logic [ADDR_W-1:0] write_addr,

  // Read side
  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              read_pop,
  output logic              read_empty,
  output logic [ADDR_W-1:0] read_addr
);

  localparam int PTR_W = ADDR_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [PTR_W-1:0] write_binary;
  logic [PTR_W-1:0] write_binary_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_gray_next;
  logic [PTR_W-1:0] write_gray_synced;
  logic [PTR_W-1:0] read_binary;
  logic [PTR_W-1:0] read_binary_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_next;
  logic [PTR_W-1:0] read_gray_synced;
  logic [PTR_W-1:0] full_pattern;

  // Write pointer
  assign write_binary_next = write_binary + PTR_W'(1);
  assign write_gray_next = to_gray(write_binary_next);

  // Full when the pointers differ in the two top Gray bits only
  assign full_pattern = {~read_gray_synced[PTR_W-1:PTR_W-2], read_gray_synced[PTR_W-3:0]};

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      write_full <= 1'b0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_full <= (write_gray_next == full_pattern);
    end else begin
      write_full <= (write_gray == full_pattern);
    end
  end

  assign write_addr = write_binary[ADDR_W-1:0];

  sync_cell #(
    .WIDTH(PTR_W)
  ) u_read_gray_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  // Read pointer
  assign read_binary_next = read_binary + PTR_W'(1);
  assign read_gray_next = to_gray(read_binary_next);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_empty <= 1'b1;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      read_empty <= (read_gray_next == write_gray_synced);
    end else begin
      read_empty <= (read_gray == write_gray_synced);
    end
  end

  assign read_addr = read_binary[ADDR_W-1:0];

  sync_cell #(
    .WIDTH(PTR_W)
  ) u_write_gray_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

endmodule
