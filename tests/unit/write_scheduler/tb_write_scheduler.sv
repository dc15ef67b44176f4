// Unit testbench of the write scheduler against a reference model of the batch and drop rules.
module tb_write_scheduler;

  // CLOCK AND RESET
  logic    clk;
  logic    reset_n;
  longint  cycle;

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic             in_valid;
  logic             in_ready;
  logic [255:0]     in_rows;
  logic [1:0]       in_keep;
  logic             in_last;
  logic             in_config;
  logic             in_start;
  logic [6:0]       in_n;
  logic             in_orphan;
  logic [3:0]       in_partition0;
  logic [3:0]       in_partition1;
  logic             write_a_valid;
  logic [3:0]       write_a_bank;
  logic [7:0]       write_a_address;
  logic [127:0]     write_a_data;
  logic             write_b_valid;
  logic [3:0]       write_b_bank;
  logic [7:0]       write_b_address;
  logic [127:0]     write_b_data;
  logic             descriptor_write_valid;
  logic [7:0]       descriptor_write_address;
  logic [16:0]      descriptor_write_data;
  logic [15:0][4:0] run_count;
  logic             batch_closed;
  logic             batch_overflow;
  logic [6:0]       batch_n;
  logic             merge_done;

  tnm_write_scheduler u_dut (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .scan_en                  (1'b0),
    .in_valid                 (in_valid),
    .in_ready                 (in_ready),
    .in_rows                  (in_rows),
    .in_keep                  (in_keep),
    .in_last                  (in_last),
    .in_config                (in_config),
    .in_start                 (in_start),
    .in_n                     (in_n),
    .in_orphan                (in_orphan),
    .in_partition0            (in_partition0),
    .in_partition1            (in_partition1),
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

  // ERRORS
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // STIMULUS
  typedef struct packed {
    logic [255:0] rows;
    logic [1:0]   keep;
    logic         last;
    logic         config_beat;
    logic         start;
    logic [6:0]   n;
    logic         orphan;
    logic [3:0]   partition0;
    logic [3:0]   partition1;
    logic [1:0]   wanted;        // overflow the closing batch must show, 2 if left to the model
  } beat_t;

  beat_t       beats [$];
  beat_t       current;
  int          idle_percent;
  int unsigned next_reference;

  function automatic logic [127:0] make_row(input logic [31:0] group);
    logic [127:0] row;
    row = {group, $urandom(), $urandom(), next_reference};
    next_reference++;
    return row;
  endfunction

  function automatic void push_data(input logic [127:0] row0, input logic [127:0] row1, input logic [1:0] keep,
                                    input logic last, input int partition0, input int partition1);
    beat_t beat;
    beat = '0;
    beat.rows = {row1, row0};
    beat.keep = keep;
    beat.last = last;
    beat.partition0 = partition0[3:0];
    beat.partition1 = partition1[3:0];
    beats.push_back(beat);
  endfunction

  // Rows of a configuration beat carry junk, which the scheduler must ignore.
  function automatic void push_config(input logic start, input int n, input logic orphan, input int wanted = 2);
    beat_t beat;
    beat = '0;
    beat.rows = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    beat.keep = 2'($urandom_range(3));
    beat.last = 1'b1;
    beat.config_beat = 1'b1;
    beat.start = start;
    beat.n = n[6:0];
    beat.orphan = orphan;
    beat.wanted = 2'(wanted);
    beat.partition0 = 4'($urandom_range(15));
    beat.partition1 = 4'($urandom_range(15));
    beats.push_back(beat);
  endfunction

  function automatic void push_list(input int first, input int second = -1, input int third = -1, input int fourth = -1);
    int partitions [$];
    partitions.push_back(first);
    if (second >= 0) partitions.push_back(second);
    if (third >= 0) partitions.push_back(third);
    if (fourth >= 0) partitions.push_back(fourth);
    push_rows(partitions, 1'b1);
  endfunction

  // Rows in stream order, two a beat, with the run ended after the last one.
  function automatic void push_rows(input int partitions [$], input logic end_run);
    int count;
    count = partitions.size();
    for (int index = 0; index < count; index += 2) begin
      logic [127:0] row0;
      logic [127:0] row1;
      logic         last;
      row0 = make_row($urandom());
      row1 = make_row($urandom());
      last = end_run && (index + 2 >= count);
      if (index + 1 < count) begin
        push_data(row0, row1, 2'b11, last, partitions[index], partitions[index+1]);
      end else begin
        push_data(row0, row1, 2'b01, last, partitions[index], $urandom_range(15));
      end
    end
  endfunction

  // REFERENCE MODEL
  logic [127:0] expect_bank [16][256];
  logic [16:0]  expect_descriptor [256];
  int           model_rows [16];
  int           model_runs [16];
  int           model_start [16];
  bit           model_ended [16];
  bit           model_dropping [16];
  bit           model_open;
  bit           model_overflow;
  int           model_n;

  logic [127:0] closed_bank [16][256];
  logic [16:0]  closed_descriptor [256];
  int           closed_rows [16];
  int           closed_runs [16];
  bit           closed_overflow;
  int           closed_n;
  bit           close_expected;
  logic [1:0]   closed_wanted;

  longint       accept_cycle [int unsigned];
  int unsigned  waiting_reference [16][$];  // accepted rows not yet written, in admission order
  longint       waiting_stamp [16][$];
  longint       waiting_order [16][$];
  longint       admission_order;

  function automatic void model_clear(input int n, input bit orphan);
    for (int partition = 0; partition < 16; partition++) begin
      model_rows[partition] = 0;
      model_runs[partition] = 0;
      model_start[partition] = 0;
      model_ended[partition] = 1'b1;
      model_dropping[partition] = 1'b0;
    end
    for (int address = 0; address < 256; address++) begin
      expect_descriptor[address] = 'x;
    end
    model_open = 1'b1;
    model_overflow = orphan;
    model_n = n;
  endfunction

  function automatic void model_row(input int partition, input logic [127:0] row);
    if (model_ended[partition]) begin
      if (model_runs[partition] == 16) begin
        model_overflow = 1'b1;
        model_dropping[partition] = 1'b1;
        model_ended[partition] = 1'b0;
        return;
      end
      if (model_rows[partition] == 256) begin
        model_overflow = 1'b1;
        return;
      end
      if (model_runs[partition] > 0) begin
        expect_descriptor[partition*16 + model_runs[partition] - 1] =
          {9'(model_rows[partition] - model_start[partition]), 8'(model_start[partition])};
      end
      model_runs[partition]++;
      model_start[partition] = model_rows[partition];
      model_ended[partition] = 1'b0;
    end else if (model_dropping[partition] || (model_rows[partition] == 256)) begin
      model_overflow = 1'b1;
      return;
    end
    expect_bank[partition][model_rows[partition]] = row;
    model_rows[partition]++;
    accept_cycle[row[31:0]] = cycle;
    waiting_reference[partition].push_back(row[31:0]);
    waiting_stamp[partition].push_back(cycle);
    waiting_order[partition].push_back(admission_order);
    admission_order++;
  endfunction

  function automatic void model_close();
    for (int partition = 0; partition < 16; partition++) begin
      if (model_runs[partition] > 0) begin
        expect_descriptor[partition*16 + model_runs[partition] - 1] =
          {9'(model_rows[partition] - model_start[partition]), 8'(model_start[partition])};
      end
      closed_rows[partition] = model_rows[partition];
      closed_runs[partition] = model_runs[partition];
      for (int address = 0; address < 256; address++) begin
        closed_bank[partition][address] = expect_bank[partition][address];
      end
    end
    for (int address = 0; address < 256; address++) begin
      closed_descriptor[address] = expect_descriptor[address];
    end
    closed_overflow = model_overflow;
    closed_n = model_n;
    close_expected = 1'b1;
    model_open = 1'b0;
  endfunction

  function automatic void model_beat(input beat_t beat);
    if (beat.config_beat) begin
      if (model_open) begin
        model_close();
        closed_wanted = beat.wanted;
      end
      if (beat.start) begin
        model_clear(beat.n, beat.orphan);
      end
    end else if (model_open) begin
      if (beat.keep[0]) begin
        model_row(beat.partition0, beat.rows[127:0]);
      end
      if (beat.keep[1]) begin
        model_row(beat.partition1, beat.rows[255:128]);
      end
      if (beat.last) begin
        for (int partition = 0; partition < 16; partition++) begin
          model_ended[partition] = 1'b1;
        end
      end
    end
  endfunction

  // DRIVER
  bit     measuring;
  longint first_data_cycle;
  longint last_data_cycle;
  longint measured_rows;
  bit     holding;           // closing beat accepted, merge not done
  bit     opened_alone;      // open-only beat accepted last cycle

  always @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      holding <= 1'b0;
      opened_alone <= 1'b0;
    end else begin
      if (holding && in_ready) begin
        fail("in_ready high between a closing configuration beat and merge_done");
      end
      if (opened_alone && !in_ready) begin
        fail("in_ready low after a configuration beat that only opens");
      end
      opened_alone <= 1'b0;
      if (merge_done) begin
        holding <= 1'b0;
      end

      if (in_valid && in_ready) begin
        if (current.config_beat && model_open) begin
          holding <= 1'b1;
        end else if (current.config_beat && current.start) begin
          opened_alone <= 1'b1;
        end
        if (measuring && !current.config_beat) begin
          if (first_data_cycle < 0) begin
            first_data_cycle = cycle;
          end
          last_data_cycle = cycle;
          measured_rows += current.keep[0] + current.keep[1];
        end
        model_beat(current);
      end

      if (!in_valid || in_ready) begin
        if ((beats.size() != 0) && ($urandom_range(99) >= idle_percent)) begin
          current = beats.pop_front();
          in_valid <= 1'b1;
          in_rows <= current.rows;
          in_keep <= current.keep;
          in_last <= current.last;
          in_config <= current.config_beat;
          in_start <= current.start;
          in_n <= current.n;
          in_orphan <= current.orphan;
          in_partition0 <= current.partition0;
          in_partition1 <= current.partition1;
        end else begin
          in_valid <= 1'b0;
          in_rows <= 'x;
          in_keep <= 'x;
          in_last <= 'x;
          in_config <= 'x;
          in_partition0 <= 'x;
          in_partition1 <= 'x;
        end
      end
    end
  end

  // BANK AND DESCRIPTOR MODELS
  logic [127:0] bank_memory [16][256];
  bit           bank_written [16][256];
  logic [16:0]  descriptor_memory [256];
  bit           descriptor_written [256];
  bit           after_close;
  longint       latency_count [8];     // rows by cycles from admission to the write port, 7 = more
  longint       latency_worst;
  longint       last_write_cycle;

  task automatic bank_write(input logic [3:0] bank, input logic [7:0] address, input logic [127:0] data);
    longint waited;
    if (after_close) begin
      fail($sformatf("bank %0d write after batch_closed", bank));
    end
    if (bank_written[bank][address]) begin
      fail($sformatf("bank %0d address %0d written twice", bank, address));
    end
    bank_written[bank][address] = 1'b1;
    bank_memory[bank][address] = data;
    last_write_cycle = cycle;
    if (accept_cycle.exists(data[31:0])) begin
      waited = cycle - accept_cycle[data[31:0]];
      latency_count[(waited > 7) ? 7 : waited]++;
      if (waited > latency_worst) begin
        latency_worst = waited;
      end
      accept_cycle.delete(data[31:0]);
    end else begin
      fail($sformatf("bank %0d address %0d written with a row that was never accepted", bank, address));
    end
  endtask

  // The ports must carry exactly the two oldest bank heads among the rows admitted up to the edge
  // that loaded them.
  task automatic check_schedule();
    int          oldest;
    int          second;
    int unsigned wanted [$];
    int unsigned seen [$];
    oldest = -1;
    second = -1;
    for (int bank = 0; bank < 16; bank++) begin
      if ((waiting_reference[bank].size() != 0) && (waiting_stamp[bank][0] < cycle)) begin
        if ((oldest < 0) || (waiting_order[bank][0] < waiting_order[oldest][0])) begin
          second = oldest;
          oldest = bank;
        end else if ((second < 0) || (waiting_order[bank][0] < waiting_order[second][0])) begin
          second = bank;
        end
      end
    end
    if (oldest >= 0) begin
      wanted.push_back(waiting_reference[oldest][0]);
    end
    if (second >= 0) begin
      wanted.push_back(waiting_reference[second][0]);
    end
    if (write_a_valid) begin
      seen.push_back(write_a_data[31:0]);
    end
    if (write_b_valid) begin
      seen.push_back(write_b_data[31:0]);
    end
    if ((seen.size() != wanted.size())
        || ((seen.size() >= 1) && (seen[0] != wanted[0]) && ((seen.size() == 1) || (seen[0] != wanted[1])))
        || ((seen.size() == 2) && (seen[1] != wanted[0]) && (seen[1] != wanted[1]))) begin
      fail($sformatf("ports carry %0d rows, not the %0d oldest bank heads", seen.size(), wanted.size()));
    end
    for (int bank = 0; bank < 16; bank++) begin
      if ((waiting_reference[bank].size() != 0)
          && ((write_a_valid && (write_a_data[31:0] == waiting_reference[bank][0]))
              || (write_b_valid && (write_b_data[31:0] == waiting_reference[bank][0])))) begin
        void'(waiting_reference[bank].pop_front());
        void'(waiting_stamp[bank].pop_front());
        void'(waiting_order[bank].pop_front());
      end
    end
  endtask

  always @(posedge clk) begin
    if (reset_n) begin
      check_schedule();
      if (write_a_valid && write_b_valid && (write_a_bank == write_b_bank)) begin
        fail("both write ports on one bank");
      end
      if (write_a_valid) begin
        bank_write(write_a_bank, write_a_address, write_a_data);
      end
      if (write_b_valid) begin
        bank_write(write_b_bank, write_b_address, write_b_data);
      end
      if (descriptor_write_valid) begin
        if (after_close) begin
          fail("descriptor write after batch_closed");
        end
        if (descriptor_written[descriptor_write_address]) begin
          fail($sformatf("descriptor %0d written twice", descriptor_write_address));
        end
        descriptor_written[descriptor_write_address] = 1'b1;
        descriptor_memory[descriptor_write_address] = descriptor_write_data;
      end
    end
  end

  // MERGE SIDE
  int               merge_wait;
  logic [15:0][4:0] closed_run_count;
  int               batches_checked;

  task automatic check_batch();
    if ((closed_wanted != 2'd2) && (closed_wanted[0] != closed_overflow)) begin
      fail($sformatf("model overflow %0d, test expects %0d", closed_overflow, closed_wanted));
    end
    if (batch_overflow !== closed_overflow) begin
      fail($sformatf("batch_overflow %0d, expected %0d", batch_overflow, closed_overflow));
    end
    if (batch_n !== 7'(closed_n)) begin
      fail($sformatf("batch_n %0d, expected %0d", batch_n, closed_n));
    end
    for (int partition = 0; partition < 16; partition++) begin
      if (run_count[partition] !== 5'(closed_runs[partition])) begin
        fail($sformatf("run_count[%0d] %0d, expected %0d", partition, run_count[partition], closed_runs[partition]));
      end
      for (int address = 0; address < 256; address++) begin
        if (address < closed_rows[partition]) begin
          if (!bank_written[partition][address]) begin
            fail($sformatf("bank %0d address %0d never written", partition, address));
          end else if (bank_memory[partition][address] !== closed_bank[partition][address]) begin
            fail($sformatf("bank %0d address %0d holds %h, expected %h", partition, address,
                           bank_memory[partition][address], closed_bank[partition][address]));
          end
        end else if (bank_written[partition][address]) begin
          fail($sformatf("bank %0d address %0d written beyond the row count %0d", partition, address,
                         closed_rows[partition]));
        end
      end
      for (int run = 0; run < 16; run++) begin
        int address;
        address = partition * 16 + run;
        if (run < closed_runs[partition]) begin
          if (!descriptor_written[address]) begin
            fail($sformatf("descriptor of partition %0d run %0d never written", partition, run));
          end else if (descriptor_memory[address] !== closed_descriptor[address]) begin
            fail($sformatf("descriptor of partition %0d run %0d is %h, expected %h", partition, run,
                           descriptor_memory[address], closed_descriptor[address]));
          end
        end else if (descriptor_written[address]) begin
          fail($sformatf("descriptor of partition %0d run %0d written beyond the run count", partition, run));
        end
      end
    end
    for (int partition = 0; partition < 16; partition++) begin
      for (int address = 0; address < 256; address++) begin
        bank_written[partition][address] = 1'b0;
      end
    end
    for (int address = 0; address < 256; address++) begin
      descriptor_written[address] = 1'b0;
    end
    batches_checked++;
  endtask

  always @(posedge clk) begin
    if (!reset_n) begin
      merge_done <= 1'b0;
      merge_wait = 0;
      after_close <= 1'b0;
    end else begin
      merge_done <= 1'b0;
      if (batch_closed) begin
        if (!close_expected) begin
          fail("batch_closed without a closing configuration beat");
        end
        if (after_close) begin
          fail("batch_closed twice");
        end
        after_close <= 1'b1;
        closed_run_count = run_count;
        merge_wait = $urandom_range(24, 5);
      end else if (merge_wait > 0) begin
        if (run_count !== closed_run_count) begin
          fail("run_count changed before merge_done");
        end
        merge_wait--;
        if (merge_wait == 0) begin
          check_batch();
          close_expected = 1'b0;
          after_close <= 1'b0;
          merge_done <= 1'b1;
        end
      end
    end
  end

  // SEQUENCING
  // A reset drops the batch in flight, so the testbench forgets it too.
  task automatic reset_inside();
    reset_n <= 1'b0;
    repeat (4) @(posedge clk);
    beats.delete();
    accept_cycle.delete();
    for (int bank = 0; bank < 16; bank++) begin
      waiting_reference[bank].delete();
      waiting_stamp[bank].delete();
      waiting_order[bank].delete();
      for (int address = 0; address < 256; address++) begin
        bank_written[bank][address] = 1'b0;
      end
    end
    for (int address = 0; address < 256; address++) begin
      descriptor_written[address] = 1'b0;
    end
    model_open = 1'b0;
    close_expected = 1'b0;
    measuring = 1'b0;
    reset_n <= 1'b1;
    @(posedge clk);
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if ((beats.size() == 0) && !in_valid && !close_expected && !write_a_valid && !write_b_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic start_measure();
    measuring = 1'b1;
    first_data_cycle = -1;
    last_data_cycle = -1;
    measured_rows = 0;
  endtask

  task automatic report_measure(input string name);
    real rate;
    measuring = 1'b0;
    rate = real'(measured_rows) / real'(last_data_cycle - first_data_cycle + 1);
    $display("RATE %s rows_per_cycle %0.3f (%0d rows in %0d cycles)", name, rate, measured_rows,
             last_data_cycle - first_data_cycle + 1);
    rate = real'(measured_rows) / real'(last_write_cycle - first_data_cycle);
    $display("RATE %s to_last_write rows_per_cycle %0.3f (%0d cycles)", name, rate,
             last_write_cycle - first_data_cycle);
  endtask

  function automatic void shuffle(ref int items [$]);
    for (int index = items.size() - 1; index > 0; index--) begin
      int other;
      int held;
      other = $urandom_range(index);
      held = items[index];
      items[index] = items[other];
      items[other] = held;
    end
  endfunction

  // Full balanced batch: every partition gets 256 rows in groups of group_rows, 16 runs of 256 rows.
  function automatic void push_uniform(input int group_rows);
    int groups [$];
    int partitions [$];
    for (int partition = 0; partition < 16; partition++) begin
      for (int group = 0; group < 256 / group_rows; group++) begin
        groups.push_back(partition);
      end
    end
    shuffle(groups);
    foreach (groups[index]) begin
      for (int row = 0; row < group_rows; row++) begin
        partitions.push_back(groups[index]);
      end
      if (partitions.size() == 256) begin
        push_rows(partitions, 1'b1);
        partitions.delete();
      end
    end
  endfunction

  // Random batch: runs of random length into random or chosen partitions, random tkeep.
  function automatic void push_random(input int total_rows, input int longest_run, input int partition_mask);
    int placed;
    placed = 0;
    while (placed < total_rows) begin
      int run_rows;
      run_rows = $urandom_range(longest_run, 1);
      for (int row = 0; row < run_rows; row += 2) begin
        logic [1:0] keep;
        int         partition0;
        int         partition1;
        keep = ($urandom_range(9) == 0) ? 2'($urandom_range(3)) : 2'b11;
        do partition0 = $urandom_range(15); while (((partition_mask >> partition0) & 1) == 0);
        do partition1 = $urandom_range(15); while (((partition_mask >> partition1) & 1) == 0);
        if ($urandom_range(3) == 0) begin
          partition1 = partition0;
        end
        push_data(make_row($urandom()), make_row($urandom()), keep, row + 2 >= run_rows, partition0, partition1);
      end
      placed += run_rows;
    end
  endfunction

  // MAIN
  initial begin
    int partitions [$];
    int inside_first [8];
    int inside_second [6];

    inside_first = '{3, 3, 7, 3, 7, 7, 1, 3};
    inside_second = '{3, 7, 7, 2, 3, 3};
    errors = 0;
    cycle = 0;
    idle_percent = 0;
    next_reference = 1;
    admission_order = 0;
    measuring = 1'b0;
    model_open = 1'b0;
    close_expected = 1'b0;
    latency_worst = 0;
    batches_checked = 0;
    for (int index = 0; index < 8; index++) begin
      latency_count[index] = 0;
    end
    for (int partition = 0; partition < 16; partition++) begin
      for (int address = 0; address < 256; address++) begin
        bank_written[partition][address] = 1'b0;
      end
    end
    for (int address = 0; address < 256; address++) begin
      descriptor_written[address] = 1'b0;
    end

    reset_n = 1'b0;
    repeat (5) @(posedge clk);
    reset_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Rows before any batch are dropped, then a random batch with idle cycles on the input.
    $display("TEST random batch with gaps");
    push_list(1, 2, 3, 4);
    idle_percent = 30;
    push_config(1'b1, 5, 1'b0);
    push_random(600, 150, 16'hffff);
    push_config(1'b1, 9, 1'b0, 0);
    drain();

    // A configuration beat inside a run closes the batch; the open run gets its descriptor.
    $display("TEST configuration beat inside a run");
    idle_percent = 0;
    partitions.delete();
    foreach (inside_first[index]) partitions.push_back(inside_first[index]);
    push_rows(partitions, 1'b1);
    partitions.delete();
    foreach (inside_second[index]) partitions.push_back(inside_second[index]);
    push_rows(partitions, 1'b0);
    push_config(1'b1, 64, 1'b0, 0);
    drain();

    // Exactly 256 rows in one partition, then 257.
    $display("TEST 256 and 257 rows in one partition");
    partitions.delete();
    for (int row = 0; row < 256; row++) begin
      partitions.push_back(11);
    end
    push_rows(partitions, 1'b1);
    push_config(1'b1, 2, 1'b0, 0);
    partitions.push_back(11);
    push_rows(partitions, 1'b1);
    push_config(1'b1, 2, 1'b0, 1);
    drain();

    // 257th row as the first row of a new run, with other partitions still taking rows.
    partitions.delete();
    for (int row = 0; row < 200; row++) begin
      partitions.push_back(4);
    end
    push_rows(partitions, 1'b1);
    partitions.delete();
    for (int row = 0; row < 56; row++) begin
      partitions.push_back(4);
    end
    partitions.push_back(9);
    partitions.push_back(9);
    push_rows(partitions, 1'b1);
    push_list(4, 9, 4, 9);
    push_config(1'b1, 3, 1'b0, 1);
    drain();

    // Exactly 16 runs in one partition, then 17 with the 17th run also feeding another partition.
    $display("TEST 16 and 17 runs in one partition");
    for (int run = 0; run < 16; run++) begin
      partitions.delete();
      for (int row = 0; row < 2 + run % 5; row++) begin
        partitions.push_back(6);
      end
      push_rows(partitions, 1'b1);
    end
    push_config(1'b1, 8, 1'b0, 0);
    for (int run = 0; run < 17; run++) begin
      partitions.delete();
      for (int row = 0; row < 3 + run % 4; row++) begin
        partitions.push_back((row == 1) ? 0 : 6);
      end
      push_rows(partitions, 1'b1);
    end
    push_config(1'b1, 8, 1'b0, 1);
    drain();

    // Close without reopening, drop rows with no batch, reopen with orphan rows, empty batch.
    $display("TEST close, rows without a batch, orphan open, empty batch");
    push_random(40, 10, 16'h00ff);
    push_config(1'b0, 4, 1'b0, 0);
    push_list(5, 6, 7);
    push_config(1'b1, 12, 1'b1);
    push_random(30, 30, 16'hff00);
    push_config(1'b1, 1, 1'b0, 1);
    push_config(1'b1, 6, 1'b0, 0);
    drain();

    // One-row runs and all tkeep forms, so that descriptors queue up and admission waits for them.
    $display("TEST short runs and tkeep forms");
    idle_percent = 0;
    for (int beat = 0; beat < 120; beat++) begin
      logic [1:0] keep;
      keep = 2'($urandom_range(3));
      push_data(make_row($urandom()), make_row($urandom()), keep, 1'b1, $urandom_range(3), $urandom_range(3));
    end
    push_config(1'b1, 7, 1'b0);
    drain();

    // THROUGHPUT
    $display("TEST rates");
    push_config(1'b1, 10, 1'b0, 0);
    drain();
    start_measure();
    push_uniform(8);
    drain();
    report_measure("uniform_8_rows_per_group");
    push_config(1'b1, 10, 1'b0, 0);
    drain();
    start_measure();
    push_uniform(32);
    drain();
    report_measure("uniform_32_rows_per_group");
    push_config(1'b1, 10, 1'b0, 0);
    drain();
    start_measure();
    partitions.delete();
    for (int row = 0; row < 256; row++) begin
      partitions.push_back(13);
    end
    push_rows(partitions, 1'b1);
    drain();
    report_measure("one_partition");
    push_config(1'b1, 10, 1'b0, 0);
    drain();

    // Short runs open runs in most partitions, so descriptors queue up behind each run end.
    for (int run_rows = 16; run_rows <= 64; run_rows *= 4) begin
      start_measure();
      for (int run = 0; run < 16; run++) begin
        partitions.delete();
        for (int row = 0; row < run_rows; row++) begin
          partitions.push_back($urandom_range(15));
        end
        push_rows(partitions, 1'b1);
      end
      drain();
      report_measure($sformatf("runs_of_%0d_rows", run_rows));
      push_config(1'b1, 10, 1'b0, 0);
      drain();
    end

    // Random batches with overflow, gaps and back-pressure.
    $display("TEST random stress");
    for (int batch = 0; batch < 12; batch++) begin
      idle_percent = $urandom_range(40);
      push_random($urandom_range(2000, 10), $urandom_range(300, 1), (batch % 3 == 0) ? 16'h0031 : 16'hffff);
      push_config($urandom_range(1), $urandom_range(127), $urandom_range(1));
      if ($urandom_range(1) == 0) begin
        push_config(1'b1, $urandom_range(64, 1), 1'b0);
      end
      drain();
      if (!model_open) begin
        push_config(1'b1, 20, 1'b0);
        drain();
      end
    end
    push_config(1'b0, 1, 1'b0);
    drain();

    // One partition with half the beats carrying row 0 alone fills the lower half of the store first.
    $display("TEST lower half of the store full");
    idle_percent = 0;
    push_config(1'b1, 4, 1'b0);
    for (int beat = 0; beat < 160; beat++) begin
      push_data(make_row($urandom()), make_row($urandom()), ($urandom_range(1) == 0) ? 2'b01 : 2'b11,
                beat == 159, 8, 8);
    end
    push_config(1'b1, 4, 1'b0, 0);
    drain();

    // Reset while the store is full and descriptors are queued, then a clean batch.
    $display("TEST reset inside a batch");
    idle_percent = 0;
    push_config(1'b1, 5, 1'b0);
    push_random(900, 40, 16'h0001);
    repeat (150) @(posedge clk);
    reset_inside();
    push_config(1'b1, 33, 1'b0);
    push_random(300, 60, 16'hffff);
    push_config(1'b0, 1, 1'b0, 0);
    drain();

    $display("LATENCY rows by cycles from admission to write port: 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7+:%0d worst %0d",
             latency_count[1], latency_count[2], latency_count[3], latency_count[4], latency_count[5],
             latency_count[6], latency_count[7], latency_worst);
    if (accept_cycle.size() != 0) begin
      fail($sformatf("%0d accepted rows never written", accept_cycle.size()));
    end
    $display("BATCHES checked %0d", batches_checked);
    if (errors == 0) begin
      $display("PASS write scheduler unit testbench");
      $finish;
    end else begin
      $fatal(1, "FAIL write scheduler unit testbench: %0d errors", errors);
    end
  end

  // CONTROL OUTPUTS KNOWN
  always @(posedge clk) begin
    if (reset_n && $isunknown({in_ready, write_a_valid, write_b_valid, descriptor_write_valid, run_count,
                               batch_closed, batch_overflow, batch_n})) begin
      fail("control output unknown");
    end
  end

  // WATCHDOG
  longint last_progress;

  always @(posedge clk) begin
    if ((in_valid && in_ready) || write_a_valid || write_b_valid || merge_done || batch_closed || !reset_n) begin
      last_progress <= cycle;
    end else if (cycle - last_progress > 2000) begin
      $fatal(1, "FAIL no progress for 2000 cycles at cycle %0d", cycle);
    end
  end

endmodule
