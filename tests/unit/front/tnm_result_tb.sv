// Unit testbench for the result stream and the batch control that frames it.
module tnm_result_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int ENGINES = 2;

  localparam int PERIOD = 714;
  localparam int TIMEOUT_CYCLES = 200000;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  logic reset_n;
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

  // DEVICES UNDER TEST
  logic                      batch_closed;
  logic                      batch_overflow;
  logic [6:0]                batch_n;
  logic                      last_sent;
  logic                      engine_start;
  logic [6:0]                merge_n;
  logic                      merging;
  logic                      merge_overflow;
  logic                      merge_done;

  logic [ENGINES-1:0]        row_valid;
  logic [ENGINES-1:0][127:0] row_data;
  logic [ENGINES-1:0]        row_ready;
  logic [ENGINES-1:0]        engine_done;

  logic [255:0]              result_tdata;
  logic [1:0]                result_tkeep;
  logic                      result_tuser;
  logic                      result_tlast;
  logic                      result_tvalid;
  logic                      result_tready;

  tnm_batch_control u_batch_control (
    .clk            (clk),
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

  tnm_result #(
    .ENGINES (ENGINES)
  ) u_result (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_ready     (row_ready),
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

  // CHECK COUNTS
  int errors;
  int batches_checked;
  int beats_checked;
  int rows_checked;
  int empty_last_beats;

  task automatic fail(input string message);
    errors++;
    $error("%0d: %s", cycle, message);
  endtask

  // ENGINE MODELS
  // A row carries its batch, engine and sequence number and a payload made from them, so loss,
  // repetition, order and corruption all show.
  int         rows_sent[ENGINES];
  logic       engine_busy[ENGINES];
  logic       start_seen;
  logic [ENGINES-1:0] transferred;
  int         engine_delay[ENGINES];
  int         row_percent;
  int         batch_id;
  int         rows_planned[ENGINES];

  function automatic logic [127:0] make_row(input int batch, input int engine, input int sequence_number);
    logic [79:0] payload;
    payload = {16'(batch), 8'(engine), 24'(sequence_number), 32'h9E37_79B9};
    for (int round = 0; round < 3; round++) begin
      payload = {payload[66:0], payload[79:67]} ^ (payload * 80'd2654435761);
    end
    return {16'(batch), 8'(engine), 24'(sequence_number), payload};
  endfunction

  initial begin
    row_valid = '0;
    row_data = '0;
    start_seen = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_busy[engine] = 1'b0;
      engine_delay[engine] = 0;
    end
  end

  always @(negedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!reset_n) begin
        rows_planned[engine] = 0;
        engine_busy[engine] = 1'b0;
        row_valid[engine] = 1'b0;
      end else begin
        if (transferred[engine]) begin
          row_valid[engine] = 1'b0;
        end
        if (start_seen) begin
          engine_busy[engine] = 1'b1;
        end else if (engine_busy[engine] && (engine_delay[engine] > 0)) begin
          engine_delay[engine]--;
        end else if (engine_busy[engine] && !row_valid[engine]) begin
          if (rows_sent[engine] == rows_planned[engine]) begin
            engine_busy[engine] = 1'b0;
          end else if ($urandom_range(99) < row_percent) begin
            row_valid[engine] = 1'b1;
            row_data[engine] = make_row(batch_id, engine, rows_sent[engine]);
            rows_sent[engine]++;
          end
        end
      end
      engine_done[engine] = !engine_busy[engine];
    end
    start_seen = 1'b0;
  end

  // BATCH CLOSE AND RECEIVER
  int   ready_mode;          // 0 always, 1 toggling, 2 random
  int   ready_percent;
  logic ready_phase;

  initial begin
    batch_closed = 1'b0;
    batch_overflow = 1'b0;
    batch_n = 7'd0;
    result_tready = 1'b0;
    ready_phase = 1'b0;
  end

  always @(negedge clk) begin
    ready_phase = !ready_phase;
    case (ready_mode)
      0: result_tready = 1'b1;
      1: result_tready = ready_phase;
      default: result_tready = ($urandom_range(99) < ready_percent);
    endcase
  end

  // MONITOR
  // Sequence checks per engine, one tlast a batch, AXI stability and the batch control timing.
  int          next_sequence[ENGINES];
  int          rows_received;
  logic        expect_overflow;
  logic        batch_active;
  logic        tlast_seen;
  int          closed_cycle;
  logic [6:0]  closed_n;
  logic        start_checked;
  int          start_cycle;
  int          last_cycle;
  logic        held;
  logic [255:0] held_data;
  logic [3:0]  held_control;
  int          first_beat_cycle;
  int          final_beat_cycle;
  int          batch_rows;
  int          stalled[ENGINES];
  int          longest_stall;

  task automatic monitor_reset();
    batch_active = 1'b0;
    tlast_seen = 1'b0;
    held = 1'b0;
    start_checked = 1'b0;
    last_cycle = -1;
  endtask

  task automatic check_row(input logic [127:0] row);
    int engine;
    engine = int'(row[111:104]);
    if (int'(row[127:112]) != (batch_id & 16'hFFFF)) begin
      fail($sformatf("row of batch %0d in batch %0d", row[127:112], batch_id));
    end
    if (engine >= ENGINES) begin
      fail("row from no engine");
      return;
    end
    if (int'(row[103:80]) != next_sequence[engine]) begin
      fail($sformatf("engine %0d row %0d, expected %0d", engine, row[103:80], next_sequence[engine]));
    end
    if (row !== make_row(batch_id, engine, int'(row[103:80]))) begin
      fail("row payload corrupted");
    end
    next_sequence[engine] = int'(row[103:80]) + 1;
    rows_received++;
    rows_checked++;
  endtask

  always @(posedge clk) begin
    logic handshake;
    cycle++;
    handshake = result_tvalid && result_tready;
    if (!reset_n) begin
      if (result_tvalid !== 1'b0) begin
        fail("result_tvalid high in reset");
      end
      monitor_reset();
    end else begin
      // stability while the receiver stalls
      if (held) begin
        if (!result_tvalid || result_tdata !== held_data
            || {result_tkeep, result_tlast, result_tuser} !== held_control) begin
          fail("beat changed or left before it was accepted");
        end
      end
      held = result_tvalid && !result_tready;
      held_data = result_tdata;
      held_control = {result_tkeep, result_tlast, result_tuser};

      // batch control sequence
      if (batch_closed) begin
        closed_cycle = cycle;
        closed_n = batch_n;
      end
      if (engine_start) begin
        start_seen = 1'b1;
        start_cycle = cycle;
        if (cycle != closed_cycle + 5 || merge_n !== closed_n || merge_overflow !== expect_overflow) begin
          fail($sformatf("engine_start %0d cycles after the close, n %0d, overflow %b", cycle - closed_cycle,
                         merge_n, merge_overflow));
        end
        start_checked = 1'b1;
      end
      if (merging !== (batch_active && start_checked && cycle > start_cycle && (last_cycle < 0 || cycle <= last_cycle + 1))) begin
        fail($sformatf("merging %b out of sequence", merging));
      end
      if (merge_done !== (last_cycle >= 0 && cycle == last_cycle + 2)) begin
        fail("merge_done not exactly two cycles after the last beat");
      end
      if (last_sent !== (last_cycle >= 0 && cycle == last_cycle + 1)) begin
        fail("last_sent does not mark the cycle after the accepted last beat");
      end

      // beats
      if (handshake) begin
        beats_checked++;
        if (!batch_active || tlast_seen) begin
          fail("beat outside a batch");
        end
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        final_beat_cycle = cycle;
        if (result_tkeep == 2'b10 || (result_tkeep == 2'b00 && !result_tlast)) begin
          fail($sformatf("tkeep %b on a beat with tlast %b", result_tkeep, result_tlast));
        end
        if (result_tkeep[0]) begin
          check_row(result_tdata[127:0]);
        end
        if (result_tkeep[1]) begin
          check_row(result_tdata[255:128]);
        end
        if (result_tuser !== (result_tlast & expect_overflow)) begin
          fail("tuser not the overflow flag on the last beat alone");
        end
        if (result_tlast) begin
          tlast_seen = 1'b1;
          last_cycle = cycle;
          batches_checked++;
          if (result_tkeep == 2'b00) begin
            empty_last_beats++;
          end
          if (rows_received != batch_rows) begin
            fail($sformatf("last beat after %0d of %0d rows", rows_received, batch_rows));
          end
        end
      end
    end
    // With the receiver always ready, round-robin service keeps every engine moving.
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (row_valid[engine] && !row_ready[engine] && ready_mode == 0 && reset_n) begin
        stalled[engine]++;
        if (stalled[engine] > longest_stall) begin
          longest_stall = stalled[engine];
        end
      end else begin
        stalled[engine] = 0;
      end
    end
    transferred = row_valid & row_ready;
  end

  always @(negedge rst_n) begin
    #1;
    if (result_tvalid !== 1'b0) begin
      fail("reset did not drop result_tvalid at once");
    end
  end

  // SEQUENCE HELPERS
  task automatic run_batch(input int rows_each, input int spread, input logic overflow, input logic wait_end);
    int waited;
    batch_id++;
    batch_rows = 0;
    rows_received = 0;
    first_beat_cycle = -1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      rows_planned[engine] = (spread == 0) ? rows_each : $urandom_range(rows_each);
      if (spread == 2 && engine != 0) begin
        rows_planned[engine] = 0;
      end
      rows_sent[engine] = 0;
      engine_delay[engine] = (spread == 0) ? 0 : $urandom_range(6);
      next_sequence[engine] = 0;
      batch_rows += rows_planned[engine];
    end
    expect_overflow = overflow;
    batch_active = 1'b1;
    tlast_seen = 1'b0;
    start_checked = 1'b0;
    last_cycle = -1;
    @(negedge clk);
    batch_closed = 1'b1;
    batch_overflow = overflow;
    batch_n = 7'(1 + $urandom_range(63));
    @(negedge clk);
    batch_closed = 1'b0;
    batch_overflow = 1'($urandom());
    batch_n = 7'($urandom());
    if (!wait_end) begin
      return;
    end
    waited = 0;
    while (!(last_cycle >= 0 && cycle > last_cycle + 2)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("batch did not end");
        return;
      end
    end
    batch_active = 1'b0;
    repeat ($urandom_range(3)) @(posedge clk);
  endtask

  // TESTS
  real rate;

  initial begin
    errors = 0;
    batches_checked = 0;
    beats_checked = 0;
    rows_checked = 0;
    empty_last_beats = 0;
    batch_id = 0;
    cycle = 0;
    ready_mode = 0;
    ready_percent = 50;
    row_percent = 100;
    monitor_reset();
    longest_stall = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      stalled[engine] = 0;
    end
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    @(posedge reset_n);
    #1;
    if ($isunknown({row_ready, last_sent, result_tvalid, result_tkeep, result_tlast, result_tuser,
                    engine_start, merging, merge_done, merge_n, merge_overflow})) begin
      fail("control output unknown after reset");
    end
    repeat (4) @(posedge clk);

    // Rate with every engine streaming and the receiver always ready
    run_batch(400, 0, 1'b0, 1'b1);
    rate = real'(batch_rows) / real'(final_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE result_rows_per_cycle %0.3f", rate);
    if (rate < 1.95) begin
      fail("result port below two rows a cycle");
    end
    if (longest_stall > ENGINES) begin
      fail($sformatf("an engine waited %0d cycles for row_ready with the port always ready", longest_stall));
    end

    // Empty batch and a batch from one engine alone
    run_batch(0, 0, 1'b1, 1'b1);
    run_batch(37, 2, 1'b0, 1'b1);

    // Ready toggling every cycle
    ready_mode = 1;
    run_batch(300, 0, 1'b1, 1'b1);
    rate = real'(batch_rows) / real'(final_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE result_rows_per_cycle_toggling %0.3f", rate);
    run_batch(25, 1, 1'b0, 1'b1);
    run_batch(0, 0, 1'b0, 1'b1);

    // Random ready and random engine rates
    ready_mode = 2;
    for (int batch = 0; batch < 30; batch++) begin
      ready_percent = 10 + $urandom_range(85);
      row_percent = 20 + $urandom_range(80);
      run_batch($urandom_range(60), 1 + $urandom_range(1), 1'($urandom()), 1'b1);
    end

    // Reset in mid-drain, with the engines and the receiver reset too
    ready_percent = 60;
    row_percent = 90;
    run_batch(200, 0, 1'b1, 1'b0);
    repeat (150) @(posedge clk);
    #(PERIOD / 3) rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (3) @(posedge clk);
    run_batch(120, 1, 1'b1, 1'b1);
    run_batch(50, 0, 1'b0, 1'b1);

    $display("result: ENGINES %0d, %0d batches, %0d beats and %0d rows checked, %0d empty last beats, longest ready wait %0d",
             ENGINES, batches_checked, beats_checked, rows_checked, empty_last_beats, longest_stall);
    if (batches_checked != 38 || empty_last_beats < 2) begin
      fail("not every batch ended with its last beat");
    end
    if (errors == 0) begin
      $display("PASS tnm_result_tb");
    end else begin
      $display("FAIL tnm_result_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $fatal(1, "FAIL tnm_result_tb: time-out");
  end

endmodule
