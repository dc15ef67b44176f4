diff --git a/design.json b/design.json
index 093a9b2..395ebc7 100644
--- a/design.json
+++ b/design.json
@@ -63,12 +63,12 @@
       "+test=reset",
       "+test=batches",
       "+test=overflow",
-      "+test=limits",
       "+test=one_run",
       "+test=all_survive",
       "+test=groups32",
       "+test=seeds",
-      "+test=cases"
+      "+test=cases",
+      "+test=no_limit"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/make_cases.py b/model/make_cases.py
index 2ee2787..d3fe497 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -148,7 +148,7 @@ def mixed():
 
     # Close inside the run with a beat that has tlast low, both keep bits set and random fill.
     stream.config(0, 0x9E3779B9, last=False, keep=3, filler=rng.getrandbits(256),
-                  note="N 0 read as 1, starts inside a run")
+                  note="N 0 keeps every row, starts inside a run")
     stream.run(group_rows(rng, wide[0], 4, "narrow") + group_rows(rng, wide[2], 3, "wide"))
     stream.run(group_rows(rng, wide[0], 2, "narrow") + group_rows(rng, large[1], 2, "narrow"))
 
diff --git a/model/test_tnm_model.py b/model/test_tnm_model.py
index abf895b..2855c29 100644
--- a/model/test_tnm_model.py
+++ b/model/test_tnm_model.py
@@ -141,17 +141,74 @@ def test_configuration_fields():
 
 
 # N CLAMPING
-@pytest.mark.parametrize("n_field, kept", [(0, 1), (1, 1), (64, 64), (100, 64), (0x80 | 5, 5)])
-def test_n_is_clamped(n_field, kept):
+@pytest.mark.parametrize("n_field, n, kept", [
+    (0, 0, 70), (1, 1, 1), (64, 64, 64), (65, 64, 64), (100, 64, 64), (127, 64, 64),
+    (0x80 | 5, 5, 5), (0x80, 0, 70), (0xFF, 64, 64),
+])
+def test_n_is_clamped(n_field, n, kept):
     keys = sorted(random.Random(n_field).sample(range(1000), 70), reverse=True)
     run = [Row(0x42, key, index) for index, key in enumerate(keys)]
     beats = [tnm.config_beat(n_field, 0, filler=n_field)] + tnm.run_beats(run)
     batch = only_batch(beats + [tnm.config_beat(0, 0, start=False)])
-    assert batch.n == kept
+    assert batch.n == n
     assert batch.rows == run[:kept]
     assert not batch.overflow
 
 
