// Supplier predictor: 256 two-bit saturating counters in flops
//
// The counter at read_index is registered into stage D. A training from L2 is
// registered first and written one cycle later, so a read sees a training
// from two or more cycles before it. Only the group of eight counters that
// holds the trained entry gets a clock edge, through its own clock gate.
module predictor
  import bayamo_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic [7:0] read_index,
  output logic [1:0] read_count,

  input  logic       train_valid,
  input  logic [7:0] train_index,
  input  logic       train_supplied
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = PRED_ENTRIES / GROUP_SIZE;

  logic                           train_pending;
  logic [7:0]                     train_entry;
  logic                           train_up;
  logic [PRED_ENTRIES-1:0][1:0]   counter;
  logic [GROUPS-1:0]              group_clock;

  // Training register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_pending <= 1'b0;
      train_entry <= '0;
      train_up <= 1'b0;
    end else begin
      train_pending <= train_valid;
      train_entry <= train_index;
      train_up <= train_supplied;
    end
  end

  // Counter groups. The gate also opens during reset, so that the counters
  // clear synchronously with the rest of the domain. Each group works out
  // the new count of its trained entry once and loads it into that entry.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                           group_train;
    logic                           group_enable;
    logic [GROUP_SIZE-1:0][1:0]     group_count;
    logic [1:0]                     trained_count;
    logic [1:0]                     next_count;

    assign group_train = train_pending && train_entry[7:3] == 5'(g);
    assign group_enable = !rst_n || group_train;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (group_enable),
      .test_enable(test_enable),
      .gated_clk  (group_clock[g])
    );

    assign trained_count = group_count[train_entry[2:0]];

    always_comb begin
      next_count = trained_count;
      if (train_up && trained_count != 2'd3) begin
        next_count = trained_count + 2'd1;
      end else if (!train_up && trained_count != 2'd0) begin
        next_count = trained_count - 2'd1;
      end
    end

    always_ff @(posedge group_clock[g]) begin
      if (!rst_n) begin
        group_count <= '0;
      end else if (group_train) begin
        group_count[train_entry[2:0]] <= next_count;
      end
    end

    assign counter[GROUP_SIZE * g +: GROUP_SIZE] = group_count;
  end

  // Stage D count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= 2'd0;
    end else begin
      read_count <= counter[read_index];
    end
  end

endmodule
