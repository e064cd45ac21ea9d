// Smoke test of the stop core: configuration, through traffic, one local and one home read
`timescale 1ns / 1ps

module tb_core_smoke;
  import bayamo_pkg::*;

  localparam logic [4:0] STOP = 5'd5;

  // Clocks and resets
  logic ring_clk = 1'b0;
  logic clu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clu_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5 ring_clk = ~ring_clk;
  always #0.6 clu_clk = ~clu_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  // Ports
  logic               ring_in_req_valid = 1'b0;
  logic               ring_in_req_ready;
  logic [REQ_W-1:0]   ring_in_req_data = '0;
  logic               ring_in_rsp_valid = 1'b0;
  logic               ring_in_rsp_ready;
  logic [RSP_W-1:0]   ring_in_rsp_data = '0;
  logic               ring_in_dat_valid = 1'b0;
  logic               ring_in_dat_ready;
  logic [DAT_W-1:0]   ring_in_dat_data = '0;
  logic               ring_out_req_valid;
  logic [REQ_W-1:0]   ring_out_req_data;
  logic               ring_out_rsp_valid;
  logic [RSP_W-1:0]   ring_out_rsp_data;
  logic               ring_out_dat_valid;
  logic [DAT_W-1:0]   ring_out_dat_data;
  logic               clu_in_req_valid = 1'b0;
  logic               clu_in_req_ready;
  logic [CREQ_W-1:0]  clu_in_req_data = '0;
  logic               clu_in_rsp_valid = 1'b0;
  logic               clu_in_rsp_ready;
  logic [CRSP_W-1:0]  clu_in_rsp_data = '0;
  logic               clu_in_dat_valid = 1'b0;
  logic               clu_in_dat_ready;
  logic [CDAT_W-1:0]  clu_in_dat_data = '0;
  logic               clu_out_snp_valid;
  logic [CREQ_W-1:0]  clu_out_snp_data;
  logic               clu_out_cmp_valid;
  logic [CRSP_W-1:0]  clu_out_cmp_data;
  logic               clu_out_dat_valid;
  logic [CDAT_W-1:0]  clu_out_dat_data;
  logic               cfg_req = 1'b0;
  logic               cfg_ack;
  logic               cfg_write = 1'b0;
  logic [7:0]         cfg_addr = '0;
  logic [31:0]        cfg_wdata = '0;
  logic [31:0]        cfg_rdata;
  logic [11:0]        scan_out;
  logic               out_ready = 1'b1;
  logic               back_pressure = 1'b0;

  // Ring output back-pressure, in random cycles
  always @(posedge ring_clk) begin
    out_ready <= !back_pressure || ($urandom_range(0, 2) != 0);
  end

  bayamo_rs dut (
    .ring_clk          (ring_clk),
    .clu_clk           (clu_clk),
    .cfg_clk           (cfg_clk),
    .ring_rst_n        (ring_rst_n),
    .clu_rst_n         (clu_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .ring_in_req_valid (ring_in_req_valid),
    .ring_in_req_ready (ring_in_req_ready),
    .ring_in_req_data  (ring_in_req_data),
    .ring_in_rsp_valid (ring_in_rsp_valid),
    .ring_in_rsp_ready (ring_in_rsp_ready),
    .ring_in_rsp_data  (ring_in_rsp_data),
    .ring_in_dat_valid (ring_in_dat_valid),
    .ring_in_dat_ready (ring_in_dat_ready),
    .ring_in_dat_data  (ring_in_dat_data),
    .ring_out_req_valid(ring_out_req_valid),
    .ring_out_req_ready(out_ready),
    .ring_out_req_data (ring_out_req_data),
    .ring_out_rsp_valid(ring_out_rsp_valid),
    .ring_out_rsp_ready(out_ready),
    .ring_out_rsp_data (ring_out_rsp_data),
    .ring_out_dat_valid(ring_out_dat_valid),
    .ring_out_dat_ready(out_ready),
    .ring_out_dat_data (ring_out_dat_data),
    .clu_in_req_valid  (clu_in_req_valid),
    .clu_in_req_ready  (clu_in_req_ready),
    .clu_in_req_data   (clu_in_req_data),
    .clu_in_rsp_valid  (clu_in_rsp_valid),
    .clu_in_rsp_ready  (clu_in_rsp_ready),
    .clu_in_rsp_data   (clu_in_rsp_data),
    .clu_in_dat_valid  (clu_in_dat_valid),
    .clu_in_dat_ready  (clu_in_dat_ready),
    .clu_in_dat_data   (clu_in_dat_data),
    .clu_out_snp_valid (clu_out_snp_valid),
    .clu_out_snp_ready (1'b1),
    .clu_out_snp_data  (clu_out_snp_data),
    .clu_out_cmp_valid (clu_out_cmp_valid),
    .clu_out_cmp_ready (1'b1),
    .clu_out_cmp_data  (clu_out_cmp_data),
    .clu_out_dat_valid (clu_out_dat_valid),
    .clu_out_dat_ready (1'b1),
    .clu_out_dat_data  (clu_out_dat_data),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .scan_en           (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out)
  );

  // Cycle count and output monitors
  int unsigned cycle = 0;
  int unsigned errors = 0;

  typedef struct {
    int unsigned      cycle;
    logic [REQ_W-1:0] flit;
  } req_seen_t;

  req_seen_t          req_out_queue[$];
  logic [RSP_W-1:0]   rsp_out_queue[$];
  logic [DAT_W-1:0]   dat_out_queue[$];
  logic [CREQ_W-1:0]  snp_out_queue[$];
  logic [CRSP_W-1:0]  cmp_out_queue[$];
  logic [CDAT_W-1:0]  clu_dat_queue[$];
  int unsigned        req_in_cycle;

  // Egress counts over a window
  logic        counting = 1'b0;
  int unsigned req_count = 0;
  int unsigned rsp_count = 0;
  int unsigned dat_count = 0;

  always @(posedge ring_clk) begin
    if (counting) begin
      req_count <= req_count + 32'(ring_out_req_valid && out_ready);
      rsp_count <= rsp_count + 32'(ring_out_rsp_valid && out_ready);
      dat_count <= dat_count + 32'(ring_out_dat_valid && out_ready);
    end
  end

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (ring_in_req_valid && ring_in_req_ready) begin
      req_in_cycle <= cycle;
    end
    if (ring_out_req_valid && out_ready) begin
      req_out_queue.push_back('{cycle, ring_out_req_data});
    end
    if (ring_out_rsp_valid && out_ready) begin
      rsp_out_queue.push_back(ring_out_rsp_data);
    end
    if (ring_out_dat_valid && out_ready) begin
      dat_out_queue.push_back(ring_out_dat_data);
    end
  end

  always @(posedge clu_clk) begin
    if (clu_out_snp_valid) begin
      snp_out_queue.push_back(clu_out_snp_data);
    end
    if (clu_out_cmp_valid) begin
      cmp_out_queue.push_back(clu_out_cmp_data);
    end
    if (clu_out_dat_valid) begin
      clu_dat_queue.push_back(clu_out_dat_data);
    end
  end

  // Watchdog
  initial begin
    #20000;
    $display("SMOKE FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  task automatic fail(input string what);
    errors++;
    $display("SMOKE ERROR at cycle %0d: %s", cycle, what);
  endtask

  // Configuration port, four-phase
  task automatic cfg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge cfg_clk);
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    cfg_req <= 1'b1;
    do @(posedge cfg_clk); while (!cfg_ack);
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack);
  endtask

  // Ring inputs
  task automatic send_req(input logic [REQ_W-1:0] flit);
    @(posedge ring_clk);
    ring_in_req_valid <= 1'b1;
    ring_in_req_data <= flit;
    do @(posedge ring_clk); while (!ring_in_req_ready);
    ring_in_req_valid <= 1'b0;
  endtask

  task automatic send_rsp(input logic [RSP_W-1:0] flit);
    @(posedge ring_clk);
    ring_in_rsp_valid <= 1'b1;
    ring_in_rsp_data <= flit;
    do @(posedge ring_clk); while (!ring_in_rsp_ready);
    ring_in_rsp_valid <= 1'b0;
  endtask

  task automatic send_dat(input logic [DAT_W-1:0] flit);
    @(posedge ring_clk);
    ring_in_dat_valid <= 1'b1;
    ring_in_dat_data <= flit;
    do @(posedge ring_clk); while (!ring_in_dat_ready);
    ring_in_dat_valid <= 1'b0;
  endtask

  // Cluster inputs
  task automatic send_clu_req(input logic [CREQ_W-1:0] flit);
    @(posedge clu_clk);
    clu_in_req_valid <= 1'b1;
    clu_in_req_data <= flit;
    do @(posedge clu_clk); while (!clu_in_req_ready);
    clu_in_req_valid <= 1'b0;
  endtask

  task automatic send_clu_rsp(input logic [CRSP_W-1:0] flit);
    @(posedge clu_clk);
    clu_in_rsp_valid <= 1'b1;
    clu_in_rsp_data <= flit;
    do @(posedge clu_clk); while (!clu_in_rsp_ready);
    clu_in_rsp_valid <= 1'b0;
  endtask

  task automatic send_clu_dat(input logic [CDAT_W-1:0] flit);
    @(posedge clu_clk);
    clu_in_dat_valid <= 1'b1;
    clu_in_dat_data <= flit;
    do @(posedge clu_clk); while (!clu_in_dat_ready);
    clu_in_dat_valid <= 1'b0;
  endtask

  // Waits for the next flit on an output, at most 100 ring cycles
  task automatic expect_req(output req_seen_t seen);
    int unsigned waited = 0;
    while (req_out_queue.size() == 0 && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    if (req_out_queue.size() == 0) begin
      fail("no request on the ring output");
      seen = '{0, '0};
    end else begin
      seen = req_out_queue.pop_front();
    end
  endtask

  task automatic expect_rsp(output logic [RSP_W-1:0] flit);
    int unsigned waited = 0;
    while (rsp_out_queue.size() == 0 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (rsp_out_queue.size() == 0) begin
      fail("no response on the ring output");
      flit = '0;
    end else begin
      flit = rsp_out_queue.pop_front();
    end
  endtask

  task automatic expect_dat(output logic [DAT_W-1:0] flit);
    int unsigned waited = 0;
    while (dat_out_queue.size() == 0 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (dat_out_queue.size() == 0) begin
      fail("no data on the ring output");
      flit = '0;
    end else begin
      flit = dat_out_queue.pop_front();
    end
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Answers the next memory read at the cluster and takes its two beats off the ring
  task automatic serve_memory_read();
    logic [CREQ_W-1:0] command;
    logic [DAT_W-1:0]  ring_beat;
    int unsigned       waited = 0;
    while (snp_out_queue.size() == 0 && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    if (snp_out_queue.size() == 0) begin
      fail("no memory read at the cluster");
    end else begin
      command = snp_out_queue.pop_front();
      if (command[CREQ_OP_HI:CREQ_OP_LO] != SOP_MEM_RD) fail($sformatf("memory read wrong: %h", command));
      send_clu_dat({{8{32'h4444_0000}}, command[CREQ_TAG_HI:CREQ_TAG_LO], 1'b0, KIND_MEM_RD});
      send_clu_dat({{8{32'h4444_0001}}, command[CREQ_TAG_HI:CREQ_TAG_LO], 1'b1, KIND_MEM_RD});
      expect_dat(ring_beat);
      expect_dat(ring_beat);
    end
  endtask

  // Flit builders
  function automatic logic [REQ_W-1:0] request(input logic [3:0] opcode, input logic [LINE_W-1:0] line,
                                               input logic [4:0] requester, input logic [3:0] tag,
                                               input logic leg, input logic attached,
                                               input logic [7:0] record);
    return {opcode, line, requester, tag, 2'd0, leg, attached, record, 1'b0};
  endfunction

  function automatic logic [DAT_W-1:0] beat(input logic [255:0] data, input logic [4:0] destination,
                                            input logic [3:0] tag, input logic which,
                                            input logic [4:0] source, input logic write);
    return {data, destination, tag, which, source, write};
  endfunction

  // Snoop-leg requests of a stream, for lines of other homes
  function automatic logic [REQ_W-1:0] snoop_flit(input int n);
    logic [LINE_W-1:0] line;
    line = 38'h12_3456_7800 + 38'(n);
    if (line_home(line) == STOP) begin
      line = line + 38'd1;
    end
    return request(ROP_RDS, line, 5'(n % 24 == 5 ? 6 : n % 24), 4'(n / 24), 1'b1, 1'b1, 8'd0);
  endfunction

  // A line whose home is the given stop
  function automatic logic [LINE_W-1:0] line_for(input logic [4:0] home, input logic [LINE_W-1:0] start);
    logic [LINE_W-1:0] line;
    line = start;
    while (line_home(line) != home) begin
      line = line + 38'd1;
    end
    return line;
  endfunction

  // Test
  logic [31:0]        rdata;
  req_seen_t          seen;
  logic [RSP_W-1:0]   rsp;
  logic [DAT_W-1:0]   dat;
  logic [LINE_W-1:0]  remote_line;
  logic [LINE_W-1:0]  home_line;
  logic [LINE_W-1:0]  local_line;
  logic [REQ_W-1:0]   flit;
  logic [CREQ_W-1:0]  snoop;
  int unsigned        taken;

  initial begin
    // Resets, the ring domain first
    #10;
    cfg_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #10;
    clu_rst_n = 1'b1;

    // Tag walk
    wait_ring(300);

    // Configuration
    cfg_access(1'b0, 8'h00, '0, rdata);
    if (rdata[7:0] != 8'd32 || rdata[15:8] != 8'd16) fail($sformatf("PARAMS reads %h", rdata));
    cfg_access(1'b1, 8'h01, 32'h0000_0100 | 32'(STOP), rdata);
    cfg_access(1'b0, 8'h01, '0, rdata);
    if (rdata[4:0] != STOP || !rdata[8]) fail($sformatf("CTRL reads %h", rdata));
    cfg_access(1'b0, 8'h02, '0, rdata);
    if (!rdata[1]) fail($sformatf("STATUS reads %h, link down", rdata));
    wait_ring(10);
    req_out_queue.delete();
    rsp_out_queue.delete();
    dat_out_queue.delete();

    remote_line = line_for(5'd11, 38'h12_3456_7800);
    home_line = line_for(STOP, 38'h01_0203_0400);
    local_line = line_for(5'd2, 38'h00_0000_1200);

    // Through request, ordering leg for another home: 4 cycles
    flit = request(ROP_RDS, remote_line, 5'd7, 4'd1, 1'b0, 1'b0, 8'd0);
    send_req(flit);
    taken = req_in_cycle;
    expect_req(seen);
    if (seen.flit != flit) fail("through request changed");
    if (seen.cycle - taken != 4) fail($sformatf("through request took %0d cycles", seen.cycle - taken));
    $display("through request: %0d cycles", seen.cycle - taken);

    // Snoop leg, forwarded: 4 cycles, record trails as REC
    flit = request(ROP_RDX, remote_line, 5'd7, 4'd2, 1'b1, 1'b1, 8'h00);
    send_req(flit);
    taken = req_in_cycle;
    expect_req(seen);
    if (seen.cycle - taken != 4) fail($sformatf("forwarded snoop took %0d cycles", seen.cycle - taken));
    if (seen.flit[REQ_ATTACHED]) fail("forwarded snoop kept its record");
    $display("forwarded snoop: %0d cycles", seen.cycle - taken);
    expect_rsp(rsp);
    if (rsp[RSP_OP_HI:RSP_OP_LO] != POP_REC || rsp[RSP_STOP_HI:RSP_STOP_LO] != 5'd7
        || rsp[RSP_TAG_HI:RSP_TAG_LO] != 4'd2) fail($sformatf("REC wrong: %h", rsp));

    // Snoop leg, held by predictor mode 2: 6 cycles, record attached
    cfg_access(1'b1, 8'h01, 32'h0000_0500 | 32'(STOP), rdata);
    flit = request(ROP_RDS, remote_line, 5'd7, 4'd3, 1'b1, 1'b1, 8'h00);
    send_req(flit);
    taken = req_in_cycle;
    expect_req(seen);
    if (seen.cycle - taken != 6) fail($sformatf("held snoop took %0d cycles", seen.cycle - taken));
    if (!seen.flit[REQ_ATTACHED]) fail("held snoop lost its record");
    $display("held snoop: %0d cycles", seen.cycle - taken);
    cfg_access(1'b1, 8'h01, 32'h0000_0100 | 32'(STOP), rdata);

    // Through response and data
    send_rsp(make_response(POP_ACK, 5'd12, 4'd4, 6'd3, 8'd0, 5'd7));
    expect_rsp(rsp);
    if (rsp != make_response(POP_ACK, 5'd12, 4'd4, 6'd3, 8'd0, 5'd7)) fail("through response changed");
    send_dat(beat({8{32'hA5A5_0001}}, 5'd12, 4'd4, 1'b0, 5'd7, 1'b0));
    expect_dat(dat);
    if (dat != beat({8{32'hA5A5_0001}}, 5'd12, 4'd4, 1'b0, 5'd7, 1'b0)) fail("through data changed");

    // Local read at remote home 2
    send_clu_req({COP_RDS, local_line, 5'd9});
    expect_req(seen);
    if (seen.flit != request(ROP_RDS, local_line, STOP, 4'd0, 1'b0, 1'b0, 8'd0))
      fail($sformatf("local request wrong: %h", seen.flit));
    // Its snoop leg passes this stop with the record attached
    flit = request(ROP_RDS, local_line, STOP, 4'd0, 1'b1, 1'b1, 8'h00);
    send_req(flit);
    taken = req_in_cycle;
    expect_req(seen);
    if (seen.flit != flit || seen.cycle - taken != 4) fail("own snoop leg not passed in 4 cycles");
    // Grant and memory data from the home
    send_rsp(make_response(POP_GNT_E, STOP, 4'd0, 6'd7, 8'd0, 5'd2));
    send_dat(beat({8{32'h1111_0000}}, STOP, 4'd0, 1'b0, 5'd2, 1'b0));
    send_dat(beat({8{32'h1111_0001}}, STOP, 4'd0, 1'b1, 5'd2, 1'b0));
    wait_ring(60);
    if (clu_dat_queue.size() != 2) fail($sformatf("%0d fill beats at the cluster", clu_dat_queue.size()));
    else if (clu_dat_queue[0][CDAT_TAG_HI:CDAT_TAG_LO] != 5'd9 || clu_dat_queue[0][CDAT_KIND_HI:CDAT_KIND_LO] != KIND_FILL)
      fail("fill beat header wrong");
    if (cmp_out_queue.size() != 1) fail("no GRANT at the cluster");
    else if (cmp_out_queue[0][CRSP_OP_HI:CRSP_OP_LO] != CCP_GRANT || cmp_out_queue[0][CRSP_TAG_HI:CRSP_TAG_LO] != 5'd9
             || cmp_out_queue[0][CRSP_STATE_HI:CRSP_STATE_LO] != ST_E || cmp_out_queue[0][CRSP_BEATS_HI:CRSP_BEATS_LO] != 2'd2)
      fail($sformatf("GRANT wrong: %h", cmp_out_queue[0]));
    clu_dat_queue.delete();
    cmp_out_queue.delete();
    send_clu_rsp({CRS_FILL_DONE, 5'd9, 3'd4, ST_E, 2'd0, 9'd0});
    expect_rsp(rsp);
    if (rsp != make_response(POP_ACK, 5'd2, 4'd0, 6'd7, 8'd0, STOP)) fail($sformatf("ACK wrong: %h", rsp));
    $display("local read at home 2 done");

    // Remote read at this home, from stop 9
    flit = request(ROP_RDS, home_line, 5'd9, 4'd3, 1'b0, 1'b0, 8'd0);
    send_req(flit);
    taken = req_in_cycle;
    expect_req(seen);
    if (seen.flit != request(ROP_RDS, home_line, 5'd9, 4'd3, 1'b1, 1'b1, 8'd0))
      fail($sformatf("ordered snoop leg wrong: %h", seen.flit));
    if (seen.cycle - taken != 4) fail($sformatf("ordered request took %0d cycles", seen.cycle - taken));
    $display("ordered at the home: %0d cycles", seen.cycle - taken);
    // The snoop leg comes back round with nothing found
    send_req(seen.flit);
    expect_rsp(rsp);
    if (rsp != make_response(POP_GNT_E, 5'd9, 4'd3, 6'd0, 8'd0, STOP)) fail($sformatf("grant wrong: %h", rsp));
    wait_ring(40);
    if (snp_out_queue.size() != 1) fail("no memory read at the cluster");
    else begin
      snoop = snp_out_queue.pop_front();
      if (snoop[CREQ_OP_HI:CREQ_OP_LO] != SOP_MEM_RD || snoop[CREQ_ADDR_HI:CREQ_ADDR_LO] != home_line)
        fail($sformatf("memory read wrong: %h", snoop));
      send_clu_dat({{8{32'h2222_0000}}, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 1'b0, KIND_MEM_RD});
      send_clu_dat({{8{32'h2222_0001}}, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 1'b1, KIND_MEM_RD});
      expect_dat(dat);
      if (dat != beat({8{32'h2222_0000}}, 5'd9, 4'd3, 1'b0, STOP, 1'b0)) fail($sformatf("memory beat 0 wrong: %h", dat[15:0]));
      expect_dat(dat);
      if (dat != beat({8{32'h2222_0001}}, 5'd9, 4'd3, 1'b1, STOP, 1'b0)) fail($sformatf("memory beat 1 wrong: %h", dat[15:0]));
    end
    send_rsp(make_response(POP_ACK, STOP, 4'd3, 6'd0, 8'd0, 5'd9));
    wait_ring(20);
    cfg_access(1'b0, 8'h07, '0, rdata);
    if (rdata != 32'd1) fail($sformatf("ORDERED reads %0d", rdata));
    cfg_access(1'b1, 8'h01, 32'h0000_1100 | 32'(STOP), rdata);
    wait_ring(20);
    cfg_access(1'b0, 8'h02, '0, rdata);
    if (!rdata[0]) fail($sformatf("not drained after the transactions, STATUS %h", rdata));
    cfg_access(1'b0, 8'h03, '0, rdata);
    if (rdata != 32'd0) fail($sformatf("ERROR reads %h", rdata));
    $display("remote read at this home done");

    // A race at this home: stop 9 is ordered, stop 10 retried and then served by
    // reservation, and stop 11 is retried against the reservation
    cfg_access(1'b1, 8'h01, 32'h0000_0100 | 32'(STOP), rdata);
    wait_ring(10);
    req_out_queue.delete();
    rsp_out_queue.delete();
    send_req(request(ROP_RDX, home_line, 5'd9, 4'd1, 1'b0, 1'b0, 8'd0));
    expect_req(seen);
    flit = seen.flit;
    send_req(request(ROP_RDS, home_line, 5'd10, 4'd2, 1'b0, 1'b0, 8'd0));
    expect_rsp(rsp);
    if (rsp != make_response(POP_RETRY, 5'd10, 4'd2, 6'd0, 8'd0, STOP)) fail($sformatf("retry wrong: %h", rsp));
    send_req(flit);
    expect_rsp(rsp);
    if (rsp[RSP_OP_HI:RSP_OP_LO] != POP_GNT_E || rsp[RSP_STOP_HI:RSP_STOP_LO] != 5'd9) fail($sformatf("grant to 9 wrong: %h", rsp));
    taken = 32'(rsp[RSP_IDX_HI:RSP_IDX_LO]);
    serve_memory_read();
    send_rsp(make_response(POP_ACK, STOP, 4'd1, 6'(taken), 8'd0, 5'd9));
    wait_ring(10);
    send_req(request(ROP_RDS, home_line, 5'd11, 4'd3, 1'b0, 1'b0, 8'd0));
    expect_rsp(rsp);
    if (rsp != make_response(POP_RETRY, 5'd11, 4'd3, 6'd0, 8'd0, STOP)) fail($sformatf("retry of 11 wrong: %h", rsp));
    send_req({request(ROP_RDS, home_line, 5'd10, 4'd2, 1'b0, 1'b0, 8'd0)} | (64'd1 << REQ_RETRY_LO));
    expect_req(seen);
    if (seen.flit[REQ_LEG] != 1'b1 || seen.flit[REQ_STOP_HI:REQ_STOP_LO] != 5'd10) fail("reserved stop 10 not ordered");
    send_req(seen.flit);
    expect_rsp(rsp);
    if (rsp[RSP_OP_HI:RSP_OP_LO] != POP_GNT_E || rsp[RSP_IDX_HI:RSP_IDX_LO] != 6'(taken))
      fail($sformatf("grant to 10 not in the reserved entry: %h", rsp));
    serve_memory_read();
    send_rsp(make_response(POP_ACK, STOP, 4'd2, 6'(taken), 8'd0, 5'd10));
    $display("race at this home done");

    // Writeback to this home from stop 13
    wait_ring(20);
    clu_dat_queue.delete();
    // Stop 11 now holds the reservation of the raced line, so the writeback uses another
    home_line = line_for(STOP, home_line + 38'd1);
    send_req(request(ROP_WB, home_line, 5'd13, 4'd6, 1'b0, 1'b0, 8'd0));
    expect_rsp(rsp);
    if (rsp[RSP_OP_HI:RSP_OP_LO] != POP_WB_GO || rsp[RSP_STOP_HI:RSP_STOP_LO] != 5'd13) fail($sformatf("WB_GO wrong: %h", rsp));
    send_dat(beat({8{32'h3333_0000}}, STOP, 4'd6, 1'b0, 5'd13, 1'b1));
    send_dat(beat({8{32'h3333_0001}}, STOP, 4'd6, 1'b1, 5'd13, 1'b1));
    wait_ring(60);
    if (snp_out_queue.size() != 1 || snp_out_queue[0][CREQ_OP_HI:CREQ_OP_LO] != SOP_MEM_WR) fail("no MEM_WR");
    else if (clu_dat_queue.size() != 2 || clu_dat_queue[1][CDAT_KIND_HI:CDAT_KIND_LO] != KIND_MEM_WR
             || clu_dat_queue[1][CDAT_TAG_HI:CDAT_TAG_LO] != snp_out_queue[0][CREQ_TAG_HI:CREQ_TAG_LO])
      fail("memory write beats wrong");
    else send_clu_rsp({CRS_MEM_ACK, snp_out_queue[0][CREQ_TAG_HI:CREQ_TAG_LO], 3'd0, 2'd0, 2'd0, 9'd0});
    expect_rsp(rsp);
    if (rsp[RSP_OP_HI:RSP_OP_LO] != POP_WR_DONE || rsp[RSP_STOP_HI:RSP_STOP_LO] != 5'd13 || rsp[RSP_TAG_HI:RSP_TAG_LO] != 4'd6)
      fail($sformatf("WR_DONE wrong: %h", rsp));
    wait_ring(30);
    send_req(request(ROP_WB, home_line, 5'd14, 4'd7, 1'b0, 1'b0, 8'd0) | 64'd1);
    expect_rsp(rsp);
    if (rsp[RSP_OP_HI:RSP_OP_LO] != POP_WB_DROP) fail($sformatf("stale WB not dropped: %h", rsp));
    cfg_access(1'b1, 8'h01, 32'h0000_1100 | 32'(STOP), rdata);
    wait_ring(20);
    cfg_access(1'b0, 8'h02, '0, rdata);
    if (!rdata[0]) fail($sformatf("not drained after the writeback, STATUS %h", rdata));
    cfg_access(1'b0, 8'h03, '0, rdata);
    if (rdata != 32'd0) fail($sformatf("ERROR reads %h", rdata));
    cfg_access(1'b1, 8'h01, 32'h0000_0100 | 32'(STOP), rdata);
    $display("writeback to this home done");

    // This stop supplies: its cluster holds local_line in E since the read above
    req_out_queue.delete();
    rsp_out_queue.delete();
    dat_out_queue.delete();
    snp_out_queue.delete();
    send_req(request(ROP_RDS, local_line, 5'd7, 4'd5, 1'b1, 1'b1, 8'd0));
    expect_req(seen);
    if (seen.flit[REQ_ATTACHED]) fail("snoop of an owned line not forwarded");
    expect_rsp(rsp);
    if (rsp[RSP_OP_HI:RSP_OP_LO] != POP_REC || rsp[RSP_REC_HI:RSP_REC_LO] != {1'b1, STOP, 1'b1, 1'b0})
      fail($sformatf("supplier record wrong: %h", rsp));
    wait_ring(40);
    if (snp_out_queue.size() != 1 || snp_out_queue[0][CREQ_OP_HI:CREQ_OP_LO] != SOP_SHARE) fail("no SHARE at the cluster");
    else begin
      snoop = snp_out_queue.pop_front();
      send_clu_rsp({CRS_SNOOP_ACK, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 3'd0, 2'd0, 2'd2, 9'd0});
      send_clu_dat({{8{32'h5555_0000}}, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 1'b0, KIND_SUPPLY});
      send_clu_dat({{8{32'h5555_0001}}, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 1'b1, KIND_SUPPLY});
      expect_dat(dat);
      if (dat != beat({8{32'h5555_0000}}, 5'd7, 4'd5, 1'b0, STOP, 1'b0)) fail($sformatf("supplied beat wrong: %h", dat[15:0]));
      expect_dat(dat);
    end
    // A held RDX of another stop takes the line, now in O
    cfg_access(1'b1, 8'h01, 32'h0000_0500 | 32'(STOP), rdata);
    send_req(request(ROP_RDX, local_line, 5'd8, 4'd6, 1'b1, 1'b1, 8'd0));
    expect_req(seen);
    if (seen.flit[REQ_REC_HI:REQ_REC_LO] != {1'b1, STOP, 1'b0, 1'b0}) fail($sformatf("held record wrong: %h", seen.flit));
    wait_ring(40);
    if (snp_out_queue.size() != 1 || snp_out_queue[0][CREQ_OP_HI:CREQ_OP_LO] != SOP_TAKE) fail("no TAKE at the cluster");
    else begin
      snoop = snp_out_queue.pop_front();
      send_clu_rsp({CRS_SNOOP_ACK, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 3'd0, 2'd0, 2'd2, 9'd0});
      send_clu_dat({{8{32'h6666_0000}}, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 1'b0, KIND_SUPPLY});
      send_clu_dat({{8{32'h6666_0001}}, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 1'b1, KIND_SUPPLY});
      expect_dat(dat);
      expect_dat(dat);
      if (dat != beat({8{32'h6666_0001}}, 5'd8, 4'd6, 1'b1, STOP, 1'b0)) fail($sformatf("taken beat wrong: %h", dat[15:0]));
    end
    // The line is now invalid here, so a second snoop finds nothing
    send_req(request(ROP_RDS, local_line, 5'd9, 4'd7, 1'b1, 1'b1, 8'd0));
    expect_req(seen);
    if (seen.flit[REQ_REC_HI:REQ_REC_LO] != 8'd0) fail($sformatf("record after TAKE wrong: %h", seen.flit));
    cfg_access(1'b1, 8'h01, 32'h0000_0100 | 32'(STOP), rdata);
    $display("supply from this stop done");

    // Local upgrade of a line not held is sent as RDX, and a writeback of a line not owned ends at once
    req_out_queue.delete();
    cmp_out_queue.delete();
    send_clu_req({COP_UPG, local_line, 5'd10});
    expect_req(seen);
    if (seen.flit[REQ_OP_HI:REQ_OP_LO] != ROP_RDX) fail($sformatf("upgrade of an invalid line sent as %h", seen.flit));
    send_rsp(make_response(POP_GNT_E, STOP, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 6'd4, 8'd0, 5'd2));
    send_dat(beat({8{32'h7777_0000}}, STOP, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 1'b0, 5'd2, 1'b0));
    send_dat(beat({8{32'h7777_0001}}, STOP, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 1'b1, 5'd2, 1'b0));
    wait_ring(60);
    send_clu_rsp({CRS_FILL_DONE, 5'd10, 3'd2, ST_E, 2'd0, 9'd0});
    expect_rsp(rsp);
    if (rsp[RSP_OP_HI:RSP_OP_LO] != POP_ACK) fail($sformatf("ACK of the upgrade wrong: %h", rsp));
    // The line is in E in way 2: a writeback goes out and its data to the home
    send_clu_req({COP_WB, local_line, 5'd11});
    expect_req(seen);
    if (seen.flit[REQ_OP_HI:REQ_OP_LO] != ROP_WB) fail($sformatf("writeback sent as %h", seen.flit));
    snp_out_queue.delete();
    dat_out_queue.delete();
    send_rsp(make_response(POP_WB_GO, STOP, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 6'd5, 8'd0, 5'd2));
    wait_ring(40);
    if (snp_out_queue.size() != 1 || snp_out_queue[0][CREQ_OP_HI:CREQ_OP_LO] != SOP_WBBUF) fail("no WBBUF at the cluster");
    else begin
      snoop = snp_out_queue.pop_front();
      send_clu_rsp({CRS_SNOOP_ACK, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 3'd0, 2'd0, 2'd2, 9'd0});
      send_clu_dat({{8{32'h8888_0000}}, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 1'b0, KIND_SUPPLY});
      send_clu_dat({{8{32'h8888_0001}}, snoop[CREQ_TAG_HI:CREQ_TAG_LO], 1'b1, KIND_SUPPLY});
      expect_dat(dat);
      if (dat != beat({8{32'h8888_0000}}, 5'd2, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 1'b0, STOP, 1'b1))
        fail($sformatf("writeback beat wrong: %h", dat[15:0]));
      expect_dat(dat);
    end
    // The entry and its tag stay taken until the home's WR_DONE
    send_rsp(make_response(POP_WR_DONE, STOP, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 6'd5, 8'd0, 5'd2));
    send_clu_req({COP_WB, local_line, 5'd12});
    wait_ring(60);
    if (cmp_out_queue.size() != 3 || cmp_out_queue[0][CRSP_OP_HI:CRSP_OP_LO] != CCP_GRANT
        || cmp_out_queue[1] != {CCP_WB_DONE, 5'd11, 16'd0} || cmp_out_queue[2] != {CCP_WB_DONE, 5'd12, 16'd0})
      fail($sformatf("completions wrong: %0d", cmp_out_queue.size()));
    cfg_access(1'b0, 8'h03, '0, rdata);
    if (rdata != 32'd0) fail($sformatf("ERROR reads %h", rdata));
    $display("local upgrade and writebacks done");

    // A cluster reset leaves a read outstanding: the orphan returns the data to the home
    req_out_queue.delete();
    rsp_out_queue.delete();
    dat_out_queue.delete();
    send_clu_req({COP_RDS, local_line + 38'd24, 5'd13});
    expect_req(seen);
    wait_ring(5);
    clu_rst_n = 1'b0;
    wait_ring(20);
    clu_rst_n = 1'b1;
    wait_ring(300);
    cfg_access(1'b0, 8'h02, '0, rdata);
    if (!rdata[1] || rdata[2]) fail($sformatf("link not up again after the cluster reset, STATUS %h", rdata));
    cmp_out_queue.delete();
    clu_dat_queue.delete();
    send_rsp(make_response(POP_GNT_S, STOP, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 6'd9, {1'b1, 5'd9, 2'b10}, 5'd2));
    send_dat(beat({8{32'h9999_0000}}, STOP, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 1'b0, 5'd9, 1'b0));
    send_dat(beat({8{32'h9999_0001}}, STOP, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 1'b1, 5'd9, 1'b0));
    expect_dat(dat);
    if (dat != beat({8{32'h9999_0000}}, line_home(local_line + 38'd24), seen.flit[REQ_TAG_HI:REQ_TAG_LO], 1'b0, STOP, 1'b1))
      fail($sformatf("orphan beat wrong: %h", dat[15:0]));
    expect_dat(dat);
    expect_rsp(rsp);
    if (rsp != make_response(POP_ACK_W, line_home(local_line + 38'd24), seen.flit[REQ_TAG_HI:REQ_TAG_LO], 6'd9, 8'd0, STOP))
      fail($sformatf("ACK_W wrong: %h", rsp));
    wait_ring(20);
    if (cmp_out_queue.size() != 0 || clu_dat_queue.size() != 0) fail("orphan delivered to the new cluster");
    $display("orphan after a cluster reset done");

    // A supplier's cluster lost the data of a read ordered here: the requester's
    // NODATA_HOME makes this home read memory
    req_out_queue.delete();
    rsp_out_queue.delete();
    dat_out_queue.delete();
    snp_out_queue.delete();
    home_line = line_for(STOP, home_line + 38'd1);
    send_req(request(ROP_RDS, home_line, 5'd9, 4'd8, 1'b0, 1'b0, 8'd0));
    expect_req(seen);
    send_req(seen.flit | (64'({1'b1, 5'd3, 2'b10}) << REQ_REC_LO));
    expect_rsp(rsp);
    if (rsp[RSP_OP_HI:RSP_OP_LO] != POP_GNT_S || rsp[RSP_REC_HI:RSP_REC_LO] != {1'b1, 5'd3, 2'b10})
      fail($sformatf("grant with supplier wrong: %h", rsp));
    taken = 32'(rsp[RSP_IDX_HI:RSP_IDX_LO]);
    send_rsp(make_response(POP_NODATA_HOME, STOP, 4'd8, 6'(taken), 8'd0, 5'd9));
    serve_memory_read();
    send_rsp(make_response(POP_ACK, STOP, 4'd8, 6'(taken), 8'd0, 5'd9));
    $display("memory read after NODATA_HOME done");

    // This stop is the requester: a NODATA from the supplier goes on to the home
    send_clu_req({COP_RDS, local_line + 38'd48, 5'd14});
    expect_req(seen);
    send_rsp(make_response(POP_NODATA, STOP, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 6'd0, 8'd0, 5'd9));
    send_rsp(make_response(POP_GNT_S, STOP, seen.flit[REQ_TAG_HI:REQ_TAG_LO], 6'd11, {1'b1, 5'd9, 2'b10},
                           line_home(local_line + 38'd48)));
    expect_rsp(rsp);
    if (rsp != make_response(POP_NODATA_HOME, line_home(local_line + 38'd48), seen.flit[REQ_TAG_HI:REQ_TAG_LO], 6'd11, 8'd0, STOP))
      fail($sformatf("NODATA_HOME wrong: %h", rsp));
    $display("NODATA passed on to the home done");

    // Sustained through traffic on all three channels
    fork
      begin
        for (int n = 0; n < 3000; n++) begin
          @(posedge ring_clk);
          if (!ring_in_req_valid || ring_in_req_ready) begin
            ring_in_req_valid <= 1'b1;
            ring_in_req_data <= request(ROP_RDS, remote_line, 5'd7, 4'(n), 1'b0, 1'b0, 8'd0);
          end
          if (!ring_in_rsp_valid || ring_in_rsp_ready) begin
            ring_in_rsp_valid <= 1'b1;
            ring_in_rsp_data <= make_response(POP_ACK, 5'd12, 4'(n), 6'd3, 8'd0, 5'd7);
          end
          if (!ring_in_dat_valid || ring_in_dat_ready) begin
            ring_in_dat_valid <= 1'b1;
            ring_in_dat_data <= beat({8{32'(n)}}, 5'd12, 4'd4, 1'b0, 5'd7, 1'b0);
          end
        end
        @(posedge ring_clk);
        ring_in_req_valid <= 1'b0;
        ring_in_rsp_valid <= 1'b0;
        ring_in_dat_valid <= 1'b0;
      end
      begin
        wait_ring(1000);
        counting = 1'b1;
        wait_ring(1000);
        counting = 1'b0;
      end
    join
    $display("egress flits per 1000 cycles: request %0d, response %0d, data %0d", req_count, rsp_count, dat_count);
    if (req_count < 980 || rsp_count < 980 || dat_count < 980) fail("through throughput below 980 per 1000 cycles");
    wait_ring(20);

    // Streams of snoop-leg requests, forwarded and then held, then both again with
    // back-pressure on the ring outputs
    for (int round = 0; round < 4; round++) begin
      int mode;
      mode = 1 + round % 2;
      back_pressure = round >= 2;
      cfg_access(1'b1, 8'h01, 32'(mode << 9) | 32'h0000_0100 | 32'(STOP), rdata);
      wait_ring(20);
      req_out_queue.delete();
      rsp_out_queue.delete();
      taken = cycle;
      @(posedge ring_clk);
      ring_in_req_valid <= 1'b1;
      ring_in_req_data <= snoop_flit(0);
      for (int n = 0; n < 400;) begin
        @(posedge ring_clk);
        if (ring_in_req_ready) begin
          n++;
          ring_in_req_data <= snoop_flit(n);
          if (n == 400) begin
            ring_in_req_valid <= 1'b0;
          end
        end
      end
      wait_ring(200);
      $display("mode %0d, back-pressure %0d: 400 snoops left in %0d cycles, %0d requests and %0d records out",
               mode, back_pressure, cycle - taken - 200, req_out_queue.size(), rsp_out_queue.size());
      if (req_out_queue.size() != 400) fail("snoops lost");
      if (mode == 1 && rsp_out_queue.size() != 400) fail("records lost");
      if (mode == 2 && rsp_out_queue.size() != 0) fail("records from held snoops");
    end

    if (errors == 0) begin
      $display("SMOKE PASS after %0d ring cycles", cycle);
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
