// Unit testbench of the merge engine against a stable merge and truncation model.
module tb_merge_engine;

  parameter int FIRST = 0;
  parameter int COUNT = 8;
  parameter int SURVIVOR_DEPTH = 2;

  localparam int RUNS = 16;
  localparam int BANK_ROWS = 256;
  localparam int TIMEOUT = 40000;

  // DUT
  logic                    clk;
  logic                    reset_n;
  logic                    start;
  logic [6:0]              n;
  logic [COUNT-1:0][4:0]   run_count;
  logic                    request_valid;
  logic [7:0]              request_address;
  logic                    request_grant;
  logic                    response_valid;
  logic [16:0]             response_data;
  logic [COUNT-1:0]        read_valid;
  logic [7:0]              read_address;
  logic [COUNT-1:0][127:0] read_data;
  logic                    row_valid;
  logic [127:0]            row_data;
  logic                    row_ready;
  logic                    done;

  tnm_merge_engine #(
    .FIRST          (FIRST),
    .COUNT          (COUNT),
    .SURVIVOR_DEPTH (SURVIVOR_DEPTH)
  ) dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .start           (start),
    .n               (n),
    .run_count       (run_count),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_grant   (request_grant),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_data       (read_data),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_ready       (row_ready),
    .done            (done)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // BENCH STATE
  // Arrays hold 16 partitions whatever COUNT is, because Verilator 5.046 mis-indexed a queue
  // array whose first dimension was 6.
  logic [127:0] bank [16][BANK_ROWS];
  logic [16:0]  descriptor [16][RUNS];
  logic [127:0] run_rows [16][RUNS][$];
  logic [127:0] expected [$];
  logic [127:0] received [$];
  int           fetched [16][RUNS];
  int           reads [16][BANK_ROWS];
  int           errors;
  int           cycle;
  int           grant_percent;
  int           ready_percent;
  bit           ready_toggle;
  bit           x_data;
  bit           fault_late_bank;
  bit           fault_tie_order;
  bit           fault_late_descriptor;
  int           first_accept;
  int           last_accept;
  int           first_pop;
  int           last_pop;
  int           pops;
  logic [127:0] garbage;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    garbage <= {$urandom(), $urandom(), $urandom(), $urandom()};
  end

  // DESCRIPTOR STORE MODEL
  logic       grant_allowed;
  logic       granted_1;
  logic       granted_2;
  logic       granted_3;
  logic [7:0] granted_address_1;
  logic [7:0] granted_address_2;
  logic [7:0] granted_address_3;
  logic       answer_valid;
  logic [7:0] answer_address;

  assign request_grant = request_valid && grant_allowed;

  always @(posedge clk) begin
    grant_allowed <= ($urandom_range(99) < grant_percent);
    granted_1 <= request_valid && request_grant;
    granted_address_1 <= request_address;
    granted_2 <= granted_1;
    granted_address_2 <= granted_address_1;
    granted_3 <= granted_2;
    granted_address_3 <= granted_address_2;
    if (reset_n && request_valid && request_grant) begin
      int partition;
      int run;
      partition = int'(request_address[7:4]) - FIRST;
      run = int'(request_address[3:0]);
      if (partition < 0 || partition >= COUNT || run >= int'(run_count[partition])) begin
        $display("MISS descriptor request for an absent run, address %h", request_address);
        errors++;
      end else begin
        fetched[partition][run]++;
      end
    end
  end

  assign answer_valid = fault_late_descriptor ? granted_3 : granted_2;
  assign answer_address = fault_late_descriptor ? granted_address_3 : granted_address_2;

  always_comb begin
    response_valid = answer_valid;
    if (answer_valid) begin
      response_data = descriptor[int'(answer_address[7:4]) - FIRST][answer_address[3:0]];
    end else if (x_data) begin
      response_data = 'x;
    end else begin
      response_data = garbage[16:0];
    end
  end

  // BANK MODEL
  logic [COUNT-1:0] bank_valid_1;
  logic [COUNT-1:0] bank_valid_2;
  logic [COUNT-1:0] bank_valid_3;
  logic [7:0]       bank_address_1;
  logic [7:0]       bank_address_2;
  logic [7:0]       bank_address_3;

  always @(posedge clk) begin
    bank_valid_1 <= reset_n ? read_valid : '0;
    bank_address_1 <= read_address;
    bank_valid_2 <= bank_valid_1;
    bank_address_2 <= bank_address_1;
    bank_valid_3 <= bank_valid_2;
    bank_address_3 <= bank_address_2;
    if (reset_n) begin
      if (!$onehot0(read_valid)) begin
        $display("MISS two bank reads in one cycle: %b", read_valid);
        errors++;
      end
      for (int slot = 0; slot < COUNT; slot++) begin
        if (read_valid[slot]) begin
          reads[slot][read_address]++;
        end
      end
    end
  end

  // Data is driven only in the cycle the bank guarantees it, garbage or X otherwise.
  always_comb begin
    for (int slot = 0; slot < COUNT; slot++) begin
      if (!fault_late_bank && bank_valid_2[slot]) begin
        read_data[slot] = bank[slot][bank_address_2];
      end else if (fault_late_bank && bank_valid_3[slot]) begin
        read_data[slot] = bank[slot][bank_address_3];
      end else if (x_data) begin
        read_data[slot] = 'x;
      end else begin
        read_data[slot] = garbage ^ 128'(slot);
      end
    end
  end

  // RESULT SIDE
  always @(posedge clk) begin
    if (ready_toggle) begin
      row_ready <= !row_ready;
    end else begin
      row_ready <= ($urandom_range(99) < ready_percent);
    end
    if (reset_n && row_valid && row_ready) begin
      received.push_back(row_data);
      if (first_accept < 0) begin
        first_accept <= cycle;
      end
      last_accept <= cycle;
    end
    if (reset_n && dut.root_pop) begin
      if (first_pop < 0) begin
        first_pop <= cycle;
      end
      last_pop <= cycle;
      pops <= pops + 1;
    end
    if (reset_n && ($isunknown(row_valid) || $isunknown(done) || $isunknown(request_valid)
                    || $isunknown(read_valid))) begin
      $display("MISS unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  // ROW BUILDERS
  function automatic logic [127:0] make_row(int partition, int run, int position,
                                            logic [31:0] group, logic [63:0] key);
    return {group, key, 4'(partition), 4'(run), 8'(position), 16'($urandom())};
  endfunction

  function automatic bit row_before(logic [127:0] a, logic [127:0] b);
    if (a[127:96] != b[127:96]) begin
      return a[127:96] < b[127:96];
    end
    return a[95:32] > b[95:32];
  endfunction

  // Stable insertion sort by group ascending, key descending.
  task automatic sort_run(int partition, int run);
    logic [127:0] item;
    int place;
    for (int index = 1; index < run_rows[partition][run].size(); index++) begin
      item = run_rows[partition][run][index];
      place = index;
      while (place > 0 && row_before(item, run_rows[partition][run][place-1])) begin
        run_rows[partition][run][place] = run_rows[partition][run][place-1];
        place--;
      end
      run_rows[partition][run][place] = item;
    end
    for (int index = 0; index < run_rows[partition][run].size(); index++) begin
      run_rows[partition][run][index][23:16] = 8'(index);
    end
  endtask

  task automatic clear_batch();
    for (int partition = 0; partition < COUNT; partition++) begin
      for (int run = 0; run < RUNS; run++) begin
        run_rows[partition][run].delete();
      end
    end
  endtask

  // Later partitions get lower group ids, so only the sequence bits keep partitions in order.
  function automatic logic [31:0] group_base(int partition);
    return 32'((COUNT - 1 - partition) << 24) | 32'($urandom_range(255) << 12);
  endfunction

  // Random rows: groups from a small window, keys from key_span values (0 for full width).
  task automatic fill_random_run(int partition, int run, int length, logic [31:0] base,
                                 int group_span, int key_span);
    logic [63:0] key;
    for (int index = 0; index < length; index++) begin
      if (key_span == 0) begin
        key = {$urandom(), $urandom()};
      end else begin
        key = 64'($urandom_range(key_span - 1)) << 40;
      end
      run_rows[partition][run].push_back(make_row(partition, run, index,
                                                  base + 32'($urandom_range(group_span - 1)), key));
    end
    sort_run(partition, run);
  endtask

  // Runs of 8 rows in each of two groups that every run of the partition shares.
  task automatic fill_grouped(int partition);
    logic [31:0] base;
    base = group_base(partition);
    for (int run = 0; run < RUNS; run++) begin
      for (int index = 0; index < 16; index++) begin
        run_rows[partition][run].push_back(make_row(partition, run, index, base + 32'(index / 8 * 3),
                                                    64'($urandom_range(7)) << 61));
      end
      sort_run(partition, run);
    end
  endtask

  // One run of 256 rows in groups of 4, so every row survives at N = 64.
  task automatic fill_single(int partition);
    logic [31:0] base;
    base = group_base(partition);
    for (int index = 0; index < BANK_ROWS; index++) begin
      run_rows[partition][0].push_back(make_row(partition, 0, index, base + 32'(index / 4),
                                                {$urandom(), $urandom()}));
    end
    sort_run(partition, 0);
  endtask

  task automatic fill_random(int partition, int runs, int group_span, int key_span);
    int left;
    int length;
    logic [31:0] base;
    base = group_base(partition);
    left = BANK_ROWS;
    for (int run = 0; run < runs; run++) begin
      length = $urandom_range(1, left - (runs - 1 - run) < 40 ? left - (runs - 1 - run) : 40);
      fill_random_run(partition, run, length, base, group_span, key_span);
      left -= length;
    end
  endtask

  // BANK IMAGE AND REFERENCE
  task automatic load_banks();
    int address;
    for (int partition = 0; partition < COUNT; partition++) begin
      address = 0;
      run_count[partition] = 5'd0;
      for (int run = 0; run < RUNS; run++) begin
        fetched[partition][run] = 0;
        if (run_rows[partition][run].size() != 0) begin
          run_count[partition] = 5'(run + 1);
        end
      end
      for (int row = 0; row < BANK_ROWS; row++) begin
        reads[partition][row] = 0;
        bank[partition][row] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      for (int run = 0; run < int'(run_count[partition]); run++) begin
        descriptor[partition][run] = {9'(run_rows[partition][run].size()), 8'(address)};
        for (int index = 0; index < run_rows[partition][run].size(); index++) begin
          bank[partition][address] = run_rows[partition][run][index];
          address++;
        end
      end
    end
  endtask

  task automatic build_reference(int limit);
    int heads [RUNS];
    int pick;
    int kept;
    logic [31:0] previous;
    bit started;
    expected.delete();
    for (int partition = 0; partition < COUNT; partition++) begin
      foreach (heads[run]) begin
        heads[run] = 0;
      end
      started = 0;
      kept = 0;
      forever begin
        pick = -1;
        for (int run = 0; run < RUNS; run++) begin
          if (heads[run] < run_rows[partition][run].size()) begin
            if (pick < 0) begin
              pick = run;
            end else if (row_before(run_rows[partition][run][heads[run]],
                                    run_rows[partition][pick][heads[pick]])) begin
              pick = run;
            end else if (fault_tie_order
                         && !row_before(run_rows[partition][pick][heads[pick]],
                                        run_rows[partition][run][heads[run]])) begin
              pick = run;
            end
          end
        end
        if (pick < 0) begin
          break;
        end
        if (started && run_rows[partition][pick][heads[pick]][127:96] == previous) begin
          kept++;
        end else begin
          kept = 1;
        end
        started = 1;
        previous = run_rows[partition][pick][heads[pick]][127:96];
        if (kept <= limit) begin
          expected.push_back(run_rows[partition][pick][heads[pick]]);
        end
        heads[pick]++;
      end
    end
  endtask

  // BATCH
  task automatic run_batch(string name, int limit, bit check_rate);
    int begin_cycle;
    int after_last;
    int rows;
    real rate;
    real tree_rate;

    load_banks();
    build_reference(limit);
    received.delete();
    first_accept = -1;
    last_accept = -1;
    first_pop = -1;
    last_pop = -1;
    pops = 0;

    @(negedge clk);
    n = 7'(limit);
    start = 1'b1;
    begin_cycle = cycle;
    @(negedge clk);
    start = 1'b0;

    while (!done) begin
      if (cycle - begin_cycle > TIMEOUT) begin
        $display("MISS %s: time-out with %0d of %0d rows", name, received.size(), expected.size());
        errors++;
        break;
      end
      @(negedge clk);
    end
    after_last = cycle;

    // nothing may follow done
    repeat (8) @(negedge clk);

    if (received.size() != expected.size()) begin
      $display("MISS %s: %0d rows out, %0d expected", name, received.size(), expected.size());
      errors++;
    end
    rows = received.size() < expected.size() ? received.size() : expected.size();
    for (int index = 0; index < rows; index++) begin
      if (received[index] !== expected[index]) begin
        $display("MISS %s: row %0d is %h, expected %h", name, index, received[index], expected[index]);
        errors++;
        break;
      end
    end
    if (!done) begin
      $display("MISS %s: done fell without a start", name);
      errors++;
    end
    if (last_accept >= after_last || last_pop >= after_last) begin
      $display("MISS %s: rows moved after done rose", name);
      errors++;
    end
    if (pops != 0 && after_last - (last_accept > last_pop ? last_accept : last_pop) > 4) begin
      $display("MISS %s: done rose %0d cycles after the last row", name,
               after_last - (last_accept > last_pop ? last_accept : last_pop));
      errors++;
    end

    for (int partition = 0; partition < COUNT; partition++) begin
      for (int run = 0; run < RUNS; run++) begin
        if (fetched[partition][run] != (run < int'(run_count[partition]) ? 1 : 0)) begin
          $display("MISS %s: descriptor %0d/%0d fetched %0d times", name, partition, run,
                   fetched[partition][run]);
          errors++;
        end
      end
      for (int row = 0; row < BANK_ROWS; row++) begin
        if (reads[partition][row] > 1) begin
          $display("MISS %s: bank %0d row %0d read %0d times", name, partition, row,
                   reads[partition][row]);
          errors++;
        end
      end
    end

    rate = 0.0;
    tree_rate = 0.0;
    if (received.size() > 1) begin
      rate = real'(received.size()) / real'(last_accept - first_accept + 1);
    end
    if (pops > 1) begin
      tree_rate = real'(pops) / real'(last_pop - first_pop + 1);
    end
    $display("BATCH %s N=%0d rows=%0d survivors=%0d cycles=%0d output_rows_per_cycle=%0.3f tree_rows_per_cycle=%0.3f",
             name, limit, pops, received.size(), after_last - begin_cycle, rate, tree_rate);
    if (check_rate) begin
      $display("FIGURE drain_rows_per_cycle %0.3f", tree_rate);
      if (tree_rate < 0.95) begin
        $display("MISS %s: drain rate %0.3f below 0.95", name, tree_rate);
        errors++;
      end
    end
    clear_batch();
  endtask

  // Reset in mid-merge drops the batch, the next one must come out whole.
  task automatic run_reset_midway(int cycles);
    load_banks();
    @(negedge clk);
    n = 7'd3;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (cycles) @(negedge clk);
    reset_n = 1'b0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    if (!done || row_valid || request_valid || read_valid != '0) begin
      $display("MISS reset_midway: engine not idle after reset");
      errors++;
    end
    $display("BATCH reset_midway reset after %0d cycles", cycles);
    clear_batch();
  endtask

  // CASES
  initial begin
    errors = 0;
    cycle = 0;
    grant_percent = 100;
    ready_percent = 100;
    ready_toggle = 0;
    x_data = $test$plusargs("x_data");
    fault_late_bank = $test$plusargs("fault_late_bank");
    fault_tie_order = $test$plusargs("fault_tie_order");
    fault_late_descriptor = $test$plusargs("fault_late_descriptor");
    start = 1'b0;
    n = 7'd1;
    run_count = '0;
    reset_n = 1'b0;
    row_ready = 1'b1;
    repeat (5) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    if (!done) begin
      $display("MISS done low after reset");
      errors++;
    end

    // one run of 256 rows, the leaf alone sets the rate
    fill_single(0);
    run_batch("single_run", 64, 1);

    // every partition a single run, so leaf 0 moves from partition to partition
    for (int partition = 0; partition < COUNT; partition++) begin
      fill_single(partition);
    end
    run_batch("single_chain", 64, 1);

    // 16 runs of 8 rows a group with equal keys across runs
    for (int partition = 0; partition < COUNT; partition++) begin
      fill_grouped(partition);
    end
    run_batch("grouped", 64, 0);
    for (int partition = 0; partition < COUNT; partition++) begin
      fill_grouped(partition);
    end
    run_batch("grouped_n5", 5, 0);

    // partitions without runs between full ones
    for (int partition = 0; partition < COUNT; partition++) begin
      if (partition % 3 == 1) begin
        fill_random(partition, 16, 8, 0);
      end else if (partition % 3 == 2) begin
        fill_random(partition, 3, 4, 16);
      end
    end
    run_batch("sparse", 3, 0);

    for (int partition = 0; partition < COUNT; partition++) begin
      fill_random(partition, $urandom_range(16), 16, 8);
    end
    run_batch("n1", 1, 0);

    for (int partition = 0; partition < COUNT; partition++) begin
      fill_random(partition, $urandom_range(16), 2, 4);
    end
    run_batch("n64", 64, 0);

    run_batch("empty", 7, 0);

    for (int partition = 0; partition < COUNT; partition++) begin
      fill_random(partition, 16, 4, 8);
    end
    run_reset_midway(300);
    for (int partition = 0; partition < COUNT; partition++) begin
      fill_random(partition, 16, 4, 8);
    end
    run_batch("after_reset", 3, 0);

    // random stalls on both sides
    ready_percent = 40;
    grant_percent = 50;
    for (int partition = 0; partition < COUNT; partition++) begin
      fill_random(partition, $urandom_range(16), 6, 8);
    end
    run_batch("stalls", 4, 0);
    ready_toggle = 1;
    for (int partition = 0; partition < COUNT; partition++) begin
      fill_random(partition, 16, 3, 0);
    end
    run_batch("ready_toggle", 64, 0);
    ready_toggle = 0;
    ready_percent = 100;
    grant_percent = 100;

    // back to back with different N, the second start right after done
    for (int partition = 0; partition < COUNT; partition++) begin
      fill_random(partition, $urandom_range(16), 4, 8);
    end
    run_batch("back_first", 2, 0);
    for (int partition = 0; partition < COUNT; partition++) begin
      fill_random(partition, $urandom_range(16), 4, 8);
    end
    run_batch("back_second", 9, 0);

    for (int trial = 0; trial < 6; trial++) begin
      ready_percent = 60 + 8 * trial;
      grant_percent = 30 + 14 * trial;
      for (int partition = 0; partition < COUNT; partition++) begin
        fill_random(partition, $urandom_range(16), 1 + $urandom_range(20), $urandom_range(3) * 4);
      end
      run_batch($sformatf("random_%0d", trial), 1 + $urandom_range(63), 0);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL merge engine unit bench, %0d misses", errors);
    end
    $display("PASS merge engine unit bench, FIRST=%0d COUNT=%0d SURVIVOR_DEPTH=%0d", FIRST, COUNT,
             SURVIVOR_DEPTH);
    $finish;
  end

endmodule
