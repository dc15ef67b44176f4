// Seeded CRC-32C partitioner for the two rows of a beat.
module tnm_partitioner (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_rows,
  input  logic [1:0]   in_keep,
  input  logic         in_last,
  input  logic         in_config,
  input  logic         in_start,
  input  logic [6:0]   in_n,
  input  logic [31:0]  in_seed,
  input  logic         in_orphan,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_rows,
  output logic [1:0]   out_keep,
  output logic         out_last,
  output logic         out_config,
  output logic         out_start,
  output logic [6:0]   out_n,
  output logic         out_orphan,
  output logic [3:0]   out_partition0,
  output logic [3:0]   out_partition1
);

  // STUB: replaced by the unit's implementation
  assign in_ready = '0;
  assign out_valid = '0;
  assign out_rows = '0;
  assign out_keep = '0;
  assign out_last = '0;
  assign out_config = '0;
  assign out_start = '0;
  assign out_n = '0;
  assign out_orphan = '0;
  assign out_partition0 = '0;
  assign out_partition1 = '0;

endmodule
