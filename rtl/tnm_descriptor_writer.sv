// Pending run descriptors per partition, written one a cycle in round-robin order.
module tnm_descriptor_writer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [15:0]      capture,
  input  logic [15:0][8:0] row_count,
  input  logic [15:0][7:0] run_start,
  input  logic [15:0][4:0] run_count,
  output logic [15:0]      pending,
  output logic [15:0]      pending_next,
  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [16:0]      write_data
);

  localparam int PARTITIONS = 16;

  // PENDING RUNS
  logic [PARTITIONS-1:0] pending_q;
  logic [8:0]            length_q [PARTITIONS];
  logic [7:0]            start_q [PARTITIONS];
  logic [3:0]            run_q [PARTITIONS];

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (capture[partition]) begin
        length_q[partition] <= row_count[partition] - {1'b0, run_start[partition]};
        start_q[partition] <= run_start[partition];
        run_q[partition] <= run_count[partition][3:0] - 4'd1;  // run 16 wraps to index 15
      end
    end
  end

  // ROUND ROBIN
  logic [3:0]            pointer_q;
  logic [PARTITIONS-1:0] upper;
  logic [PARTITIONS-1:0] candidates;
  logic [PARTITIONS-1:0] grant;
  logic [3:0]            grant_index;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      upper[partition] = pending_q[partition] && (partition[3:0] >= pointer_q);
    end
    candidates = (upper != '0) ? upper : pending_q;
    grant = candidates & ~(candidates - 16'd1);
    grant_index = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (grant[partition]) begin
        grant_index = grant_index | partition[3:0];
      end
    end
  end

  assign pending = pending_q;
  assign pending_next = (pending_q & ~grant) | capture;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= '0;
      pointer_q <= '0;
      write_valid <= 1'b0;
    end else begin
      pending_q <= pending_next;
      if (pending_q != '0) begin
        pointer_q <= grant_index + 4'd1;
      end
      write_valid <= (pending_q != '0);
    end
  end

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (pending_q != '0) begin
      write_address <= {grant_index, run_q[grant_index]};
      write_data <= {length_q[grant_index], start_q[grant_index]};
    end
  end

  // A capture over a pending run that is not written this cycle would lose that run.
  no_lost_descriptor: assert property (@(posedge clk) disable iff (!reset_n) (capture & pending_q & ~grant) == '0);

endmodule
