// Ingest port: port register, skid queue, configuration decode and run tracking.
module tnm_ingest (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [255:0] ingest_tdata,
  input  logic [1:0]   ingest_tkeep,
  input  logic         ingest_tuser,
  input  logic         ingest_tlast,
  input  logic         ingest_tvalid,
  output logic         ingest_tready,
  input  logic         merge_done,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_rows,
  output logic [1:0]   beat_keep,
  output logic         beat_last,
  output logic         beat_config,
  output logic         beat_start,
  output logic [6:0]   beat_n,
  output logic [31:0]  beat_seed,
  output logic         beat_orphan
);

  // STUB: replaced by the unit's implementation
  assign ingest_tready = '0;
  assign beat_valid = '0;
  assign beat_rows = '0;
  assign beat_keep = '0;
  assign beat_last = '0;
  assign beat_config = '0;
  assign beat_start = '0;
  assign beat_n = '0;
  assign beat_seed = '0;
  assign beat_orphan = '0;

endmodule
