// Directed bench of the local request table at the stop's ports: orphan writebacks and stray messages
`timescale 1ns / 1ps

module tb_local_table;
  import bayamo_pkg::*;

  localparam logic [STOP_W-1:0] STOP = 5'd6;
  localparam logic [STOP_W-1:0] HOME = 5'd9;
  localparam logic [STOP_W-1:0] SNOOPER = 5'd3;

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
    .ring_out_req_ready(1'b1),
    .ring_out_req_data (ring_out_req_data),
    .ring_out_rsp_valid(ring_out_rsp_valid),
    .ring_out_rsp_ready(1'b1),
    .ring_out_rsp_data (ring_out_rsp_data),
    .ring_out_dat_valid(ring_out_dat_valid),
    .ring_out_dat_ready(1'b1),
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

  // Output monitors
  int unsigned        cycle = 0;
  int unsigned        errors = 0;
  string              test_case = "setup";
  logic [REQ_W-1:0]   req_out[$];
  logic [RSP_W-1:0]   rsp_out[$];
  logic [DAT_W-1:0]   dat_out[$];
  logic [CREQ_W-1:0]  snp_out[$];
  logic [CRSP_W-1:0]  cmp_out[$];
  logic [CDAT_W-1:0]  fill_out[$];

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (ring_out_req_valid) req_out.push_back(ring_out_req_data);
    if (ring_out_rsp_valid) rsp_out.push_back(ring_out_rsp_data);
    if (ring_out_dat_valid) dat_out.push_back(ring_out_dat_data);
  end

  always @(posedge clu_clk) begin
    if (clu_out_snp_valid) snp_out.push_back(clu_out_snp_data);
    if (clu_out_cmp_valid) cmp_out.push_back(clu_out_cmp_data);
    if (clu_out_dat_valid) fill_out.push_back(clu_out_dat_data);
  end

  initial begin
    #40000;
    $display("tb_local_table FAIL: watchdog in %s", test_case);
    $fatal(1, "watchdog");
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d, %s: %s", cycle, test_case, what);
  endtask

  // Case boundaries, with a verdict for each
  int unsigned case_start_errors = 0;

  task automatic start_case(input string name);
    test_case = name;
    case_start_errors = errors;
  endtask

  task automatic end_case();
    $display("case %s: %s", test_case, errors == case_start_errors ? "passed" : "FAILED");
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic flush_monitors();
    req_out.delete();
    rsp_out.delete();
    dat_out.delete();
    snp_out.delete();
    cmp_out.delete();
    fill_out.delete();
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

  // Reads ERROR, checks the unexpected-message bit and clears it
  task automatic expect_unexpected(input logic expected, input string what);
    logic [31:0] rdata;
    wait_ring(20);
    cfg_access(1'b0, 8'h03, '0, rdata);
    if (rdata[2] != expected) fail($sformatf("ERROR[2] reads %0d after %s", rdata[2], what));
    cfg_access(1'b1, 8'h03, 32'h7, rdata);
  endtask

  // Valid/ready inputs
  task automatic send_rsp(input logic [RSP_W-1:0] flit);
    @(posedge ring_clk);
    ring_in_rsp_valid <= 1'b1;
    ring_in_rsp_data <= flit;
    do @(posedge ring_clk); while (!ring_in_rsp_ready);
    ring_in_rsp_valid <= 1'b0;
  endtask

  task automatic send_req(input logic [REQ_W-1:0] flit);
    @(posedge ring_clk);
    ring_in_req_valid <= 1'b1;
    ring_in_req_data <= flit;
    do @(posedge ring_clk); while (!ring_in_req_ready);
    ring_in_req_valid <= 1'b0;
  endtask

  task automatic send_dat(input logic [DAT_W-1:0] flit);
    @(posedge ring_clk);
    ring_in_dat_valid <= 1'b1;
    ring_in_dat_data <= flit;
    do @(posedge ring_clk); while (!ring_in_dat_ready);
    ring_in_dat_valid <= 1'b0;
  endtask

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

  // Next ring request out, within 100 cycles
  task automatic next_request(output logic [REQ_W-1:0] flit);
    for (int n = 0; n < 100 && req_out.size() == 0; n++) @(posedge ring_clk);
    if (req_out.size() == 0) begin
      fail("no request on the ring output");
      flit = '0;
    end else begin
      flit = req_out.pop_front();
    end
  endtask

  // Waits until the ring response output has sent the given flit, within 200 cycles
  task automatic expect_response(input logic [RSP_W-1:0] flit, input string what);
    for (int n = 0; n < 200 && rsp_out.size() == 0; n++) @(posedge ring_clk);
    if (rsp_out.size() == 0) fail($sformatf("no %s", what));
    else if (rsp_out[0] != flit) fail($sformatf("%s reads %h, not %h", what, rsp_out[0], flit));
    rsp_out.delete();
  endtask

  function automatic logic [REQ_W-1:0] request(input logic [3:0] opcode, input logic [LINE_W-1:0] line,
                                               input logic [STOP_W-1:0] requester, input logic [RTAG_W-1:0] tag,
                                               input logic leg, input logic attached);
    return {opcode, line, requester, tag, 2'd0, leg, attached, 8'd0, 1'b0};
  endfunction

  function automatic logic [DAT_W-1:0] fill_beat(input logic [RTAG_W-1:0] tag, input logic which);
    return {{8{32'hF111_0000 | 32'(which)}}, STOP, tag, which, HOME, 1'b0};
  endfunction

  function automatic logic [LINE_W-1:0] line_of(input logic [STOP_W-1:0] home, input logic [LINE_W-1:0] start);
    logic [LINE_W-1:0] line;
    line = start;
    while (line_home(line) != home) line = line + 38'd1;
    return line;
  endfunction

  // The cluster takes a line from HOME with RDX and holds it in E, way 2
  task automatic take_exclusive(input logic [LINE_W-1:0] line, input logic [CTAG_W-1:0] cluster_tag,
                                input logic [5:0] index);
    logic [REQ_W-1:0] flit;
    logic [RTAG_W-1:0] tag;
    send_clu_req({COP_RDX, line, cluster_tag});
    next_request(flit);
    tag = flit[REQ_TAG_HI:REQ_TAG_LO];
    send_rsp(make_response(POP_GNT_E, STOP, tag, index, 8'd0, HOME));
    send_dat(fill_beat(tag, 1'b0));
    send_dat(fill_beat(tag, 1'b1));
    wait_ring(40);
    send_clu_rsp({CRS_FILL_DONE, cluster_tag, 3'd2, ST_E, 2'd0, 9'd0});
    expect_response(make_response(POP_ACK, HOME, tag, index, 8'd0, STOP), "ACK of the RDX");
  endtask

  // The cluster takes a line of this stop's own home, granted as given, and holds it in
  // way 3. The request and the ACK stay on the ring output, so the home never sees them.
  task automatic take_own(input logic [2:0] cluster_opcode, input logic [3:0] grant,
                          input logic [1:0] state, input logic [LINE_W-1:0] line,
                          input logic [CTAG_W-1:0] cluster_tag, input logic [5:0] index);
    logic [REQ_W-1:0] flit;
    logic [RTAG_W-1:0] tag;
    send_clu_req({cluster_opcode, line, cluster_tag});
    next_request(flit);
    tag = flit[REQ_TAG_HI:REQ_TAG_LO];
    send_rsp(make_response(grant, STOP, tag, index, 8'd0, STOP));
    send_dat({{8{32'hF333_0000}}, STOP, tag, 1'b0, STOP, 1'b0});
    send_dat({{8{32'hF333_0001}}, STOP, tag, 1'b1, STOP, 1'b0});
    wait_ring(40);
    send_clu_rsp({CRS_FILL_DONE, cluster_tag, 3'd3, state, 2'd0, 9'd0});
    expect_response(make_response(POP_ACK, STOP, tag, index, 8'd0, STOP), "ACK of the fill");
    flush_monitors();
  endtask

  // Next ring response out, within 200 cycles, with the opcode checked
  task automatic next_response(input logic [3:0] opcode, output logic [RSP_W-1:0] flit);
    for (int n = 0; n < 200 && rsp_out.size() == 0; n++) @(posedge ring_clk);
    flit = '0;
    if (rsp_out.size() == 0) begin
      fail($sformatf("no response, expected opcode %0d", opcode));
    end else begin
      flit = rsp_out.pop_front();
      if (flit[RSP_OP_HI:RSP_OP_LO] != opcode) fail($sformatf("response %h, expected opcode %0d", flit, opcode));
    end
  endtask

  // A snoop leg of stop 8's RDX at this home with no transaction: it is reported and
  // leaves nothing behind
  task automatic stray_leg(input logic [LINE_W-1:0] line);
    send_req(request(ROP_RDX, line, 5'd8, 4'd3, 1'b1, 1'b1));
    expect_unexpected(1'b1, "a snoop leg with no transaction");
    if (req_out.size() != 0) fail($sformatf("request %h sent after the stray leg", req_out[0]));
    if (rsp_out.size() != 0) fail($sformatf("response %h sent after the stray leg", rsp_out[0]));
    if (snp_out.size() != 0) fail($sformatf("command %h sent after the stray leg", snp_out[0]));
  endtask

  logic [31:0]       rdata;
  logic [REQ_W-1:0]  flit;
  logic [LINE_W-1:0] line;
  logic [RTAG_W-1:0] tag;

  initial begin
    #10;
    cfg_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #10;
    clu_rst_n = 1'b1;
    wait_ring(300);
    cfg_access(1'b1, 8'h01, 32'h0000_0100 | 32'(STOP), rdata);
    cfg_access(1'b0, 8'h02, '0, rdata);
    if (!rdata[1]) fail($sformatf("STATUS reads %h, link down", rdata));

    // A FILL_DONE that matches no request
    start_case("unmatched FILL_DONE");
    expect_unexpected(1'b0, "the setup");
    send_clu_rsp({CRS_FILL_DONE, 5'd17, 3'd1, ST_S, 2'd0, 9'd0});
    expect_unexpected(1'b1, "a FILL_DONE with no request");
    end_case();

    // Answers for a writeback, and a FILL_DONE before the beats, sent to a read in
    // flight are dropped, and the read then completes as usual
    start_case("stray messages to a read");
    flush_monitors();
    line = line_of(HOME, 38'h01_0203_0400);
    send_clu_req({COP_RDS, line, 5'd3});
    next_request(flit);
    tag = flit[REQ_TAG_HI:REQ_TAG_LO];
    send_rsp(make_response(POP_WR_DONE, STOP, tag, 6'd4, 8'd0, HOME));
    expect_unexpected(1'b1, "WR_DONE");
    send_rsp(make_response(POP_WB_DROP, STOP, tag, 6'd4, 8'd0, HOME));
    expect_unexpected(1'b1, "WB_DROP");
    send_rsp(make_response(POP_WB_GO, STOP, tag, 6'd4, 8'd0, HOME));
    expect_unexpected(1'b1, "WB_GO");
    if (cmp_out.size() != 0) fail($sformatf("completion %h sent", cmp_out[0]));
    if (snp_out.size() != 0) fail($sformatf("command %h sent", snp_out[0]));
    if (rsp_out.size() != 0) fail($sformatf("response %h sent", rsp_out[0]));
    send_rsp(make_response(POP_GNT_S, STOP, tag, 6'd4, 8'd0, HOME));
    wait_ring(40);
    if (cmp_out.size() != 1 || cmp_out[0] != {CCP_GRANT, 5'd3, 3'd0, ST_S, 2'd2, 9'd0})
      fail($sformatf("%0d completions, the first %h", cmp_out.size(), cmp_out[0]));
    send_clu_rsp({CRS_FILL_DONE, 5'd3, 3'd1, ST_S, 2'd0, 9'd0});
    expect_unexpected(1'b1, "FILL_DONE before the beats");
    if (rsp_out.size() != 0) fail($sformatf("response %h sent before the beats", rsp_out[0]));
    send_dat(fill_beat(tag, 1'b0));
    send_dat(fill_beat(tag, 1'b1));
    wait_ring(40);
    if (fill_out.size() != 2) fail($sformatf("%0d fill beats at the cluster", fill_out.size()));
    send_clu_rsp({CRS_FILL_DONE, 5'd3, 3'd1, ST_S, 2'd0, 9'd0});
    expect_response(make_response(POP_ACK, HOME, tag, 6'd4, 8'd0, STOP), "ACK of the read");
    expect_unexpected(1'b0, "the read");
    end_case();

    // A grant and a NODATA sent to a writeback in flight are dropped, and the
    // writeback then completes as usual
    start_case("stray messages to a writeback");
    line = line_of(HOME, 38'h03_0405_0600);
    take_exclusive(line, 5'd4, 6'd5);
    flush_monitors();
    send_clu_req({COP_WB, line, 5'd5});
    next_request(flit);
    if (flit[REQ_OP_HI:REQ_OP_LO] != ROP_WB) fail($sformatf("writeback left as %h", flit));
    tag = flit[REQ_TAG_HI:REQ_TAG_LO];
    send_rsp(make_response(POP_GNT_E, STOP, tag, 6'd6, 8'd0, HOME));
    expect_unexpected(1'b1, "GNT_E");
    send_rsp(make_response(POP_NODATA, STOP, tag, 6'd0, 8'd0, 5'd12));
    expect_unexpected(1'b1, "NODATA");
    if (cmp_out.size() != 0) fail($sformatf("completion %h sent", cmp_out[0]));
    send_rsp(make_response(POP_WB_GO, STOP, tag, 6'd6, 8'd0, HOME));
    wait_ring(40);
    if (snp_out.size() != 1 || snp_out[0] != make_command(SOP_WBBUF, line, snp_out[0][CREQ_TAG_HI:CREQ_TAG_LO])) begin
      fail($sformatf("%0d commands at the cluster, not one WBBUF", snp_out.size()));
    end else begin
      send_clu_rsp({CRS_SNOOP_ACK, snp_out[0][CREQ_TAG_HI:CREQ_TAG_LO], 3'd0, 2'd0, 2'd2, 9'd0});
      send_clu_dat({{8{32'hB222_0000}}, snp_out[0][CREQ_TAG_HI:CREQ_TAG_LO], 1'b0, KIND_SUPPLY});
      send_clu_dat({{8{32'hB222_0001}}, snp_out[0][CREQ_TAG_HI:CREQ_TAG_LO], 1'b1, KIND_SUPPLY});
      wait_ring(40);
      if (dat_out.size() != 2 || dat_out[1] != {{8{32'hB222_0001}}, HOME, tag, 1'b1, STOP, 1'b1})
        fail($sformatf("%0d write beats to the home", dat_out.size()));
    end
    send_rsp(make_response(POP_WR_DONE, STOP, tag, 6'd6, 8'd0, HOME));
    wait_ring(20);
    if (cmp_out.size() != 1 || cmp_out[0] != {CCP_WB_DONE, 5'd5, 16'd0})
      fail($sformatf("%0d completions, the first %h", cmp_out.size(), cmp_out[0]));
    expect_unexpected(1'b0, "the writeback");
    end_case();

    // An orphan WB owns nothing: a snoop after the cluster reset misses it. The
    // snoops are held, so their record leaves attached.
    start_case("orphan writeback");
    cfg_access(1'b1, 8'h01, 32'h0000_0500 | 32'(STOP), rdata);
    line = line_of(HOME, 38'h05_0607_0800);
    take_exclusive(line, 5'd1, 6'd3);
    send_clu_req({COP_WB, line, 5'd2});
    next_request(flit);
    if (flit[REQ_OP_HI:REQ_OP_LO] != ROP_WB) fail($sformatf("writeback left as %h", flit));
    wait_ring(5);
    clu_rst_n = 1'b0;
    wait_ring(10);
    clu_rst_n = 1'b1;
    wait_ring(400);
    cfg_access(1'b0, 8'h02, '0, rdata);
    if (!rdata[1] || rdata[2]) fail($sformatf("STATUS reads %h after the cluster reset", rdata));
    flush_monitors();
    send_req(request(ROP_RDS, line, SNOOPER, 4'd5, 1'b1, 1'b1));
    next_request(flit);
    if (flit[REQ_REC_HI:REQ_REC_LO] != 8'd0) fail($sformatf("record %h, the orphan supplied", flit[REQ_REC_HI:REQ_REC_LO]));
    send_req(request(ROP_RDX, line, SNOOPER, 4'd6, 1'b1, 1'b1));
    next_request(flit);
    if (flit[REQ_REC_HI:REQ_REC_LO] != 8'd0) fail($sformatf("record %h, the orphan supplied", flit[REQ_REC_HI:REQ_REC_LO]));
    wait_ring(60);
    if (snp_out.size() != 0) fail($sformatf("command %h sent to the new cluster", snp_out[0]));
    cfg_access(1'b1, 8'h01, 32'h0000_0100 | 32'(STOP), rdata);
    end_case();

    // The cluster's WB of a line of this home is on its way round the ring when a stray
    // snoop leg of the line arrives. The WB must still write its data.
    start_case("stray snoop leg and a writeback to this home");
    line = line_of(STOP, 38'h07_0809_0a00);
    take_own(COP_RDX, POP_GNT_E, ST_E, line, 5'd6, 6'd7);
    send_clu_req({COP_WB, line, 5'd7});
    next_request(flit);
    if (flit[REQ_OP_HI:REQ_OP_LO] != ROP_WB || flit[REQ_STALE]) fail($sformatf("writeback left as %h", flit));
    stray_leg(line);
    send_req(flit);
    begin
      logic [RSP_W-1:0]  rsp;
      logic [CREQ_W-1:0] command;
      next_response(POP_WB_GO, rsp);
      send_rsp(rsp);
      wait_ring(40);
      if (snp_out.size() != 1 || snp_out[0] != make_command(SOP_WBBUF, line, snp_out[0][CREQ_TAG_HI:CREQ_TAG_LO])) begin
        fail($sformatf("%0d commands at the cluster, not one WBBUF, %0d responses (first %h)", snp_out.size(),
                       rsp_out.size(), rsp_out.size() != 0 ? rsp_out[0] : '0));
      end else begin
        command = snp_out.pop_front();
        send_clu_rsp({CRS_SNOOP_ACK, command[CREQ_TAG_HI:CREQ_TAG_LO], 3'd0, 2'd0, 2'd2, 9'd0});
        send_clu_dat({{8{32'hB444_0000}}, command[CREQ_TAG_HI:CREQ_TAG_LO], 1'b0, KIND_SUPPLY});
        send_clu_dat({{8{32'hB444_0001}}, command[CREQ_TAG_HI:CREQ_TAG_LO], 1'b1, KIND_SUPPLY});
        wait_ring(40);
        if (dat_out.size() != 2) fail($sformatf("%0d write beats to the home", dat_out.size()));
        while (dat_out.size() != 0) send_dat(dat_out.pop_front());
        wait_ring(40);
        if (snp_out.size() != 1 || snp_out[0][CREQ_OP_HI:CREQ_OP_LO] != SOP_MEM_WR) begin
          fail($sformatf("%0d commands at the cluster, not one MEM_WR", snp_out.size()));
        end
        if (fill_out.size() != 2 || fill_out[0][CDAT_W-1 -: 256] != {8{32'hB444_0000}} || fill_out[1][CDAT_W-1 -: 256] != {8{32'hB444_0001}}) begin
          fail($sformatf("%0d write beats at the cluster", fill_out.size()));
        end
        if (snp_out.size() != 0) begin
          command = snp_out.pop_front();
          send_clu_rsp({CRS_MEM_ACK, command[CREQ_TAG_HI:CREQ_TAG_LO], 3'd0, 2'd0, 2'd0, 9'd0});
        end
        next_response(POP_WR_DONE, rsp);
        send_rsp(rsp);
        wait_ring(20);
        if (cmp_out.size() != 1 || cmp_out[0] != {CCP_WB_DONE, 5'd7, 16'd0})
          fail($sformatf("%0d completions, the first %h", cmp_out.size(), cmp_out[0]));
      end
    end
    expect_unexpected(1'b0, "the writeback");
    flush_monitors();
    end_case();

    // The cluster's UPG of a line of this home is on its way round the ring when a stray
    // snoop leg of the line arrives. Stop 9's read then holds the line, so the UPG is
    // retried, and it must go again as a UPG.
    start_case("stray snoop leg and an upgrade to this home");
    line = line_of(STOP, 38'h09_0a0b_0c00);
    take_own(COP_RDS, POP_GNT_S, ST_S, line, 5'd8, 6'd9);
    send_clu_req({COP_UPG, line, 5'd9});
    next_request(flit);
    if (flit[REQ_OP_HI:REQ_OP_LO] != ROP_UPG) fail($sformatf("upgrade left as %h", flit));
    stray_leg(line);
    begin
      logic [REQ_W-1:0] leg;
      logic [RSP_W-1:0] rsp;
      send_req(request(ROP_RDS, line, 5'd9, 4'd2, 1'b0, 1'b0));
      next_request(leg);
      send_req(flit);
      next_response(POP_RETRY, rsp);
      send_rsp(rsp);
      next_request(flit);
      if (flit[REQ_OP_HI:REQ_OP_LO] != ROP_UPG || flit[REQ_LEG] || flit[REQ_RETRY_HI:REQ_RETRY_LO] != 2'd1)
        fail($sformatf("upgrade sent again as %h", flit));
    end
    wait_ring(20);
    if (cmp_out.size() != 0) fail($sformatf("completion %h sent", cmp_out[0]));
    if (snp_out.size() != 0) fail($sformatf("command %h sent", snp_out[0]));
    expect_unexpected(1'b0, "the upgrade");
    end_case();

    if (errors == 0) $display("tb_local_table PASS after %0d ring cycles", cycle);
    else $display("tb_local_table FAIL: %0d errors", errors);
    $finish;
  end

endmodule
