package tnm_tb_pkg;

  import tnm_pkg::*;

  localparam int ENGINES = DEFAULT_ENGINES;

  // Same bit order as a word of the case files: 259 tuser, 258 tlast, 257:256 tkeep.
  typedef struct packed {
    logic         user;
    logic         last;
    logic [1:0]   keep;
    logic [255:0] data;
  } beat_t;

  // HASH
  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int step = 0; step < 8; step++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'h82F63B78 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic int partition_of(logic [31:0] group, logic [31:0] seed);
    logic [31:0] crc;
    logic [63:0] doubled;
    crc = seed;
    for (int index = 0; index < 4; index++) begin
      crc = crc32c_byte(crc, group[8*index +: 8]);
    end
    doubled = {crc, crc} >> seed[4:0];
    return int'(doubled[3:0]);
  endfunction

  function automatic int owner_of(int partition);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (partition >= first_partition(engine, ENGINES)
          && partition < first_partition(engine, ENGINES) + partition_count(engine, ENGINES)) begin
        return engine;
      end
    end
    return -1;
  endfunction

  // 0 passes as 0, which means no truncation
  function automatic int clamp_n(logic [6:0] field);
    if (field > MAX_N) begin
      return MAX_N;
    end
    return int'(field);
  endfunction

  // BEATS
  function automatic beat_t config_beat(logic [6:0] n, bit start, logic [31:0] seed);
    beat_t beat;
    beat = '0;
    beat.user = 1'b1;
    beat.last = 1'b1;
    beat.data[6:0] = n;
    beat.data[8] = start;
    beat.data[63:32] = seed;
    return beat;
  endfunction

  function automatic logic [31:0] group_of(row_t row);
    return row[127:96];
  endfunction

  function automatic logic [63:0] key_of(row_t row);
    return row[95:32];
  endfunction

  // EXPECTED RESULT OF ONE BATCH
  class tnm_tb_batch;
    int          index;
    int          n;
    logic [31:0] seed;
    bit          overflow;
    int          survivors;
    int          pending;
    int          rows_offered;                 // rows in its data beats, dropped ones too
    int          partition_rows[PARTITIONS];   // rows written to each bank
    row_t        expected[logic [31:0]][$];    // survivors still to come, per group
    row_t        flat[$];                      // every survivor, groups ascending

    longint      first_data_cycle;
    longint      last_data_cycle;
    longint      close_cycle;
    longint      first_result_cycle;
    longint      last_result_cycle;
    longint      engine_first[ENGINES];
    longint      engine_last[ENGINES];
    int          result_beats;
    int          result_rows;
    int          ingest_waits;                 // cycles a beat of the open batch waited for ingest_tready

    function new(int index, int n, logic [31:0] seed, bit overflow);
      this.index = index;
      this.n = n;
      this.seed = seed;
      this.overflow = overflow;
      survivors = 0;
      pending = 0;
      rows_offered = 0;
      first_data_cycle = -1;
      last_data_cycle = -1;
      close_cycle = -1;
      first_result_cycle = -1;
      last_result_cycle = -1;
      result_beats = 0;
      result_rows = 0;
      ingest_waits = 0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        partition_rows[partition] = 0;
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        engine_first[engine] = -1;
        engine_last[engine] = -1;
      end
    endfunction

    function int engine_rows(int engine);
      int total;
      total = 0;
      for (int slot = 0; slot < partition_count(engine, ENGINES); slot++) begin
        total += partition_rows[first_partition(engine, ENGINES) + slot];
      end
      return total;
    endfunction

    // Rows an engine merged over the cycles between its first and last survivor at the port.
    function real engine_drain(int engine);
      if (engine_first[engine] < 0 || engine_last[engine] <= engine_first[engine]) begin
        return 0.0;
      end
      return real'(engine_rows(engine)) / real'(engine_last[engine] - engine_first[engine] + 1);
    endfunction

    function real drain_rate();
      real total;
      total = 0.0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        total += engine_drain(engine);
      end
      return total / ENGINES;
    endfunction

    function real ingest_rate();
      if (first_data_cycle < 0 || last_data_cycle <= first_data_cycle) begin
        return 0.0;
      end
      return real'(rows_offered) / real'(last_data_cycle - first_data_cycle + 1);
    endfunction

    function longint merge_cycles();
      return last_result_cycle - close_cycle;
    endfunction

    function string take(row_t row, longint cycle);
      logic [31:0] group;
      int engine;
      group = group_of(row);
      if (!expected.exists(group)) begin
        return $sformatf("batch %0d: row %h of group %h, which the batch does not hold", index, row, group);
      end
      if (expected[group].size() == 0) begin
        return $sformatf("batch %0d (N %0d): row %h is beyond the expected rows of group %h", index, n, row, group);
      end
      if (expected[group][0] !== row) begin
        return $sformatf("batch %0d group %h: expected row %h, seen %h", index, group, expected[group][0], row);
      end
      void'(expected[group].pop_front());
      pending--;
      result_rows++;
      engine = owner_of(partition_of(group, seed));
      if (engine_first[engine] < 0) begin
        engine_first[engine] = cycle;
      end
      engine_last[engine] = cycle;
      return "";
    endfunction

    function string missing();
      foreach (expected[group]) begin
        if (expected[group].size() != 0) begin
          return $sformatf("group %h lacks %0d rows, next %h", group, expected[group].size(), expected[group][0]);
        end
      end
      return "";
    endfunction
  endclass

  // REFERENCE MODEL
  class tnm_tb_model;
    bit          open;
    bit          orphan;
    int          n;
    logic [31:0] seed;
    int          rows[PARTITIONS];
    int          runs[PARTITIONS];
    bit          run_ended[PARTITIONS];
    row_t        kept[logic [31:0]][$];
    int          opened;
    int          dropped;

    tnm_tb_batch current;
    tnm_tb_batch waiting[$];
    tnm_tb_batch finished[$];

    function new();
      opened = 0;
      reset();
    endfunction

    // Reset drops the open batch and every batch not yet delivered.
    function void reset();
      open = 0;
      orphan = 0;
      n = 1;
      seed = '0;
      dropped = 0;
      kept.delete();
      waiting.delete();
      current = null;
    endfunction

    function void open_batch(int n, logic [31:0] seed);
      this.n = n;
      this.seed = seed;
      current = new(opened, n, seed, orphan);
      opened++;
      orphan = 0;
      dropped = 0;
      kept.delete();
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        rows[partition] = 0;
        runs[partition] = 0;
        run_ended[partition] = 1;
      end
      open = 1;
    endfunction

    function void close_batch(longint cycle);
      row_t sorted[$];
      row_t row;
      int place;
      foreach (kept[group]) begin
        sorted = kept[group];
        // Stable insertion sort, keys descending: equal keys keep stream order, which is run order.
        for (int index = 1; index < sorted.size(); index++) begin
          row = sorted[index];
          place = index;
          while (place > 0 && key_of(sorted[place - 1]) < key_of(row)) begin
            sorted[place] = sorted[place - 1];
            place--;
          end
          sorted[place] = row;
        end
        while (n != 0 && sorted.size() > n) begin
          void'(sorted.pop_back());
        end
        current.expected[group] = sorted;
        foreach (sorted[index]) begin
          current.flat.push_back(sorted[index]);
        end
        current.survivors += sorted.size();
      end
      current.pending = current.survivors;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        current.partition_rows[partition] = rows[partition];
      end
      current.close_cycle = cycle;
      waiting.push_back(current);
      current = null;
      kept.delete();
      open = 0;
    endfunction

    function void add_row(row_t row);
      int partition;
      partition = partition_of(group_of(row), seed);
      if (run_ended[partition]) begin
        runs[partition]++;
        run_ended[partition] = 0;
      end
      if (runs[partition] > RUNS || rows[partition] >= BANK_ROWS) begin
        current.overflow = 1;
        dropped++;
      end else begin
        rows[partition]++;
        kept[group_of(row)].push_back(row);
      end
    endfunction

    // One accepted ingest beat, in stream order. Returns 1 when it closes a batch.
    function bit accept(beat_t beat, longint cycle);
      bit closing;
      if (beat.user) begin
        closing = open;
        if (open) begin
          close_batch(cycle);
        end
        if (beat.data[8]) begin
          open_batch(clamp_n(beat.data[6:0]), beat.data[63:32]);
        end
        return closing;
      end
      if (!open) begin
        if (beat.keep != 2'b00) begin
          orphan = 1;
        end
        return 0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (beat.keep[slot]) begin
          add_row(beat.data[128*slot +: 128]);
          current.rows_offered++;
        end
      end
      if (beat.keep != 2'b00) begin
        if (current.first_data_cycle < 0) begin
          current.first_data_cycle = cycle;
        end
        current.last_data_cycle = cycle;
      end
      if (beat.last) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          run_ended[partition] = 1;
        end
      end
      return 0;
    endfunction

    // One accepted result beat. Returns an empty string or the first fault; done is set on the batch's last beat.
    function string check(logic [255:0] data, logic [1:0] keep, bit last, bit user, longint cycle, output bit done);
      tnm_tb_batch batch;
      string fault;
      done = 0;
      if (waiting.size() == 0) begin
        return $sformatf("result beat (tkeep %b, tlast %0d, row 0 %h) with no batch closed", keep, last, data[127:0]);
      end
      batch = waiting[0];
      if (batch.first_result_cycle < 0) begin
        batch.first_result_cycle = cycle;
      end
      batch.result_beats++;
      if (!last && keep == 2'b00) begin
        return $sformatf("batch %0d: beat with tkeep 00 before tlast", batch.index);
      end
      if (keep == 2'b10) begin
        return $sformatf("batch %0d: one-row beat carries its row in row 1", batch.index);
      end
      if (!last && user) begin
        return $sformatf("batch %0d: tuser high on a beat without tlast", batch.index);
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (keep[slot]) begin
          fault = batch.take(data[128*slot +: 128], cycle);
          if (fault != "") begin
            return fault;
          end
        end
      end
      if (last) begin
        batch.last_result_cycle = cycle;
        if (user !== batch.overflow) begin
          return $sformatf("batch %0d: overflow flag %0d, expected %0d", batch.index, user, batch.overflow);
        end
        if (batch.pending != 0) begin
          return $sformatf("batch %0d: tlast with %0d of %0d survivors missing (%s)", batch.index, batch.pending,
                           batch.survivors, batch.missing());
        end
        void'(waiting.pop_front());
        finished.push_back(batch);
        done = 1;
      end
      return "";
    endfunction
  endclass

  // STIMULUS
  class tnm_tb_stimulus;
    beat_t beats[$];
    row_t  run[$];
    bit    loose;          // some beats carry one row, in row 0 or row 1
    bit    noisy;          // ignored bits of configuration beats are random

    function new();
      loose = 0;
      noisy = 0;
    endfunction

    function void configure(logic [6:0] n, bit start, logic [31:0] seed);
      beat_t beat;
      beat = config_beat(n, start, seed);
      if (noisy) begin
        for (int word = 0; word < 8; word++) begin
          beat.data[32*word +: 32] = $urandom();
        end
        beat.data[6:0] = n;
        beat.data[8] = start;
        beat.data[63:32] = seed;
        beat.keep = 2'($urandom_range(3));
        beat.last = 1'($urandom_range(1));
      end
      beats.push_back(beat);
    endfunction

    // The whole N byte, so that bit 7, which the block ignores, can be set.
    function void configure_byte(logic [7:0] field, bit start, logic [31:0] seed);
      configure(field[6:0], start, seed);
      beats[beats.size() - 1].data[7] = field[7];
    endfunction

    function void add(row_t row);
      run.push_back(row);
    endfunction

    function void sort_run();
      logic [127:0] order[$];
      row_t rows[$];
      foreach (run[index]) begin
        order.push_back({group_of(run[index]), ~key_of(run[index]), 32'(index)});
      end
      order.sort();
      foreach (order[index]) begin
        rows.push_back(run[order[index][31:0]]);
      end
      run = rows;
    endfunction

    // Sorts the rows gathered so far by group and falling key and sends them as one run. With closed = 0 the
    // last beat has no tlast, so the run stays open for a configuration beat to end it.
    function void end_run(bit closed = 1);
      beat_t beat;
      int left;
      int take;
      sort_run();
      while (run.size() > 0) begin
        beat = '0;
        for (int word = 0; word < 8; word++) begin
          beat.data[32*word +: 32] = $urandom();
        end
        left = run.size();
        take = (left >= 2) ? 2 : 1;
        if (loose && $urandom_range(3) == 0) begin
          take = 1;
        end
        if (take == 2) begin
          beat.data[127:0] = run.pop_front();
          beat.data[255:128] = run.pop_front();
          beat.keep = 2'b11;
        end else if (loose && $urandom_range(1) == 1) begin
          beat.data[255:128] = run.pop_front();
          beat.keep = 2'b10;
        end else begin
          beat.data[127:0] = run.pop_front();
          beat.keep = 2'b01;
        end
        beat.last = closed && (run.size() == 0);
        beats.push_back(beat);
      end
    endfunction

    function void empty_run();
      beat_t beat;
      beat = '0;
      beat.data[127:0] = {$urandom(), $urandom(), $urandom(), $urandom()};
      beat.last = 1'b1;
      beats.push_back(beat);
    endfunction

    // A data beat of random rows, for data sent while no batch is open.
    function void stray(logic [1:0] keep, bit last);
      beat_t beat;
      beat = '0;
      for (int word = 0; word < 8; word++) begin
        beat.data[32*word +: 32] = $urandom();
      end
      beat.keep = keep;
      beat.last = last;
      beats.push_back(beat);
    endfunction
  endclass

endpackage