+# N 0 KEEPS EVERY ROW
+@pytest.mark.parametrize("size", [65, 128, 200, 256])
+def test_n_zero_keeps_a_whole_group(size):
+    group = groups_in(random.Random(size), 1, SEED, 7)[0]
+    rng = random.Random(size + 1)
+    runs = [[] for _ in range(16)]
+    for reference in range(size):
+        runs[rng.randrange(16)].append(Row(group, rng.randrange(20), reference))
+    runs = [sorted(run, key=tnm.sort_key) for run in runs]
+    batch = only_batch(batch_stream(0, SEED, runs))
+
+    # Key order, and on a tie the earlier run first, then stream order within the run.
+    order = sorted(((row, number, place) for number, run in enumerate(runs) for place, row in enumerate(run)),
+                   key=lambda item: (tnm.MASK64 - item[0].key, item[1], item[2]))
+    assert batch.n == 0 and not batch.overflow
+    assert batch.partition_rows[7] == size
+    assert batch.rows == [row for row, _, _ in order]
+
+
+def test_n_zero_after_drops():
+    rng = random.Random(40)
+    full, sparse = groups_in(rng, 2, SEED, 3)
+    runs = [[Row(full, 1000 - index, index) for index in range(128)],
+            [Row(full, 500 - index, 200 + index) for index in range(129)]]
+    for number in range(17):
+        runs.append([Row(sparse, 50, 1000 + 2 * number), Row(sparse, 40, 1001 + 2 * number)])
+    batch = only_batch(batch_stream(0, SEED, runs))
+
+    assert batch.overflow
+    assert batch.dropped_full == 1 + 2 * 17
+    assert len(batch.rows) == 256
+    assert batch.rows == (runs[0] + runs[1])[:256]
+
+
+def test_n_zero_one_zero_back_to_back():
+    group = 0x5A5A5A5A
+    run = [Row(group, 300 - index // 2, index) for index in range(150)]
+    beats = []
+    for n_field in (0, 1, 0x80):
+        beats += [tnm.config_beat(n_field, SEED)] + tnm.run_beats(run)
+    beats.append(tnm.config_beat(0, 0, start=False))
+    batches = tnm.run_stream(beats)
+    assert [batch.n for batch in batches] == [0, 1, 0]
+    assert [len(batch.rows) for batch in batches] == [150, 1, 150]
+    assert batches[2].rows == run
+
+
+def test_n_zero_empty_batch():
+    beats = [tnm.config_beat(0, 0), Beat(0, 0, True, False), tnm.config_beat(0, 0, start=False)]
+    batch = only_batch(beats)
+    assert batch.n == 0 and batch.rows == [] and not batch.overflow
+    assert tnm.result_beats(batch) == [Beat(0, 0, True, False)]
+
+
 # PARTITION LIMITS
 @pytest.mark.parametrize("extra, overflow", [(0, False), (1, True)])
 def test_partition_row_limit(extra, overflow):
@@ -248,6 +305,7 @@ def test_truncation_keeps_key_order_and_earlier_run_on_ties():
     for n in range(1, 8):
         batch = only_batch(batch_stream(n, 0, runs))
         assert [row.reference for row in batch.rows] == order[:n]
+    assert [row.reference for row in only_batch(batch_stream(0, 0, runs)).rows] == order
 
 
 def test_keys_compare_unsigned_and_groups_ascend():
diff --git a/model/tnm_model.py b/model/tnm_model.py
index b7dfdc0..b57ec76 100644
--- a/model/tnm_model.py
+++ b/model/tnm_model.py
@@ -51,7 +51,8 @@ def partition(group, seed):
 
 
 def clamp_n(field_value):
-    return min(max(field_value & 0x7F, 1), MAX_N)
+    """0 stays 0, which means no truncation."""
+    return min(field_value & 0x7F, MAX_N)
 
 
 # ROWS AND BEATS
@@ -264,7 +265,7 @@ class TnmModel:
             kept = {}
             for row in merged:
                 kept[row.group] = kept.get(row.group, 0) + 1
-                if kept[row.group] <= batch.n:
+                if batch.n == 0 or kept[row.group] <= batch.n:
                     survivors.append(row)
 
         batch.rows = sorted(survivors, key=lambda row: row.group)
diff --git a/tb/tnm_tb.sv b/tb/tnm_tb.sv
index 35a6668..f74cae6 100644
--- a/tb/tnm_tb.sv
+++ b/tb/tnm_tb.sv
@@ -63,6 +63,7 @@ module tnm_tb;
 
   // SETTINGS
   string   test = "workload";
+  string   case_folder = "tests/cases/";   // a patched copy of the sources reads its own cases
   int      seed = 1;
   realtime period = 0.714;
   longint  cycle_limit = 400000;
@@ -166,6 +167,11 @@ module tnm_tb;
     result_waiting = (result_tvalid === 1'b1) && (result_tready !== 1'b1);
     result_offered = {result_tuser, result_tlast, result_tkeep, result_tdata};
 
+    if (ingest_tvalid === 1'b1 && ingest_tready !== 1'b1 && !hold && model.current != null
+        && model.current.first_data_cycle >= 0) begin
+      model.current.ingest_waits++;
+    end
+
     taken = 0;
     closing = 0;
     if (ingest_tvalid === 1'b1 && ingest_tready === 1'b1) begin
@@ -1021,7 +1027,8 @@ module tnm_tb;
     if (failed) begin
       return;
     end
-    expect_that(model.finished[0].n == 1 && model.finished[2].n == 64, "N 0 and 100 must clamp to 1 and 64");
+    expect_that(model.finished[0].n == 0 && model.finished[0].survivors == 150 && model.finished[2].n == 64,
+                "N 0 must pass as 0 and keep all 150 rows, and N 100 must clamp to 64");
     expect_that(!model.finished[4].overflow && model.finished[4].partition_rows[crowded] == 32, "empty runs must not count");
     expect_that(model.finished[5].survivors == 0 && !model.finished[5].overflow, "the empty batch has no rows");
     expect_that(!model.finished[7].overflow, "empty beats with no batch open are no orphans");
@@ -1140,6 +1147,269 @@ module tnm_tb;
     expect_that(!model.finished[1].overflow && model.finished[1].survivors == 300, "the second seed must split the groups");
   endtask
 
+  // NO TRUNCATION
+  // One group of group_rows rows in partition, spread evenly over run_count runs, with keys from 0 to key_range - 1
+  // so that equal keys meet within a run and across runs. Groups of other partitions share the runs.
+  function automatic logic [31:0] whole_group(tnm_tb_stimulus stimulus, logic [31:0] seed, int partition, int group_rows,
+                                              int run_count, int key_range, int others);
+    logic [71:0] entries[$];
+    logic [31:0] group;
+    int share;
+    group = fresh_group(partition, seed);
+    for (int run = 0; run < run_count; run++) begin
+      share = group_rows / run_count + ((run < group_rows % run_count) ? 1 : 0);
+      entries.push_back({8'(run), group, 32'(share)});
+      for (int index = 0; index < others; index++) begin
+        entries.push_back({8'(run), fresh_group(-partition - 2, seed), 32'($urandom_range(6, 1))});
+      end
+    end
+    emit_runs(stimulus, entries, run_count, key_range);
+    return group;
+  endfunction
+
+  function automatic int group_survivors(tnm_tb_batch batch, logic [31:0] group);
+    int count;
+    count = 0;
+    foreach (batch.flat[index]) begin
+      if (group_of(batch.flat[index]) == group) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Whole groups of 65 to 256 rows in one partition at N 0, an empty batch at N 0, and N fields that must
+  // still clamp to 64, with bit 7 of the N byte set on some of them.
+  // A test that shares a run starts from a drained block, with its batches counted from 0.
+  task automatic next_test();
+    wait_drained();
+    model.finished.delete();
+  endtask
+
+  task automatic test_no_limit();
+    tnm_tb_stimulus stimulus;
+    tnm_tb_batch batch;
+    logic [31:0] seeds[9];
+    logic [31:0] groups[10];
+    logic [7:0] fields[9];
+
+    seeds = '{32'h0A11_0005, 32'h0A11_0016, 32'h0A11_0107, 32'h0A11_0A1C, 32'h0A11_0B00, 32'h0A11_0C0D, 32'h0A11_0D1E,
+              32'h0A11_0E03, 32'h0A11_0F0F};
+    fields = '{8'h00, 8'h00, 8'h80, 8'h00, 8'h40, 8'h41, 8'h7F, 8'hC1, 8'h85};
+    gap_percent = 10;
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    stimulus = new();
+    stimulus.loose = 1;
+
+    // 65 rows over 5 runs and 128 over 8 in partition 5, 200 over 16 runs with keys 0 to 3 in partition 9, and
+    // 256 that fill partition 11 alone.
+    stimulus.configure_byte(fields[0], 1, seeds[0]);
+    groups[0] = whole_group(stimulus, seeds[0], 5, 65, 5, 8, 2);
+    groups[1] = whole_group(stimulus, seeds[0], 5, 128, 8, 8, 2);
+    stimulus.configure_byte(fields[1], 1, seeds[1]);
+    groups[2] = whole_group(stimulus, seeds[1], 9, 200, RUNS, 4, 2);
+    stimulus.configure_byte(fields[2], 1, seeds[2]);
+    groups[3] = whole_group(stimulus, seeds[2], 11, 256, RUNS, 3, 0);
+
+    // An empty batch.
+    stimulus.configure_byte(fields[3], 1, seeds[3]);
+    stimulus.empty_run();
+
+    // 64, 65, 127, 65 with bit 7 set, and 5 with bit 7 set.
+    for (int index = 4; index < 9; index++) begin
+      stimulus.configure_byte(fields[index], 1, seeds[index]);
+      groups[index + 1] = whole_group(stimulus, seeds[index], index, 90, 3, 20, 3);
+    end
+    stimulus.configure_byte(8'h80, 0, '0);
+    send(stimulus);
+    wait_drained();
+    for (int index = 0; index < 9; index++) begin
+      void'(finished_batch(index));
+    end
+    if (failed) begin
+      return;
+    end
+    for (int index = 0; index < 9; index++) begin
+      batch = model.finished[index];
+      $display("no_limit batch %0d: N field %h, N %0d, %0d of %0d rows out, largest partition %0d rows", index,
+               fields[index], batch.n, batch.survivors, batch.rows_offered, largest_partition(batch));
+    end
+    expect_that(model.finished[0].n == 0 && group_survivors(model.finished[0], groups[0]) == 65
+                && group_survivors(model.finished[0], groups[1]) == 128
+                && model.finished[0].survivors == model.finished[0].rows_offered,
+                "N 0 must keep every row, the 65 and 128 rows of partition 5 too");
+    expect_that(group_survivors(model.finished[1], groups[2]) == 200 && model.finished[1].partition_rows[9] >= 200,
+                "N 0 must keep all 200 rows of the group in partition 9");
+    expect_that(model.finished[2].n == 0 && group_survivors(model.finished[2], groups[3]) == 256
+                && model.finished[2].partition_rows[11] == BANK_ROWS && !model.finished[2].overflow,
+                "N 0 with bit 7 set must keep all 256 rows of partition 11");
+    expect_that(model.finished[3].n == 0 && model.finished[3].survivors == 0 && model.finished[3].result_beats == 1,
+                "the empty batch at N 0 must give one beat");
+    for (int index = 4; index < 8; index++) begin
+      expect_that(model.finished[index].n == 64 && group_survivors(model.finished[index], groups[index + 1]) == 64,
+                  $sformatf("N field %h must keep 64 rows", fields[index]));
+    end
+    expect_that(model.finished[8].n == 5 && group_survivors(model.finished[8], groups[9]) == 5,
+                "N field 85 must keep 5 rows");
+  endtask
+
+  // N 0, 1 and 0 on back-to-back batches over the same groups. Each batch ends with a long run of one group into
+  // one bank, which fills the staging store and holds ingest_tready low, so that run's last rows still wait in
+  // the store when the next configuration beat is taken. Then a 257th row and a 17th run in one partition at N 0.
+  task automatic test_no_limit_batches();
+    tnm_tb_stimulus stimulus;
+    tnm_tb_batch batch;
+    logic [31:0] members[$];
+    logic [31:0] seeds[3];
+    logic [31:0] full;
+    logic [31:0] sparse;
+    logic [7:0] fields[3];
+    int tail_rows;
+    int group_rows[$];
+
+    seeds = '{32'h0B0B_0011, 32'h0B0B_0C02, 32'h0B0B_0113};
+    fields = '{8'h00, 8'h01, 8'h80};
+    for (int index = 0; index < 4; index++) begin
+      members.push_back(fresh_group(-1, '0));
+    end
+    members.sort();
+    stimulus = new();
+    for (int index = 0; index < 3; index++) begin
+      stimulus.configure_byte(fields[index], 1, seeds[index]);
+      random_batch(stimulus, 300, 5, 12, 4);
+      foreach (members[member]) begin
+        for (int row = 0; row < 6; row++) begin
+          stimulus.add(new_row(members[member], 64'($urandom_range(9))));
+        end
+      end
+      stimulus.end_run();
+      tail_rows = 150 + 10 * index;
+      for (int row = 0; row < tail_rows; row++) begin
+        stimulus.add(new_row(members[0], 64'($urandom_range(40, 10))));
+      end
+      stimulus.end_run();
+    end
+
+    // 257 rows of one group in partition 4, the last of them dropped.
+    full = fresh_group(4, seeds[0]);
+    stimulus.configure_byte(8'h00, 1, seeds[0]);
+    for (int run = 0; run < 4; run++) begin
+      for (int row = 0; row < ((run == 3) ? 65 : 64); row++) begin
+        stimulus.add(new_row(full, random_key(16)));
+      end
+      for (int row = 0; row < 8; row++) begin
+        stimulus.add(new_row(fresh_group(-4 - 2, seeds[0]), random_key(0)));
+      end
+      stimulus.end_run();
+    end
+
+    // 17 runs of 12 rows of one group in partition 13, the 17th run dropped.
+    sparse = fresh_group(13, seeds[1]);
+    stimulus.configure_byte(8'h00, 1, seeds[1]);
+    for (int run = 0; run <= RUNS; run++) begin
+      for (int row = 0; row < 12; row++) begin
+        stimulus.add(new_row(sparse, random_key(6)));
+      end
+      stimulus.add(new_row(fresh_group(-13 - 2, seeds[1]), random_key(0)));
+      stimulus.end_run();
+    end
+    stimulus.configure_byte(8'h00, 0, '0);
+
+    gap_percent = 0;
+    ready_mode = READY_RANDOM;
+    ready_percent = 30;
+    send(stimulus);
+    wait_drained();
+    for (int index = 0; index < 5; index++) begin
+      void'(finished_batch(index));
+    end
+    if (failed) begin
+      return;
+    end
+    for (int index = 0; index < 5; index++) begin
+      batch = model.finished[index];
+      group_rows.push_back(group_survivors(batch, members[0]));
+      $display("no_limit_batches batch %0d: N %0d, %0d of %0d rows out, overflow %0d, %0d cycles of ingest back-pressure, close %0d cycles after the last row, %0d rows of the long group out",
+               index, batch.n, batch.survivors, batch.rows_offered, batch.overflow, batch.ingest_waits,
+               batch.close_cycle - batch.last_data_cycle, group_rows[index]);
+    end
+    for (int index = 0; index < 3; index++) begin
+      batch = model.finished[index];
+      expect_that(batch.ingest_waits > 0 && batch.close_cycle - batch.last_data_cycle <= 16,
+                  $sformatf("batch %0d: the long run must back up ingest and the closing beat follow within 16 cycles",
+                            index));
+    end
+    expect_that(model.finished[0].n == 0 && group_rows[0] == 6 + 150 && model.finished[1].n == 1 && group_rows[1] == 1
+                && model.finished[2].n == 0 && group_rows[2] == 6 + 170, "N 0, 1, 0 must keep every row, one row, every row");
+    batch = model.finished[3];
+    expect_that(batch.overflow && batch.partition_rows[4] == BANK_ROWS && group_survivors(batch, full) == BANK_ROWS
+                && batch.survivors == batch.rows_offered - 1, "a 257th row at N 0 must be the only row dropped");
+    batch = model.finished[4];
+    expect_that(batch.overflow && batch.partition_rows[13] == 12 * RUNS && group_survivors(batch, sparse) == 12 * RUNS
+                && batch.survivors == batch.rows_offered - 12, "a 17th run at N 0 must be the only run dropped");
+  endtask
+
+  // A reset while the result of an N 0 batch drains, then a full batch of groups of 128 rows at N 0.
+  task automatic test_no_limit_reset();
+    tnm_tb_stimulus stimulus;
+    tnm_tb_stimulus after;
+    tnm_tb_batch batch;
+
+    stimulus = new();
+    stimulus.configure_byte(8'h00, 1, 32'h0C0C_0D0E);
+    random_batch(stimulus, 1800, 12, 150, 6);
+    stimulus.configure_byte(8'h00, 0, '0);
+    ready_mode = READY_RANDOM;
+    ready_percent = 50;
+    send(stimulus);
+    while (!failed && (model.waiting.size() == 0 || model.waiting[0].result_rows * 3 < model.waiting[0].survivors)) begin
+      @(posedge clk);
+    end
+    if (failed) begin
+      return;
+    end
+    $display("mid-drain reset at N 0 after %0d of %0d survivors", model.waiting[0].result_rows, model.waiting[0].survivors);
+    expect_that(model.waiting[0].survivors == stored_rows(model.waiting[0]), "N 0 must keep every row that was stored");
+
+    after = new();
+    after.configure_byte(8'h80, 1, 32'h0C0C_1F20);
+    balanced_batch(after, 32'h0C0C_1F20, 128, RUNS, RUNS, 0);
+    after.configure_byte(8'h00, 0, '0);
+    ready_mode = READY_HIGH;
+    pulse_reset(0.6, 5, after);
+    wait_drained();
+    batch = finished_batch(0);
+    if (failed) begin
+      return;
+    end
+    $display("no_limit_reset: the first beat after release was taken %0d edges later, %0d of %0d rows out in %0d cycles",
+             release_edges, batch.survivors, batch.rows_offered, batch.merge_cycles());
+    expect_that(model.finished.size() == 1, "the batch cut by reset must not finish");
+    expect_that(batch.n == 0 && !batch.overflow && batch.rows_offered == PARTITIONS * BANK_ROWS
+                && batch.survivors == PARTITIONS * BANK_ROWS, "the full batch after reset must keep all 4096 rows");
+  endtask
+
+  function automatic int stored_rows(tnm_tb_batch batch);
+    int total;
+    total = 0;
+    for (int partition = 0; partition < PARTITIONS; partition++) begin
+      total += batch.partition_rows[partition];
+    end
+    return total;
+  endfunction
+
+  function automatic int largest_partition(tnm_tb_batch batch);
+    int largest;
+    largest = 0;
+    for (int partition = 0; partition < PARTITIONS; partition++) begin
+      if (batch.partition_rows[partition] > largest) begin
+        largest = batch.partition_rows[partition];
+      end
+    end
+    return largest;
+  endfunction
+
   // CASE FILES
   logic [263:0] case_beats [0:8191];
   logic [127:0] case_rows [0:8191];
@@ -1166,9 +1436,9 @@ module tnm_tb;
       foreach (case_batches[index]) begin
         case_batches[index] = '1;
       end
-      $readmemh({"tests/cases/", names[name], ".beats.hex"}, case_beats);
-      $readmemh({"tests/cases/", names[name], ".rows.hex"}, case_rows);
-      $readmemh({"tests/cases/", names[name], ".batches.hex"}, case_batches);
+      $readmemh({case_folder, names[name], ".beats.hex"}, case_beats);
+      $readmemh({case_folder, names[name], ".rows.hex"}, case_rows);
+      $readmemh({case_folder, names[name], ".batches.hex"}, case_batches);
       beats = 0;
       while (beats < $size(case_beats) && case_beats[beats][263:260] == 4'h0) begin
         beats++;
@@ -1230,6 +1500,7 @@ module tnm_tb;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period));
     void'($value$plusargs("cycles=%d", cycle_limit));
+    void'($value$plusargs("cases=%s", case_folder));
     void'($urandom(seed));
     model = new();
     check_hash();
@@ -1257,6 +1528,16 @@ module tnm_tb;
       "groups32": test_groups32();
       "cases": test_cases();
       "seeds": test_seeds();
+      // The bench has at most twelve runs, so the N = 0 tests share one run with the limits.
+      "no_limit": begin
+        test_limits();
+        next_test();
+        test_no_limit();
+        next_test();
+        test_no_limit_batches();
+        next_test();
+        test_no_limit_reset();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
 
diff --git a/tb/tnm_tb_pkg.sv b/tb/tnm_tb_pkg.sv
index 75831c0..f0b030f 100644
--- a/tb/tnm_tb_pkg.sv
+++ b/tb/tnm_tb_pkg.sv
@@ -42,10 +42,8 @@ package tnm_tb_pkg;
     return -1;
   endfunction
 
+  // 0 passes as 0, which means no truncation
   function automatic int clamp_n(logic [6:0] field);
-    if (field == 0) begin
-      return 1;
-    end
     if (field > MAX_N) begin
       return MAX_N;
     end
@@ -94,6 +92,7 @@ package tnm_tb_pkg;
     longint      engine_last[ENGINES];
     int          result_beats;
     int          result_rows;
+    int          ingest_waits;                 // cycles a beat of the open batch waited for ingest_tready
 
     function new(int index, int n, logic [31:0] seed, bit overflow);
       this.index = index;
@@ -110,6 +109,7 @@ package tnm_tb_pkg;
       last_result_cycle = -1;
       result_beats = 0;
       result_rows = 0;
+      ingest_waits = 0;
       for (int partition = 0; partition < PARTITIONS; partition++) begin
         partition_rows[partition] = 0;
       end
@@ -164,7 +164,7 @@ package tnm_tb_pkg;
         return $sformatf("batch %0d: row %h of group %h, which the batch does not hold", index, row, group);
       end
       if (expected[group].size() == 0) begin
-        return $sformatf("batch %0d: row %h is beyond the %0d expected rows of group %h", index, row, n, group);
+        return $sformatf("batch %0d (N %0d): row %h is beyond the expected rows of group %h", index, n, row, group);
       end
       if (expected[group][0] !== row) begin
         return $sformatf("batch %0d group %h: expected row %h, seen %h", index, group, expected[group][0], row);
@@ -256,7 +256,7 @@ package tnm_tb_pkg;
           end
           sorted[place] = row;
         end
-        while (sorted.size() > n) begin
+        while (n != 0 && sorted.size() > n) begin
           void'(sorted.pop_back());
         end
         current.expected[group] = sorted;
@@ -406,6 +406,12 @@ package tnm_tb_pkg;
       beats.push_back(beat);
     endfunction
 
+    // The whole N byte, so that bit 7, which the block ignores, can be set.
+    function void configure_byte(logic [7:0] field, bit start, logic [31:0] seed);
+      configure(field[6:0], start, seed);
+      beats[beats.size() - 1].data[7] = field[7];
+    endfunction
+
     function void add(row_t row);
       run.push_back(row);
     endfunction
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 6e8a204..ef35caf 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -22,7 +22,7 @@ Case            Beats Received Batches Survivors Overflow flags
 =============== ===== ======== ======= ========= =========================
 balanced        2050  4096     1       512       0
 random_overflow 2050  4096     1       2540      1
-mixed           553   1052     9       800       0 0 0 0 0 1 1 0 0
+mixed           553   1052     9       808       0 0 0 0 0 1 1 0 0
 limits          563   1074     4       1070      0 1 0 1
 =============== ===== ======== ======= ========= =========================
 
@@ -68,7 +68,7 @@ Batch N     Seed         Received Survivors Overflow Contents
 0     1     ``a5a5a5a5`` 32       8         0        N 1, one-row beats, empty runs, ties
 1     64    ``12345678`` 262      255       0        N 64, groups of 63 to 70 rows
 2     64    ``0000001f`` 95       79        0        N 100 read as 64, ends inside a run
-3     1     ``9e3779b9`` 11       3         0        N 0 read as 1, starts inside a run
+3     0     ``9e3779b9`` 11       11        0        N 0 keeps every row, starts inside a run
 4     5     ``00c0ffee`` 0        0         0        empty batch
 5     3     ``0badcafe`` 7        5         1        N 3 after orphan rows
 6     6     ``00000000`` 320      208       1        40 groups in one partition
diff --git a/tests/cases/mixed.batches.hex b/tests/cases/mixed.batches.hex
index f928124..67ba772 100644
--- a/tests/cases/mixed.batches.hex
+++ b/tests/cases/mixed.batches.hex
@@ -1,7 +1,7 @@
 00000008
 000000ff
 0000004f
-00000003
+0000000b
 00000000
 80000005
 800000d0
diff --git a/tests/cases/mixed.rows.hex b/tests/cases/mixed.rows.hex
index 64a8d36..f0812a4 100644
--- a/tests/cases/mixed.rows.hex
+++ b/tests/cases/mixed.rows.hex
@@ -341,8 +341,16 @@ ef42cd13609011e3ab00a78500000182
 ef42cd13430819478d53e77000000183
 ef42cd1333c3ce2fc38b23f500000184
 3b5a0e4900000000000000030000018c
+3b5a0e4900000000000000000000018d
 8ec715e6000000000000000500000185
+8ec715e6000000000000000500000186
+8ec715e600000000000000050000018e
+8ec715e6000000000000000400000187
+8ec715e6000000000000000200000188
+8ec715e600000000000000000000018f
 ef42cd13cc1e6c6aeab3916600000189
+ef42cd138d3e73de616b01890000018a
+ef42cd131602210c64e498df0000018b
 6e1d56b6000000000000000400000194
 6e1d56b6000000000000000400000195
 6e1d56b6000000000000000300000196
diff --git a/tests/unit/front/tnm_front_tb.sv b/tests/unit/front/tnm_front_tb.sv
index 372234c..7d31466 100644
--- a/tests/unit/front/tnm_front_tb.sv
+++ b/tests/unit/front/tnm_front_tb.sv
@@ -162,10 +162,8 @@ module tnm_front_tb;
     return doubled[3:0];
   endfunction
 
+  // 0 passes as 0, which means no truncation
   function automatic logic [6:0] clamp_n(input logic [6:0] raw);
-    if (raw == 7'd0) begin
-      return 7'd1;
-    end
     if (raw > 7'd64) begin
       return 7'd64;
     end
