// Write scheduler: admission, shared staging store and two bank write ports.
module tnm_write_scheduler (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [255:0]     in_rows,
  input  logic [1:0]       in_keep,
  input  logic             in_last,
  input  logic             in_config,
  input  logic             in_start,
  input  logic [6:0]       in_n,
  input  logic             in_orphan,
  input  logic [3:0]       in_partition0,
  input  logic [3:0]       in_partition1,
  output logic             write_a_valid,
  output logic [3:0]       write_a_bank,
  output logic [7:0]       write_a_address,
  output logic [127:0]     write_a_data,
  output logic             write_b_valid,
  output logic [3:0]       write_b_bank,
  output logic [7:0]       write_b_address,
  output logic [127:0]     write_b_data,
  output logic             descriptor_write_valid,
  output logic [7:0]       descriptor_write_address,
  output logic [16:0]      descriptor_write_data,
  output logic [15:0][4:0] run_count,
  output logic             batch_closed,
  output logic             batch_overflow,
  output logic [6:0]       batch_n,
  input  logic             merge_done
);

  typedef enum logic [2:0] {
    NO_BATCH,
    OPEN,
    CLOSE_PENDING,   // closed runs still queued
    CLOSE_FINAL,     // last run of every partition queued
    CLOSE_DRAIN,     // store and descriptors emptying
    MERGE_WAIT
  } batch_state_t;

  // BATCH SEQUENCE
  batch_state_t state_q;
  batch_state_t state_next;
  logic         in_ready_q;
  logic         admit;
  logic         data_beat;
  logic         config_beat;
  logic         open_now;
  logic         open_start_q;    // open part of the closing configuration beat
  logic [6:0]   open_n_q;
  logic         open_orphan_q;
  logic         overflow_q;
  logic [6:0]   n_q;
  logic         batch_closed_q;
  logic         queue_empty;
  logic         descriptors_idle;
  logic         queue_room_next;
  logic         store_empty;
  logic         store_room_next;
  logic         dropped;

  assign admit = in_valid && in_ready_q;
  assign data_beat = admit && !in_config && (state_q == OPEN);
  assign config_beat = admit && in_config;
  assign open_now = (config_beat && (state_q == NO_BATCH) && in_start)
                 || ((state_q == MERGE_WAIT) && merge_done && open_start_q);

  always_comb begin
    state_next = state_q;
    case (state_q)
      NO_BATCH: begin
        if (config_beat && in_start) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        if (config_beat) begin
          state_next = CLOSE_PENDING;
        end
      end
      CLOSE_PENDING: begin
        if (queue_empty) begin
          state_next = CLOSE_FINAL;
        end
      end
      CLOSE_FINAL: begin
        state_next = CLOSE_DRAIN;
      end
      CLOSE_DRAIN: begin
        if (descriptors_idle && store_empty) begin
          state_next = MERGE_WAIT;
        end
      end
      MERGE_WAIT: begin
        if (merge_done) begin
          state_next = open_start_q ? OPEN : NO_BATCH;
        end
      end
      default: begin
        state_next = NO_BATCH;
      end
    endcase
  end

  // The next beat is not known when in_ready is registered, so admission holds unless the staging
  // store and the descriptor queue can each take what any one beat brings: two rows, and two closed runs.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= NO_BATCH;
      in_ready_q <= 1'b0;
      batch_closed_q <= 1'b0;
      overflow_q <= 1'b0;
      n_q <= '0;
      open_start_q <= 1'b0;
      open_n_q <= '0;
      open_orphan_q <= 1'b0;
    end else begin
      state_q <= state_next;
      in_ready_q <= ((state_next == NO_BATCH) || (state_next == OPEN))
                 && store_room_next
                 && queue_room_next;
      batch_closed_q <= (state_q == CLOSE_DRAIN) && (state_next == MERGE_WAIT);
      if (config_beat && (state_q == OPEN)) begin
        open_start_q <= in_start;
        open_n_q <= in_n;
        open_orphan_q <= in_orphan;
      end
      if (open_now) begin
        overflow_q <= (state_q == NO_BATCH) ? in_orphan : open_orphan_q;
        n_q <= (state_q == NO_BATCH) ? in_n : open_n_q;
      end else if (data_beat && dropped) begin
        overflow_q <= 1'b1;
      end
    end
  end

  assign in_ready = in_ready_q;
  assign batch_closed = batch_closed_q;
  assign batch_overflow = overflow_q;
  assign batch_n = n_q;

  // ADMISSION
  logic             accept0;
  logic             accept1;
  logic [7:0]       address0;
  logic [7:0]       address1;
  logic [15:0]      run_closed;
  logic [15:0][8:0] row_count;
  logic [15:0][7:0] run_start;

  tnm_admission u_admission (
    .clk            (clk),
    .reset_n        (reset_n),
    .clear          (open_now),
    .beat_valid     (data_beat),
    .keep           (in_keep),
    .last           (in_last),
    .partition0     (in_partition0),
    .partition1     (in_partition1),
    .accept0        (accept0),
    .accept1        (accept1),
    .address0       (address0),
    .address1       (address1),
    .dropped        (dropped),
    .run_closed     (run_closed),
    .row_count      (row_count),
    .run_start      (run_start),
    .run_count      (run_count)
  );

  // PORT ASSIGNMENT
  // Stored heads are older than the new rows, so they take the ports first. A new row goes straight to a
  // free port only if its bank has no stored row; a bank that is popped this cycle still counts as busy.
  logic         pop_a_valid;
  logic [3:0]   pop_a_bank;
  logic [127:0] pop_a_row;
  logic         pop_b_valid;
  logic [3:0]   pop_b_bank;
  logic [127:0] pop_b_row;
  logic [15:0]  bank_empty;
  logic         direct0;
  logic         direct1;
  logic         row0_to_a;
  logic         row1_to_a;
  logic         row0_to_b;
  logic         row1_to_b;
  logic         push0;
  logic         push1;
  logic         port_a_load;
  logic         port_b_load;
  logic         same_partition;

  assign same_partition = (in_partition0 == in_partition1);
  assign direct0 = accept0 && bank_empty[in_partition0];
  assign direct1 = accept1 && bank_empty[in_partition1] && !(accept0 && same_partition);

  assign row0_to_a = !pop_a_valid && direct0;
  assign row1_to_a = !pop_a_valid && !direct0 && direct1;
  assign row0_to_b = pop_a_valid && !pop_b_valid && direct0;
  assign row1_to_b = direct1 && ((!pop_a_valid && direct0) || (pop_a_valid && !pop_b_valid && !direct0));
  assign push0 = accept0 && !row0_to_a && !row0_to_b;
  assign push1 = accept1 && !row1_to_a && !row1_to_b;
  assign port_a_load = pop_a_valid || row0_to_a || row1_to_a;
  assign port_b_load = pop_b_valid || row0_to_b || row1_to_b;

  // STAGING STORE
  tnm_staging_store u_store (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .push0_valid   (push0),
    .push0_bank    (in_partition0),
    .push0_row     (in_rows[127:0]),
    .push1_valid   (push1),
    .push1_bank    (in_partition1),
    .push1_row     (in_rows[255:128]),
    .pop_a_valid   (pop_a_valid),
    .pop_a_bank    (pop_a_bank),
    .pop_a_row     (pop_a_row),
    .pop_b_valid   (pop_b_valid),
    .pop_b_bank    (pop_b_bank),
    .pop_b_row     (pop_b_row),
    .bank_empty    (bank_empty),
    .empty         (store_empty),
    .room_next     (store_room_next)
  );

  // BANK WRITE POINTERS
  // Rows of a bank reach the ports in admission order, so a stored row is written at the count of rows
  // already sent to its bank.
  logic [7:0] pointer_q [16];
  logic [7:0] pop_a_address;
  logic [7:0] pop_b_address;
  logic [3:0] port_a_bank_next;
  logic [3:0] port_b_bank_next;

  assign pop_a_address = pointer_q[pop_a_bank];
  assign pop_b_address = pointer_q[pop_b_bank];
  assign port_a_bank_next = pop_a_valid ? pop_a_bank : (direct0 ? in_partition0 : in_partition1);
  assign port_b_bank_next = pop_b_valid ? pop_b_bank : ((pop_a_valid && direct0) ? in_partition0 : in_partition1);

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      if (!reset_n || open_now) begin
        pointer_q[bank] <= '0;
      end else if ((port_a_load && (port_a_bank_next == bank[3:0])) || (port_b_load && (port_b_bank_next == bank[3:0]))) begin
        pointer_q[bank] <= pointer_q[bank] + 8'd1;
      end
    end
  end

  // WRITE PORT A
  logic         port_a_clk;
  logic         port_a_valid_q;
  logic [3:0]   port_a_bank_q;
  logic [7:0]   port_a_address_q;
  logic [127:0] port_a_data_q;

  tnm_clock_gate u_port_a_gate (
    .clk         (clk),
    .enable      (port_a_load),
    .test_enable (scan_en),
    .gated_clk   (port_a_clk)
  );

  always_ff @(posedge port_a_clk) begin
    if (pop_a_valid) begin
      port_a_bank_q <= pop_a_bank;
      port_a_address_q <= pop_a_address;
      port_a_data_q <= pop_a_row;
    end else if (direct0) begin
      port_a_bank_q <= in_partition0;
      port_a_address_q <= address0;
      port_a_data_q <= in_rows[127:0];
    end else begin
      port_a_bank_q <= in_partition1;
      port_a_address_q <= address1;
      port_a_data_q <= in_rows[255:128];
    end
  end

  // WRITE PORT B
  logic         port_b_clk;
  logic         port_b_valid_q;
  logic [3:0]   port_b_bank_q;
  logic [7:0]   port_b_address_q;
  logic [127:0] port_b_data_q;

  tnm_clock_gate u_port_b_gate (
    .clk         (clk),
    .enable      (port_b_load),
    .test_enable (scan_en),
    .gated_clk   (port_b_clk)
  );

  always_ff @(posedge port_b_clk) begin
    if (pop_b_valid) begin
      port_b_bank_q <= pop_b_bank;
      port_b_address_q <= pop_b_address;
      port_b_data_q <= pop_b_row;
    end else if (pop_a_valid && direct0) begin
      port_b_bank_q <= in_partition0;
      port_b_address_q <= address0;
      port_b_data_q <= in_rows[127:0];
    end else begin
      port_b_bank_q <= in_partition1;
      port_b_address_q <= address1;
      port_b_data_q <= in_rows[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_a_valid_q <= 1'b0;
      port_b_valid_q <= 1'b0;
    end else begin
      port_a_valid_q <= port_a_load;
      port_b_valid_q <= port_b_load;
    end
  end

  assign write_a_valid = port_a_valid_q;
  assign write_a_bank = port_a_bank_q;
  assign write_a_address = port_a_address_q;
  assign write_a_data = port_a_data_q;
  assign write_b_valid = port_b_valid_q;
  assign write_b_bank = port_b_bank_q;
  assign write_b_address = port_b_address_q;
  assign write_b_data = port_b_data_q;

  // DESCRIPTORS
  logic [15:0] has_run;

  always_comb begin
    for (int partition = 0; partition < 16; partition++) begin
      has_run[partition] = (run_count[partition] != '0);
    end
  end

  tnm_descriptor_writer u_descriptor_writer (
    .clk           (clk),
    .reset_n       (reset_n),
    .capture       (run_closed),
    .partition0    (in_partition0),
    .partition1    (in_partition1),
    .flush         (state_q == CLOSE_FINAL),
    .flush_mask    (has_run),
    .row_count     (row_count),
    .run_start     (run_start),
    .run_count     (run_count),
    .queue_empty   (queue_empty),
    .idle          (descriptors_idle),
    .room_next     (queue_room_next),
    .write_valid   (descriptor_write_valid),
    .write_address (descriptor_write_address),
    .write_data    (descriptor_write_data)
  );

  // LATENCY CHECK
  // A row without contention has no stored row of its bank ahead of it and fewer than two older heads
  // (stored heads, and for row 1 a row 0 that needs a port). It must be on a write port at admission.
  logic [1:0] heads_before1;
  logic       free_run0;
  logic       free_run1;

  assign heads_before1 = {1'b0, pop_a_valid} + {1'b0, pop_b_valid} + {1'b0, accept0 && bank_empty[in_partition0]};
  assign free_run0 = accept0 && bank_empty[in_partition0] && !pop_b_valid;
  assign free_run1 = accept1 && bank_empty[in_partition1] && !(accept0 && same_partition) && (heads_before1 < 2'd2);

  row0_without_contention_on_port: assert property (@(posedge clk) disable iff (!reset_n)
    free_run0 |=>
      (write_a_valid && (write_a_bank == $past(in_partition0)) && (write_a_address == $past(address0))
        && (write_a_data == $past(in_rows[127:0])))
      || (write_b_valid && (write_b_bank == $past(in_partition0)) && (write_b_address == $past(address0))
        && (write_b_data == $past(in_rows[127:0]))));

  row1_without_contention_on_port: assert property (@(posedge clk) disable iff (!reset_n)
    free_run1 |=>
      (write_a_valid && (write_a_bank == $past(in_partition1)) && (write_a_address == $past(address1))
        && (write_a_data == $past(in_rows[255:128])))
      || (write_b_valid && (write_b_bank == $past(in_partition1)) && (write_b_address == $past(address1))
        && (write_b_data == $past(in_rows[255:128]))));

  ports_on_different_banks: assert property (@(posedge clk) disable iff (!reset_n)
    !(write_a_valid && write_b_valid && (write_a_bank == write_b_bank)));

endmodule
