// Run cursor of one merge leaf: which runs are left, the next descriptor and the read address.
module tnm_leaf_cursor #(
  parameter int INDEX = 0,
  parameter int COUNT = 8,
  parameter int SEQUENCE_BITS = 3
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [COUNT-1:0][4:0]    run_count,
  output logic                     fetch_want,
  output logic [SEQUENCE_BITS-1:0] fetch_sequence,
  input  logic                     fetch_taken,
  input  logic                     response_load,
  input  logic [16:0]              response_data,
  output logic                     read_want,
  input  logic                     read_grant,
  output logic [7:0]               read_address,
  output logic [SEQUENCE_BITS-1:0] read_sequence,
  output logic                     idle          // no run left to read
);

  // RUNS LEFT
  logic [COUNT-1:0] remaining;
  logic [COUNT-1:0] first_remaining;
  logic [COUNT-1:0] has_run;
  logic             pending;
  logic [SEQUENCE_BITS-1:0] pending_sequence;

  for (genvar partition = 0; partition < COUNT; partition++) begin : g_has_run
    assign has_run[partition] = run_count[partition] > 5'(INDEX);
  end

  assign first_remaining = remaining & (~remaining + COUNT'(1));

  always_comb begin
    fetch_sequence = '0;
    for (int partition = 0; partition < COUNT; partition++) begin
      if (first_remaining[partition]) begin
        fetch_sequence = SEQUENCE_BITS'(partition);
      end
    end
  end

  // NEXT DESCRIPTOR
  logic                     next_valid;
  logic [7:0]               next_start;
  logic [8:0]               next_length;
  logic [SEQUENCE_BITS-1:0] next_sequence;
  logic                     next_clk;

  assign fetch_want = !next_valid && !pending && (remaining != '0);

  tnm_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_start <= response_data[7:0];
    next_length <= response_data[16:8];
    next_sequence <= pending_sequence;
  end

  // CURRENT RUN
  logic                     current_valid;
  logic [7:0]               current_address;
  logic [8:0]               current_left;
  logic [SEQUENCE_BITS-1:0] current_sequence;
  logic                     current_last;
  logic                     take_next;
  logic                     current_load;
  logic                     current_clk;

  assign current_last = current_left == 9'd1;
  assign take_next = next_valid && (!current_valid || (read_grant && current_last));
  assign current_load = take_next || read_grant;

  tnm_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (take_next) begin
      current_address <= next_start;
      current_left <= next_length;
      current_sequence <= next_sequence;
    end else begin
      current_address <= current_address + 8'd1;
      current_left <= current_left - 9'd1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remaining <= '0;
      pending <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (start) begin
        remaining <= has_run;
      end else if (fetch_taken) begin
        remaining <= remaining & ~first_remaining;
      end

      if (fetch_taken) begin
        pending <= 1'b1;
      end else if (response_load) begin
        pending <= 1'b0;
      end

      if (response_load) begin
        next_valid <= 1'b1;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end

      // A run of length 0 is skipped.
      if (take_next) begin
        current_valid <= next_length != 9'd0;
      end else if (read_grant && current_last) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_taken) begin
      pending_sequence <= fetch_sequence;
    end
  end

  assign read_want = current_valid;
  assign read_address = current_address;
  assign read_sequence = current_sequence;
  assign idle = !current_valid && !next_valid && !pending && (remaining == '0);

  // CHECKS
  cursor_fetch_unwanted: assert property (@(posedge clk) disable iff (!reset_n) !(fetch_taken && !fetch_want));
  cursor_response_unasked: assert property (@(posedge clk) disable iff (!reset_n) !(response_load && !pending));
  cursor_read_unwanted: assert property (@(posedge clk) disable iff (!reset_n) !(read_grant && !current_valid));

endmodule
