// Valid/ready source of numbered words; a new epoch restarts the numbering
module stream_source #(
  parameter int WIDTH = 24,
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  int               epoch,
  input  logic             run,
  input  int               stall_percent,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data,
  output int               sent
);

  import stream_pkg::*;

  int   held_epoch;
  int   number;
  logic offer;

  // Sample on the edge, drive shortly after it
  initial begin
    held_epoch = -1;
    number = 0;
    valid = 1'b0;
    data = '0;
    sent = 0;
    forever begin
      @(posedge clk);
      offer = valid;
      if (epoch != held_epoch) begin
        held_epoch = epoch;
        number = 0;
        sent = 0;
        offer = 1'b0;
      end else begin
        if (valid && ready) begin
          sent = sent + 1;
          number = number + 1;
        end
        if (!valid || ready) begin
          offer = run && $urandom_range(99) >= stall_percent;
        end
      end
      #0.05;
      valid = offer;
      data = pattern(CHANNEL, epoch, number)[WIDTH-1:0];
    end
  end

endmodule
