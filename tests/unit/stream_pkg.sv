// Word patterns shared by the stream sources and sinks
package stream_pkg;

  localparam int WORD_W = 288;

  // Low 16 bits carry the sequence number, the rest is a hash of channel, epoch and number
  function automatic logic [WORD_W-1:0] pattern(input int channel, input int epoch, input int number);
    logic [WORD_W-1:0] bits;
    logic [31:0]  state;
    state = (32'(channel) * 32'h9E3779B1) ^ (32'(epoch) * 32'h85EBCA77) ^ 32'(number);
    for (int i = 0; i < 9; i++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      bits[i*32+:32] = state ^ (state >> 15);
    end
    bits[15:0] = 16'(number);
    return bits;
  endfunction

endpackage
