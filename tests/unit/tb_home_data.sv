// Home data at the stop's ports: memory writes and reads across a cluster reset, and the data channel under writebacks
`timescale 1ns / 1ps

module tb_home_data;
  import bayamo_pkg::*;

  localparam logic [4:0] STOP = 5'd14;

  // Clocks and resets
  logic ring_clk = 1'b0;
  logic clu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clu_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real  clu_half = 0.5;

  always #0.5 ring_clk = ~ring_clk;
  always #(clu_half) clu_clk = ~clu_clk;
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
  logic               ring_out_dat_ready = 1'b1;
  logic [DAT_W-1:0]   ring_out_dat_data;
  logic               clu_in_req_ready;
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
    .ring_out_dat_ready(ring_out_dat_ready),
    .ring_out_dat_data (ring_out_dat_data),
    .clu_in_req_valid  (1'b0),
    .clu_in_req_ready  (clu_in_req_ready),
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

  int unsigned cycle = 0;
  int unsigned errors = 0;
  string       test_name = "write_reset";

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // Flit builders
  function automatic logic [REQ_W-1:0] request(input logic [3:0] opcode, input logic [LINE_W-1:0] line,
                                               input logic [4:0] requester, input logic [3:0] tag,
                                               input logic leg, input logic [7:0] record);
    return {opcode, line, requester, tag, 2'd0, leg, leg, record, 1'b0};
  endfunction

  function automatic logic [DAT_W-1:0] beat(input logic [255:0] data, input logic [4:0] destination,
                                            input logic [3:0] tag, input logic which,
                                            input logic [4:0] source, input logic write);
    return {data, destination, tag, which, source, write};
  endfunction

  function automatic logic [255:0] line_data(input logic [LINE_W-1:0] line, input logic which);
    return {8{line[31:0] ^ {31'd0, which}}};
  endfunction

  logic [LINE_W-1:0] next_line = 38'h01_0000_0000;

  function automatic logic [LINE_W-1:0] fresh_line();
    logic [LINE_W-1:0] line;
    line = next_line + 38'd8;
    while (line_home(line) != STOP) begin
      line = line + 38'd1;
    end
    next_line = line;
    return line;
  endfunction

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

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Ring inputs: queued flits go first, and the data input offers a through beat in
  // every other cycle while through traffic is on
  logic [REQ_W-1:0] req_in_queue[$];
  logic [RSP_W-1:0] rsp_in_queue[$];
  logic [DAT_W-1:0] dat_in_queue[$];
  bit               through_on = 1'b0;
  int unsigned      through_count = 0;

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (!ring_in_req_valid || ring_in_req_ready) begin
      ring_in_req_valid <= req_in_queue.size() != 0;
      if (req_in_queue.size() != 0) ring_in_req_data <= req_in_queue.pop_front();
    end
    if (!ring_in_rsp_valid || ring_in_rsp_ready) begin
      ring_in_rsp_valid <= rsp_in_queue.size() != 0;
      if (rsp_in_queue.size() != 0) ring_in_rsp_data <= rsp_in_queue.pop_front();
    end
    if (!ring_in_dat_valid || ring_in_dat_ready) begin
      if (dat_in_queue.size() != 0) begin
        ring_in_dat_valid <= 1'b1;
        ring_in_dat_data <= dat_in_queue.pop_front();
      end else if (through_on) begin
        ring_in_dat_valid <= 1'b1;
        ring_in_dat_data <= beat({8{32'hC0DE_0000 | through_count}}, STOP + 5'd3, 4'(through_count), 1'b0, STOP + 5'd1, 1'b0);
        through_count <= through_count + 1;
      end else begin
        ring_in_dat_valid <= 1'b0;
      end
    end
  end

  // Data channel counts: beats taken in, beats out, and cycles in which the output is
  // empty while an offered beat is refused
  bit          counting = 1'b0;
  int unsigned count_in = 0;
  int unsigned count_out = 0;
  int unsigned count_lost = 0;

  always @(posedge ring_clk) begin
    if (counting) begin
      count_in <= count_in + 32'(ring_in_dat_valid && ring_in_dat_ready);
      count_out <= count_out + 32'(ring_out_dat_valid && ring_out_dat_ready);
      count_lost <= count_lost + 32'(!ring_out_dat_valid && ring_in_dat_valid && !ring_in_dat_ready);
    end
  end

  // Other stops. A request is sent again on RETRY, a snoop leg comes back after a
  // loop, and a granted read acknowledges once both beats have arrived. A writeback
  // sends its beats on WB_GO unless the test sends them itself.
  typedef struct {
    logic [REQ_W-1:0]  flit;
    logic [LINE_W-1:0] line;
    logic [3:0]        opcode;
    bit                granted;
    logic [5:0]        index;
    int                beats;
    bit                acked;
    bit                manual;
    bit                go;
    bit                done;
    int                retries;
  } remote_t;

  remote_t     remote [int];
  int unsigned loop_cycles = 20;
  int unsigned reads_done = 0;
  int unsigned writes_done = 0;
  int unsigned wr_done_count [int];

  function automatic int key_of(input logic [4:0] stop, input logic [3:0] tag);
    return int'(stop) * 16 + int'(tag);
  endfunction

  task automatic issue(input logic [4:0] stop, input logic [3:0] tag, input logic [3:0] opcode,
                       input logic [LINE_W-1:0] line, input bit manual);
    remote_t r;
    r.flit = request(opcode, line, stop, tag, 1'b0, 8'd0);
    r.line = line;
    r.opcode = opcode;
    r.granted = 1'b0;
    r.index = '0;
    r.beats = 0;
    r.acked = 1'b0;
    r.manual = manual;
    r.go = 1'b0;
    r.done = 1'b0;
    r.retries = 0;
    remote[key_of(stop, tag)] = r;
    req_in_queue.push_back(r.flit);
  endtask

  // Record that a returning snoop leg carries, by requester key; empty by default
  logic [7:0] leg_record [int];

  task automatic return_leg(input logic [REQ_W-1:0] flit);
    int key;
    key = key_of(flit[REQ_STOP_HI:REQ_STOP_LO], flit[REQ_TAG_HI:REQ_TAG_LO]);
    wait_ring(loop_cycles);
    if (leg_record.exists(key)) flit[REQ_REC_HI:REQ_REC_LO] = leg_record[key];
    req_in_queue.push_back(flit);
  endtask

  task automatic send_write(input int key, input int which, input int delay);
    remote_t r;
    r = remote[key];
    wait_ring(delay);
    dat_in_queue.push_back(beat(line_data(r.line, 1'(which)), STOP, 4'(key % 16), 1'(which), 5'(key / 16), 1'b1));
  endtask

  always @(posedge ring_clk) begin
    if (ring_out_req_valid && ring_out_req_data[REQ_LEG]) begin
      logic [REQ_W-1:0] flit;
      flit = ring_out_req_data;
      fork
        return_leg(flit);
      join_none
    end
    if (ring_out_rsp_valid) begin
      logic [RSP_W-1:0] rsp;
      int               key;
      rsp = ring_out_rsp_data;
      key = key_of(rsp[RSP_STOP_HI:RSP_STOP_LO], rsp[RSP_TAG_HI:RSP_TAG_LO]);
      if (!remote.exists(key)) begin
        fail($sformatf("response %h for no request", rsp));
      end else begin
        case (rsp[RSP_OP_HI:RSP_OP_LO])
          POP_RETRY: begin
            remote[key].retries++;
            remote[key].flit[REQ_RETRY_HI:REQ_RETRY_LO] = 2'(remote[key].retries > 3 ? 3 : remote[key].retries);
            req_in_queue.push_back(remote[key].flit);
          end
          POP_GNT_S, POP_GNT_E: begin
            remote[key].granted = 1'b1;
            remote[key].index = rsp[RSP_IDX_HI:RSP_IDX_LO];
          end
          POP_WB_GO: begin
            remote[key].go = 1'b1;
            remote[key].index = rsp[RSP_IDX_HI:RSP_IDX_LO];
            if (!remote[key].manual) begin
              fork
                send_write(key, 0, 2);
                send_write(key, 1, 2);
              join_none
            end
          end
          POP_WR_DONE: begin
            if (wr_done_count.exists(key)) wr_done_count[key]++;
            else wr_done_count[key] = 1;
            remote[key].done = 1'b1;
            writes_done++;
          end
          default: fail($sformatf("response %h not expected", rsp));
        endcase
      end
    end
    if (ring_out_dat_valid && ring_out_dat_ready && ring_out_dat_data[DAT_DEST_HI:DAT_DEST_LO] != STOP + 5'd3) begin
      int key;
      key = key_of(ring_out_dat_data[DAT_DEST_HI:DAT_DEST_LO], ring_out_dat_data[DAT_TAG_HI:DAT_TAG_LO]);
      if (!remote.exists(key) || remote[key].acked) begin
        fail($sformatf("beat %0d for stop %0d tag %0d with no read owed", ring_out_dat_data[DAT_BEAT],
                       ring_out_dat_data[DAT_DEST_HI:DAT_DEST_LO], ring_out_dat_data[DAT_TAG_HI:DAT_TAG_LO]));
      end else begin
        remote[key].beats++;
        if (ring_out_dat_data[DAT_DATA_HI:DAT_DATA_LO] != line_data(remote[key].line, ring_out_dat_data[DAT_BEAT]))
          fail($sformatf("beat for stop %0d tag %0d holds wrong data", key / 16, key % 16));
      end
    end
    // Acknowledge a read once granted and filled
    foreach (remote[key]) begin
      if (remote[key].opcode != ROP_WB && remote[key].granted && remote[key].beats == 2 && !remote[key].acked) begin
        remote[key].acked = 1'b1;
        reads_done++;
        rsp_in_queue.push_back(make_response(POP_ACK, STOP, 4'(key % 16), remote[key].index, 8'd0, 5'(key / 16)));
      end
    end
  end

  // Cluster memory: reads answer with both beats, writes with MEM_ACK once both beats
  // are in and ack_delay cycles have passed since the MEM_WR
  logic [CDAT_W-1:0] clu_dat_queue[$];
  logic [CRSP_W-1:0] clu_rsp_queue[$];
  logic [LINE_W-1:0] command_line [32];
  int                write_due [32];
  int                write_beats [32];
  int unsigned       ack_delay = 1;
  int unsigned       clu_cycle = 0;
  int unsigned       mem_rd_seen [logic [LINE_W-1:0]];
  int unsigned       mem_wr_seen [logic [LINE_W-1:0]];
  int unsigned       mem_wr_beats_seen = 0;

  initial begin
    for (int c = 0; c < 32; c++) begin
      write_due[c] = -1;
      write_beats[c] = 0;
    end
  end

  always @(posedge clu_clk or negedge clu_rst_n) begin
    if (!clu_rst_n) begin
      clu_dat_queue.delete();
      clu_rsp_queue.delete();
      clu_in_dat_valid <= 1'b0;
      clu_in_rsp_valid <= 1'b0;
      for (int c = 0; c < 32; c++) begin
        write_due[c] = -1;
        write_beats[c] = 0;
      end
    end else begin
      clu_cycle <= clu_cycle + 1;
      if (clu_out_snp_valid) begin
        logic [CREQ_W-1:0] command;
        logic [4:0]        tag;
        logic [LINE_W-1:0] line;
        command = clu_out_snp_data;
        tag = command[CREQ_TAG_HI:CREQ_TAG_LO];
        line = command[CREQ_ADDR_HI:CREQ_ADDR_LO];
        command_line[tag] = line;
        case (command[CREQ_OP_HI:CREQ_OP_LO])
          SOP_MEM_RD: begin
            if (mem_rd_seen.exists(line)) mem_rd_seen[line]++;
            else mem_rd_seen[line] = 1;
            clu_dat_queue.push_back({line_data(line, 1'b0), tag, 1'b0, KIND_MEM_RD});
            clu_dat_queue.push_back({line_data(line, 1'b1), tag, 1'b1, KIND_MEM_RD});
          end
          SOP_MEM_WR: begin
            if (mem_wr_seen.exists(line)) mem_wr_seen[line]++;
            else mem_wr_seen[line] = 1;
            write_due[tag] = int'(clu_cycle + ack_delay);
          end
          default: fail($sformatf("cluster command %h not expected", command));
        endcase
      end
      if (clu_out_dat_valid) begin
        logic [4:0] tag;
        tag = clu_out_dat_data[CDAT_TAG_HI:CDAT_TAG_LO];
        if (clu_out_dat_data[CDAT_KIND_HI:CDAT_KIND_LO] != KIND_MEM_WR) fail("cluster data other than a memory write");
        mem_wr_beats_seen++;
        write_beats[tag]++;
        if (clu_out_dat_data[CDAT_DATA_HI:CDAT_DATA_LO] != line_data(command_line[tag], clu_out_dat_data[CDAT_BEAT]))
          fail($sformatf("memory write beat of command %0d holds wrong data", tag));
      end
      for (int c = 0; c < 32; c++) begin
        if (write_due[c] >= 0 && write_beats[c] == 2 && int'(clu_cycle) >= write_due[c]) begin
          clu_rsp_queue.push_back({CRS_MEM_ACK, 5'(c), 3'd0, 2'd0, 2'd0, 9'd0});
          write_due[c] = -1;
          write_beats[c] = 0;
        end
      end
      if (!clu_in_dat_valid || clu_in_dat_ready) begin
        clu_in_dat_valid <= clu_dat_queue.size() != 0;
        if (clu_dat_queue.size() != 0) clu_in_dat_data <= clu_dat_queue.pop_front();
      end
      if (!clu_in_rsp_valid || clu_in_rsp_ready) begin
        clu_in_rsp_valid <= clu_rsp_queue.size() != 0;
        if (clu_rsp_queue.size() != 0) clu_in_rsp_data <= clu_rsp_queue.pop_front();
      end
    end
  end

  // Common steps
  task automatic bring_up();
    logic [31:0] rdata;
    #10;
    cfg_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #10;
    clu_rst_n = 1'b1;
    wait_ring(300);
    cfg_access(1'b1, 8'h01, 32'h0000_0100 | 32'(STOP), rdata);
    wait_link();
  endtask

  // A cluster reset lasts 8 ring cycles, or 4 cluster cycles on a slower cluster clock
  function automatic int reset_cycles();
    return clu_half * 8.0 > 8.0 ? int'(clu_half * 8.0) : 8;
  endfunction

  task automatic wait_link();
    logic [31:0] rdata;
    for (int tries = 0; tries < 200; tries++) begin
      cfg_access(1'b0, 8'h02, '0, rdata);
      if (rdata[1] && !rdata[2]) return;
    end
    fail("link not up");
  endtask

  task automatic wait_done(input int key, input int limit);
    for (int waited = 0; waited < limit && !(remote[key].done || remote[key].acked); waited++) wait_ring(1);
  endtask

  // The line can be ordered again: a read of it from another stop completes
  task automatic check_line_free(input logic [LINE_W-1:0] line, input logic [4:0] stop, input logic [3:0] tag);
    int key;
    key = key_of(stop, tag);
    issue(stop, tag, ROP_RDS, line, 1'b0);
    wait_done(key, 600);
    if (!remote[key].acked) fail($sformatf("read of line %h by stop %0d not served after the write (%0d retries)",
                                           line, stop, remote[key].retries));
  endtask

  task automatic check_error(input logic expect_lost);
    logic [31:0] rdata;
    cfg_access(1'b0, 8'h03, '0, rdata);
    if (rdata[1] != expect_lost) fail($sformatf("ERROR reads %h, lost-write flag expected %0d", rdata, expect_lost));
    if (rdata[2]) fail($sformatf("ERROR reads %h, unexpected message flagged", rdata));
    if (rdata != 0) cfg_access(1'b1, 8'h03, rdata, rdata);
  endtask

  // A memory write that meets a cluster reset of this home. Beat 0 is taken while the
  // cluster is in reset and beat 1 at the release or some cycles after it, or both
  // during the reset with an orphan's ACK_W after it. Beat 0 taken one cycle before
  // the release may still find the link up at the write queue. The write is given up
  // whole (WR_DONE, the lost-write flag, no MEM_WR and no beat at the new cluster) or
  // written whole, never flagged as unexpected, and the line is free again.
  int write_offsets [8] = '{0, 1, 2, 3, 5, 9, 17, 40};

  task automatic write_reset_round(input int round);
    logic [LINE_W-1:0] line;
    logic [4:0]        source;
    logic [3:0]        tag;
    int                key;
    int unsigned       writes_before;
    int unsigned       beats_before;
    bit                orphan;
    int                lead;
    int                offset;
    int unsigned       writes;
    int unsigned       beats;
    bit                whole;
    orphan = round >= 16;
    lead = round % 2 ? (orphan ? 6 : 1) : 4;
    offset = write_offsets[(round / 2) % 8];
    line = fresh_line();
    source = 5'(1 + round % 10);
    tag = 4'(round % 16);
    key = key_of(source, tag);
    if (orphan) begin
      // The requester's RDX, supplied by stop 3 and granted; the requester became an orphan
      leg_record[key] = {1'b1, 5'd3, 2'b00};
      issue(source, tag, ROP_RDX, line, 1'b1);
      for (int waited = 0; waited < 300 && !remote[key].granted; waited++) wait_ring(1);
      if (!remote[key].granted) fail($sformatf("round %0d: RDX not granted", round));
      remote[key].acked = 1'b1;
    end else begin
      issue(source, tag, ROP_WB, line, 1'b1);
      for (int waited = 0; waited < 300 && !remote[key].go; waited++) wait_ring(1);
      if (!remote[key].go) fail($sformatf("round %0d: no WB_GO", round));
    end
    writes_before = mem_wr_seen.exists(line) ? mem_wr_seen[line] : 0;
    beats_before = mem_wr_beats_seen;
    @(negedge ring_clk);
    clu_rst_n = 1'b0;
    wait_ring(reset_cycles() - lead);
    send_write(key, 0, 0);
    if (orphan) send_write(key, 1, 0);
    wait_ring(lead);
    @(negedge ring_clk);
    clu_rst_n = 1'b1;
    if (!orphan) send_write(key, 1, offset);
    wait_link();
    if (orphan) rsp_in_queue.push_back(make_response(POP_ACK_W, STOP, tag, remote[key].index, 8'd0, source));
    for (int waited = 0; waited < 400 && !remote[key].done; waited++) wait_ring(1);
    wait_ring(100);
    if (!remote[key].done) fail($sformatf("round %0d: no WR_DONE for stop %0d tag %0d", round, source, tag));
    else if (wr_done_count[key] != 1) fail($sformatf("round %0d: %0d WR_DONE", round, wr_done_count[key]));
    writes = (mem_wr_seen.exists(line) ? mem_wr_seen[line] : 0) - writes_before;
    beats = mem_wr_beats_seen - beats_before;
    whole = writes == 1 && beats == 2;
    if (!whole && (writes != 0 || beats != 0))
      fail($sformatf("round %0d: %0d MEM_WR and %0d beats of line %h sent to the new cluster", round, writes, beats, line));
    else if (whole && (orphan || lead > 1))
      fail($sformatf("round %0d: line %h written whole after a beat was taken in the reset", round, line));
    check_error(!whole);
    check_line_free(line, 5'd20, tag);
    check_error(1'b0);
    if (orphan) $display("round %0d (orphan, both beats in the reset) done", round);
    else $display("round %0d (writeback, beat 0 %0d cycles before the release, beat 1 %0d after) done, %s", round, lead, offset,
                  whole ? "written whole" : "given up");
  endtask

  // A memory read whose beat 1 waits for a slot across a cluster reset, after beat 0
  // has left. Through beats hold the local beats back, and the data output stops
  // while the cluster is reset, so that beat 1 leaves after the link is up.
  task automatic read_carried_round(input int round);
    logic [LINE_W-1:0] line;
    int                key;
    int                extra;
    line = fresh_line();
    key = key_of(5'd3, 4'(round));
    extra = round * 3;
    through_on = 1'b1;
    issue(5'd3, 4'(round), ROP_RDS, line, 1'b0);
    for (int waited = 0; waited < 2000 && remote[key].beats == 0; waited++) wait_ring(1);
    if (remote[key].beats != 1) begin
      fail($sformatf("round %0d: beat 0 not seen alone (%0d beats)", round, remote[key].beats));
    end
    @(negedge ring_clk);
    ring_out_dat_ready = 1'b0;
    clu_rst_n = 1'b0;
    wait_ring(12);
    clu_rst_n = 1'b1;
    wait_link();
    wait_ring(extra);
    @(negedge ring_clk);
    ring_out_dat_ready = 1'b1;
    for (int waited = 0; waited < 2000 && !remote[key].acked; waited++) wait_ring(1);
    wait_ring(300);
    through_on = 1'b0;
    wait_ring(50);
    if (!remote[key].acked) fail($sformatf("round %0d: read not completed", round));
    if (mem_rd_seen[line] != 1) fail($sformatf("round %0d: %0d MEM_RD of line %h", round, mem_rd_seen[line], line));
    if (remote[key].beats != 2) fail($sformatf("round %0d: the requester got %0d beats", round, remote[key].beats));
    check_error(1'b0);
    check_line_free(line, 5'd4, 4'(round));
    $display("round %0d (output released %0d cycles after the link) done", round, extra);
  endtask

  // Ten stops read lines of this home with RDX and write them back, one writeback
  // every 45 to 70 cycles, while through beats are offered in every cycle
  task automatic writeback_window(input int window, input int delay);
    int unsigned in_rate;
    int unsigned out_rate;
    int unsigned usable;
    int unsigned writes_before;
    int          next_writer;
    int          holds [10];
    bit          stop_run;
    ack_delay = delay;
    writes_before = writes_done;
    count_in = 0;
    count_out = 0;
    count_lost = 0;
    counting = 1'b1;
    stop_run = 1'b0;
    fork
      begin
        wait_ring(window);
        counting = 1'b0;
        stop_run = 1'b1;
      end
      while (!stop_run) begin
        for (int s = 0; s < 10; s++) begin
          int rkey;
          int wkey;
          rkey = key_of(5'(s + 1), 4'd0);
          wkey = key_of(5'(s + 1), 4'd1);
          if (!remote.exists(rkey) || (remote[rkey].acked && (!remote.exists(wkey) || remote[wkey].done)
                                        && holds[s] == 0)) begin
            issue(5'(s + 1), 4'd0, ROP_RDX, fresh_line(), 1'b0);
            holds[s] = 1;
          end
        end
        wait_ring($urandom_range(45, 70));
        for (int tries = 0; tries < 10; tries++) begin
          int s;
          int rkey;
          s = (next_writer + tries) % 10;
          rkey = key_of(5'(s + 1), 4'd0);
          if (holds[s] == 1 && remote[rkey].acked) begin
            issue(5'(s + 1), 4'd1, ROP_WB, remote[rkey].line, 1'b0);
            holds[s] = 0;
            next_writer = s + 1;
            break;
          end
        end
      end
    join
    in_rate = count_in * 1000 / window;
    out_rate = count_out * 1000 / window;
    usable = 1000 - count_lost * 1000 / window;
    $display("FIGURE dat_in_per_kcycle %0d (MEM_ACK %0d cycles after MEM_WR)", in_rate, delay);
    $display("FIGURE dat_out_per_kcycle %0d (MEM_ACK %0d cycles after MEM_WR)", out_rate, delay);
    $display("FIGURE dat_usable_slots_per_kcycle %0d (%0d writebacks in %0d cycles)", usable, writes_done - writes_before, window);
    if (writes_done - writes_before < window / 75) fail($sformatf("only %0d writebacks finished", writes_done - writes_before));
    if (in_rate < 980) fail($sformatf("data input took %0d beats per 1000 cycles", in_rate));
    if (out_rate < 980) fail($sformatf("data output sent %0d beats per 1000 cycles", out_rate));
  endtask

  initial begin
    #200000;
    $display("tb_home_data FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    real clu_ns;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("clu_ns=%f", clu_ns)) clu_half = clu_ns / 2.0;
    bring_up();
    case (test_name)
      "write_reset": begin
        for (int round = 0; round < 20; round++) write_reset_round(round);
      end
      "read_carried": begin
        for (int round = 0; round < 4; round++) read_carried_round(round);
      end
      "writeback_rate": begin
        through_on = 1'b1;
        wait_ring(200);
        writeback_window(4000, 1);
        writeback_window(4000, 8);
        through_on = 1'b0;
        wait_ring(500);
        check_error(1'b0);
      end
      default: fail($sformatf("no test %s", test_name));
    endcase
    if (errors == 0) $display("tb_home_data PASS");
    else $display("tb_home_data FAIL: %0d errors", errors);
    $finish;
  end

endmodule
