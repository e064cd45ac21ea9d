// Local responses into the response egress. The record table, the home, the local
// request table and NODATA take the free slots in turn, the one served last going to the
// back. Each source counts the flits that took a slot ahead of it, and clears the count
// once its flit is taken or no longer offered. A source passed over 32 times asks the
// egress to let it ahead of the through flit.
module response_arbiter
  import bayamo_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             record_valid,
  output logic             record_ready,
  input  logic [RSP_W-1:0] record_data,
  input  logic             home_valid,
  output logic             home_ready,
  input  logic [RSP_W-1:0] home_data,
  input  logic             table_valid,
  output logic             table_ready,
  input  logic [RSP_W-1:0] table_data,
  input  logic             nodata_valid,
  output logic             nodata_ready,
  input  logic [RSP_W-1:0] nodata_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [RSP_W-1:0] out_data,

  input  logic             slot_taken,
  output logic             starving,
  output logic [15:0]      longest_wait
);

  localparam int SOURCES = 4;

  logic [SOURCES-1:0]             offer;
  logic [SOURCES-1:0][RSP_W-1:0]  offer_data;
  logic [SOURCES-1:0]             granted;
  logic [1:0]                     turn;
  logic [1:0]                     pick;
  logic                           pick_any;
  logic                           above_any;
  logic [1:0]                     above;
  logic [1:0]                     lowest;

  assign offer = {nodata_valid, table_valid, home_valid, record_valid};
  assign offer_data = {nodata_data, table_data, home_data, record_data};

  // First offering source at or after the turn, else the first one at all
  always_comb begin
    above_any = 1'b0;
    above = '0;
    lowest = '0;
    pick_any = 1'b0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (offer[source]) begin
        pick_any = 1'b1;
        lowest = 2'(source);
        if (2'(source) >= turn) begin
          above_any = 1'b1;
          above = 2'(source);
        end
      end
    end
    pick = above_any ? above : lowest;
  end

  assign granted = pick_any ? (SOURCES'(1) << pick) : '0;
  assign out_valid = pick_any;
  assign out_data = offer_data[pick];
  assign {nodata_ready, table_ready, home_ready, record_ready} = {SOURCES{out_ready}} & granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (out_valid && out_ready) begin
      turn <= pick + 2'd1;
    end
  end

  // Wait of each source
  logic [SOURCES-1:0]        waiting;
  logic [SOURCES-1:0][15:0]  wait_count;

  assign waiting = offer & ~({SOURCES{out_ready}} & granted);

  for (genvar source = 0; source < SOURCES; source++) begin : g_wait
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count[source] <= '0;
      end else if (!waiting[source]) begin
        wait_count[source] <= '0;
      end else if (slot_taken && wait_count[source] != 16'hffff) begin
        wait_count[source] <= wait_count[source] + 16'd1;
      end
    end
  end

  always_comb begin
    starving = 1'b0;
    longest_wait = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (offer[source] && wait_count[source] >= 16'd32) begin
        starving = 1'b1;
      end
      if (wait_count[source] > longest_wait) begin
        longest_wait = wait_count[source];
      end
    end
  end

endmodule
