// Result stream: collects engine rows into beats behind a two-entry skid buffer.
module tnm_result
#(
  parameter int ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic [ENGINES-1:0]        row_valid,
  input  logic [ENGINES-1:0][127:0] row_data,
  output logic [ENGINES-1:0]        row_ready,
  input  logic [ENGINES-1:0]        engine_done,
  input  logic                      merging,
  input  logic                      overflow,
  output logic                      last_sent,
  output logic [255:0]              result_tdata,
  output logic [1:0]                result_tkeep,
  output logic                      result_tuser,
  output logic                      result_tlast,
  output logic                      result_tvalid,
  input  logic                      result_tready
);

  // STUB: replaced by the unit's implementation
  assign row_ready = '0;
  assign last_sent = '0;
  assign result_tdata = '0;
  assign result_tkeep = '0;
  assign result_tuser = '0;
  assign result_tlast = '0;
  assign result_tvalid = '0;

endmodule
