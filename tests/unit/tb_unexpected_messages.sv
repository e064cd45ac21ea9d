// Directed test of the stop: ACK, ACK_W and NODATA_HOME that a tracker entry's state does not expect
`timescale 1ns / 1ps

module tb_unexpected_messages;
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
    .clu_in_req_valid  (1'b0),
    .clu_in_req_ready  (),
    .clu_in_req_data   ('0),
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
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned case_errors = 0;
  string       case_name = "bring-up";

  logic [REQ_W-1:0]   req_out_queue[$];
  logic [RSP_W-1:0]   rsp_out_queue[$];
  logic [DAT_W-1:0]   dat_out_queue[$];
  logic [CREQ_W-1:0]  snp_out_queue[$];
  logic [CRSP_W-1:0]  cmp_out_queue[$];
  logic [CDAT_W-1:0]  clu_dat_queue[$];

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (ring_out_req_valid) begin
      req_out_queue.push_back(ring_out_req_data);
    end
    if (ring_out_rsp_valid) begin
      rsp_out_queue.push_back(ring_out_rsp_data);
    end
    if (ring_out_dat_valid) begin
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

  initial begin
    #60000;
    $display("tb_unexpected_messages FAIL, watchdog");
    $fatal(1, "watchdog");
  end

  task automatic fail(input string what);
    errors++;
    case_errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, case_name, what);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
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

  // Ring and cluster inputs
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

  task automatic send_clu_dat(input logic [CDAT_W-1:0] flit);
    @(posedge clu_clk);
    clu_in_dat_valid <= 1'b1;
    clu_in_dat_data <= flit;
    do @(posedge clu_clk); while (!clu_in_dat_ready);
    clu_in_dat_valid <= 1'b0;
  endtask

  task automatic send_clu_rsp(input logic [CRSP_W-1:0] flit);
    @(posedge clu_clk);
    clu_in_rsp_valid <= 1'b1;
    clu_in_rsp_data <= flit;
    do @(posedge clu_clk); while (!clu_in_rsp_ready);
    clu_in_rsp_valid <= 1'b0;
  endtask

  // Outputs, each awaited for at most 100 ring cycles
  task automatic expect_req(output logic [REQ_W-1:0] flit);
    int waited = 0;
    while (req_out_queue.size() == 0 && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    flit = '0;
    if (req_out_queue.size() == 0) begin
      fail("no request on the ring output");
    end else begin
      flit = req_out_queue.pop_front();
    end
  endtask

  task automatic expect_rsp(input logic [3:0] opcode, input logic [4:0] stop, output logic [RSP_W-1:0] flit);
    int waited = 0;
    while (rsp_out_queue.size() == 0 && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    flit = '0;
    if (rsp_out_queue.size() == 0) begin
      fail($sformatf("no response on the ring output, expected opcode %0d to stop %0d", opcode, stop));
    end else begin
      flit = rsp_out_queue.pop_front();
      if (flit[RSP_OP_HI:RSP_OP_LO] != opcode || flit[RSP_STOP_HI:RSP_STOP_LO] != stop) begin
        fail($sformatf("response %h, expected opcode %0d to stop %0d", flit, opcode, stop));
      end
    end
  endtask

  task automatic expect_snoop(input logic [2:0] opcode, output logic [CREQ_W-1:0] command);
    int waited = 0;
    while (snp_out_queue.size() == 0 && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    command = '0;
    if (snp_out_queue.size() == 0) begin
      fail($sformatf("no command %0d at the cluster", opcode));
    end else begin
      command = snp_out_queue.pop_front();
      if (command[CREQ_OP_HI:CREQ_OP_LO] != opcode) begin
        fail($sformatf("command %h at the cluster, expected opcode %0d", command, opcode));
      end
    end
  endtask

  // Nothing leaves the stop for a while
  task automatic quiet(input string after);
    wait_ring(40);
    if (req_out_queue.size() != 0 || rsp_out_queue.size() != 0 || dat_out_queue.size() != 0) begin
      fail($sformatf("after %s: %0d requests, %0d responses (first %h), %0d beats on the ring output", after,
                     req_out_queue.size(), rsp_out_queue.size(), rsp_out_queue.size() != 0 ? rsp_out_queue[0] : '0,
                     dat_out_queue.size()));
    end
    if (snp_out_queue.size() != 0 || cmp_out_queue.size() != 0 || clu_dat_queue.size() != 0) begin
      fail($sformatf("after %s: %0d commands (first %h), %0d completions, %0d beats at the cluster", after,
                     snp_out_queue.size(), snp_out_queue.size() != 0 ? snp_out_queue[0] : '0, cmp_out_queue.size(),
                     clu_dat_queue.size()));
    end
    req_out_queue.delete();
    rsp_out_queue.delete();
    dat_out_queue.delete();
    snp_out_queue.delete();
    cmp_out_queue.delete();
    clu_dat_queue.delete();
  endtask

  // ERROR[2] as read on the configuration port, cleared once seen
  task automatic check_error(input logic expected, input string after);
    logic [31:0] value;
    wait_ring(10);
    cfg_access(1'b0, 8'h03, '0, value);
    if (value[2] !== expected) begin
      fail($sformatf("after %s: ERROR reads %h, unexpected message bit expected %0d", after, value, expected));
    end
    if (value[1:0] != 2'd0) begin
      fail($sformatf("after %s: ERROR reads %h", after, value));
    end
    if (value != 0) begin
      cfg_access(1'b1, 8'h03, value, value);
    end
  endtask

  function automatic string message_name(input logic [3:0] opcode, input logic writeback_hit);
    string name;
    if (opcode == POP_ACK) begin
      name = "ACK";
    end else if (opcode == POP_ACK_W) begin
      name = "ACK_W";
    end else if (writeback_hit) begin
      name = "NODATA_HOME with writeback hit";
    end else begin
      name = "NODATA_HOME";
    end
    return name;
  endfunction

  // A message to this home that no state of the entry expects
  task automatic stray(input logic [3:0] opcode, input int index, input logic writeback_hit, input string where);
    string name;
    name = message_name(opcode, writeback_hit);
    send_rsp(make_response(opcode, STOP, 4'd15, 6'(index), {7'd0, writeback_hit}, 5'd17));
    quiet($sformatf("%s to %s", name, where));
    check_error(1'b1, $sformatf("%s to %s", name, where));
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

  logic [LINE_W-1:0] next_line_seed = 38'h01_0203_0400;

  function automatic logic [LINE_W-1:0] next_line();
    logic [LINE_W-1:0] line;
    line = next_line_seed + 38'd1;
    while (line_home(line) != STOP) begin
      line = line + 38'd1;
    end
    next_line_seed = line;
    return line;
  endfunction

  localparam logic [REC_W-1:0] SUPPLIED_BY_3 = {1'b1, 5'd3, 2'b10};

  // An ordering-leg read ordered in the given entry, its snoop leg returned
  task automatic order(input logic [4:0] stop, input logic [3:0] tag, input logic [LINE_W-1:0] line,
                       input logic [1:0] count, output logic [REQ_W-1:0] leg);
    send_req(request(ROP_RDS, line, stop, tag, 1'b0, 1'b0, 8'd0) | (REQ_W'(count) << REQ_RETRY_LO));
    expect_req(leg);
    if (!leg[REQ_LEG] || leg[REQ_STOP_HI:REQ_STOP_LO] != stop) begin
      fail($sformatf("read of stop %0d not ordered: %h", stop, leg));
    end
  endtask

  // Leg back with a supplier's record, and the grant in the given entry
  task automatic grant(input logic [REQ_W-1:0] leg, input int index);
    logic [RSP_W-1:0] rsp;
    send_req(leg | (REQ_W'(SUPPLIED_BY_3) << REQ_REC_LO));
    expect_rsp(POP_GNT_S, leg[REQ_STOP_HI:REQ_STOP_LO], rsp);
    if (rsp[RSP_IDX_HI:RSP_IDX_LO] != 6'(index)) begin
      fail($sformatf("grant in entry %0d, expected %0d", rsp[RSP_IDX_HI:RSP_IDX_LO], index));
    end
  endtask

  task automatic acknowledge(input logic [REQ_W-1:0] leg, input int index);
    send_rsp(make_response(POP_ACK, STOP, leg[REQ_TAG_HI:REQ_TAG_LO], 6'(index), 8'd0, leg[REQ_STOP_HI:REQ_STOP_LO]));
    quiet("the ACK");
    check_error(1'b0, "the ACK");
  endtask

  // Stop 10's read of the line is retried, so the line's entry is still active
  task automatic still_active(input logic [LINE_W-1:0] line, input string what);
    logic [RSP_W-1:0] rsp;
    send_req(request(ROP_RDS, line, 5'd10, 4'd2, 1'b0, 1'b0, 8'd0));
    expect_rsp(POP_RETRY, 5'd10, rsp);
    if (req_out_queue.size() != 0) begin
      fail($sformatf("%s: the entry was free and stop 10 was ordered", what));
    end
    quiet("the read of stop 10");
  endtask

  // Stop 10 takes its reservation and finishes
  task automatic serve_reserved(input logic [LINE_W-1:0] line, input int index);
    logic [REQ_W-1:0] leg;
    order(5'd10, 4'd2, line, 2'd1, leg);
    grant(leg, index);
    acknowledge(leg, index);
  endtask

  task automatic start_case(input string name);
    case_name = name;
    case_errors = 0;
    quiet("the case before");
  endtask

  task automatic end_case();
    check_error(1'b0, "the end of the case");
    $display("- %s: %s", case_name, case_errors == 0 ? "ok" : $sformatf("FAILED, %0d errors", case_errors));
  endtask

  // A stray message to a read while its snoop leg runs. The entry must still wait for
  // its own ACK after the grant.
  task automatic snoop_case(input logic [3:0] opcode, input logic writeback_hit);
    logic [LINE_W-1:0] line;
    logic [REQ_W-1:0]  leg;
    start_case({message_name(opcode, writeback_hit), " to a read in its snoop leg"});
    line = next_line();
    order(5'd9, 4'd3, line, 2'd0, leg);
    stray(opcode, 0, writeback_hit, "an entry in SNOOP");
    grant(leg, 0);
    quiet("the grant");
    still_active(line, "after the grant");
    acknowledge(leg, 0);
    serve_reserved(line, 0);
    end_case();
  endtask

  // A stray ACK while the home waits for a trailing record
  task automatic final_case();
    logic [LINE_W-1:0] line;
    logic [REQ_W-1:0]  leg;
    logic [RSP_W-1:0]  rsp;
    start_case("ACK to a read waiting for its record");
    line = next_line();
    order(5'd9, 4'd3, line, 2'd0, leg);
    leg[REQ_ATTACHED] = 1'b0;
    send_req(leg);
    stray(POP_ACK, 0, 1'b0, "an entry in FINAL");
    send_rsp(make_response(POP_REC, 5'd9, 4'd3, 6'd0, SUPPLIED_BY_3, 5'd4));
    expect_rsp(POP_GNT_S, 5'd9, rsp);
    quiet("the grant");
    still_active(line, "after the grant");
    acknowledge(leg, 0);
    serve_reserved(line, 0);
    end_case();
  endtask

  // A NODATA_HOME with the writeback hit to a read that waits for its ACK, then the
  // supplier's NODATA passed on, which the home answers from memory
  task automatic wait_ack_case();
    logic [LINE_W-1:0] line;
    logic [REQ_W-1:0]  leg;
    logic [CREQ_W-1:0] command;
    start_case("NODATA_HOME with writeback hit to a read waiting for its ACK");
    line = next_line();
    order(5'd9, 4'd3, line, 2'd0, leg);
    grant(leg, 0);
    quiet("the grant");
    stray(POP_NODATA_HOME, 0, 1'b1, "an entry in WAIT_ACK");
    still_active(line, "after the NODATA_HOME");
    send_rsp(make_response(POP_NODATA_HOME, STOP, 4'd3, 6'd0, 8'd0, 5'd9));
    expect_snoop(SOP_MEM_RD, command);
    send_clu_dat({{8{32'h4444_0000}}, command[CREQ_TAG_HI:CREQ_TAG_LO], 1'b0, KIND_MEM_RD});
    send_clu_dat({{8{32'h4444_0001}}, command[CREQ_TAG_HI:CREQ_TAG_LO], 1'b1, KIND_MEM_RD});
    wait_ring(40);
    if (dat_out_queue.size() != 2 || dat_out_queue[0][DAT_DEST_HI:DAT_DEST_LO] != 5'd9) begin
      fail($sformatf("%0d memory beats on the ring output", dat_out_queue.size()));
    end
    dat_out_queue.delete();
    check_error(1'b0, "the NODATA_HOME of the supplier");
    acknowledge(leg, 0);
    serve_reserved(line, 0);
    end_case();
  endtask

  // A writeback ordered in entry 0, stray messages while it waits for its beats or for
  // MEM_ACK, and then the write to its end
  task automatic writeback_case(input logic [3:0] opcode, input logic writeback_hit, input logic after_beats);
    logic [LINE_W-1:0] line;
    logic [RSP_W-1:0]  rsp;
    logic [CREQ_W-1:0] command;
    if (after_beats) begin
      start_case({message_name(opcode, writeback_hit), " to a writeback waiting for MEM_ACK"});
    end else begin
      start_case({message_name(opcode, writeback_hit), " to a writeback waiting for its beats"});
    end
    line = next_line();
    send_req(request(ROP_WB, line, 5'd13, 4'd6, 1'b0, 1'b0, 8'd0));
    expect_rsp(POP_WB_GO, 5'd13, rsp);
    if (rsp[RSP_IDX_HI:RSP_IDX_LO] != 6'd0) begin
      fail($sformatf("WB_GO in entry %0d", rsp[RSP_IDX_HI:RSP_IDX_LO]));
    end
    if (after_beats) begin
      send_dat(beat({8{32'h3333_0000}}, STOP, 4'd6, 1'b0, 5'd13, 1'b1));
      send_dat(beat({8{32'h3333_0001}}, STOP, 4'd6, 1'b1, 5'd13, 1'b1));
      expect_snoop(SOP_MEM_WR, command);
      wait_ring(40);
      if (clu_dat_queue.size() != 2) begin
        fail($sformatf("%0d write beats at the cluster", clu_dat_queue.size()));
      end
      clu_dat_queue.delete();
    end
    stray(opcode, 0, writeback_hit, after_beats ? "an entry in WB_MEM" : "an entry in WB_DATA");
    if (!after_beats) begin
      send_dat(beat({8{32'h3333_0000}}, STOP, 4'd6, 1'b0, 5'd13, 1'b1));
      send_dat(beat({8{32'h3333_0001}}, STOP, 4'd6, 1'b1, 5'd13, 1'b1));
      expect_snoop(SOP_MEM_WR, command);
      wait_ring(40);
      if (clu_dat_queue.size() != 2) begin
        fail($sformatf("%0d write beats at the cluster", clu_dat_queue.size()));
      end
      clu_dat_queue.delete();
    end
    send_clu_rsp({CRS_MEM_ACK, command[CREQ_TAG_HI:CREQ_TAG_LO], 3'd0, 2'd0, 2'd0, 9'd0});
    expect_rsp(POP_WR_DONE, 5'd13, rsp);
    quiet("the WR_DONE");
    end_case();
  endtask

  // A writeback that gives its data up with NODATA_HOME while the home waits for its beats
  task automatic writeback_given_up_case();
    logic [RSP_W-1:0] rsp;
    start_case("NODATA_HOME with writeback hit to a writeback waiting for its beats");
    send_req(request(ROP_WB, next_line(), 5'd13, 4'd6, 1'b0, 1'b0, 8'd0));
    expect_rsp(POP_WB_GO, 5'd13, rsp);
    send_rsp(make_response(POP_NODATA_HOME, STOP, 4'd6, rsp[RSP_IDX_HI:RSP_IDX_LO], 8'd1, 5'd13));
    expect_rsp(POP_WR_DONE, 5'd13, rsp);
    quiet("the WR_DONE");
    end_case();
  endtask

  // A reserved entry, and the same entry free once the reservation was served
  task automatic reserved_case();
    logic [LINE_W-1:0] line;
    logic [REQ_W-1:0]  leg;
    logic [RSP_W-1:0]  rsp;
    start_case("ACK to a reserved entry and to the entry once free");
    line = next_line();
    order(5'd9, 4'd3, line, 2'd0, leg);
    still_active(line, "after the order");
    grant(leg, 0);
    acknowledge(leg, 0);
    stray(POP_ACK, 0, 1'b0, "an entry in RESERVED");
    send_req(request(ROP_RDS, line, 5'd11, 4'd4, 1'b0, 1'b0, 8'd0));
    expect_rsp(POP_RETRY, 5'd11, rsp);
    quiet("the read of stop 11");
    serve_reserved(line, 0);
    order(5'd11, 4'd4, line, 2'd1, leg);
    grant(leg, 0);
    acknowledge(leg, 0);
    stray(POP_ACK, 0, 1'b0, "the entry freed after its ACK");
    end_case();
  endtask

  initial begin
    logic [31:0] rdata;

    // Resets, the ring domain first, then the tag walk
    #10;
    cfg_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #10;
    clu_rst_n = 1'b1;
    wait_ring(300);
    cfg_access(1'b1, 8'h01, 32'h0000_0100 | 32'(STOP), rdata);
    cfg_access(1'b0, 8'h02, '0, rdata);
    if (!rdata[1]) fail($sformatf("STATUS reads %h, link down", rdata));
    quiet("bring-up");
    check_error(1'b0, "bring-up");

    // Every message to free entries, and to indices beyond the depth
    start_case("messages to free entries");
    stray(POP_ACK, 3, 1'b0, "a free entry");
    stray(POP_ACK_W, 3, 1'b0, "a free entry");
    stray(POP_NODATA_HOME, 3, 1'b0, "a free entry");
    stray(POP_NODATA_HOME, 3, 1'b1, "a free entry");
    stray(POP_ACK, 50, 1'b0, "index 50");
    stray(POP_NODATA_HOME, 63, 1'b0, "index 63");
    end_case();

    // Reads before their grant has left, and after
    snoop_case(POP_ACK, 1'b0);
    snoop_case(POP_ACK_W, 1'b0);
    snoop_case(POP_NODATA_HOME, 1'b1);
    final_case();
    wait_ack_case();

    // Writebacks
    writeback_case(POP_ACK, 1'b0, 1'b0);
    writeback_case(POP_ACK_W, 1'b0, 1'b0);
    writeback_case(POP_NODATA_HOME, 1'b0, 1'b0);
    writeback_case(POP_ACK, 1'b0, 1'b1);
    writeback_case(POP_NODATA_HOME, 1'b1, 1'b1);
    writeback_given_up_case();

    // Reservation
    reserved_case();

    if (errors == 0) begin
      $display("tb_unexpected_messages PASS after %0d ring cycles", cycle);
    end else begin
      $display("tb_unexpected_messages FAIL, %0d errors", errors);
      $fatal(1, "tb_unexpected_messages FAIL");
    end
    $finish;
  end

endmodule
