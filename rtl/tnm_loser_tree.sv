// Sixteen-leaf merge tree with a winner register in each of its 15 match nodes.
module tnm_loser_tree
  import tnm_pkg::*;
#(
  parameter int SEQUENCE_BITS = 3,
  parameter int WIDTH = 128 + SEQUENCE_BITS
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [15:0]            leaf_valid,
  input  logic [15:0]            leaf_finished,
  input  logic [15:0][WIDTH-1:0] leaf_row,
  output logic [15:0]            leaf_pop,
  output logic                   root_valid,
  output logic [WIDTH-1:0]       root_row,
  output logic                   root_finished,  // tree empty and every leaf finished
  input  logic                   root_pop
);

  localparam int NODES = 15;
  localparam int KEY_BITS = SEQUENCE_BITS + 96;

  // ENTRIES
  // Entries follow heap order: node i has children 2i and 2i+1, and entries 16 to 31 are the leaves.
  logic             entry_valid [1:31];
  logic             entry_finished [1:31];
  logic             entry_pop [1:31];
  logic [WIDTH-1:0] entry_row [1:31];

  for (genvar leaf = 0; leaf < 16; leaf++) begin : g_leaf
    assign entry_valid[16+leaf] = leaf_valid[leaf];
    assign entry_finished[16+leaf] = leaf_finished[leaf];
    assign entry_row[16+leaf] = leaf_row[leaf];
    assign leaf_pop[leaf] = entry_pop[16+leaf];
  end

  // MATCH NODES
  for (genvar node = 1; node <= NODES; node++) begin : g_node
    localparam int LEFT = 2 * node;
    localparam int RIGHT = 2 * node + 1;

    logic [KEY_BITS-1:0] left_key;
    logic [KEY_BITS-1:0] right_key;
    logic                left_first;
    logic                choose_left;
    logic                decided;
    logic                load;
    logic                node_valid;
    logic [WIDTH-1:0]    node_row;
    logic                node_clk;

    // Sequence and group ascending, key descending.
    assign left_key = {entry_row[LEFT][WIDTH-1:128], row_group(entry_row[LEFT][127:0]), ~row_key(entry_row[LEFT][127:0])};
    assign right_key = {entry_row[RIGHT][WIDTH-1:128], row_group(entry_row[RIGHT][127:0]), ~row_key(entry_row[RIGHT][127:0])};
    assign left_first = left_key <= right_key;

    // An empty child that is not finished may still bring the smallest row.
    assign choose_left = entry_valid[LEFT] && (!entry_valid[RIGHT] || left_first);
    assign decided = (entry_valid[LEFT] && entry_valid[RIGHT])
                  || (entry_valid[LEFT] && entry_finished[RIGHT])
                  || (entry_valid[RIGHT] && entry_finished[LEFT]);
    assign load = decided && (entry_pop[node] || !node_valid);

    assign entry_pop[LEFT] = load && choose_left;
    assign entry_pop[RIGHT] = load && !choose_left;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        node_valid <= 1'b0;
      end else if (load) begin
        node_valid <= 1'b1;
      end else if (entry_pop[node]) begin
        node_valid <= 1'b0;
      end
    end

    tnm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      node_row <= choose_left ? entry_row[LEFT] : entry_row[RIGHT];
    end

    assign entry_valid[node] = node_valid;
    assign entry_row[node] = node_row;
    assign entry_finished[node] = !node_valid && entry_finished[LEFT] && entry_finished[RIGHT];

    node_pop_empty: assert property (@(posedge clk) disable iff (!reset_n) !(entry_pop[node] && !node_valid));
  end

  // ROOT
  assign entry_pop[1] = root_pop;
  assign root_valid = entry_valid[1];
  assign root_row = entry_row[1];
  assign root_finished = entry_finished[1];

endmodule
