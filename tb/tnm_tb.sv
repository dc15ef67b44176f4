module tnm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tnm_pkg::*;
  import tnm_tb_pkg::*;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_STALLS = 3;

  localparam int STALL_LIMIT = 20000;      // cycles without a handshake while work is pending
  // The first edge that samples rst_n high is edge R. The internal reset ends after edge R+1, so the first
  // beat can be taken at edge R+2 and never earlier. The bench offers a beat from release and expects it
  // taken exactly there, which makes it an access in the first cycle after the reset ends.
  localparam int RELEASE_EDGE = 3;         // sample points from rst_n release to edge R+2
  localparam int SCAN_RELEASE_EDGE = 1;    // scan_mode bypasses the synchronizer, so edge R takes the beat
  localparam realtime SCAN_PERIOD = 10.0;

  // PORTS
  logic         clk;
  logic         scan_clk;
  logic         rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_out;
  logic [255:0] ingest_tdata;
  logic [1:0]   ingest_tkeep;
  logic         ingest_tuser;
  logic         ingest_tlast;
  logic         ingest_tvalid;
  logic         ingest_tready;
  logic [255:0] result_tdata;
  logic [1:0]   result_tkeep;
  logic         result_tuser;
  logic         result_tlast;
  logic         result_tvalid;
  logic         result_tready;

  tnm dut (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .ingest_tdata  (ingest_tdata),
    .ingest_tkeep  (ingest_tkeep),
    .ingest_tuser  (ingest_tuser),
    .ingest_tlast  (ingest_tlast),
    .ingest_tvalid (ingest_tvalid),
    .ingest_tready (ingest_tready),
    .result_tdata  (result_tdata),
    .result_tkeep  (result_tkeep),
    .result_tuser  (result_tuser),
    .result_tlast  (result_tlast),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready)
  );

  // SETTINGS
  string   test = "workload";
  string   case_folder = "tests/cases/";   // a patched copy of the sources reads its own cases
  int      seed = 1;
  realtime period = 0.714;
  longint  cycle_limit = 400000;
  int      gap_percent = 0;                // chance that the driver leaves a cycle idle
  int      ready_mode = READY_HIGH;
  int      ready_percent = 100;

  // STATE
  tnm_tb_model model;
  longint       cycle = 0;
  bit           running = 0;
  bit           failed = 0;
  beat_t        outgoing[$];
  beat_t        offered = '0;
  bit           offering = 0;
  bit           taken = 0;
  bit           hold = 0;                  // closing beat taken, last result beat not yet
  bit           result_waiting = 0;        // result beat offered and not taken at the last edge
  logic [259:0] result_offered = '0;
  bit           stalled = 0;
  longint       idle_cycles = 0;
  bit           release_watch = 0;
  longint       released_cycle = 0;
  longint       release_edges = -1;
  int           release_edge = RELEASE_EDGE;
  bit           scan_clocked = 0;          // sample and drive follow scan_clk
  bit           outputs_held = 0;          // outputs_seen is valid for the steady check
  logic [261:0] outputs_seen;
  longint       scan_changes = 0;
  int unsigned  next_reference = 0;
  bit           used_groups[logic [31:0]];

  // CHECKS
  function automatic void fail(string reason);
    if (failed) begin
      return;
    end
    failed = 1;
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic bit pending_work();
    return outgoing.size() > 0 || offering || model.waiting.size() > 0;
  endfunction

  // Samples the ports just ahead of each rising edge, so every value seen here is the one the edge takes.
  function automatic void sample();
    beat_t beat;
    bit closing;
    bit done;
    string fault;

    cycle++;
    if (failed) begin
      return;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      return;
    end

    if (rst_n !== 1'b1) begin
      if (ingest_tready !== 1'b0 || result_tvalid !== 1'b0) begin
        fail($sformatf("a port can hand over while rst_n is low (ingest_tready %b, result_tvalid %b)",
                       ingest_tready, result_tvalid));
      end
      taken = 0;
      result_waiting = 0;
      return;
    end

    if (release_watch) begin
      if (ingest_tready === 1'b1 && cycle - released_cycle < release_edge) begin
        fail("ingest_tready high while the internal reset is still asserted");
      end else if (ingest_tready === 1'b1) begin
        release_watch = 0;
        release_edges = cycle - released_cycle;
        if (ingest_tvalid !== 1'b1) begin
          fail("no beat was offered when ingest_tready first rose after reset");
        end
      end else if (cycle - released_cycle >= release_edge) begin
        fail("ingest_tready low in the first cycle after the internal reset ended");
      end
    end

    if (hold && ingest_tready !== 1'b0) begin
      fail("ingest_tready high after a closing configuration beat, before the batch's last result beat");
      return;
    end

    if (result_waiting) begin
      if (result_tvalid !== 1'b1) begin
        fail("result_tvalid fell before its beat was taken");
      end else if ({result_tuser, result_tlast, result_tkeep, result_tdata} !== result_offered) begin
        fail($sformatf("result beat changed while it waited for result_tready: %h became %h", result_offered,
                       {result_tuser, result_tlast, result_tkeep, result_tdata}));
      end
    end
    result_waiting = (result_tvalid === 1'b1) && (result_tready !== 1'b1);
    result_offered = {result_tuser, result_tlast, result_tkeep, result_tdata};

    if (ingest_tvalid === 1'b1 && ingest_tready !== 1'b1 && !hold && model.current != null
        && model.current.first_data_cycle >= 0) begin
      model.current.ingest_waits++;
    end

    taken = 0;
    closing = 0;
    if (ingest_tvalid === 1'b1 && ingest_tready === 1'b1) begin
      beat.user = ingest_tuser;
      beat.last = ingest_tlast;
      beat.keep = ingest_tkeep;
      beat.data = ingest_tdata;
      taken = 1;
      closing = model.accept(beat, cycle);
      idle_cycles = 0;
    end

    if (result_tvalid === 1'b1 && result_tready === 1'b1) begin
      fault = model.check(result_tdata, result_tkeep, result_tlast, result_tuser, cycle, done);
      if (fault != "") begin
        fail(fault);
        return;
      end
      if (done) begin
        hold = 0;
        report_batch(model.finished[model.finished.size() - 1]);
      end
      idle_cycles = 0;
    end

    if (closing) begin
      hold = 1;
    end

    if (pending_work()) begin
      idle_cycles++;
      if (idle_cycles > STALL_LIMIT) begin
        fail($sformatf("watchdog: no handshake for %0d cycles (%0d beats to send, %0d batches owed)",
                       STALL_LIMIT, outgoing.size() + offering, model.waiting.size()));
      end
    end else begin
      idle_cycles = 0;
    end
  endfunction

  function automatic void report_batch(tnm_tb_batch batch);
    $display("batch %0d: N %0d, seed %h, %0d rows in, %0d survivors, overflow %0d, %0d result beats, ingest %.3f rows/cycle, merge %0d cycles",
             batch.index, batch.n, batch.seed, batch.rows_offered, batch.survivors, batch.overflow, batch.result_beats,
             batch.ingest_rate(), batch.merge_cycles());
  endfunction

  // Drives the inputs at each falling edge.
  function automatic void drive();
    if (rst_n !== 1'b1) begin
      // A data beat with rows stays offered through reset. Taking it would leave an orphan row and a false overflow.
      ingest_tvalid = 1'b1;
      ingest_tuser = 1'b0;
      ingest_tlast = 1'b0;
      ingest_tkeep = 2'b11;
      ingest_tdata = {8{$urandom()}};
      result_tready = 1'b1;
      return;
    end

    if (taken) begin
      offering = 0;
      taken = 0;
    end
    if (!offering && outgoing.size() > 0 && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
      offered = outgoing.pop_front();
      offering = 1;
    end
    if (offering) begin
      ingest_tvalid = 1'b1;
      ingest_tuser = offered.user;
      ingest_tlast = offered.last;
      ingest_tkeep = offered.keep;
      ingest_tdata = offered.data;
    end else begin
      ingest_tvalid = 1'b0;
      ingest_tuser = 1'($urandom());
      ingest_tlast = 1'($urandom());
      ingest_tkeep = 2'($urandom());
      ingest_tdata = {8{$urandom()}};
    end

    case (ready_mode)
      READY_RANDOM: result_tready = ($urandom_range(99) < ready_percent);
      READY_TOGGLE: result_tready = !result_tready;
      READY_STALLS: begin
        if ($urandom_range(99) < 8) begin
          stalled = !stalled;
        end
        result_tready = !stalled;
      end
      default: result_tready = 1'b1;
    endcase
  endfunction

  function automatic logic [261:0] outputs_now();
    return {ingest_tready, result_tvalid, result_tuser, result_tlast, result_tkeep, result_tdata};
  endfunction

  // Every output comes from a register on the rising edge of the selected clock, or from rst_n. In scan mode
  // the outputs are read a quarter period after each rising edge of scan_clk and again just before the next
  // one, and the two must agree while rst_n stays high.
  function automatic void check_steady();
    if (outputs_held && rst_n === 1'b1 && outputs_now() !== outputs_seen) begin
      fail($sformatf("an output moved between rising edges of scan_clk: %h became %h", outputs_seen, outputs_now()));
    end
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    wait (running);
    forever begin
      #(period / 2);
      if (!scan_clocked) begin
        sample();
      end
      clk = 1'b1;
      #(period / 2);
      clk = 1'b0;
      if (!scan_clocked) begin
        drive();
      end
    end
  end

  // In scan mode the bench drives a quarter period after the rising edge, clear of the falling edge.
  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2);
      if (scan_clocked) begin
        check_steady();
        sample();
      end
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);
      if (scan_clocked) begin
        if (outputs_held && outputs_now() !== outputs_seen) begin
          scan_changes++;
        end
        outputs_seen = outputs_now();
        outputs_held = (rst_n === 1'b1);
        drive();
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b0;
    end
  end

  // RESET
  task automatic clock_edge();
    if (scan_clocked) begin
      @(posedge scan_clk);
    end else begin
      @(posedge clk);
    end
  endtask

  // Asserts rst_n between edges, drops what the bench's own stream models hold, and releases it a quarter
  // period after an edge with the beats of after ready to go. The mode (scan or not) changes while rst_n is
  // low. In scan mode the release comes an eighth of a period after the edge, ahead of the steady check.
  task automatic pulse_reset(real phase, int cycles, tnm_tb_stimulus after, bit scan = 0);
    clock_edge();
    #((scan_clocked ? SCAN_PERIOD : period) * phase);
    outputs_held = 0;
    rst_n = 1'b0;
    #0.001;
    if (ingest_tready !== 1'b0 || result_tvalid !== 1'b0) begin
      fail("ingest_tready or result_tvalid stayed high after rst_n fell");
    end
    outgoing.delete();
    offering = 0;
    taken = 0;
    hold = 0;
    result_waiting = 0;
    release_watch = 0;
    model.reset();
    drive();

    scan_mode = scan;
    scan_clocked = scan;
    release_edge = scan ? SCAN_RELEASE_EDGE : RELEASE_EDGE;
    repeat (cycles) begin
      clock_edge();
    end
    #(scan ? SCAN_PERIOD / 8 : period / 4);
    if (after != null) begin
      foreach (after.beats[index]) begin
        outgoing.push_back(after.beats[index]);
      end
    end
    rst_n = 1'b1;
    released_cycle = cycle;
    release_watch = 1;
    drive();
  endtask

  // SEQUENCES
  task automatic send(tnm_tb_stimulus stimulus);
    foreach (stimulus.beats[index]) begin
      outgoing.push_back(stimulus.beats[index]);
    end
  endtask

  task automatic wait_drained();
    while (pending_work() && !failed) begin
      @(posedge clk);
    end
  endtask

  function automatic row_t new_row(logic [31:0] group, logic [63:0] key);
    next_reference++;
    return {group, key, next_reference};
  endfunction

  function automatic logic [63:0] random_key(int range);
    if (range > 0) begin
      return 64'($urandom_range(range - 1));
    end
    return {$urandom(), $urandom()};
  endfunction

  // A group id not used before in this run, hashed to partition under seed (any partition when partition < 0,
  // any but -partition - 2 when partition < -1).
  function automatic logic [31:0] fresh_group(int partition, logic [31:0] seed);
    logic [31:0] group;
    int hashed;
    forever begin
      group = $urandom();
      hashed = partition_of(group, seed);
      if (!used_groups.exists(group) && (partition == -1 || (partition >= 0 && hashed == partition)
                                         || (partition < -1 && hashed != -partition - 2))) begin
        break;
      end
    end
    used_groups[group] = 1;
    return group;
  endfunction

  // A fresh group as above for one partition, its top bit fixed: a row 0 group (top bit 0) sorts before a row 1 group
  // (top bit 1), so the two rows of a one-beat run stay in the rows they were given.
  function automatic logic [31:0] fresh_group_half(int partition, logic [31:0] seed, bit upper);
    logic [31:0] group;
    forever begin
      group = {upper, 31'($urandom())};
      if (!used_groups.exists(group) && partition_of(group, seed) == partition) begin
        break;
      end
    end
    used_groups[group] = 1;
    return group;
  endfunction

  // SHORT RUNS AT FULL RATE
  // Every row is a group of its own, so every row survives at any N. Runs of one beat of two rows (tkeep 11, tlast):
  // beat k puts row 0 in partition 2k mod 16 and row 1 in partition 2k + 1 mod 16, 128 beats, so every partition
  // gets 16 runs of one row, 256 rows in all.
  function automatic void one_beat_runs(tnm_tb_stimulus stimulus, logic [31:0] seed);
    for (int beat = 0; beat < PARTITIONS * RUNS / 2; beat++) begin
      stimulus.add(new_row(fresh_group_half((2 * beat) % PARTITIONS, seed, 0), random_key(0)));
      stimulus.add(new_row(fresh_group_half((2 * beat + 1) % PARTITIONS, seed, 1), random_key(0)));
      stimulus.end_run();
    end
  endfunction

  // Runs of one row (tkeep 01, tlast): beat k puts its row in partition k mod 16. The default of 256 runs gives every
  // partition 16 runs of one row.
  function automatic void one_row_runs(tnm_tb_stimulus stimulus, logic [31:0] seed, int runs = PARTITIONS * RUNS);
    for (int beat = 0; beat < runs; beat++) begin
      stimulus.add(new_row(fresh_group(beat % PARTITIONS, seed), random_key(0)));
      stimulus.end_run();
    end
  endfunction

  // Both batches at N = 1 under seed, each opened by a configuration beat, the second beat closing the first batch.
  // The caller closes the second.
  function automatic void short_run_batches(tnm_tb_stimulus stimulus, logic [31:0] seed);
    stimulus.configure(1, 1, seed);
    one_beat_runs(stimulus, seed);
    stimulus.configure(1, 1, seed);
    one_row_runs(stimulus, seed);
  endfunction

  // A batch of short runs: no overflow, one row of each group in every partition, and every row kept.
  function automatic void expect_short_runs(tnm_tb_batch batch, string name);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      expect_that(batch.partition_rows[partition] == RUNS, $sformatf("%s: partition %0d must get %0d rows", name,
                                                                     partition, RUNS));
    end
    expect_that(!batch.overflow && batch.rows_offered == PARTITIONS * RUNS && batch.survivors == PARTITIONS * RUNS,
                $sformatf("%s: %0d rows must all survive without overflow", name, PARTITIONS * RUNS));
  endfunction

  // Sends entries {run, group, rows}, each run in ascending group order.
  function automatic void emit_runs(tnm_tb_stimulus stimulus, logic [71:0] entries[$], int run_count, int key_range);
    int rows;
    for (int run = 0; run < run_count; run++) begin
      rows = 0;
      foreach (entries[index]) begin
        if (int'(entries[index][71:64]) == run) begin
          for (int row = 0; row < int'(entries[index][31:0]); row++) begin
            stimulus.add(new_row(entries[index][63:32], random_key(key_range)));
            rows++;
          end
        end
      end
      if (rows > 0) begin
        stimulus.end_run();
      end
    end
  endfunction

  function automatic bit last_of_engine(int partition);
    return owner_of(partition) != owner_of((partition + 1) % PARTITIONS) || partition == PARTITIONS - 1;
  endfunction

  // Exactly 256 rows in every partition, in groups of group_rows spread evenly over group_runs runs. Group k of a
  // partition starts in run k * group_runs, modulo run_count. With small_tail the last row of the highest group in
  // each engine's last partition moves into a group of its own with a higher id. The engine's last row out of its
  // tree then survives at any N and shows at the port.
  function automatic void balanced_batch(tnm_tb_stimulus stimulus, logic [31:0] seed, int group_rows, int group_runs,
                                         int run_count, bit small_tail);
    logic [71:0] entries[$];
    logic [31:0] members[$];
    int per_partition;
    int chunk;
    int run;
    bit tail;
    per_partition = BANK_ROWS / group_rows;
    chunk = group_rows / group_runs;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      tail = small_tail && last_of_engine(partition);
      members.delete();
      for (int index = 0; index < per_partition + tail; index++) begin
        members.push_back(fresh_group(partition, seed));
      end
      members.sort();
      for (int index = 0; index < per_partition; index++) begin
        for (int part = 0; part < group_runs; part++) begin
          run = (index * group_runs + part) % run_count;
          if (tail && index == per_partition - 1 && part == group_runs - 1) begin
            entries.push_back({8'(run), members[index], 32'(chunk - 1)});
            entries.push_back({8'(run), members[per_partition], 32'd1});
          end else begin
            entries.push_back({8'(run), members[index], 32'(chunk)});
          end
        end
      end
    end
    emit_runs(stimulus, entries, run_count, 0);
  endfunction

  // Every row in one partition, group k in run k.
  function automatic void partition_batch(tnm_tb_stimulus stimulus, logic [31:0] seed, int partition, int total_rows,
                                          int group_rows, int run_count);
    logic [71:0] entries[$];
    logic [31:0] members[$];
    int rows;
    for (int index = 0; index * group_rows < total_rows; index++) begin
      members.push_back(fresh_group(partition, seed));
    end
    members.sort();
    foreach (members[index]) begin
      rows = (total_rows < group_rows) ? total_rows : group_rows;
      entries.push_back({8'(index % run_count), members[index], 32'(rows)});
      total_rows -= rows;
    end
    emit_runs(stimulus, entries, run_count, 0);
  endfunction

  // Random groups of 1 to largest rows, each row in a random run. partition is as for fresh_group.
  function automatic void random_batch(tnm_tb_stimulus stimulus, int total_rows, int run_count, int largest,
                                       int key_range, int partition = -1, logic [31:0] seed = '0);
    logic [131:0] placed[$];
    logic [31:0] group;
    int size;
    int rows;
    while (total_rows > 0) begin
      group = fresh_group(partition, seed);
      size = $urandom_range(largest, 1);
      if (size > total_rows) begin
        size = total_rows;
      end
      for (int row = 0; row < size; row++) begin
        placed.push_back({4'($urandom_range(run_count - 1)), new_row(group, random_key(key_range))});
      end
      total_rows -= size;
    end
    for (int run = 0; run < run_count; run++) begin
      rows = 0;
      foreach (placed[index]) begin
        if (int'(placed[index][131:128]) == run) begin
          stimulus.add(placed[index][127:0]);
          rows++;
        end
      end
      if (rows > 0) begin
        stimulus.end_run();
      end
    end
  endfunction

  function automatic void expect_that(bit condition, string what);
    if (!condition) begin
      fail($sformatf("test set-up: %s", what));
    end
  endfunction

  function automatic tnm_tb_batch finished_batch(int index);
    if (index >= model.finished.size()) begin
      fail($sformatf("batch %0d of the run never finished", index));
      return null;
    end
    return model.finished[index];
  endfunction

  function automatic void print_engines(tnm_tb_batch batch);
    for (int engine = 0; engine < ENGINES; engine++) begin
      $display("engine %0d: %0d rows merged, survivors at the port from cycle %0d to %0d, %.3f rows/cycle", engine,
               batch.engine_rows(engine), batch.engine_first[engine], batch.engine_last[engine], batch.engine_drain(engine));
    end
  endfunction

  // WORKLOAD
  task automatic test_workload();
    tnm_tb_stimulus stimulus;
    tnm_tb_batch balanced;
    tnm_tb_batch burst;
    tnm_tb_batch one_partition;
    tnm_tb_batch one_beat;
    tnm_tb_batch one_row;
    logic [31:0] seeds[4];
    real drain;
    real worst;
    seeds[0] = 32'h5EED_0017;
    seeds[1] = 32'h2F6B_91C7;
    seeds[2] = 32'hC0DE_0B0A;
    seeds[3] = 32'h9ABC_DEF0;

    // Balanced batch at a balanced N, then balanced groups of 128 rows at N = 32 (the survivor burst), then one
    // partition alone, then runs of one beat of two rows and runs of one row over every partition.
    stimulus = new();
    stimulus.configure(2, 1, seeds[0]);
    balanced_batch(stimulus, seeds[0], 8, 1, RUNS, 1);
    stimulus.configure(32, 1, seeds[1]);
    balanced_batch(stimulus, seeds[1], 128, RUNS, RUNS, 1);
    stimulus.configure(1, 1, seeds[2]);
    partition_batch(stimulus, seeds[2], 9, BANK_ROWS, 8, RUNS);
    short_run_batches(stimulus, seeds[3]);
    stimulus.configure(1, 0, '0);
    send(stimulus);
    wait_drained();

    balanced = finished_batch(0);
    burst = finished_batch(1);
    one_partition = finished_batch(2);
    one_beat = finished_batch(3);
    one_row = finished_batch(4);
    if (failed) begin
      return;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      expect_that(balanced.partition_rows[partition] == BANK_ROWS && burst.partition_rows[partition] == BANK_ROWS,
                  "the balanced batches must fill every bank");
    end
    expect_that(!balanced.overflow && !burst.overflow, "the balanced batches must not overflow");
    expect_that(!one_partition.overflow && one_partition.partition_rows[9] == BANK_ROWS,
                "the one-partition batch must fill one bank");
    expect_short_runs(one_beat, "the batch of one-beat runs");
    expect_short_runs(one_row, "the batch of one-row runs");
    print_engines(balanced);
    print_engines(burst);
    drain = (balanced.drain_rate() < burst.drain_rate()) ? balanced.drain_rate() : burst.drain_rate();
    // The worst ingest shapes: one partition, runs of one beat over two partitions, and runs of one row, whose
    // ceiling is the one row a beat that they offer.
    worst = one_partition.ingest_rate();
    if (one_beat.ingest_rate() < worst) begin
      worst = one_beat.ingest_rate();
    end
    if (one_row.ingest_rate() < worst) begin
      worst = one_row.ingest_rate();
    end
    $display("FIGURE ingest_rows_per_cycle %.4f", balanced.ingest_rate());
    $display("FIGURE small_n_drain_rows_per_cycle %.4f", balanced.drain_rate());
    $display("FIGURE burst_drain_rows_per_cycle %.4f", burst.drain_rate());
    $display("FIGURE drain_rows_per_cycle %.4f", drain);
    $display("FIGURE one_partition_ingest_rows_per_cycle %.4f", one_partition.ingest_rate());
    $display("FIGURE one_beat_runs_ingest_rows_per_cycle %.4f", one_beat.ingest_rate());
    $display("FIGURE one_row_runs_ingest_rows_per_cycle %.4f", one_row.ingest_rate());
    $display("FIGURE worst_ingest_rows_per_cycle %.4f", worst);
  endtask

  // SHORT RUNS AT FULL RATE
  // Runs of one beat of two rows, then runs of one row, over every partition with ingest_tvalid and result_tready
  // high throughout. Both must be taken at 0.95 rows a cycle or more.
  localparam real SHORT_RUNS_RATE = 0.95;

  task automatic test_short_runs();
    tnm_tb_stimulus stimulus;
    tnm_tb_batch one_beat;
    tnm_tb_batch one_row;
    logic [31:0] seed;
    string slow;
    int beat;
    seed = 32'h9ABC_DEF0;
    stimulus = new();
    short_run_batches(stimulus, seed);
    stimulus.configure(1, 0, '0);

    // The beats are the intended ones: opening beat, 128 beats of two rows, a beat that closes and opens, 256 beats
    // of one row, closing beat.
    expect_that(stimulus.beats.size() == 3 + PARTITIONS * RUNS / 2 + PARTITIONS * RUNS, "short runs: beat count");
    foreach (stimulus.beats[index]) begin
      if (index == 0 || index == 1 + PARTITIONS * RUNS / 2 || index == stimulus.beats.size() - 1) begin
        expect_that(stimulus.beats[index].user && stimulus.beats[index].data[6:0] == 1
                    && stimulus.beats[index].data[8] == (index != stimulus.beats.size() - 1)
                    && (index == stimulus.beats.size() - 1 || stimulus.beats[index].data[63:32] == seed),
                    $sformatf("short runs: beat %0d must be a configuration beat", index));
      end else if (index <= PARTITIONS * RUNS / 2) begin
        beat = index - 1;
        expect_that(!stimulus.beats[index].user && stimulus.beats[index].last && stimulus.beats[index].keep == 2'b11
                    && partition_of(group_of(stimulus.beats[index].data[127:0]), seed) == (2 * beat) % PARTITIONS
                    && partition_of(group_of(stimulus.beats[index].data[255:128]), seed) == (2 * beat + 1) % PARTITIONS,
                    $sformatf("short runs: one-beat run %0d", beat));
      end else begin
        beat = index - 2 - PARTITIONS * RUNS / 2;
        expect_that(!stimulus.beats[index].user && stimulus.beats[index].last && stimulus.beats[index].keep == 2'b01
                    && partition_of(group_of(stimulus.beats[index].data[127:0]), seed) == beat % PARTITIONS,
                    $sformatf("short runs: one-row run %0d", beat));
      end
    end
    if (failed) begin
      return;
    end

    send(stimulus);
    wait_drained();
    one_beat = finished_batch(0);
    one_row = finished_batch(1);
    if (failed) begin
      return;
    end
    expect_short_runs(one_beat, "the batch of one-beat runs");
    expect_short_runs(one_row, "the batch of one-row runs");
    $display("FIGURE short_runs_one_beat_ingest_rows_per_cycle %.4f", one_beat.ingest_rate());
    $display("FIGURE short_runs_one_row_ingest_rows_per_cycle %.4f", one_row.ingest_rate());
    slow = "";
    if (one_beat.ingest_rate() < SHORT_RUNS_RATE) begin
      slow = $sformatf("runs of one beat of two rows at %.4f", one_beat.ingest_rate());
    end
    if (one_row.ingest_rate() < SHORT_RUNS_RATE) begin
      slow = {slow, (slow == "") ? "" : ", ", $sformatf("runs of one row at %.4f", one_row.ingest_rate())};
    end
    if (slow != "") begin
      fail($sformatf("short runs taken below %.2f rows a cycle: %s", SHORT_RUNS_RATE, slow));
    end
  endtask

  // RESULT BACK-PRESSURE
  task automatic test_ready_random();
    tnm_tb_stimulus stimulus;
    int modes[6];
    int percents[6];
    modes = '{READY_RANDOM, READY_TOGGLE, READY_STALLS, READY_RANDOM, READY_TOGGLE, READY_RANDOM};
    percents = '{50, 100, 100, 85, 100, 30};
    gap_percent = 25;
    for (int batch = 0; batch < 6; batch++) begin
      stimulus = new();
      stimulus.loose = batch[0];
      stimulus.noisy = 1;
      stimulus.configure(7'($urandom_range(70)), 1, $urandom());
      random_batch(stimulus, $urandom_range(1400, 700), $urandom_range(RUNS, 1), $urandom_range(24, 1),
                   (batch == 2) ? 4 : 0);
      stimulus.configure(7'($urandom()), 0, $urandom());
      ready_mode = modes[batch];
      ready_percent = percents[batch];
      send(stimulus);
      wait_drained();
    end
  endtask

  // RESET IN MID-TRAFFIC
  task automatic test_reset();
    tnm_tb_stimulus stimulus;
    tnm_tb_stimulus after;
    tnm_tb_batch batch;

    // Mid-ingest: the first beat after release is a data beat, which must be dropped as an orphan because
    // reset leaves no batch open, so the batch after it reports overflow.
    stimulus = new();
    stimulus.configure(4, 1, 32'h1F2E_3D4C);
    random_batch(stimulus, 2400, 8, 10, 0);
    stimulus.configure(4, 0, '0);
    send(stimulus);
    while (!failed && (model.current == null || model.current.rows_offered < 800)) begin
      @(posedge clk);
    end
    after = new();
    after.stray(2'b11, 1'b0);
    after.configure(5, 1, 32'h7A6B_5C4D);
    random_batch(after, 900, 5, 12, 0);
    after.configure(5, 0, '0);
    pulse_reset(0.3, 6, after);
    wait_drained();
    $display("mid-ingest reset: the first beat after release was taken %0d edges later", release_edges);
    batch = finished_batch(0);
    if (failed) begin
      return;
    end
    expect_that(batch.overflow, "the batch after the mid-ingest reset must report the orphan row");

    // Mid-drain: reset while result beats flow, then a full batch from a clean state.
    stimulus = new();
    stimulus.configure(3, 1, 32'h0246_8ACE);
    random_batch(stimulus, 2000, 12, 8, 0);
    stimulus.configure(3, 0, '0);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send(stimulus);
    while (!failed && (model.waiting.size() == 0 || model.waiting[0].result_rows * 3 < model.waiting[0].survivors)) begin
      @(posedge clk);
    end
    if (failed) begin
      return;
    end
    $display("mid-drain reset after %0d of %0d survivors", model.waiting[0].result_rows, model.waiting[0].survivors);
    after = new();
    after.configure(3, 1, 32'h9BDF_1357);
    balanced_batch(after, 32'h9BDF_1357, 8, 1, RUNS, 0);
    after.configure(3, 0, '0);
    ready_mode = READY_HIGH;
    pulse_reset(0.6, 5, after);
    wait_drained();
    $display("mid-drain reset: the first beat after release was taken %0d edges later", release_edges);
    batch = finished_batch(1);
    if (failed) begin
      return;
    end
    expect_that(!batch.overflow && batch.rows_offered == PARTITIONS * BANK_ROWS, "the full batch after reset must fill every bank");

    // Scan mode: scan_mode selects scan_clk and bypasses the reset synchronizer. scan_en stays low, so every
    // flop keeps its functional input as in a capture cycle. An empty batch must complete there, and no
    // output may move away from a rising edge of scan_clk.
    after = new();
    after.configure(2, 1, 32'h5CA1_0002);
    after.configure(2, 0, '0);
    pulse_reset(0.3, 4, after, 1);
    wait_drained();
    $display("scan mode: the first beat after release was taken %0d edges later, %0d output changes seen",
             release_edges, scan_changes);
    batch = finished_batch(2);
    if (failed) begin
      return;
    end
    expect_that(scan_changes > 0, "no output moved in scan mode, so the steady check saw nothing");

    // Back to functional mode.
    after = new();
    after.configure(3, 1, 32'h0FF5_CA17);
    random_batch(after, 400, 4, 8, 0);
    after.configure(3, 0, '0);
    pulse_reset(0.3, 5, after);
    wait_drained();
    void'(finished_batch(3));
  endtask

  // BACK-TO-BACK BATCHES
  task automatic test_batches();
    tnm_tb_stimulus stimulus;
    logic [31:0] members[$];
    logic [31:0] single;
    logic [31:0] seeds[4];
    int sizes[$];

    seeds[0] = 32'h1357_9BDF;
    seeds[1] = 32'h2468_ACE5;
    seeds[2] = 32'h3C3C_A5A8;
    single = fresh_group(-1, '0);
    do begin
      seeds[3] = $urandom();
    end while (partition_of(single, seeds[3]) != partition_of(single, seeds[2]) || seeds[3][4:0] == seeds[2][4:0]);
    for (int index = 0; index < 5; index++) begin
      members.push_back(fresh_group(-1, '0));
    end
    members.sort();

    // Batch 1 ends with a long group that backs up the bank writes, so its last rows and the four groups after
    // it are still in the queues when the closing beat arrives. Those groups also appear earlier in the batch,
    // so a row hashed with the next seed would split its group.
    stimulus = new();
    stimulus.configure(3, 1, seeds[0]);
    random_batch(stimulus, 500, 6, 10, 0);
    foreach (members[index]) begin
      for (int row = 0; row < 4; row++) begin
        stimulus.add(new_row(members[index], 64'($urandom_range(999))));
      end
    end
    stimulus.end_run();
    for (int row = 0; row < 170; row++) begin
      stimulus.add(new_row(members[0], 64'($urandom_range(99999, 1000))));
    end
    for (int index = 1; index < 5; index++) begin
      for (int row = 0; row < 4; row++) begin
        stimulus.add(new_row(members[index], 64'($urandom_range(99999, 1000))));
      end
    end
    stimulus.end_run();

    // Batch 2 reuses the groups of batch 1 under another N and seed.
    stimulus.configure(5, 1, seeds[1]);
    random_batch(stimulus, 400, 5, 12, 0);
    foreach (members[index]) begin
      for (int row = 0; row < 8; row++) begin
        stimulus.add(new_row(members[index], random_key(0)));
      end
    end
    stimulus.end_run();

    // Batches 3 and 4 hold the same single group in the same partition, the second with fewer rows.
    stimulus.configure(7, 1, seeds[2]);
    sizes = '{12, 15, 13};
    foreach (sizes[run]) begin
      for (int row = 0; row < sizes[run]; row++) begin
        stimulus.add(new_row(single, random_key(0)));
      end
      stimulus.end_run();
    end
    stimulus.configure(20, 1, seeds[3]);
    sizes = '{6, 7, 6, 6};
    foreach (sizes[run]) begin
      for (int row = 0; row < sizes[run]; row++) begin
        stimulus.add(new_row(single, random_key(0)));
      end
      stimulus.end_run();
    end
    stimulus.configure(0, 0, '0);

    ready_mode = READY_RANDOM;
    ready_percent = 30;
    send(stimulus);
    wait_drained();

    // Twelve batches of short runs, with the result port always ready.
    stimulus = new();
    for (int batch = 0; batch < 12; batch++) begin
      short_runs(stimulus, $urandom(), 5, 8 + 2 * (batch % 4));
    end
    stimulus.configure(1, 0, '0);
    ready_mode = READY_HIGH;
    send(stimulus);
    wait_drained();
    for (int index = 0; index < 16; index++) begin
      void'(finished_batch(index));
    end
  endtask

  // SHORT RUNS
  // The partitions of engine 0 get runs of one row after a first partition of longer runs, so its leaves
  // wait on descriptor fetches, while load runs of one row in every other partition keep the descriptor
  // store busy. Leaf 2 (run 2) trails in the early partitions and leads in the one before last, so its
  // row there is taken the moment it arrives. Partition last alone has a run 3 (leaf 3), keyed below run 2.
  // When leaf 2 then waits for its last descriptor with an empty buffer, the run 3 row must still wait.
  function automatic void short_runs(tnm_tb_stimulus stimulus, logic [31:0] seed, int last, int load);
    logic [31:0] groups[PARTITIONS];
    int lengths[PARTITIONS][RUNS];
    int place;
    int key;

    for (int partition = 0; partition < PARTITIONS; partition++) begin
      groups[partition] = fresh_group(partition, seed);
      place = partition - first_partition(0, ENGINES);
      for (int run = 0; run < RUNS; run++) begin
        if (owner_of(partition) != 0) begin
          lengths[partition][run] = (run < load) ? 1 : 0;
        end else if (place == 0) begin
          lengths[partition][run] = (run < 3) ? 4 : (run == 3) ? 1 : 0;
        end else if (place < last) begin
          lengths[partition][run] = (run < 3) ? 1 : 0;
        end else if (place == last) begin
          lengths[partition][run] = (run < 4) ? 1 : 0;
        end else begin
          lengths[partition][run] = (run < 2) ? 1 : 0;
        end
      end
    end

    stimulus.configure(64, 1, seed);
    for (int run = 0; run < RUNS; run++) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        place = partition - first_partition(0, ENGINES);
        key = 500;
        if (owner_of(partition) == 0 && run == 2) begin
          key = (place >= last - 1) ? 900 : 0;
        end else if (owner_of(partition) == 0 && run == 3 && place == last) begin
          key = 0;
        end
        for (int row = 0; row < lengths[partition][run]; row++) begin
          stimulus.add(new_row(groups[partition], 64'(key + $urandom_range(99))));
        end
      end
      stimulus.end_run();
    end
  endfunction

  // PARTITION LIMITS
  // Four batches: exactly 256 rows in partition full, then 257, then 16 runs in partition sparse, then 17. Rows of
  // the other partitions share the batches and must be kept.
  function automatic void partition_edges(tnm_tb_stimulus stimulus, logic [31:0] seed, int full, int sparse);
    stimulus.configure(64, 1, seed);
    partition_batch(stimulus, seed, full, BANK_ROWS, 4, 4);
    stimulus.configure(64, 1, seed);
    partition_batch(stimulus, seed, full, BANK_ROWS - 16, 4, 4);
    random_batch(stimulus, 40, 2, 3, 0, -full - 2, seed);
    random_batch(stimulus, 17, 1, 1, 0, full, seed);
    for (int runs = RUNS; runs <= RUNS + 1; runs++) begin
      stimulus.configure(64, 1, ~seed);
      for (int run = 0; run < runs; run++) begin
        for (int row = 0; row < 3; row++) begin
          stimulus.add(new_row(fresh_group(sparse, ~seed), random_key(0)));
        end
        for (int row = 0; row < 10; row++) begin
          stimulus.add(new_row(fresh_group(-sparse - 2, ~seed), random_key(0)));
        end
        stimulus.end_run();
      end
    end
  endfunction

  function automatic void check_partition_edges(int first, int full, int sparse);
    tnm_tb_batch batches[4];
    for (int index = 0; index < 4; index++) begin
      batches[index] = finished_batch(first + index);
    end
    if (failed) begin
      return;
    end
    expect_that(!batches[0].overflow && batches[0].partition_rows[full] == BANK_ROWS, "256 rows must fit");
    expect_that(batches[1].overflow && batches[1].partition_rows[full] == BANK_ROWS, "257 rows must overflow");
    expect_that(!batches[2].overflow && batches[2].partition_rows[sparse] == 3 * RUNS, "16 runs must fit");
    expect_that(batches[3].overflow && batches[3].partition_rows[sparse] == 3 * RUNS, "17 runs must overflow");
  endfunction

  // Groups of group_rows rows, rows_per_run in each of consecutive runs from run 0, hashed at random.
  function automatic void large_groups(tnm_tb_stimulus stimulus, int groups, int group_rows, int rows_per_run);
    logic [71:0] entries[$];
    logic [31:0] group;
    for (int index = 0; index < groups; index++) begin
      group = fresh_group(-1, '0);
      for (int run = 0; run < group_rows / rows_per_run; run++) begin
        entries.push_back({8'(run), group, 32'(rows_per_run)});
      end
    end
    emit_runs(stimulus, entries, group_rows / rows_per_run, 0);
  endfunction

  // OVERFLOW
  task automatic test_overflow();
    tnm_tb_stimulus stimulus;
    int full;
    int sparse;
    full = 6;
    sparse = 13;
    gap_percent = 10;
    stimulus = new();

    // A full batch of random groups almost always overflows some partition.
    stimulus.configure(4, 1, $urandom());
    random_batch(stimulus, PARTITIONS * BANK_ROWS, RUNS, 8, 0);
    partition_edges(stimulus, 32'hA5A5_0F0F, full, sparse);

    // Whole groups hash together: 25 groups of 128 rows nearly always overflow, 12 of 64 sometimes do.
    stimulus.configure(16, 1, $urandom());
    large_groups(stimulus, 25, 128, 8);
    stimulus.configure(8, 1, $urandom());
    large_groups(stimulus, 12, 64, 8);
    stimulus.configure(1, 0, '0);
    send(stimulus);
    wait_drained();
    for (int index = 0; index < 7; index++) begin
      void'(finished_batch(index));
    end
    if (failed) begin
      return;
    end
    expect_that(model.finished[0].overflow, "the random full batch must overflow");
    check_partition_edges(1, full, sparse);
  endtask

  // LIMITS
  task automatic test_limits();
    tnm_tb_stimulus stimulus;
    logic [31:0] seed;
    logic [31:0] group;
    int sizes[$];
    int crowded;

    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    stimulus = new();
    stimulus.noisy = 1;

    // N out of range and at both ends, with ties on the key.
    stimulus.configure(0, 1, 32'h0000_1111);
    random_batch(stimulus, 150, 3, 6, 3);
    stimulus.configure(64, 1, 32'h2222_0002);
    sizes = '{64, 65, 80, 3};
    foreach (sizes[index]) begin
      group = fresh_group(-1, '0);
      for (int row = 0; row < sizes[index]; row++) begin
        stimulus.add(new_row(group, random_key(40)));
      end
    end
    stimulus.end_run();
    random_batch(stimulus, 120, 2, 70, 0);
    stimulus.configure(100, 1, 32'h3333_0013);
    group = fresh_group(-1, '0);
    for (int row = 0; row < 70; row++) begin
      stimulus.add(new_row(group, random_key(0)));
    end
    stimulus.end_run();
    random_batch(stimulus, 160, 3, 90, 0);
    stimulus.configure(1, 1, 32'h4444_001F);
    random_batch(stimulus, 200, 4, 5, 2);

    // Sixteen runs into one partition with empty runs and runs that miss it in between.
    seed = 32'h5555_0005;
    crowded = 3;
    stimulus.configure(8, 1, seed);
    for (int run = 0; run < RUNS; run++) begin
      for (int row = 0; row < 2; row++) begin
        stimulus.add(new_row(fresh_group(crowded, seed), random_key(0)));
      end
      stimulus.end_run();
      stimulus.empty_run();
      if (run % 3 == 0) begin
        stimulus.add(new_row(fresh_group(-crowded - 2, seed), random_key(0)));
        stimulus.end_run();
        stimulus.empty_run();
      end
    end

    // An empty batch.
    stimulus.configure(5, 1, 32'h6666_0006);
    stimulus.configure(5, 0, '0);

    // One-row beats in both rows.
    stimulus.loose = 1;
    stimulus.configure(6, 1, 32'h7777_0007);
    random_batch(stimulus, 300, 6, 9, 0);
    stimulus.configure(6, 0, '0);
    stimulus.loose = 0;

    // Empty beats with no batch open are no orphans; beats with rows are.
    stimulus.stray(2'b00, 1'b1);
    stimulus.stray(2'b00, 1'b0);
    stimulus.configure(9, 1, 32'h8888_0008);
    random_batch(stimulus, 60, 2, 4, 0);
    stimulus.configure(9, 0, '0);
    stimulus.stray(2'b11, 1'b0);
    stimulus.stray(2'b01, 1'b1);
    stimulus.configure(9, 1, 32'h9999_0009);
    random_batch(stimulus, 50, 2, 4, 0);
    stimulus.configure(9, 0, '0);
    stimulus.stray(2'b10, 1'b1);
    stimulus.configure(9, 1, 32'hAAAA_000A);
    stimulus.configure(9, 0, '0);

    // A configuration beat inside a run ends it and starts the next batch.
    stimulus.configure(4, 1, 32'hBBBB_000B);
    random_batch(stimulus, 80, 3, 6, 0);
    for (int row = 0; row < 9; row++) begin
      stimulus.add(new_row(fresh_group(-1, '0), random_key(0)));
    end
    stimulus.end_run(0);
    stimulus.configure(2, 1, 32'hCCCC_000C);
    random_batch(stimulus, 40, 2, 5, 0);
    stimulus.configure(2, 0, '0);

    partition_edges(stimulus, 32'hDDDD_0E1D, 0, 15);
    stimulus.configure(2, 0, '0);

    // A closing beat that finds no batch open changes nothing, so the orphan row before it still counts.
    stimulus.stray(2'b01, 1'b0);
    stimulus.configure(3, 0, 32'hEEEE_000E);
    stimulus.configure(3, 1, 32'hFFFF_000F);
    random_batch(stimulus, 30, 2, 4, 0);
    stimulus.configure(3, 0, '0);

    send(stimulus);
    wait_drained();
    for (int index = 0; index < 17; index++) begin
      void'(finished_batch(index));
    end
    if (failed) begin
      return;
    end
    expect_that(model.finished[0].n == 0 && model.finished[0].survivors == 150 && model.finished[2].n == 64,
                "N 0 must pass as 0 and keep all 150 rows, and N 100 must clamp to 64");
    expect_that(!model.finished[4].overflow && model.finished[4].partition_rows[crowded] == 32, "empty runs must not count");
    expect_that(model.finished[5].survivors == 0 && !model.finished[5].overflow, "the empty batch has no rows");
    expect_that(!model.finished[7].overflow, "empty beats with no batch open are no orphans");
    expect_that(model.finished[8].overflow && model.finished[9].overflow, "orphan rows must set overflow");
    check_partition_edges(12, 0, 15);
    expect_that(model.finished[16].overflow, "orphan rows before a closing beat with no batch open must still count");
  endtask

  // ONE RUN
  task automatic test_one_run();
    tnm_tb_stimulus stimulus;
    tnm_tb_batch batch;
    stimulus = new();
    stimulus.configure(2, 1, 32'h0E0E_0101);
    balanced_batch(stimulus, 32'h0E0E_0101, 8, 1, 1, 1);
    stimulus.configure(2, 0, '0);
    send(stimulus);
    wait_drained();
    batch = finished_batch(0);
    if (failed) begin
      return;
    end
    print_engines(batch);
    $display("FIGURE one_run_ingest_rows_per_cycle %.4f", batch.ingest_rate());
    $display("FIGURE one_run_drain_rows_per_cycle %.4f", batch.drain_rate());
  endtask

  // EVERY ROW SURVIVES
  task automatic test_all_survive();
    tnm_tb_stimulus stimulus;
    tnm_tb_batch batch;
    longint ingest_cycles;
    stimulus = new();
    stimulus.configure(64, 1, 32'hA11A_0102);
    balanced_batch(stimulus, 32'hA11A_0102, 8, 1, RUNS, 0);
    stimulus.configure(64, 0, '0);
    send(stimulus);
    wait_drained();
    batch = finished_batch(0);
    if (failed) begin
      return;
    end
    expect_that(batch.survivors == PARTITIONS * BANK_ROWS, "every row must survive");
    ingest_cycles = batch.last_data_cycle - batch.first_data_cycle + 1;
    print_engines(batch);
    $display("FIGURE all_survive_ingest_rows_per_cycle %.4f", batch.ingest_rate());
    $display("FIGURE all_survive_drain_rows_per_cycle %.4f", batch.drain_rate());
    $display("FIGURE all_survive_merge_cycles %0d", batch.merge_cycles());
    $display("FIGURE all_survive_batch_rows_per_cycle %.4f",
             real'(batch.rows_offered) / real'(ingest_cycles + batch.merge_cycles()));
  endtask

  // 32 ROWS A GROUP
  task automatic test_groups32();
    tnm_tb_stimulus stimulus;
    tnm_tb_batch batch;
    stimulus = new();
    stimulus.configure(4, 1, 32'h3232_0020);
    balanced_batch(stimulus, 32'h3232_0020, 32, 1, RUNS, 1);
    stimulus.configure(4, 0, '0);
    send(stimulus);
    wait_drained();
    batch = finished_batch(0);
    if (failed) begin
      return;
    end
    print_engines(batch);
    $display("FIGURE groups32_ingest_rows_per_cycle %.4f", batch.ingest_rate());
    $display("FIGURE groups32_drain_rows_per_cycle %.4f", batch.drain_rate());
  endtask

  // TWO SEEDS
  // Groups that share one partition under the first seed must spread under a seed with another rotation.
  task automatic test_seeds();
    tnm_tb_stimulus stimulus;
    logic [31:0] first;
    logic [31:0] second;
    row_t rows[$];
    int runs[$];
    int largest;

    first = 32'h600D_5EE3;
    second = 32'h600D_5EF1;
    for (int index = 0; index < 300; index++) begin
      rows.push_back(new_row(fresh_group(12, first), random_key(0)));
      runs.push_back($urandom_range(3));
    end
    stimulus = new();
    for (int batch = 0; batch < 2; batch++) begin
      stimulus.configure(1, 1, batch == 0 ? first : second);
      for (int run = 0; run < 4; run++) begin
        foreach (rows[index]) begin
          if (runs[index] == run) begin
            stimulus.add(rows[index]);
          end
        end
        stimulus.end_run();
      end
    end
    stimulus.configure(1, 0, '0);
    gap_percent = 10;
    send(stimulus);
    wait_drained();
    void'(finished_batch(1));
    if (failed) begin
      return;
    end
    largest = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (model.finished[1].partition_rows[partition] > largest) begin
        largest = model.finished[1].partition_rows[partition];
      end
    end
    $display("seed %h: 300 rows in partition 12; seed %h: at most %0d rows in a partition", first, second, largest);
    expect_that(model.finished[0].overflow && model.finished[0].survivors == BANK_ROWS, "the first seed must crowd one partition");
    expect_that(!model.finished[1].overflow && model.finished[1].survivors == 300, "the second seed must split the groups");
  endtask

  // NO TRUNCATION
  // One group of group_rows rows in partition, spread evenly over run_count runs, with keys from 0 to key_range - 1
  // so that equal keys meet within a run and across runs. Groups of other partitions share the runs.
  function automatic logic [31:0] whole_group(tnm_tb_stimulus stimulus, logic [31:0] seed, int partition, int group_rows,
                                              int run_count, int key_range, int others);
    logic [71:0] entries[$];
    logic [31:0] group;
    int share;
    group = fresh_group(partition, seed);
    for (int run = 0; run < run_count; run++) begin
      share = group_rows / run_count + ((run < group_rows % run_count) ? 1 : 0);
      entries.push_back({8'(run), group, 32'(share)});
      for (int index = 0; index < others; index++) begin
        entries.push_back({8'(run), fresh_group(-partition - 2, seed), 32'($urandom_range(6, 1))});
      end
    end
    emit_runs(stimulus, entries, run_count, key_range);
    return group;
  endfunction

  function automatic int group_survivors(tnm_tb_batch batch, logic [31:0] group);
    int count;
    count = 0;
    foreach (batch.flat[index]) begin
      if (group_of(batch.flat[index]) == group) begin
        count++;
      end
    end
    return count;
  endfunction

  // Whole groups of 65 to 256 rows in one partition at N 0, an empty batch at N 0, and N fields that must
  // still clamp to 64, with bit 7 of the N byte set on some of them.
  // A test that shares a run starts from a drained block, with its batches counted from 0.
  task automatic next_test();
    wait_drained();
    model.finished.delete();
  endtask

  task automatic test_no_limit();
    tnm_tb_stimulus stimulus;
    tnm_tb_batch batch;
    logic [31:0] seeds[9];
    logic [31:0] groups[10];
    logic [7:0] fields[9];

    seeds = '{32'h0A11_0005, 32'h0A11_0016, 32'h0A11_0107, 32'h0A11_0A1C, 32'h0A11_0B00, 32'h0A11_0C0D, 32'h0A11_0D1E,
              32'h0A11_0E03, 32'h0A11_0F0F};
    fields = '{8'h00, 8'h00, 8'h80, 8'h00, 8'h40, 8'h41, 8'h7F, 8'hC1, 8'h85};
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    stimulus = new();
    stimulus.loose = 1;

    // 65 rows over 5 runs and 128 over 8 in partition 5, 200 over 16 runs with keys 0 to 3 in partition 9, and
    // 256 that fill partition 11 alone.
    stimulus.configure_byte(fields[0], 1, seeds[0]);
    groups[0] = whole_group(stimulus, seeds[0], 5, 65, 5, 8, 2);
    groups[1] = whole_group(stimulus, seeds[0], 5, 128, 8, 8, 2);
    stimulus.configure_byte(fields[1], 1, seeds[1]);
    groups[2] = whole_group(stimulus, seeds[1], 9, 200, RUNS, 4, 2);
    stimulus.configure_byte(fields[2], 1, seeds[2]);
    groups[3] = whole_group(stimulus, seeds[2], 11, 256, RUNS, 3, 0);

    // An empty batch.
    stimulus.configure_byte(fields[3], 1, seeds[3]);
    stimulus.empty_run();

    // 64, 65, 127, 65 with bit 7 set, and 5 with bit 7 set.
    for (int index = 4; index < 9; index++) begin
      stimulus.configure_byte(fields[index], 1, seeds[index]);
      groups[index + 1] = whole_group(stimulus, seeds[index], index, 90, 3, 20, 3);
    end
    stimulus.configure_byte(8'h80, 0, '0);
    send(stimulus);
    wait_drained();
    for (int index = 0; index < 9; index++) begin
      void'(finished_batch(index));
    end
    if (failed) begin
      return;
    end
    for (int index = 0; index < 9; index++) begin
      batch = model.finished[index];
      $display("no_limit batch %0d: N field %h, N %0d, %0d of %0d rows out, largest partition %0d rows", index,
               fields[index], batch.n, batch.survivors, batch.rows_offered, largest_partition(batch));
    end
    expect_that(model.finished[0].n == 0 && group_survivors(model.finished[0], groups[0]) == 65
                && group_survivors(model.finished[0], groups[1]) == 128
                && model.finished[0].survivors == model.finished[0].rows_offered,
                "N 0 must keep every row, the 65 and 128 rows of partition 5 too");
    expect_that(group_survivors(model.finished[1], groups[2]) == 200 && model.finished[1].partition_rows[9] >= 200,
                "N 0 must keep all 200 rows of the group in partition 9");
    expect_that(model.finished[2].n == 0 && group_survivors(model.finished[2], groups[3]) == 256
                && model.finished[2].partition_rows[11] == BANK_ROWS && !model.finished[2].overflow,
                "N 0 with bit 7 set must keep all 256 rows of partition 11");
    expect_that(model.finished[3].n == 0 && model.finished[3].survivors == 0 && model.finished[3].result_beats == 1,
                "the empty batch at N 0 must give one beat");
    for (int index = 4; index < 8; index++) begin
      expect_that(model.finished[index].n == 64 && group_survivors(model.finished[index], groups[index + 1]) == 64,
                  $sformatf("N field %h must keep 64 rows", fields[index]));
    end
    expect_that(model.finished[8].n == 5 && group_survivors(model.finished[8], groups[9]) == 5,
                "N field 85 must keep 5 rows");
  endtask

  // N 0, 1 and 0 on back-to-back batches over the same groups. Each batch ends with a long run of one group into
  // one bank, which fills the staging store and holds ingest_tready low, so that run's last rows still wait in
  // the store when the next configuration beat is taken. Then a 257th row and a 17th run in one partition at N 0.
  task automatic test_no_limit_batches();
    tnm_tb_stimulus stimulus;
    tnm_tb_batch batch;
    logic [31:0] members[$];
    logic [31:0] seeds[3];
    logic [31:0] full;
    logic [31:0] sparse;
    logic [7:0] fields[3];
    int tail_rows;
    int group_rows[$];

    seeds = '{32'h0B0B_0011, 32'h0B0B_0C02, 32'h0B0B_0113};
    fields = '{8'h00, 8'h01, 8'h80};
    for (int index = 0; index < 4; index++) begin
      members.push_back(fresh_group(-1, '0));
    end
    members.sort();
    stimulus = new();
    for (int index = 0; index < 3; index++) begin
      stimulus.configure_byte(fields[index], 1, seeds[index]);
      random_batch(stimulus, 300, 5, 12, 4);
      foreach (members[member]) begin
        for (int row = 0; row < 6; row++) begin
          stimulus.add(new_row(members[member], 64'($urandom_range(9))));
        end
      end
      stimulus.end_run();
      tail_rows = 150 + 10 * index;
      for (int row = 0; row < tail_rows; row++) begin
        stimulus.add(new_row(members[0], 64'($urandom_range(40, 10))));
      end
      stimulus.end_run();
    end

    // 257 rows of one group in partition 4, the last of them dropped.
    full = fresh_group(4, seeds[0]);
    stimulus.configure_byte(8'h00, 1, seeds[0]);
    for (int run = 0; run < 4; run++) begin
      for (int row = 0; row < ((run == 3) ? 65 : 64); row++) begin
        stimulus.add(new_row(full, random_key(16)));
      end
      for (int row = 0; row < 8; row++) begin
        stimulus.add(new_row(fresh_group(-4 - 2, seeds[0]), random_key(0)));
      end
      stimulus.end_run();
    end

    // 17 runs of 12 rows of one group in partition 13, the 17th run dropped.
    sparse = fresh_group(13, seeds[1]);
    stimulus.configure_byte(8'h00, 1, seeds[1]);
    for (int run = 0; run <= RUNS; run++) begin
      for (int row = 0; row < 12; row++) begin
        stimulus.add(new_row(sparse, random_key(6)));
      end
      stimulus.add(new_row(fresh_group(-13 - 2, seeds[1]), random_key(0)));
      stimulus.end_run();
    end
    stimulus.configure_byte(8'h00, 0, '0);

    gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    send(stimulus);
    wait_drained();
    for (int index = 0; index < 5; index++) begin
      void'(finished_batch(index));
    end
    if (failed) begin
      return;
    end
    for (int index = 0; index < 5; index++) begin
      batch = model.finished[index];
      group_rows.push_back(group_survivors(batch, members[0]));
      $display("no_limit_batches batch %0d: N %0d, %0d of %0d rows out, overflow %0d, %0d cycles of ingest back-pressure, close %0d cycles after the last row, %0d rows of the long group out",
               index, batch.n, batch.survivors, batch.rows_offered, batch.overflow, batch.ingest_waits,
               batch.close_cycle - batch.last_data_cycle, group_rows[index]);
    end
    for (int index = 0; index < 3; index++) begin
      batch = model.finished[index];
      expect_that(batch.ingest_waits > 0 && batch.close_cycle - batch.last_data_cycle <= 16,
                  $sformatf("batch %0d: the long run must back up ingest and the closing beat follow within 16 cycles",
                            index));
    end
    expect_that(model.finished[0].n == 0 && group_rows[0] == 6 + 150 && model.finished[1].n == 1 && group_rows[1] == 1
                && model.finished[2].n == 0 && group_rows[2] == 6 + 170, "N 0, 1, 0 must keep every row, one row, every row");
    batch = model.finished[3];
    expect_that(batch.overflow && batch.partition_rows[4] == BANK_ROWS && group_survivors(batch, full) == BANK_ROWS
                && batch.survivors == batch.rows_offered - 1, "a 257th row at N 0 must be the only row dropped");
    batch = model.finished[4];
    expect_that(batch.overflow && batch.partition_rows[13] == 12 * RUNS && group_survivors(batch, sparse) == 12 * RUNS
                && batch.survivors == batch.rows_offered - 12, "a 17th run at N 0 must be the only run dropped");
  endtask

  // A reset while the result of an N 0 batch drains, then a full batch of groups of 128 rows at N 0.
  task automatic test_no_limit_reset();
    tnm_tb_stimulus stimulus;
    tnm_tb_stimulus after;
    tnm_tb_batch batch;

    stimulus = new();
    stimulus.configure_byte(8'h00, 1, 32'h0C0C_0D0E);
    random_batch(stimulus, 1800, 12, 150, 6);
    stimulus.configure_byte(8'h00, 0, '0);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send(stimulus);
    while (!failed && (model.waiting.size() == 0 || model.waiting[0].result_rows * 3 < model.waiting[0].survivors)) begin
      @(posedge clk);
    end
    if (failed) begin
      return;
    end
    $display("mid-drain reset at N 0 after %0d of %0d survivors", model.waiting[0].result_rows, model.waiting[0].survivors);
    expect_that(model.waiting[0].survivors == stored_rows(model.waiting[0]), "N 0 must keep every row that was stored");

    after = new();
    after.configure_byte(8'h80, 1, 32'h0C0C_1F20);
    balanced_batch(after, 32'h0C0C_1F20, 128, RUNS, RUNS, 0);
    after.configure_byte(8'h00, 0, '0);
    ready_mode = READY_HIGH;
    pulse_reset(0.6, 5, after);
    wait_drained();
    batch = finished_batch(0);
    if (failed) begin
      return;
    end
    $display("no_limit_reset: the first beat after release was taken %0d edges later, %0d of %0d rows out in %0d cycles",
             release_edges, batch.survivors, batch.rows_offered, batch.merge_cycles());
    expect_that(model.finished.size() == 1, "the batch cut by reset must not finish");
    expect_that(batch.n == 0 && !batch.overflow && batch.rows_offered == PARTITIONS * BANK_ROWS
                && batch.survivors == PARTITIONS * BANK_ROWS, "the full batch after reset must keep all 4096 rows");
  endtask

  function automatic int stored_rows(tnm_tb_batch batch);
    int total;
    total = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      total += batch.partition_rows[partition];
    end
    return total;
  endfunction

  function automatic int largest_partition(tnm_tb_batch batch);
    int largest;
    largest = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (batch.partition_rows[partition] > largest) begin
        largest = batch.partition_rows[partition];
      end
    end
    return largest;
  endfunction

  // CASE FILES
  logic [263:0] case_beats [0:8191];
  logic [127:0] case_rows [0:8191];
  logic [31:0]  case_batches [0:255];

  // Every case starts from a reset. The model's prediction must agree with the case files, and the block
  // is checked against the model as in every other run.
  task automatic test_cases();
    string names[4];
    tnm_tb_stimulus stimulus;
    tnm_tb_batch batch;
    int beats;
    int batches;
    int first;
    int row;
    names = '{"balanced", "random_overflow", "mixed", "limits"};
    gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    foreach (names[name]) begin
      foreach (case_beats[index]) begin
        case_beats[index] = '1;
      end
      foreach (case_batches[index]) begin
        case_batches[index] = '1;
      end
      $readmemh({case_folder, names[name], ".beats.hex"}, case_beats);
      $readmemh({case_folder, names[name], ".rows.hex"}, case_rows);
      $readmemh({case_folder, names[name], ".batches.hex"}, case_batches);
      beats = 0;
      while (beats < $size(case_beats) && case_beats[beats][263:260] == 4'h0) begin
        beats++;
      end
      batches = 0;
      while (batches < $size(case_batches) && case_batches[batches][30:13] == '0) begin
        batches++;
      end
      expect_that(beats > 0 && batches > 0, $sformatf("case %s has no beats or batches", names[name]));

      stimulus = new();
      for (int index = 0; index < beats; index++) begin
        stimulus.beats.push_back(case_beats[index][259:0]);
      end
      first = model.finished.size();
      pulse_reset(0.5, 4, stimulus);
      wait_drained();
      if (failed) begin
        return;
      end
      expect_that(model.finished.size() - first == batches,
                  $sformatf("case %s: %0d batches finished, the files hold %0d", names[name], model.finished.size() - first,
                            batches));

      row = 0;
      for (int index = 0; index < batches; index++) begin
        batch = model.finished[first + index];
        if (batch.overflow != case_batches[index][31] || batch.survivors != int'(case_batches[index][12:0])) begin
          fail($sformatf("case %s batch %0d: the bench's model gives overflow %0d and %0d survivors, the files %0d and %0d",
                         names[name], index, batch.overflow, batch.survivors, case_batches[index][31],
                         case_batches[index][12:0]));
          return;
        end
        foreach (batch.flat[place]) begin
          if (batch.flat[place] !== case_rows[row]) begin
            fail($sformatf("case %s batch %0d survivor %0d: the bench's model gives %h, the files %h", names[name], index,
                           place, batch.flat[place], case_rows[row]));
            return;
          end
          row++;
        end
      end
      $display("case %s: %0d beats, %0d batches, %0d survivors agree with the files", names[name], beats, batches, row);
    end
  endtask

  // MAIN
  initial begin
    rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    ingest_tvalid = 1'b0;
    ingest_tuser = 1'b0;
    ingest_tlast = 1'b0;
    ingest_tkeep = 2'b00;
    ingest_tdata = '0;
    result_tready = 1'b0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("cases=%s", case_folder));
    void'($urandom(seed));
    model = new();
    check_hash();

    // rst_n falls after time zero so that the asynchronous reset sees an edge.
    #0.1;
    rst_n = 1'b0;
    running = 1;
    repeat (8) begin
      @(posedge clk);
    end
    #(period / 4);
    rst_n = 1'b1;
    drive();

    case (test)
      "workload": test_workload();
      "ready_random": test_ready_random();
      "reset": test_reset();
      "batches": test_batches();
      // The bench has at most twelve runs, so the seeds test, which splits a crowded partition, shares the
      // overflow run.
      "overflow": begin
        test_overflow();
        next_test();
        test_seeds();
      end
      "limits": test_limits();
      "one_run": test_one_run();
      "all_survive": test_all_survive();
      "groups32": test_groups32();
      "cases": test_cases();
      "seeds": test_seeds();
      "short_runs": test_short_runs();
      // The bench has at most twelve runs, so the N = 0 tests share one run with the limits.
      "no_limit": begin
        test_limits();
        next_test();
        test_no_limit();
        next_test();
        test_no_limit_batches();
        next_test();
        test_no_limit_reset();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (20) begin
      @(posedge clk);
    end
    if (!failed && (pending_work() || model.waiting.size() != 0)) begin
      fail("the run ended with beats or batches outstanding");
    end
    if (!failed) begin
      $display("%0d batches checked", model.finished.size());
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  // The check value of CRC-32C over the nine digits 1 to 9 proves the hash before any run relies on it.
  function automatic void check_hash();
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int digit = 1; digit <= 9; digit++) begin
      crc = crc32c_byte(crc, 8'h30 + 8'(digit));
    end
    expect_that(~crc == 32'hE306_9283, $sformatf("CRC-32C check value %h", ~crc));
  endfunction

endmodule
