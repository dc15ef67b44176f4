// Top-N merge block: ingest, partitioner, write scheduler, banks, merge engines and result stream.
module tnm
  import tnm_pkg::*;
#(
  parameter int ENGINES = tnm_pkg::DEFAULT_ENGINES
) (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [255:0] ingest_tdata,
  input  logic [1:0]   ingest_tkeep,
  input  logic         ingest_tuser,
  input  logic         ingest_tlast,
  input  logic         ingest_tvalid,
  output logic         ingest_tready,

  output logic [255:0] result_tdata,
  output logic [1:0]   result_tkeep,
  output logic         result_tuser,
  output logic         result_tlast,
  output logic         result_tvalid,
  input  logic         result_tready
);

  // CLOCK AND RESET
  logic core_clk;
  logic reset_n;

  tnm_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  tnm_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (reset_n)
  );

  // Chains are stitched in layout.
  assign scan_out = '0;

  // CLOCK GATE TEST ENABLE
  logic gate_test_enable;

  assign gate_test_enable = scan_en | scan_mode;

  // INGEST
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_rows;
  logic [1:0]   beat_keep;
  logic         beat_last;
  logic         beat_config;
  logic         beat_start;
  logic [6:0]   beat_n;
  logic [31:0]  beat_seed;
  logic         beat_orphan;
  logic         merge_done;

  tnm_ingest u_ingest (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (gate_test_enable),
    .ingest_tdata  (ingest_tdata),
    .ingest_tkeep  (ingest_tkeep),
    .ingest_tuser  (ingest_tuser),
    .ingest_tlast  (ingest_tlast),
    .ingest_tvalid (ingest_tvalid),
    .ingest_tready (ingest_tready),
    .merge_done    (merge_done),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_rows     (beat_rows),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_config   (beat_config),
    .beat_start    (beat_start),
    .beat_n        (beat_n),
    .beat_seed     (beat_seed),
    .beat_orphan   (beat_orphan)
  );

  // PARTITIONER
  logic         hashed_valid;
  logic         hashed_ready;
  logic [255:0] hashed_rows;
  logic [1:0]   hashed_keep;
  logic         hashed_last;
  logic         hashed_config;
  logic         hashed_start;
  logic [6:0]   hashed_n;
  logic         hashed_orphan;
  logic [3:0]   hashed_partition0;
  logic [3:0]   hashed_partition1;

  tnm_partitioner u_partitioner (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (gate_test_enable),
    .in_valid       (beat_valid),
    .in_ready       (beat_ready),
    .in_rows        (beat_rows),
    .in_keep        (beat_keep),
    .in_last        (beat_last),
    .in_config      (beat_config),
    .in_start       (beat_start),
    .in_n           (beat_n),
    .in_seed        (beat_seed),
    .in_orphan      (beat_orphan),
    .out_valid      (hashed_valid),
    .out_ready      (hashed_ready),
    .out_rows       (hashed_rows),
    .out_keep       (hashed_keep),
    .out_last       (hashed_last),
    .out_config     (hashed_config),
    .out_start      (hashed_start),
    .out_n          (hashed_n),
    .out_orphan     (hashed_orphan),
    .out_partition0 (hashed_partition0),
    .out_partition1 (hashed_partition1)
  );

  // WRITE SCHEDULER
  logic                 write_a_valid;
  logic [3:0]           write_a_bank;
  logic [7:0]           write_a_address;
  logic [127:0]         write_a_data;
  logic                 write_b_valid;
  logic [3:0]           write_b_bank;
  logic [7:0]           write_b_address;
  logic [127:0]         write_b_data;
  logic                 descriptor_write_valid;
  logic [7:0]           descriptor_write_address;
  logic [16:0]          descriptor_write_data;
  logic [15:0][4:0]     run_count;
  logic                 batch_closed;
  logic                 batch_overflow;
  logic [6:0]           batch_n;

  tnm_write_scheduler u_write_scheduler (
    .clk                      (core_clk),
    .reset_n                  (reset_n),
    .scan_en                  (gate_test_enable),
    .in_valid                 (hashed_valid),
    .in_ready                 (hashed_ready),
    .in_rows                  (hashed_rows),
    .in_keep                  (hashed_keep),
    .in_last                  (hashed_last),
    .in_config                (hashed_config),
    .in_start                 (hashed_start),
    .in_n                     (hashed_n),
    .in_orphan                (hashed_orphan),
    .in_partition0            (hashed_partition0),
    .in_partition1            (hashed_partition1),
    .write_a_valid            (write_a_valid),
    .write_a_bank             (write_a_bank),
    .write_a_address          (write_a_address),
    .write_a_data             (write_a_data),
    .write_b_valid            (write_b_valid),
    .write_b_bank             (write_b_bank),
    .write_b_address          (write_b_address),
    .write_b_data             (write_b_data),
    .descriptor_write_valid   (descriptor_write_valid),
    .descriptor_write_address (descriptor_write_address),
    .descriptor_write_data    (descriptor_write_data),
    .run_count                (run_count),
    .batch_closed             (batch_closed),
    .batch_overflow           (batch_overflow),
    .batch_n                  (batch_n),
    .merge_done               (merge_done)
  );

  // PARTITION BANKS
  logic [15:0]        bank_read_valid;
  logic [15:0][7:0]   bank_read_address;
  logic [15:0][127:0] bank_read_data;

  for (genvar bank = 0; bank < PARTITIONS; bank++) begin : g_bank
    tnm_bank #(
      .INDEX (bank)
    ) u_bank (
      .clk             (core_clk),
      .reset_n         (reset_n),
      .scan_en         (gate_test_enable),
      .write_a_valid   (write_a_valid),
      .write_a_bank    (write_a_bank),
      .write_a_address (write_a_address),
      .write_a_data    (write_a_data),
      .write_b_valid   (write_b_valid),
      .write_b_bank    (write_b_bank),
      .write_b_address (write_b_address),
      .write_b_data    (write_b_data),
      .read_valid      (bank_read_valid[bank]),
      .read_address    (bank_read_address[bank]),
      .read_data       (bank_read_data[bank])
    );
  end

  // DESCRIPTOR STORE
  logic [ENGINES-1:0]        descriptor_request_valid;
  logic [ENGINES-1:0][7:0]   descriptor_request_address;
  logic [ENGINES-1:0]        descriptor_request_grant;
  logic [ENGINES-1:0]        descriptor_response_valid;
  logic [16:0]               descriptor_response_data;

  tnm_descriptor_store #(
    .ENGINES (ENGINES)
  ) u_descriptor_store (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .scan_en          (gate_test_enable),
    .write_valid      (descriptor_write_valid),
    .write_address    (descriptor_write_address),
    .write_data       (descriptor_write_data),
    .request_valid    (descriptor_request_valid),
    .request_address  (descriptor_request_address),
    .request_grant    (descriptor_request_grant),
    .response_valid   (descriptor_response_valid),
    .response_data    (descriptor_response_data)
  );

  // BATCH CONTROL
  logic               engine_start;
  logic [6:0]         merge_n;
  logic               merging;
  logic               merge_overflow;
  logic [ENGINES-1:0] engine_done;
  logic               last_sent;

  tnm_batch_control u_batch_control (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .batch_closed   (batch_closed),
    .batch_overflow (batch_overflow),
    .batch_n        (batch_n),
    .last_sent      (last_sent),
    .engine_start   (engine_start),
    .merge_n        (merge_n),
    .merging        (merging),
    .merge_overflow (merge_overflow),
    .merge_done     (merge_done)
  );

  // MERGE ENGINES
  logic [ENGINES-1:0]        engine_row_valid;
  logic [ENGINES-1:0][127:0] engine_row_data;
  logic [ENGINES-1:0]        engine_row_ready;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    localparam int FIRST = first_partition(engine, ENGINES);
    localparam int COUNT = partition_count(engine, ENGINES);

    logic [COUNT-1:0]        read_valid;
    logic [7:0]              read_address;
    logic [COUNT-1:0][127:0] read_data;

    tnm_merge_engine #(
      .FIRST          (FIRST),
      .COUNT          (COUNT),
      .SURVIVOR_DEPTH (survivor_depth(ENGINES))
    ) u_merge_engine (
      .clk              (core_clk),
      .reset_n          (reset_n),
      .scan_en          (gate_test_enable),
      .start            (engine_start),
      .n                (merge_n),
      .run_count        (run_count[FIRST+COUNT-1:FIRST]),
      .request_valid    (descriptor_request_valid[engine]),
      .request_address  (descriptor_request_address[engine]),
      .request_grant    (descriptor_request_grant[engine]),
      .response_valid   (descriptor_response_valid[engine]),
      .response_data    (descriptor_response_data),
      .read_valid       (read_valid),
      .read_address     (read_address),
      .read_data        (read_data),
      .row_valid        (engine_row_valid[engine]),
      .row_data         (engine_row_data[engine]),
      .row_ready        (engine_row_ready[engine]),
      .done             (engine_done[engine])
    );

    for (genvar slot = 0; slot < COUNT; slot++) begin : g_owned
      assign bank_read_valid[FIRST+slot] = read_valid[slot];
      assign bank_read_address[FIRST+slot] = read_address;
      assign read_data[slot] = bank_read_data[FIRST+slot];
    end
  end

  // RESULT
  tnm_result #(
    .ENGINES (ENGINES)
  ) u_result (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (gate_test_enable),
    .row_valid     (engine_row_valid),
    .row_data      (engine_row_data),
    .row_ready     (engine_row_ready),
    .engine_done   (engine_done),
    .merging       (merging),
    .overflow      (merge_overflow),
    .last_sent     (last_sent),
    .result_tdata  (result_tdata),
    .result_tkeep  (result_tkeep),
    .result_tuser  (result_tuser),
    .result_tlast  (result_tlast),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready)
  );

endmodule
