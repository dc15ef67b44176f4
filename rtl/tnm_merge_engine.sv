// Merge engine: descriptor fetch, leaf refill, loser tree and group truncation.
module tnm_merge_engine
#(
  parameter int FIRST = 0,
  parameter int COUNT = 8,
  parameter int SURVIVOR_DEPTH = 2
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [6:0]              n,
  input  logic [COUNT-1:0][4:0]   run_count,
  output logic                    request_valid,
  output logic [7:0]              request_address,
  input  logic                    request_grant,
  input  logic                    response_valid,
  input  logic [16:0]             response_data,
  output logic [COUNT-1:0]        read_valid,
  output logic [7:0]              read_address,
  input  logic [COUNT-1:0][127:0] read_data,
  output logic                    row_valid,
  output logic [127:0]            row_data,
  input  logic                    row_ready,
  output logic                    done
);

  localparam int LEAVES = 16;
  localparam int SEQUENCE_BITS = COUNT > 1 ? $clog2(COUNT) : 1;
  localparam int WIDTH = 128 + SEQUENCE_BITS;   // row with its partition sequence on top

  // LEAVES
  logic [LEAVES-1:0]                    fetch_want;
  logic [LEAVES-1:0][SEQUENCE_BITS-1:0] fetch_sequence;
  logic [LEAVES-1:0]                    fetch_taken;
  logic [LEAVES-1:0]                    response_load;
  logic [LEAVES-1:0]                    cursor_want;
  logic [LEAVES-1:0]                    cursor_idle;
  logic [LEAVES-1:0][7:0]               cursor_address;
  logic [LEAVES-1:0][SEQUENCE_BITS-1:0] cursor_sequence;
  logic [LEAVES-1:0]                    buffer_room;
  logic [LEAVES-1:0]                    buffer_empty;
  logic [LEAVES-1:0]                    read_grant;
  logic [LEAVES-1:0]                    return_write;
  logic [WIDTH-1:0]                     return_row;
  logic [LEAVES-1:0]                    leaf_valid;
  logic [LEAVES-1:0]                    leaf_finished;
  logic [LEAVES-1:0][WIDTH-1:0]         leaf_row;
  logic [LEAVES-1:0]                    leaf_pop;

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    tnm_leaf_cursor #(
      .INDEX         (leaf),
      .COUNT         (COUNT),
      .SEQUENCE_BITS (SEQUENCE_BITS)
    ) u_cursor (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .start          (start),
      .run_count      (run_count),
      .fetch_want     (fetch_want[leaf]),
      .fetch_sequence (fetch_sequence[leaf]),
      .fetch_taken    (fetch_taken[leaf]),
      .response_load  (response_load[leaf]),
      .response_data  (response_data),
      .read_want      (cursor_want[leaf]),
      .read_grant     (read_grant[leaf]),
      .read_address   (cursor_address[leaf]),
      .read_sequence  (cursor_sequence[leaf]),
      .idle           (cursor_idle[leaf])
    );

    tnm_leaf_buffer #(
      .WIDTH (WIDTH)
    ) u_buffer (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .reserve    (read_grant[leaf]),
      .write      (return_write[leaf]),
      .write_row  (return_row),
      .pop        (leaf_pop[leaf]),
      .room       (buffer_room[leaf]),
      .empty      (buffer_empty[leaf]),
      .head_valid (leaf_valid[leaf]),
      .head_row   (leaf_row[leaf])
    );

    assign leaf_finished[leaf] = buffer_empty[leaf] && cursor_idle[leaf];
  end

  // DESCRIPTOR FETCH
  tnm_descriptor_fetch #(
    .FIRST         (FIRST),
    .SEQUENCE_BITS (SEQUENCE_BITS)
  ) u_fetch (
    .clk             (clk),
    .reset_n         (reset_n),
    .fetch_want      (fetch_want),
    .fetch_sequence  (fetch_sequence),
    .fetch_taken     (fetch_taken),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_grant   (request_grant),
    .response_valid  (response_valid),
    .response_load   (response_load)
  );

  // BANK READ
  // One read a cycle for the whole engine, lowest leaf first. The request leaves for the bank input
  // register in the same cycle, so the refill loop is three edges and four rows a leaf cover it.
  logic [LEAVES-1:0]        refill_want;
  logic [SEQUENCE_BITS-1:0] issue_sequence;
  logic [3:0]               issue_leaf;
  logic                     issue_valid;

  assign refill_want = cursor_want & buffer_room;
  assign read_grant = refill_want & (~refill_want + LEAVES'(1));
  assign issue_valid = refill_want != '0;

  always_comb begin
    read_address = '0;
    issue_sequence = '0;
    issue_leaf = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (read_grant[leaf]) begin
        read_address = read_address | cursor_address[leaf];
        issue_sequence = issue_sequence | cursor_sequence[leaf];
        issue_leaf = issue_leaf | 4'(leaf);
      end
    end
  end

  for (genvar slot = 0; slot < COUNT; slot++) begin : g_read_valid
    assign read_valid[slot] = issue_valid && (issue_sequence == SEQUENCE_BITS'(slot));
  end

  // READ RETURN
  logic                     address_valid;
  logic [3:0]               address_leaf;
  logic [COUNT-1:0]         address_bank;
  logic [SEQUENCE_BITS-1:0] address_sequence;
  logic                     return_valid;
  logic [3:0]               return_leaf;
  logic [COUNT-1:0]         return_bank;
  logic [SEQUENCE_BITS-1:0] return_sequence;
  logic [127:0]             return_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      address_valid <= issue_valid;
      return_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_leaf <= issue_leaf;
    address_bank <= read_valid;
    address_sequence <= issue_sequence;
    return_leaf <= address_leaf;
    return_bank <= address_bank;
    return_sequence <= address_sequence;
  end

  // Bank data is valid only in the return cycle, so unselected banks are masked, not muxed.
  always_comb begin
    return_data = '0;
    for (int slot = 0; slot < COUNT; slot++) begin
      return_data = return_data | (read_data[slot] & {128{return_bank[slot]}});
    end
  end

  assign return_row = {return_sequence, return_data};

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_return
    assign return_write[leaf] = return_valid && (return_leaf == 4'(leaf));
  end

  // TREE
  logic             root_valid;
  logic [WIDTH-1:0] root_row;
  logic             root_finished;
  logic             root_pop;
  logic             survivor_space;

  tnm_loser_tree #(
    .SEQUENCE_BITS (SEQUENCE_BITS),
    .WIDTH         (WIDTH)
  ) u_tree (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .leaf_valid    (leaf_valid),
    .leaf_finished (leaf_finished),
    .leaf_row      (leaf_row),
    .leaf_pop      (leaf_pop),
    .root_valid    (root_valid),
    .root_row      (root_row),
    .root_finished (root_finished),
    .root_pop      (root_pop)
  );

  assign root_pop = root_valid && survivor_space;

  // TRUNCATION
  logic         survivor_write;
  logic [127:0] survivor_row;

  tnm_group_truncate u_truncate (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (start),
    .n         (n),
    .in_valid  (root_pop),
    .in_row    (root_row[127:0]),
    .out_valid (survivor_write),
    .out_row   (survivor_row)
  );

  // SURVIVORS
  logic survivor_empty;

  tnm_survivor_fifo #(
    .DEPTH (SURVIVOR_DEPTH)
  ) u_survivors (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .write     (survivor_write),
    .write_row (survivor_row),
    .space     (survivor_space),
    .empty     (survivor_empty),
    .row_valid (row_valid),
    .row_data  (row_data),
    .row_ready (row_ready)
  );

  // DONE
  logic done_flag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_flag <= 1'b1;
    end else if (start) begin
      done_flag <= 1'b0;
    end else begin
      done_flag <= root_finished && survivor_empty;
    end
  end

  // The flag is a cycle late for the start pulse itself, which must already read as busy.
  assign done = done_flag && !start;

  // CHECKS
  one_bank_read: assert property (@(posedge clk) disable iff (!reset_n) $onehot0(read_valid));
  start_when_done: assert property (@(posedge clk) disable iff (!reset_n) start |-> done_flag);

endmodule
