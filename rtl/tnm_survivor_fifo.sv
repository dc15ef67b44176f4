// Survivor FIFO between group truncation and the result unit.
module tnm_survivor_fifo #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic [127:0] write_row,
  output logic         space,       // registered, a row can be written this cycle
  output logic         empty,       // from the output register's valid bit
  output logic         row_valid,
  output logic [127:0] row_data,
  input  logic         row_ready
);

  localparam int QUEUE = DEPTH - 1;   // entries behind the output register, DEPTH of 2 or more
  localparam int POINTER_BITS = QUEUE > 1 ? $clog2(QUEUE) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // OCCUPANCY
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   next_count;
  logic [COUNT_BITS-1:0]   queue_count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    read;
  logic                    queue_filled;
  logic                    head_open;
  logic                    head_load;
  logic                    queue_push;
  logic                    queue_pop;

  assign read = row_valid && row_ready;
  assign next_count = count + COUNT_BITS'(write) - COUNT_BITS'(read);
  assign queue_filled = queue_count != '0;
  assign head_open = read || !row_valid;
  assign head_load = head_open && (queue_filled || write);
  assign queue_push = write && (queue_filled || !head_open);
  assign queue_pop = head_open && queue_filled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      queue_count <= '0;
      space <= 1'b1;
      row_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= next_count;
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
      space <= next_count < COUNT_BITS'(DEPTH);
      if (head_load) begin
        row_valid <= 1'b1;
      end else if (read) begin
        row_valid <= 1'b0;
      end
      if (queue_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  assign empty = !row_valid;

  // QUEUE
  logic [127:0] entry_row [QUEUE];
  logic [127:0] queue_head;

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic [127:0] row;

    assign entry_load = write && (write_pointer == POINTER_BITS'(entry));

    tnm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= write_row;
    end

    assign entry_row[entry] = row;
  end

  // QUEUE need not be a power of two, so the read covers the entries that exist.
  always_comb begin
    queue_head = entry_row[0];
    for (int entry = 1; entry < QUEUE; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        queue_head = entry_row[entry];
      end
    end
  end

  // OUTPUT REGISTER
  // The result unit reads row_data straight from a register, whatever the depth.
  logic head_clk;

  tnm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    row_data <= queue_filled ? queue_head : write_row;
  end

  // CHECKS
  survivor_overflow: assert property (@(posedge clk) disable iff (!reset_n) !(write && !space));
  survivor_order: assert property (@(posedge clk) disable iff (!reset_n) count == COUNT_BITS'(row_valid) + queue_count);

endmodule
