// Local responses into the response egress: records first, then the home, the
// local request table and NODATA
module response_arbiter
  import bayamo_pkg::*;
(
  input  logic             record_valid,
  output logic             record_ready,
  input  logic [RSP_W-1:0] record_data,
  input  logic             home_valid,
  output logic             home_ready,
  input  logic [RSP_W-1:0] home_data,
  input  logic             table_valid,
  output logic             table_ready,
  input  logic [RSP_W-1:0] table_data,
  input  logic             nodata_valid,
  output logic             nodata_ready,
  input  logic [RSP_W-1:0] nodata_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [RSP_W-1:0] out_data
);

  assign out_valid = record_valid || home_valid || table_valid || nodata_valid;
  assign record_ready = out_ready;
  assign home_ready = out_ready && !record_valid;
  assign table_ready = out_ready && !record_valid && !home_valid;
  assign nodata_ready = out_ready && !record_valid && !home_valid && !table_valid;

  always_comb begin
    if (record_valid) begin
      out_data = record_data;
    end else if (home_valid) begin
      out_data = home_data;
    end else if (table_valid) begin
      out_data = table_data;
    end else begin
      out_data = nodata_data;
    end
  end

endmodule
