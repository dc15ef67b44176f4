// Four-row leaf buffer of a merge engine, with its in-flight read count.
module tnm_leaf_buffer #(
  parameter int WIDTH = 131
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             reserve,      // a bank read was issued for this leaf
  input  logic             write,        // read data arrives
  input  logic [WIDTH-1:0] write_row,
  input  logic             pop,
  output logic             room,         // rows plus reads in flight below four
  output logic             empty,        // no row and no read in flight
  output logic             head_valid,
  output logic [WIDTH-1:0] head_row
);

  localparam int SLOTS = 4;
  localparam int QUEUE = SLOTS - 1;   // rows waiting behind the head register

  // OCCUPANCY
  logic [2:0] reserved;
  logic [1:0] queue_count;
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic       queue_filled;
  logic       head_open;
  logic       head_load;
  logic       queue_push;
  logic       queue_pop;

  assign queue_filled = queue_count != 2'd0;
  assign head_open = pop || !head_valid;
  assign head_load = head_open && (queue_filled || write);
  assign queue_push = write && (queue_filled || !head_open);
  assign queue_pop = head_open && queue_filled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
      head_valid <= 1'b0;
      queue_count <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      reserved <= reserved + 3'(reserve) - 3'(pop);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_write_pointer <= (queue_write_pointer == 2'(QUEUE - 1)) ? 2'd0 : queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == 2'(QUEUE - 1)) ? 2'd0 : queue_read_pointer + 2'd1;
      end
    end
  end

  assign room = reserved < 3'(SLOTS);
  assign empty = reserved == 3'd0;

  // QUEUE SLOTS
  logic [WIDTH-1:0] slot_row [QUEUE];

  for (genvar slot = 0; slot < QUEUE; slot++) begin : g_slot
    logic             slot_load;
    logic             slot_clk;
    logic [WIDTH-1:0] row;

    // The free slot takes every arriving row, also one that goes on to the head, so that its gate
    // does not wait for the tree's pop. Only queue_push moves the pointer.
    assign slot_load = write && (queue_write_pointer == 2'(slot));

    tnm_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row <= write_row;
    end

    assign slot_row[slot] = row;
  end

  // HEAD
  // The head row has a register of its own, so the tree compares it without a read mux.
  logic [WIDTH-1:0] queue_head;
  logic             head_clk;

  always_comb begin
    case (queue_read_pointer)
      2'd0:    queue_head = slot_row[0];
      2'd1:    queue_head = slot_row[1];
      default: queue_head = slot_row[2];
    endcase
  end

  tnm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_row <= queue_filled ? queue_head : write_row;
  end

  // CHECKS
  leaf_overflow: assert property (@(posedge clk) disable iff (!reset_n) !(queue_push && !queue_pop && queue_count == 2'(QUEUE)));
  leaf_underflow: assert property (@(posedge clk) disable iff (!reset_n) !(pop && !head_valid));
  leaf_overbooked: assert property (@(posedge clk) disable iff (!reset_n) !(reserve && reserved == 3'(SLOTS)));
  leaf_count_order: assert property (@(posedge clk) disable iff (!reset_n) 3'(head_valid) + 3'(queue_count) <= reserved);

endmodule
