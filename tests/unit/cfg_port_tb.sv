// Unit testbench of the configuration port and registers
module cfg_port_tb;

  localparam int TRACKER_DEPTH = 24;

  logic ring_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic ring_rst_sync_n;
  logic cfg_rst_sync_n;

  real ring_half = 0.5;

  // Half period is set at run time and never zero
  /* verilator lint_off ZERODLY */
  initial begin
    forever #(ring_half) ring_clk = ~ring_clk;
  end
  /* verilator lint_on ZERODLY */

  initial begin
    #0.21;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Host
  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;

  // Core side
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        drained = 1'b0;
  logic        link_up = 1'b0;
  logic        tag_walk_busy = 1'b0;
  logic        status_reserved = 1'b0;
  logic [2:0]  error_pulse = '0;
  logic [5:0]  event_pulse = '0;
  logic [15:0] injection_wait = '0;
  logic [4:0]  stop_id;
  logic        enable;
  logic [1:0]  pred_mode;
  logic        hold;

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .rst_out_n(ring_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .rst_out_n(cfg_rst_sync_n)
  );

  cfg_port dut_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_sync_n),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_sync_n),
    .access      (access),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  cfg_regs #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) dut_regs (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .drained         (drained),
    .link_up         (link_up),
    .tag_walk_busy   (tag_walk_busy),
    .status_reserved (status_reserved),
    .error_tag_parity(error_pulse[0]),
    .error_lost_write(error_pulse[1]),
    .error_unexpected(error_pulse[2]),
    .event_forwarded (event_pulse[0]),
    .event_held      (event_pulse[1]),
    .event_retry     (event_pulse[2]),
    .event_ordered   (event_pulse[3]),
    .event_tag_parity(event_pulse[4]),
    .event_snoop_sent(event_pulse[5]),
    .injection_wait  (injection_wait),
    .stop_id         (stop_id),
    .enable          (enable),
    .pred_mode       (pred_mode),
    .hold            (hold)
  );

  int errors;
  int checks;
  int accesses_seen;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // Four-phase rules seen at the port, sampled away from both clock edges of the port
  logic        ack_before;
  logic [31:0] rdata_before;
  logic        host_reset;

  initial forever begin
    @(negedge cfg_clk);
    if (cfg_ack && !ack_before && !cfg_req && !host_reset) begin
      errors++;
      $display("ERROR %0t: cfg_ack rose without cfg_req", $time);
    end
    if (!cfg_ack && ack_before && cfg_req && cfg_rst_sync_n) begin
      errors++;
      $display("ERROR %0t: cfg_ack fell while cfg_req was high", $time);
    end
    if (cfg_ack && ack_before && cfg_rdata != rdata_before) begin
      errors++;
      $display("ERROR %0t: cfg_rdata changed while cfg_ack was high", $time);
    end
    ack_before = cfg_ack;
    rdata_before = cfg_rdata;
  end

  // Control outputs known from the first edges of reset on
  initial forever begin
    @(negedge cfg_clk);
    if ($time > 12 && $isunknown({cfg_ack, access, stop_id, enable, pred_mode, hold})) begin
      errors++;
      $display("ERROR %0t: unknown control output", $time);
    end
  end

  // Each access is made once
  initial forever begin
    @(posedge ring_clk);
    if (access && ring_rst_sync_n) begin
      accesses_seen++;
    end
  end

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // One host access, fields held until cfg_ack rises
  logic [31:0] last_rdata;

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    int wait_cycles;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    wait_cycles = 0;
    while (!cfg_ack && wait_cycles < 100) begin
      @(negedge cfg_clk);
      wait_cycles++;
    end
    check(cfg_ack, $sformatf("no cfg_ack for address %h", addr));
    last_rdata = cfg_rdata;
    #1;
    cfg_write = 1'b0;
    cfg_addr = 8'hEE;
    cfg_wdata = 32'hDEADBEEF;
    cfg_req = 1'b0;
    wait_cycles = 0;
    while (cfg_ack && wait_cycles < 100) begin
      @(negedge cfg_clk);
      wait_cycles++;
    end
    check(!cfg_ack, "cfg_ack stuck high");
    #1;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    cfg_access(1'b1, addr, wdata);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    cfg_access(1'b0, addr, '0);
    check(last_rdata == expected, $sformatf("%s: read %h at %h, expected %h", what, last_rdata, addr, expected));
  endtask

  task automatic pulse_events(input logic [5:0] which, input int count);
    repeat (count) begin
      @(posedge ring_clk);
      #0.1;
      event_pulse = which;
      @(posedge ring_clk);
      #0.1;
      event_pulse = '0;
    end
  endtask

  task automatic pulse_errors(input logic [2:0] which);
    @(posedge ring_clk);
    #0.1;
    error_pulse = which;
    @(posedge ring_clk);
    #0.1;
    error_pulse = '0;
  endtask

  // Cfg reset at every point of an access, then a read in the first cycle after it
  task automatic cfg_reset_sweep();
    logic [31:0] value;
    for (int delay = 0; delay < 8; delay++) begin
      write_reg(8'h01, 32'h0000_0001);
      cfg_write = 1'b1;
      cfg_addr = 8'h01;
      cfg_wdata = 32'h0000_0002;
      cfg_req = 1'b1;
      cfg_cycles(delay);
      #0.3;
      cfg_rst_n = 1'b0;
      host_reset = 1'b1;
      cfg_req = 1'b0;
      cfg_cycles(3);
      #0.3;
      cfg_rst_n = 1'b1;
      host_reset = 1'b0;
      check(!cfg_ack, "cfg_ack high after a cfg reset");
      cfg_access(1'b0, 8'h01, '0);
      value = last_rdata;
      check(value == 32'h1 || value == 32'h2, $sformatf("CTRL %h after a cfg reset at cycle %0d", value, delay));
    end
  endtask

  // Sequence
  logic [31:0] value;
  int seen_before;

  initial begin
    errors = 0;
    checks = 0;
    accesses_seen = 0;
    host_reset = 1'b1;
    ack_before = 1'b0;
    rdata_before = '0;
    $display("cfg_port_tb: start");
    ring_cycles(10);
    #0.1;
    ring_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    host_reset = 1'b0;

    // Access in the first cycle after both resets end
    expect_reg(8'h00, 32'h0020_1020, "PARAMS");

    // Control, mode 3 reads back and predicts
    write_reg(8'h01, 32'hFFFF_FFFF);
    expect_reg(8'h01, 32'h0000_171F, "CTRL all ones");
    check(stop_id == 5'h1F && enable && pred_mode == 2'd0 && hold, "CTRL outputs for all ones");
    write_reg(8'h01, 32'h0000_0405);
    expect_reg(8'h01, 32'h0000_0405, "CTRL mode 2");
    check(stop_id == 5'h05 && !enable && pred_mode == 2'd2 && !hold, "CTRL outputs for mode 2");

    // Status
    drained = 1'b1;
    link_up = 1'b1;
    status_reserved = 1'b1;
    expect_reg(8'h02, 32'h0000_000B, "STATUS");
    drained = 1'b0;
    link_up = 1'b0;
    tag_walk_busy = 1'b1;
    status_reserved = 1'b0;
    expect_reg(8'h02, 32'h0000_0004, "STATUS walk");
    tag_walk_busy = 1'b0;

    // Sticky errors, write 1 to clear
    pulse_errors(3'b101);
    expect_reg(8'h03, 32'h0000_0005, "ERROR set");
    write_reg(8'h03, 32'h0000_0001);
    expect_reg(8'h03, 32'h0000_0004, "ERROR after clearing bit 0");
    pulse_errors(3'b010);
    write_reg(8'h03, 32'hFFFF_FFFF);
    expect_reg(8'h03, 32'h0000_0000, "ERROR cleared");

    // Counters count pulses and load on write
    for (int i = 0; i < 6; i++) begin
      pulse_events(6'(1 << i), i + 3);
    end
    for (int i = 0; i < 6; i++) begin
      expect_reg(8'h04 + 8'(i), 32'(i + 3), $sformatf("counter %0d", i));
    end
    write_reg(8'h05, 32'hFFFF_FFFF);
    pulse_events(6'b000010, 1);
    expect_reg(8'h05, 32'h0000_0000, "counter wraps");
    write_reg(8'h07, 32'h0000_1234);
    expect_reg(8'h07, 32'h0000_1234, "counter loaded");

    // Longest injection wait
    @(posedge ring_clk);
    injection_wait = 16'd7;
    ring_cycles(3);
    injection_wait = 16'd300;
    ring_cycles(1);
    injection_wait = 16'd12;
    ring_cycles(3);
    expect_reg(8'h0A, 32'd300, "longest wait");
    write_reg(8'h0A, 32'h0000_FFFF);
    expect_reg(8'h0A, 32'd12, "longest wait after clearing");
    injection_wait = 16'd0;

    // Unmapped addresses
    write_reg(8'h0B, 32'h1234_5678);
    expect_reg(8'h0B, 32'h0, "unmapped 0x0B");
    expect_reg(8'hFF, 32'h0, "unmapped 0xFF");
    expect_reg(8'h01, 32'h0000_0405, "CTRL after unmapped writes");

    // One access per handshake
    seen_before = accesses_seen;
    expect_reg(8'h00, 32'h0020_1020, "PARAMS again");
    check(accesses_seen == seen_before + 1, "access made more than once");

    $display("%0t: cfg reset in mid-access", $time);
    write_reg(8'h04, 32'd123);
    cfg_reset_sweep();
    expect_reg(8'h04, 32'd123, "counter kept through cfg resets");
    check(stop_id == 5'h01 || stop_id == 5'h02, "stop_id kept through cfg resets");

    // Ring reset alone while idle, then an access in the first cycle after it ends
    write_reg(8'h01, 32'h0000_0003);
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    #0.1;
    ring_rst_n = 1'b1;
    expect_reg(8'h01, 32'h0, "CTRL after a ring reset");
    expect_reg(8'h04, 32'h0, "counter after a ring reset");

    $display("%0t: ring reset in mid-access", $time);
    // Ring reset alone in mid-access: no hang, the held request is served after the reset
    for (int delay = 0; delay < 12; delay++) begin
      write_reg(8'h01, 32'h0000_0001);
      fork
        write_reg(8'h01, 32'h0000_0002);
        begin
          ring_cycles(delay);
          #0.1;
          ring_rst_n = 1'b0;
          ring_cycles(6);
          #0.1;
          ring_rst_n = 1'b1;
        end
      join
      cfg_access(1'b0, 8'h01, '0);
      value = last_rdata;
      check(value == 32'h0 || value == 32'h2, $sformatf("CTRL %h after a ring reset at cycle %0d", value, delay));
    end

    $display("%0t: long ring reset", $time);
    // Long ring reset: cfg_ack waits for its end
    fork
      begin
        ring_cycles(2);
        #0.1;
        ring_rst_n = 1'b0;
        ring_cycles(200);
        #0.1;
        ring_rst_n = 1'b1;
      end
      begin
        cfg_cycles(4);
        expect_reg(8'h00, 32'h0020_1020, "PARAMS across a long ring reset");
      end
    join
    expect_reg(8'h01, 32'h0, "CTRL after a long ring reset");

    // Cfg resets again with the ring clock slower than cfg_clk
    $display("%0t: slow ring clock", $time);
    ring_half = 7.5;
    write_reg(8'h04, 32'd77);
    cfg_reset_sweep();
    expect_reg(8'h04, 32'd77, "counter kept through cfg resets, slow ring clock");

    $display("cfg_port_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "cfg_port_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "cfg_port_tb: watchdog");
  end

endmodule
