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
  output logic         empty,       // registered
  output logic         row_valid,
  output logic [127:0] row_data,
  input  logic         row_ready
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // POINTERS
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   next_count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    read;

  assign read = row_valid && row_ready;
  assign next_count = count + COUNT_BITS'(write) - COUNT_BITS'(read);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      space <= 1'b1;
      empty <= 1'b1;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= next_count;
      space <= next_count < COUNT_BITS'(DEPTH);
      empty <= next_count == '0;
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // ENTRIES
  logic [127:0] entry_row [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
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

  assign row_valid = !empty;
  assign row_data = entry_row[read_pointer];

  // CHECKS
  survivor_overflow: assert property (@(posedge clk) disable iff (!reset_n) !(write && !space));

endmodule
