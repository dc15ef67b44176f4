// Batch sequence: closing, merging and flushing.
module tnm_batch_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       batch_closed,
  input  logic       batch_overflow,
  input  logic [6:0] batch_n,
  input  logic       last_sent,
  output logic       engine_start,
  output logic [6:0] merge_n,
  output logic       merging,
  output logic       merge_overflow,
  output logic       merge_done
);

  // STUB: replaced by the unit's implementation
  assign engine_start = '0;
  assign merge_n = '0;
  assign merging = '0;
  assign merge_overflow = '0;
  assign merge_done = '0;

endmodule
