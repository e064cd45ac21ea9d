// Host side of the four-phase configuration port
module cfg_driver
  import bayamo_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);

  localparam int ACK_TIMEOUT = 400;

  longint accesses = 0;
  bit last_dropped = 0;

  initial begin
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // An acknowledge never rises without a request, and stays low in reset
  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1 && cfg_ack !== 1'b0) bench_error("cfg_ack not low during configuration reset");
  end

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int waited;
    done = 0;
    rdata = '0;
    @(posedge cfg_clk);
    while (cfg_rst_n !== 1'b1) @(posedge cfg_clk);
    if (cfg_ack !== 1'b0) bench_error("cfg_ack high before a request");
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    cfg_req <= 1;
    waited = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        cfg_req <= 0;
        last_dropped = 1;
        return;
      end
      if (cfg_ack === 1'b1) break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        bench_error($sformatf("no cfg_ack for access (write %0d) of word %h", write, addr));
        cfg_req <= 0;
        return;
      end
    end
    rdata = cfg_rdata;
    if ((^rdata) === 1'bx && !write) bench_error($sformatf("unknown bits read from word %h", addr));
    cfg_req <= 0;
    waited = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) break;
      if (cfg_ack === 1'b0) break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        bench_error("cfg_ack never fell");
        return;
      end
    end
    done = 1;
    last_dropped = 0;
    accesses++;
    if (trace_on) $display("CFG %0d %s %02h %08h", ring_cycle, write ? "W" : "R", addr, write ? wdata : rdata);
  endtask

  // Request raised in the first cycle after the configuration reset ends
  task automatic access_first_cycle(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                    output logic [31:0] rdata);
    int waited;
    rdata = '0;
    if (cfg_rst_n !== 1'b1) @(posedge cfg_rst_n);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited <= ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited > ACK_TIMEOUT) bench_error("no cfg_ack for the access after configuration reset");
    rdata = cfg_rdata;
    cfg_req <= 0;
    waited = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b0 || waited > ACK_TIMEOUT) break;
      waited++;
    end
    accesses++;
    if (trace_on) $display("CFG %0d %s %02h %08h", ring_cycle, write ? "W" : "R", addr, write ? wdata : rdata);
  endtask

  // One access at a time for the test sequences
  logic order_valid = 0;
  logic order_write = 0;
  logic [7:0] order_addr = '0;
  logic [31:0] order_data = '0;
  logic [31:0] order_result = '0;

  initial begin
    logic [31:0] rdata;
    bit done;
    forever begin
      wait (order_valid);
      access(order_write, order_addr, order_data, rdata, done);
      order_result = rdata;
      order_valid = 0;
    end
  end

endmodule
