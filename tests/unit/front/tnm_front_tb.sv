// Unit testbench for the ingest port and the partitioner behind it.
module tnm_front_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD = 714;
  localparam int TIMEOUT_CYCLES = 400000;

  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   keep;
    logic         user;
    logic         last;
  } port_beat_t;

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
    logic         closes;
  } expected_t;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  logic reset_n;
  logic scan_en;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = !clk;
    end
  end

  tnm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .reset_n   (reset_n)
  );

  // DEVICE UNDER TEST
  logic [255:0] ingest_tdata;
  logic [1:0]   ingest_tkeep;
  logic         ingest_tuser;
  logic         ingest_tlast;
  logic         ingest_tvalid;
  logic         ingest_tready;
  logic         merge_done;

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

  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_rows;
  logic [1:0]   out_keep;
  logic         out_last;
  logic         out_config;
  logic         out_start;
  logic [6:0]   out_n;
  logic         out_orphan;
  logic [3:0]   out_partition0;
  logic [3:0]   out_partition1;

  tnm_ingest u_ingest (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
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

  tnm_partitioner u_partitioner (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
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
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_rows       (out_rows),
    .out_keep       (out_keep),
    .out_last       (out_last),
    .out_config     (out_config),
    .out_start      (out_start),
    .out_n          (out_n),
    .out_orphan     (out_orphan),
    .out_partition0 (out_partition0),
    .out_partition1 (out_partition1)
  );

  // REFERENCE CRC
  // Bit-serial CRC-32C, one byte at a time, as the published check values define it.
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int step = 0; step < 8; step++) begin
      if (next[0]) begin
        next = (next >> 1) ^ 32'h82F6_3B78;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32c_group(input logic [31:0] seed, input logic [31:0] group);
    logic [31:0] crc;
    crc = seed;
    for (int index = 0; index < 4; index++) begin
      crc = crc32c_byte(crc, group[8 * index +: 8]);
    end
    return crc;
  endfunction

  function automatic logic [3:0] reference_partition(input logic [31:0] seed, input logic [31:0] group);
    logic [31:0] crc;
    logic [63:0] doubled;
    crc = crc32c_group(seed, group);
    doubled = {crc, crc} >> seed[4:0];
    return doubled[3:0];
  endfunction

  // 0 passes as 0, which means no truncation
  function automatic logic [6:0] clamp_n(input logic [6:0] raw);
    if (raw > 7'd64) begin
      return 7'd64;
    end
    return raw;
  endfunction

  // CHECK COUNTS
  int errors;
  int checked_beats;
  int checked_configs;
  int dropped_beats;
  int hold_cycles;
  int reset_edges;
  int first_cycle_transfers;

  task automatic fail(input string message);
    errors++;
    $error("%0d: %s", cycle, message);
  endtask

  // SOURCE
  port_beat_t source[$];
  port_beat_t current;
  logic       current_valid;
  logic       accepted;
  int         valid_percent;

  initial begin
    current_valid = 1'b0;
    valid_percent = 100;
  end

  always @(negedge clk) begin
    if (accepted) begin
      current_valid = 1'b0;
    end
    if (!current_valid && (source.size() > 0) && ($urandom_range(99) < valid_percent)) begin
      current = source.pop_front();
      current_valid = 1'b1;
    end
    ingest_tvalid = current_valid;
    ingest_tdata = current_valid ? current.data : {8{$urandom()}};
    ingest_tkeep = current.keep;
    ingest_tuser = current.user;
    ingest_tlast = current.last;
  end

  function automatic logic [127:0] make_row(input logic [31:0] group);
    return {group, $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic send_config(input logic [6:0] n, input logic start, input logic [31:0] seed,
                             input logic last, input logic [1:0] keep);
    port_beat_t beat;
    beat.data = {8{$urandom()}};
    beat.data[6:0] = n;
    beat.data[8] = start;
    beat.data[63:32] = seed;
    beat.keep = keep;
    beat.user = 1'b1;
    beat.last = last;
    source.push_back(beat);
  endtask

  task automatic send_data(input logic [31:0] group0, input logic [31:0] group1,
                           input logic [1:0] keep, input logic last);
    port_beat_t beat;
    beat.data = {make_row(group1), make_row(group0)};
    beat.keep = keep;
    beat.user = 1'b0;
    beat.last = last;
    source.push_back(beat);
  endtask

  task automatic send_random_data(input int count, input int rows_per_run);
    int in_run;
    in_run = 0;
    for (int index = 0; index < count; index++) begin
      in_run += 2;
      send_data($urandom(), $urandom(), 2'(1 + $urandom_range(2)), in_run >= rows_per_run);
      if (in_run >= rows_per_run) begin
        in_run = 0;
      end
    end
  endtask

  // MODEL
  // The model takes every beat accepted at the port, in order, and predicts the partitioner output.
  expected_t expected[$];
  logic      model_open;
  logic      model_orphan;
  logic [31:0] model_seed;
  logic      hold_expected;

  task automatic model_reset();
    expected.delete();
    model_open = 1'b0;
    model_orphan = 1'b0;
    model_seed = 32'd0;
    hold_expected = 1'b0;
  endtask

  task automatic model_accept(input port_beat_t beat);
    expected_t item;
    item.rows = beat.data;
    item.keep = beat.keep;
    item.last = beat.last;
    item.configuration = beat.user;
    item.start = 1'b0;
    item.n = 7'd0;
    item.orphan = 1'b0;
    item.partition0 = reference_partition(model_seed, beat.data[127:96]);
    item.partition1 = reference_partition(model_seed, beat.data[255:224]);
    item.closes = 1'b0;
    if (beat.user) begin
      item.keep = 2'b00;
      item.last = 1'b1;
      item.start = beat.data[8];
      item.n = clamp_n(beat.data[6:0]);
      item.orphan = beat.data[8] & model_orphan;
      item.closes = model_open;
      if (beat.data[8]) begin
        model_orphan = 1'b0;
        model_seed = beat.data[63:32];
      end
      model_open = beat.data[8];
      hold_expected = hold_expected | item.closes;
      expected.push_back(item);
    end else if (model_open) begin
      expected.push_back(item);
    end else begin
      dropped_beats++;
      if (|beat.keep) begin
        model_orphan = 1'b1;
      end
    end
  endtask

  // SINK AND MERGE DONE
  int ready_percent;
  int merge_countdown;
  int merge_delay_limit;

  initial begin
    ready_percent = 100;
    merge_countdown = 0;
    merge_delay_limit = 20;
    merge_done = 1'b0;
    out_ready = 1'b1;
    scan_en = 1'b0;
  end

  always @(negedge clk) begin
    out_ready = ($urandom_range(99) < ready_percent);
    merge_done = 1'b0;
    if (merge_countdown > 0) begin
      merge_countdown--;
      if (merge_countdown == 0) begin
        merge_done = 1'b1;
      end
    end
  end

  task automatic check_output();
    expected_t item;
    if (expected.size() == 0) begin
      fail("unexpected beat at the partitioner output");
      return;
    end
    item = expected.pop_front();
    if (out_config !== item.configuration || out_last !== item.last) begin
      fail($sformatf("config/last %b%b, expected %b%b", out_config, out_last, item.configuration, item.last));
    end
    if (item.configuration) begin
      checked_configs++;
      if (out_start !== item.start || out_n !== item.n || out_orphan !== item.orphan || out_keep !== 2'b00) begin
        fail($sformatf("config start %b n %0d orphan %b keep %b, expected %b %0d %b 00",
                       out_start, out_n, out_orphan, out_keep, item.start, item.n, item.orphan));
      end
      if (item.closes) begin
        merge_countdown = 2 + $urandom_range(merge_delay_limit);
      end
    end else begin
      checked_beats++;
      if (out_rows !== item.rows || out_keep !== item.keep) begin
        fail("data beat rows or keep differ");
      end
      if (out_partition0 !== item.partition0 || out_partition1 !== item.partition1) begin
        fail($sformatf("partitions %0d %0d, expected %0d %0d", out_partition0, out_partition1,
                       item.partition0, item.partition1));
      end
    end
  endtask

  // MONITOR
  logic reset_n_before;
  int   accepted_count;
  int   output_count;
  int   first_accept_cycle;
  int   last_accept_cycle;
  int   first_output_cycle;
  int   last_output_cycle;
  logic queue_filled;

  initial begin
    reset_n_before = 1'b0;
    accepted = 1'b0;
    accepted_count = 0;
    output_count = 0;
    queue_filled = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    accepted = 1'b0;
    if (!reset_n) begin
      if (ingest_tready !== 1'b0) begin
        fail("ingest_tready high while in reset");
      end
      reset_edges++;
      model_reset();
      merge_countdown = 0;
    end else begin
      if (!reset_n_before && ingest_tvalid) begin
        if (ingest_tready !== 1'b1) begin
          fail("no transfer in the first cycle after reset");
        end else begin
          first_cycle_transfers++;
        end
      end
      if (hold_expected) begin
        hold_cycles++;
        if (ingest_tready !== 1'b0) begin
          fail("ingest_tready high after a closing configuration beat before merge_done");
        end
      end
      if (merge_done) begin
        hold_expected = 1'b0;
      end
      if (ingest_tvalid && !ingest_tready && !hold_expected) begin
        queue_filled = 1'b1;
      end
      if (ingest_tvalid && ingest_tready) begin
        accepted = 1'b1;
        if (accepted_count == 0) begin
          first_accept_cycle = cycle;
        end
        accepted_count++;
        last_accept_cycle = cycle;
        model_accept(current);
      end
      if (out_valid && out_ready) begin
        if (output_count == 0) begin
          first_output_cycle = cycle;
        end
        output_count++;
        last_output_cycle = cycle;
        check_output();
      end
    end
    reset_n_before = reset_n;
  end

  // Reset is asserted between edges and must shut the port at once.
  always @(negedge rst_n) begin
    #1;
    if (reset_n !== 1'b0 || ingest_tready !== 1'b0) begin
      fail("reset did not shut ingest_tready at once");
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_drained(input string phase);
    int waited;
    waited = 0;
    while ((source.size() > 0) || current_valid || (expected.size() > 0) || (merge_countdown > 0)
           || u_ingest.hold) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s did not drain", phase));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic start_counts();
    accepted_count = 0;
    output_count = 0;
  endtask

  // TESTS
  logic [31:0] chain_seed;
  logic [7:0]  vector_bytes[32];
  int          runs;

  initial begin
    errors = 0;
    checked_beats = 0;
    checked_configs = 0;
    dropped_beats = 0;
    hold_cycles = 0;
    reset_edges = 0;
    first_cycle_transfers = 0;
    cycle = 0;
    model_reset();
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    @(posedge reset_n);
    #1;
    if ($isunknown({ingest_tready, beat_valid, beat_ready, out_valid})) begin
      fail("control output unknown after reset");
    end

    // Reference CRC against the published CRC-32C check values
    chain_seed = 32'hFFFF_FFFF;
    for (int index = 0; index < 9; index++) begin
      chain_seed = crc32c_byte(chain_seed, 8'(8'h31 + index));
    end
    if ((chain_seed ^ 32'hFFFF_FFFF) !== 32'hE306_9283) begin
      fail("reference CRC of 123456789 is wrong");
    end
    if (crc32c_group(32'hFFFF_FFFF, 32'h3433_3231) !== 32'h09C5_0B11) begin
      fail("reference CRC of the group id 1234 is wrong");
    end
    if (reference_partition(32'h9E37_79B9, 32'hDEAD_BEEF) !== 4'd0
        || reference_partition(32'h9E37_79B9, 32'h0000_0001) !== 4'd10
        || reference_partition(32'h0000_0000, 32'h0000_0001) !== 4'd8
        || reference_partition(32'h0000_0000, 32'hDEAD_BEEF) !== 4'd4) begin
      fail("reference partition numbers are wrong");
    end
    repeat (3) @(posedge clk);

    // Data with no batch open, then the orphan flag
    send_data(32'h1, 32'h2, 2'b11, 1'b0);
    send_data(32'h3, 32'h4, 2'b00, 1'b1);
    send_config(7'd0, 1'b1, 32'h0000_0000, 1'b1, 2'b11);
    send_data(32'h0000_0001, 32'hDEAD_BEEF, 2'b11, 1'b0);
    send_data(32'h0000_0000, 32'h3433_3231, 2'b01, 1'b1);
    send_data(32'h5, 32'h6, 2'b10, 1'b0);
    // Configuration beat inside a run, closing the batch, with tlast low
    send_config(7'd100, 1'b1, 32'h9E37_79B9, 1'b0, 2'b00);
    send_data(32'h0000_0001, 32'hDEAD_BEEF, 2'b11, 1'b0);
    send_data(32'h0000_0000, 32'h3433_3231, 2'b11, 1'b1);
    send_data(32'h7, 32'h8, 2'b00, 1'b1);
    // Close without a new batch, empty drops, then N of 1 and 64
    send_config(7'd64, 1'b0, 32'h1234_5678, 1'b1, 2'b10);
    send_data(32'h9, 32'hA, 2'b00, 1'b0);
    send_config(7'd1, 1'b1, 32'h0000_001F, 1'b1, 2'b00);
    send_data(32'hB, 32'hC, 2'b11, 1'b1);
    send_config(7'd64, 1'b1, 32'h0000_0005, 1'b1, 2'b11);
    send_data(32'hD, 32'hE, 2'b01, 1'b1);
    send_config(7'd127, 1'b0, 32'h0, 1'b1, 2'b00);
    // Configuration beat with no batch open and no start
    send_config(7'd33, 1'b0, 32'h0, 1'b1, 2'b00);
    send_data(32'hF, 32'h10, 2'b01, 1'b1);
    send_config(7'd7, 1'b1, 32'hCAFE_F00D, 1'b1, 2'b00);
    send_data(32'h11, 32'h12, 2'b11, 1'b1);
    send_config(7'd7, 1'b0, 32'h0, 1'b1, 2'b00);
    wait_drained("directed sequence");
    if (checked_configs != 9 || dropped_beats != 4) begin
      fail($sformatf("directed sequence gave %0d configs and %0d drops", checked_configs, dropped_beats));
    end

    // Two seeds over the same groups, and the published 32-byte vectors in 4-byte steps
    for (int seed_index = 0; seed_index < 2; seed_index++) begin
      send_config(7'd8, 1'b1, seed_index == 0 ? 32'h0000_0000 : 32'h5EED_0013, 1'b1, 2'b00);
      for (int group = 0; group < 32; group += 2) begin
        send_data(32'h1000 + group, 32'h1000 + group + 1, 2'b11, group == 30);
      end
    end
    for (int vector = 0; vector < 4; vector++) begin
      for (int index = 0; index < 32; index++) begin
        case (vector)
          0: vector_bytes[index] = 8'h00;
          1: vector_bytes[index] = 8'hFF;
          2: vector_bytes[index] = 8'(index);
          default: vector_bytes[index] = 8'(31 - index);
        endcase
      end
      chain_seed = 32'hFFFF_FFFF;
      for (int step = 0; step < 8; step++) begin
        logic [31:0] group;
        group = {vector_bytes[4 * step + 3], vector_bytes[4 * step + 2],
                 vector_bytes[4 * step + 1], vector_bytes[4 * step]};
        send_config(7'd8, 1'b1, chain_seed, 1'b1, 2'b00);
        send_data(group, ~group, 2'b11, 1'b1);
        chain_seed = crc32c_group(chain_seed, group);
      end
      case (vector)
        0: if ((chain_seed ^ 32'hFFFF_FFFF) !== 32'h8A91_36AA) fail("zero vector CRC");
        1: if ((chain_seed ^ 32'hFFFF_FFFF) !== 32'h62A8_AB43) fail("ones vector CRC");
        2: if ((chain_seed ^ 32'hFFFF_FFFF) !== 32'h46DD_794E) fail("ascending vector CRC");
        default: if ((chain_seed ^ 32'hFFFF_FFFF) !== 32'h113F_DB5C) fail("descending vector CRC");
      endcase
    end
    send_config(7'd8, 1'b0, 32'h0, 1'b1, 2'b00);
    wait_drained("CRC vectors");

    // Rate with the port and the output always ready
    send_config(7'd16, 1'b1, 32'h0BAD_5EED, 1'b1, 2'b00);
    wait_drained("rate setup");
    start_counts();
    send_random_data(512, 8);
    wait_drained("rate");
    $display("FIGURE front_accept_beats_per_cycle %0.3f",
             real'(accepted_count) / real'(last_accept_cycle - first_accept_cycle + 1));
    $display("FIGURE front_output_beats_per_cycle %0.3f",
             real'(output_count) / real'(last_output_cycle - first_output_cycle + 1));
    if (accepted_count != 512 || last_accept_cycle - first_accept_cycle + 1 != 512) begin
      fail("ingest did not take one beat a cycle");
    end
    if (last_output_cycle - first_output_cycle + 1 != 512) begin
      fail("partitioner did not pass one beat a cycle");
    end

    // Back-pressure: a long stall fills the queue, then random ready
    ready_percent = 0;
    send_random_data(40, 6);
    repeat (30) @(posedge clk);
    if (!queue_filled) begin
      fail("a stalled output never closed the port");
    end
    ready_percent = 50;
    valid_percent = 70;
    wait_drained("back-pressure");

    // Reset in mid-traffic, with a beat waiting at the port
    ready_percent = 80;
    valid_percent = 100;
    send_random_data(60, 4);
    repeat (20) @(posedge clk);
    #(PERIOD / 3) rst_n = 1'b0;
    source.delete();
    send_config(7'd4, 1'b1, 32'h0000_0003, 1'b1, 2'b00);
    send_random_data(20, 4);
    send_config(7'd4, 1'b0, 32'h0, 1'b1, 2'b00);
    repeat (5) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    wait_drained("reset");
    if (first_cycle_transfers != 1) begin
      fail($sformatf("%0d transfers in the first cycle after reset", first_cycle_transfers));
    end

    // Random batches with random back-pressure
    ready_percent = 60;
    valid_percent = 75;
    merge_delay_limit = 40;
    for (int batch = 0; batch < 60; batch++) begin
      case ($urandom_range(4))
        0: send_random_data(1 + $urandom_range(4), 4);
        1: send_config(7'($urandom()), 1'b0, $urandom(), 1'($urandom()), 2'($urandom()));
        default: begin
          runs = $urandom_range(5);
          send_config(7'($urandom()), 1'b1, $urandom(), 1'($urandom()), 2'($urandom()));
          for (int run = 0; run < runs; run++) begin
            send_random_data(1 + $urandom_range(12), 2 * (1 + $urandom_range(6)));
            if ($urandom_range(3) == 0) begin
              send_data($urandom(), $urandom(), 2'b00, 1'b1);
            end
          end
        end
      endcase
    end
    send_config(7'd1, 1'b0, 32'h0, 1'b1, 2'b00);
    wait_drained("random batches");

    $display("front: %0d data beats and %0d configuration beats checked, %0d dropped, %0d hold cycles",
             checked_beats, checked_configs, dropped_beats, hold_cycles);
    $display("front: %0d edges in reset, %0d transfers in the first cycle after reset",
             reset_edges, first_cycle_transfers);
    if (errors == 0) begin
      $display("PASS tnm_front_tb");
    end else begin
      $display("FAIL tnm_front_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $fatal(1, "FAIL tnm_front_tb: time-out");
  end

endmodule
