// Valid/ready sink that checks the numbered words of one channel in order
module stream_sink #(
  parameter int WIDTH = 24,
  parameter int CHANNEL = 0,
  parameter string NAME = "sink"
) (
  input  logic             clk,
  input  int               epoch,
  input  int               stall_percent,
  input  logic             valid,
  output logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               received,
  output int               errors
);

  import stream_pkg::*;

  int               held_epoch;
  logic             accept;
  logic [WIDTH-1:0] expected;

  // Sample on the edge, drive shortly after it
  initial begin
    held_epoch = -1;
    ready = 1'b0;
    received = 0;
    errors = 0;
    forever begin
      @(posedge clk);
      if (epoch != held_epoch) begin
        held_epoch = epoch;
        received = 0;
        accept = 1'b0;
      end else begin
        if (valid && ready) begin
          expected = pattern(CHANNEL, epoch, received)[WIDTH-1:0];
          if (data !== expected) begin
            errors = errors + 1;
            $display("ERROR %s: word %0d of epoch %0d is %h, expected %h", NAME, received, epoch, data, expected);
          end
          received = received + 1;
        end
        accept = $urandom_range(99) >= stall_percent;
      end
      #0.05;
      ready = accept;
    end
  end

endmodule
