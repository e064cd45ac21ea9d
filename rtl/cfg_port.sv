// Configuration port from cfg_clk to the registers in ring_clk.
// The request flop and the fields captured with it cross to ring_clk, where a
// synchronizer starts exactly one access and raises the acknowledge. That acknowledge
// comes back through a synchronizer, cfg_ack rises with cfg_rdata, and it falls once
// cfg_req has fallen and the ring side has dropped its acknowledge.
module cfg_port (
  // Configuration side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // Register side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        ack_synced;
  logic        start;
  logic        answer;
  logic        request_synced;
  logic        ring_ack;
  logic [31:0] ring_rdata;

  // Ring acknowledge, taken as busy while the synchronizer is reset
  sync_cell #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (ring_ack),
    .q    (ack_synced)
  );

  // Handshake on cfg_clk
  assign start = cfg_req & ~request & ~cfg_ack & ~ack_synced;
  assign answer = request & ~cfg_ack & ack_synced;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (cfg_ack && !cfg_req) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else if (answer) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= ring_rdata;
    end else if (!request && !ack_synced) begin
      cfg_ack <= 1'b0;
    end
  end

  // Request fields stay as they are through a cfg reset, because the ring side may be using them
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && start) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // Access on ring_clk
  // A cfg reset clears the request, so the access in flight has been made or is dropped.
  // A ring domain in reset answers nothing: the host sees cfg_ack stay low, or stay high
  // until cfg_req falls if it had risen. A request still held when the ring reset ends
  // is then made on the reset registers, again if the reset came after it was made.
  sync_cell #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (request),
    .q    (request_synced)
  );

  assign access = request_synced & ~ring_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_ack <= 1'b0;
    end else begin
      ring_ack <= request_synced;
    end
  end

  // Read data stays as it is through a ring reset, because cfg_clk may be capturing it
  always_ff @(posedge ring_clk) begin
    if (access) begin
      ring_rdata <= access_rdata;
    end
  end

endmodule
