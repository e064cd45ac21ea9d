// Configuration and status registers of the stop, in ring_clk
module cfg_regs #(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the configuration port
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // Status
  input  logic        drained,
  input  logic        link_up,
  input  logic        tag_walk_busy,
  input  logic        status_reserved,

  // Error pulses
  input  logic        error_tag_parity,
  input  logic        error_lost_write,
  input  logic        error_unexpected,

  // Event pulses and the current injection wait
  input  logic        event_forwarded,
  input  logic        event_held,
  input  logic        event_retry,
  input  logic        event_ordered,
  input  logic        event_tag_parity,
  input  logic        event_snoop_sent,
  input  logic [15:0] injection_wait,

  // Controls
  output logic [4:0]  stop_id,
  output logic        enable,
  output logic [1:0]  pred_mode,
  output logic        hold
);

  import bayamo_pkg::LRT_DEPTH;
  import bayamo_pkg::PRED_ENTRIES;

  localparam logic [7:0] ADDR_PARAMS = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ERROR = 8'h03;
  localparam logic [7:0] ADDR_COUNTER = 8'h04;
  localparam logic [7:0] ADDR_WAIT = 8'h0A;
  localparam int COUNTERS = 6;

  localparam logic [31:0] PARAMS = {8'd0, 8'(PRED_ENTRIES / 8), 8'(LRT_DEPTH), 8'(TRACKER_DEPTH)};

  logic                write_access;
  logic [1:0]          mode;
  logic [2:0]          error_flags;
  logic [2:0]          error_pulses;
  logic [COUNTERS-1:0] events;
  logic [31:0]         counter [COUNTERS];
  logic [15:0]         wait_now;
  logic [15:0]         wait_longest;

  assign write_access = access & access_write;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_id <= '0;
      enable <= 1'b0;
      mode <= '0;
      hold <= 1'b0;
    end else if (write_access && access_addr == ADDR_CTRL) begin
      stop_id <= access_wdata[4:0];
      enable <= access_wdata[8];
      mode <= access_wdata[10:9];
      hold <= access_wdata[12];
    end
  end

  // Mode 3 reads back as written and predicts
  assign pred_mode = (mode == 2'd3) ? 2'd0 : mode;

  // Sticky errors, a pulse wins over a clear
  assign error_pulses = {error_unexpected, error_lost_write, error_tag_parity};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else if (write_access && access_addr == ADDR_ERROR) begin
      error_flags <= (error_flags & ~access_wdata[2:0]) | error_pulses;
    end else begin
      error_flags <= error_flags | error_pulses;
    end
  end

  // Event inputs registered, the counters sit far from the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      wait_now <= '0;
    end else begin
      events <= {event_snoop_sent, event_tag_parity, event_ordered, event_retry, event_held, event_forwarded};
      wait_now <= injection_wait;
    end
  end

  // Event counters, a write loads the value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (write_access && access_addr == ADDR_COUNTER + 8'(i)) begin
          counter[i] <= access_wdata;
        end else if (events[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // Longest injection wait, a write clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_longest <= '0;
    end else if (write_access && access_addr == ADDR_WAIT) begin
      wait_longest <= '0;
    end else if (wait_now > wait_longest) begin
      wait_longest <= wait_now;
    end
  end

  // Read
  always_comb begin
    case (access_addr)
      ADDR_PARAMS: access_rdata = PARAMS;
      ADDR_CTRL: access_rdata = {19'd0, hold, 1'b0, mode, enable, 3'd0, stop_id};
      ADDR_STATUS: access_rdata = {28'd0, status_reserved, tag_walk_busy, link_up, drained};
      ADDR_ERROR: access_rdata = {29'd0, error_flags};
      8'h04: access_rdata = counter[0];
      8'h05: access_rdata = counter[1];
      8'h06: access_rdata = counter[2];
      8'h07: access_rdata = counter[3];
      8'h08: access_rdata = counter[4];
      8'h09: access_rdata = counter[5];
      ADDR_WAIT: access_rdata = {16'd0, wait_longest};
      default: access_rdata = '0;
    endcase
  end

endmodule
