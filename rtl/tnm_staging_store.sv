// Staging store of 64 rows in per-bank linked queues that pops the two oldest bank heads a cycle.
module tnm_staging_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         push0_valid,
  input  logic [3:0]   push0_bank,
  input  logic [127:0] push0_row,
  input  logic         push1_valid,
  input  logic [3:0]   push1_bank,
  input  logic [127:0] push1_row,
  output logic         pop_a_valid,
  output logic [3:0]   pop_a_bank,
  output logic [127:0] pop_a_row,
  output logic         pop_b_valid,
  output logic [3:0]   pop_b_bank,
  output logic [127:0] pop_b_row,
  output logic [15:0]  bank_empty,
  output logic         empty,
  output logic         room_next
);

  localparam int ENTRIES = 64;
  localparam int BANKS = 16;
  localparam int HALF = ENTRIES / 2;

  // Inclusive prefix OR, Kogge-Stone, so that no ripple chain crosses the list.
  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] result;
    result = bits;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (onehot[entry]) begin
        index = index | entry[5:0];
      end
    end
    return index;
  endfunction

  // STATE
  logic [ENTRIES-1:0]       free_q;        // entry holds no row
  logic [5:0]               entry_next [ENTRIES];
  logic [127:0]             entry_row [ENTRIES];
  logic [5:0]               head_q [BANKS];
  logic [5:0]               tail_q [BANKS];
  logic [6:0]               count_q [BANKS];
  logic [BANKS-1:0]         bank_empty_q;
  logic [ENTRIES-1:0]       list_valid_q;  // age list, oldest row in slot 0
  logic [3:0]               list_bank_q [ENTRIES];
  logic                     second_valid_q;
  logic [3:0]               second_bank_q;
  logic [ENTRIES-1:0]       second_before_q; // slots older than the second head

  // POPS
  logic [5:0] a_entry;
  logic [5:0] b_entry;
  logic [5:0] a_successor;
  logic [5:0] b_successor;

  assign pop_a_valid = list_valid_q[0];
  assign pop_a_bank = list_bank_q[0];
  assign pop_b_valid = second_valid_q;
  assign pop_b_bank = second_bank_q;

  assign a_entry = head_q[pop_a_bank];
  assign b_entry = head_q[pop_b_bank];
  assign a_successor = entry_next[a_entry];
  assign b_successor = entry_next[b_entry];

  // One-hot reads, so that each port is an AND-OR over the entries.
  logic [ENTRIES-1:0] a_select;
  logic [ENTRIES-1:0] b_select;

  always_comb begin
    a_select = '0;
    b_select = '0;
    a_select[a_entry] = 1'b1;
    b_select[b_entry] = 1'b1;
    pop_a_row = '0;
    pop_b_row = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pop_a_row = pop_a_row | (a_select[entry] ? entry_row[entry] : '0);
      pop_b_row = pop_b_row | (b_select[entry] ? entry_row[entry] : '0);
    end
  end

  assign bank_empty = bank_empty_q;
  assign empty = !list_valid_q[0];

  // ALLOCATION
  // Row 0 of a beat is always held in the lower half and row 1 in the upper half, so that no entry
  // needs a choice of inputs. Each half gives its lowest free entry.
  logic [ENTRIES-1:0] low_seen;
  logic [ENTRIES-1:0] high_seen;
  logic [ENTRIES-1:0] alloc_onehot;
  logic [5:0]         row0_entry;
  logic [5:0]         row1_entry;
  logic [ENTRIES-1:0] write_row;

  assign low_seen = prefix_or({{HALF{1'b0}}, free_q[HALF-1:0]});
  assign high_seen = prefix_or({{HALF{1'b0}}, free_q[ENTRIES-1:HALF]});
  assign alloc_onehot = {free_q[ENTRIES-1:HALF] & ~{high_seen[HALF-2:0], 1'b0},
                         free_q[HALF-1:0] & ~{low_seen[HALF-2:0], 1'b0}};
  assign row0_entry = encode({{HALF{1'b0}}, alloc_onehot[HALF-1:0]});
  assign row1_entry = encode({alloc_onehot[ENTRIES-1:HALF], {HALF{1'b0}}});
  assign write_row = alloc_onehot & {{HALF{push1_valid}}, {HALF{push0_valid}}};

  // ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] row_q;

    tnm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_row[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_q <= (entry < HALF) ? push0_row : push1_row;
    end

    assign entry_row[entry] = row_q;
  end

  // FREE LIST
  logic [ENTRIES-1:0] freed;

  always_comb begin
    freed = '0;
    if (pop_a_valid) begin
      freed[a_entry] = 1'b1;
    end
    if (pop_b_valid) begin
      freed[b_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_q <= '1;
    end else begin
      free_q <= (free_q & ~write_row) | freed;
    end
  end

  // LINKS
  // The tail of the bank of each row is linked to that row's entry whether or not the row is pushed.
  // A tail's link is only read after a later push, which writes it again, and a free entry's link is
  // never read, so the write enables need not wait for the late push decision. Two entries must not be
  // linked that way: a stale tail of a bank without rows, and the row 0 entry of a full lower half,
  // since both may name a live entry.
  logic       same_bank;
  logic       link0;
  logic       link1;
  logic [5:0] tail0;
  logic [5:0] tail1;
  logic [5:0] tail0_target;

  assign same_bank = (push0_bank == push1_bank);
  assign tail0 = tail_q[push0_bank];
  assign tail1 = tail_q[push1_bank];
  assign link0 = !bank_empty_q[push0_bank];
  assign link1 = !bank_empty_q[push1_bank] && !same_bank;
  assign tail0_target = (same_bank && !push0_valid) ? row1_entry : row0_entry;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (link0 && (tail0 == entry[5:0])) begin
        entry_next[entry] <= tail0_target;
      end else if (link1 && (tail1 == entry[5:0])) begin
        entry_next[entry] <= row1_entry;
      end else if (same_bank && low_seen[HALF-1] && (row0_entry == entry[5:0])) begin
        entry_next[entry] <= row1_entry;
      end
    end
  end

  // BANK QUEUES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        head_q[bank] <= '0;
        tail_q[bank] <= '0;
        count_q[bank] <= '0;
      end
      bank_empty_q <= '1;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic       pop_a_hit;
        logic       pop_b_hit;
        logic       popped;
        logic       hit0;
        logic       hit1;
        logic [6:0] count_next;

        pop_a_hit = pop_a_valid && (pop_a_bank == bank[3:0]);
        pop_b_hit = pop_b_valid && (pop_b_bank == bank[3:0]);
        popped = pop_a_hit || pop_b_hit;
        hit0 = push0_valid && (push0_bank == bank[3:0]);
        hit1 = push1_valid && (push1_bank == bank[3:0]);

        if (count_q[bank] == {6'd0, popped}) begin
          head_q[bank] <= hit0 ? row0_entry : row1_entry;
        end else if (pop_a_hit) begin
          head_q[bank] <= a_successor;
        end else if (pop_b_hit) begin
          head_q[bank] <= b_successor;
        end

        if (hit1) begin
          tail_q[bank] <= row1_entry;
        end else if (hit0) begin
          tail_q[bank] <= row0_entry;
        end

        count_next = count_q[bank] - {6'd0, popped} + {6'd0, hit0} + {6'd0, hit1};
        count_q[bank] <= count_next;
        bank_empty_q[bank] <= (count_next == '0);
      end
    end
  end

  // AGE LIST SHIFT
  // Slot 0 leaves as head A, the second head's slot leaves as head B, and the survivors close up.
  logic [ENTRIES-1:0] survivor_valid;
  logic [3:0]         survivor_bank [ENTRIES];

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      logic skip_two;
      skip_two = (slot + 1 < ENTRIES) ? !second_before_q[slot+1] : 1'b0;
      if (skip_two) begin
        survivor_valid[slot] = (slot + 2 < ENTRIES) ? list_valid_q[slot+2] : 1'b0;
        survivor_bank[slot] = (slot + 2 < ENTRIES) ? list_bank_q[slot+2] : 4'd0;
      end else begin
        survivor_valid[slot] = (slot + 1 < ENTRIES) ? list_valid_q[slot+1] : 1'b0;
        survivor_bank[slot] = (slot + 1 < ENTRIES) ? list_bank_q[slot+1] : 4'd0;
      end
    end
  end

  // AGE LIST APPEND
  logic               any_push;
  logic               both_push;
  logic [3:0]         first_bank;
  logic [ENTRIES-1:0] at_end;        // first slot behind the survivors
  logic [ENTRIES-1:0] past_end;      // second slot behind the survivors
  logic [ENTRIES-1:0] list_valid_next;
  logic [3:0]         list_bank_next [ENTRIES];

  assign any_push = push0_valid || push1_valid;
  assign both_push = push0_valid && push1_valid;
  assign first_bank = push0_valid ? push0_bank : push1_bank;

  assign at_end = ~survivor_valid & {survivor_valid[ENTRIES-2:0], 1'b1};
  assign past_end = {at_end[ENTRIES-2:0], 1'b0};

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      list_valid_next[slot] = survivor_valid[slot] || (at_end[slot] && any_push) || (past_end[slot] && both_push);
      if (survivor_valid[slot]) begin
        list_bank_next[slot] = survivor_bank[slot];
      end else if (at_end[slot]) begin
        list_bank_next[slot] = first_bank;
      end else begin
        list_bank_next[slot] = push1_bank;
      end
    end
  end

  // ROOM
  // The next beat may need one entry of each half. A half keeps one if it has a spare entry beside the
  // one it offers, if its offer is not taken, or if a pop frees one of its entries.
  logic low_spare;
  logic high_spare;
  logic low_freed;
  logic high_freed;

  assign low_spare = (free_q[HALF-1:0] & ~alloc_onehot[HALF-1:0]) != '0;
  assign high_spare = (free_q[ENTRIES-1:HALF] & ~alloc_onehot[ENTRIES-1:HALF]) != '0;
  assign low_freed = freed[HALF-1:0] != '0;
  assign high_freed = freed[ENTRIES-1:HALF] != '0;
  assign room_next = (low_spare || (low_seen[HALF-1] && !push0_valid) || low_freed)
                  && (high_spare || (high_seen[HALF-1] && !push1_valid) || high_freed);

  // NEXT SECOND HEAD
  // The oldest surviving row of another bank than the new slot 0 is found among the survivors first;
  // only if there is none can one of the rows pushed this cycle be the second head.
  logic [ENTRIES-1:0] survivor_other;
  logic [ENTRIES-1:0] other_seen;
  logic [ENTRIES-1:0] other_first;
  logic               other_found;
  logic [3:0]         other_bank;
  logic               row0_other;
  logic               row1_other;
  logic               rows_differ;
  logic               push_first_other;
  logic               push_second_other;
  logic [ENTRIES-1:0] from_end;       // slots at or behind the first pushed row
  logic [ENTRIES-1:0] from_past_end;  // slots at or behind the second pushed row
  logic [ENTRIES-1:0] second_before_next;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      survivor_other[slot] = (slot != 0) && survivor_valid[slot] && (survivor_bank[slot] != survivor_bank[0]);
    end
  end

  assign from_end = ~survivor_valid;
  assign from_past_end = ~{survivor_valid[ENTRIES-2:0], 1'b1};
  assign other_seen = prefix_or(survivor_other);
  assign other_first = survivor_other & ~(other_seen << 1);
  assign other_found = other_seen[ENTRIES-1];

  always_comb begin
    other_bank = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (other_first[slot]) begin
        other_bank = other_bank | survivor_bank[slot];
      end
    end
  end

  // The pushes are decided late in the cycle, so the bank compares are made ahead of them.
  assign row0_other = (push0_bank != survivor_bank[0]);
  assign row1_other = (push1_bank != survivor_bank[0]);
  assign rows_differ = (push0_bank != push1_bank);
  assign push_first_other = survivor_valid[0] && (push0_valid ? row0_other : (push1_valid && row1_other));
  assign push_second_other = both_push && (survivor_valid[0] ? row1_other : rows_differ);

  assign second_before_next = ~other_seen
                            & ~(push_first_other ? from_end : '0)
                            & ~(push_second_other ? from_past_end : '0);

  // AGE LIST REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_valid_q <= '0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        list_bank_q[slot] <= '0;
      end
      second_valid_q <= 1'b0;
      second_bank_q <= '0;
      second_before_q <= '1;
    end else begin
      list_valid_q <= list_valid_next;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        list_bank_q[slot] <= list_bank_next[slot];
      end
      second_valid_q <= other_found || push_first_other || push_second_other;
      if (other_found) begin
        second_bank_q <= other_bank;
      end else if (push_first_other) begin
        second_bank_q <= first_bank;
      end else begin
        second_bank_q <= push1_bank;
      end
      second_before_q <= second_before_next;
    end
  end

  push_into_full_half: assert property (@(posedge clk) disable iff (!reset_n)
    !(push0_valid && (free_q[HALF-1:0] == '0)) && !(push1_valid && (free_q[ENTRIES-1:HALF] == '0)));

endmodule
