// Run descriptors: a queue of closed runs, written one a cycle, then the last run of every partition.
module tnm_descriptor_writer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [15:0]      capture,       // partitions whose previous run closes this cycle
  input  logic [3:0]       partition0,    // partitions of the beat's two rows
  input  logic [3:0]       partition1,
  input  logic             flush,         // batch closed: queue the last run of these partitions
  input  logic [15:0]      flush_mask,
  input  logic [15:0][8:0] row_count,
  input  logic [15:0][7:0] run_start,
  input  logic [15:0][4:0] run_count,
  output logic             queue_empty,   // no closed run waits
  output logic             idle,          // nothing waits: queue empty, no last run left
  output logic             room_next,     // the queue can take two runs in the next cycle
  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [16:0]      write_data
);

  localparam int PARTITIONS = 16;
  localparam int ENTRIES = 8;

  // A descriptor: partition, run index in it, length and first row.
  typedef struct packed {
    logic [3:0] partition;
    logic [3:0] run;
    logic [8:0] length;
    logic [7:0] start;
  } descriptor_t;

  function automatic descriptor_t run_of(input logic [3:0] partition);
    descriptor_t descriptor;
    descriptor.partition = partition;
    descriptor.run = run_count[partition][3:0] - 4'd1;  // run 16 wraps to index 15
    descriptor.length = row_count[partition] - {1'b0, run_start[partition]};
    descriptor.start = run_start[partition];
    return descriptor;
  endfunction

  // QUEUE
  // A beat closes at most one run in each of its two partitions. Both go in at once, row 0's first.
  // The partitions are read only when a run closes, because they are unknown before the first beat.
  logic        push0;
  logic        push1;
  logic        pop;
  logic [3:0]  count_q;
  logic [3:0]  count_next;
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  descriptor_t entry_q [ENTRIES];
  descriptor_t in0;
  descriptor_t in1;

  assign push0 = (capture != '0) && capture[partition0];
  assign push1 = (capture != '0) && capture[partition1] && (partition1 != partition0);
  assign in0 = run_of(partition0);
  assign in1 = run_of(partition1);
  assign pop = (count_q != '0);
  assign count_next = count_q + {3'd0, push0} + {3'd0, push1} - {3'd0, pop};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (push0 && (tail_q == entry[2:0])) begin
        entry_q[entry] <= in0;
      end else if (push1 && ((tail_q + {2'd0, push0}) == entry[2:0])) begin
        entry_q[entry] <= in1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
      head_q <= '0;
      tail_q <= '0;
    end else begin
      count_q <= count_next;
      head_q <= head_q + {2'd0, pop};
      tail_q <= tail_q + {2'd0, push0} + {2'd0, push1};
    end
  end

  assign queue_empty = (count_q == '0);
  assign room_next = (count_next <= 4'(ENTRIES - 2));

  // LAST RUNS
  // Once the batch closes no row comes in, so the counts stand still and the last run of each partition
  // is read from them directly, lowest partition first, after the queue has emptied.
  logic [PARTITIONS-1:0] last_q;
  logic [PARTITIONS-1:0] last_grant;
  logic [3:0]            last_index;
  logic                  last_write;

  always_comb begin
    last_grant = last_q & ~(last_q - 16'd1);
    last_index = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (last_grant[partition]) begin
        last_index = last_index | partition[3:0];
      end
    end
  end

  assign last_write = !pop && (last_q != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_q <= '0;
    end else if (flush) begin
      last_q <= flush_mask;
    end else if (last_write) begin
      last_q <= last_q & ~last_grant;
    end
  end

  assign idle = queue_empty && (last_q == '0);

  // WRITE PORT
  descriptor_t out;

  assign out = pop ? entry_q[head_q] : run_of(last_index);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pop || last_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || last_write) begin
      write_address <= {out.partition, out.run};
      write_data <= {out.length, out.start};
    end
  end

  // The queue never takes more runs than it has entries, a run closes only in a partition of the beat,
  // and no run closes once the batch is closed.
  queue_not_overfilled: assert property (@(posedge clk) disable iff (!reset_n) count_next <= 4'(ENTRIES));
  capture_in_beat: assert property (@(posedge clk) disable iff (!reset_n)
    (capture & ~((16'd1 << partition0) | (16'd1 << partition1))) == '0);
  no_capture_after_close: assert property (@(posedge clk) disable iff (!reset_n) !((flush || (last_q != '0)) && (capture != '0)));

endmodule
