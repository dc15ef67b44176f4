// Merge engine: descriptor fetch, leaf refill, loser tree and group truncation.
module tnm_merge_engine
#(
  parameter int FIRST = 0,
  parameter int COUNT = 8,
  parameter int SURVIVOR_DEPTH = 2
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [6:0]              n,
  input  logic [COUNT-1:0][4:0]   run_count,
  output logic                    request_valid,
  output logic [7:0]              request_address,
  input  logic                    request_grant,
  input  logic                    response_valid,
  input  logic [16:0]             response_data,
  output logic [COUNT-1:0]        read_valid,
  output logic [7:0]              read_address,
  input  logic [COUNT-1:0][127:0] read_data,
  output logic                    row_valid,
  output logic [127:0]            row_data,
  input  logic                    row_ready,
  output logic                    done
);

  // STUB: replaced by the unit's implementation
  assign request_valid = '0;
  assign request_address = '0;
  assign read_valid = '0;
  assign read_address = '0;
  assign row_valid = '0;
  assign row_data = '0;
  assign done = '0;

endmodule
