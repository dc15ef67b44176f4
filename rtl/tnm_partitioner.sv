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

  typedef struct packed {
    logic [255:0] rows;
    logic [1:0]   keep;
    logic         last;
    logic         configuration;
    logic         start;
    logic [6:0]   n;
    logic         orphan;
    logic [3:0]   partition0;
    logic [3:0]   partition1;
  } stage_t;

  // CRC-32C, reflected, over the group id least significant byte first
  function automatic logic [31:0] crc32c_group(input logic [31:0] seed, input logic [31:0] group);
    logic [31:0] crc;
    crc = seed ^ group;
    for (int step = 0; step < 32; step++) begin
      crc = {1'b0, crc[31:1]} ^ (crc[0] ? 32'h82F6_3B78 : 32'h0000_0000);
    end
    return crc;
  endfunction

  // The CRC is linear in seed ^ group, so each CRC bit is the parity of a fixed set of input bits.
  function automatic logic [31:0][31:0] crc32c_rows();
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = crc32c_group(32'd0, 32'd1 << input_bit);
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        rows[output_bit][input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] CRC_ROWS = crc32c_rows();

  // HANDSHAKE
  // A second entry catches the beat that arrives while the output stalls, so in_ready can come
  // from a register and still pass a beat every cycle.
  logic main_valid;
  logic skid_valid;
  logic in_fire;
  logic main_free;
  logic main_load;
  logic skid_load;

  assign in_ready = !skid_valid;
  assign in_fire = in_valid & in_ready;
  assign main_free = !main_valid | out_ready;
  assign main_load = main_free & (skid_valid | in_fire);
  assign skid_load = in_fire & !main_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | in_fire;
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // SEED
  logic [31:0] seed;
  logic        seed_load;
  logic        seed_clk;

  assign seed_load = in_fire & in_config & in_start;

  tnm_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_load | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!reset_n) begin
      seed <= 32'd0;
    end else begin
      seed <= in_seed;
    end
  end

  // HASH
  // Partition bit k is CRC bit k + seed[4:0]. The CRC rows behind the four bits and the seed's own
  // share of them come from the seed register alone, so only a masked parity follows the rows.
  logic [3:0][31:0] partition_mask;
  logic [3:0]       seed_parity;
  logic [1:0][31:0] group;
  logic [1:0][3:0]  partition;
  stage_t           hashed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      partition_mask[k] = CRC_ROWS[5'(seed[4:0] + 5'(k))];
      seed_parity[k] = ^(partition_mask[k] & seed);
    end
  end

  assign group[0] = tnm_pkg::row_group(in_rows[127:0]);
  assign group[1] = tnm_pkg::row_group(in_rows[255:128]);

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int k = 0; k < 4; k++) begin
        partition[row][k] = (^(partition_mask[k] & group[row])) ^ seed_parity[k];
      end
    end
  end

  always_comb begin
    hashed.rows = in_rows;
    hashed.keep = in_keep;
    hashed.last = in_last;
    hashed.configuration = in_config;
    hashed.start = in_start;
    hashed.n = in_n;
    hashed.orphan = in_orphan;
    hashed.partition0 = partition[0];
    hashed.partition1 = partition[1];
  end

  // STAGE REGISTERS
  stage_t main_stage;
  stage_t skid_stage;
  logic   main_clk;
  logic   skid_clk;

  tnm_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_stage <= skid_valid ? skid_stage : hashed;
  end

  tnm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_stage <= hashed;
  end

  assign out_valid = main_valid;
  assign out_rows = main_stage.rows;
  assign out_keep = main_stage.keep;
  assign out_last = main_stage.last;
  assign out_config = main_stage.configuration;
  assign out_start = main_stage.start;
  assign out_n = main_stage.n;
  assign out_orphan = main_stage.orphan;
  assign out_partition0 = main_stage.partition0;
  assign out_partition1 = main_stage.partition1;

endmodule
