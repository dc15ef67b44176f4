// Per-partition row and run tracking with the drop rules of the open batch.
module tnm_admission (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             clear,
  input  logic             beat_valid,
  input  logic [1:0]       keep,
  input  logic             last,
  input  logic [3:0]       partition0,
  input  logic [3:0]       partition1,
  output logic             accept0,
  output logic             accept1,
  output logic [7:0]       address0,
  output logic [7:0]       address1,
  output logic             dropped,
  output logic [15:0]      run_closed,
  output logic [15:0][8:0] row_count,
  output logic [15:0][7:0] run_start,
  output logic [15:0][4:0] run_count
);

  localparam int PARTITIONS = 16;

  // STATE
  logic [8:0]            rows_q [PARTITIONS];
  logic [4:0]            runs_q [PARTITIONS];
  logic [7:0]            start_q [PARTITIONS];
  logic [PARTITIONS-1:0] ended_q;     // next row opens a run
  logic [PARTITIONS-1:0] dropping_q;  // rows of a 17th run are dropped

  // ACCEPTANCE
  // A row is taken unless its partition holds 256 rows, it would open a 17th run, or it belongs to one.
  // Row 1 behind an accepted row 0 of its partition is taken unless that row 0 was the 256th.
  logic [PARTITIONS-1:0] takes_row;
  logic [PARTITIONS-1:0] below_last;
  logic                  valid0;
  logic                  valid1;
  logic                  same_partition;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      takes_row[partition] = !rows_q[partition][8]
                          && (ended_q[partition] ? !runs_q[partition][4] : !dropping_q[partition]);
      below_last[partition] = (rows_q[partition] != 9'd255);
    end
  end

  assign valid0 = beat_valid && keep[0];
  assign valid1 = beat_valid && keep[1];
  assign same_partition = (partition0 == partition1);
  assign accept0 = valid0 && takes_row[partition0];
  assign accept1 = valid1 && ((valid0 && same_partition) ? (accept0 && below_last[partition0]) : takes_row[partition1]);
  assign dropped = (valid0 && !accept0) || (valid1 && !accept1);
  assign address0 = rows_q[partition0][7:0];
  assign address1 = rows_q[partition1][7:0];

  // UPDATE
  // A row dropped as the 257th leaves the run state alone, so only an accepted row opens a run.
  logic [PARTITIONS-1:0] taken0;
  logic [PARTITIONS-1:0] taken1;
  logic [PARTITIONS-1:0] opened;
  logic [PARTITIONS-1:0] refused;
  logic [PARTITIONS-1:0] run_ended_next;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic hit0;
      logic hit1;
      hit0 = valid0 && (partition0 == partition[3:0]);
      hit1 = valid1 && (partition1 == partition[3:0]);
      taken0[partition] = hit0 && accept0;
      taken1[partition] = hit1 && accept1;
      opened[partition] = (taken0[partition] || taken1[partition]) && ended_q[partition];
      refused[partition] = (hit0 || hit1) && ended_q[partition] && runs_q[partition][4];
      run_closed[partition] = opened[partition] && (runs_q[partition] != '0);
      run_ended_next[partition] = clear || (beat_valid && last)
                               || (ended_q[partition] && !opened[partition] && !refused[partition]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        rows_q[partition] <= '0;
        runs_q[partition] <= '0;
        start_q[partition] <= '0;
      end
      ended_q <= '1;
      dropping_q <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (clear) begin
          rows_q[partition] <= '0;
          runs_q[partition] <= '0;
          start_q[partition] <= '0;
          dropping_q[partition] <= 1'b0;
        end else begin
          rows_q[partition] <= rows_q[partition] + {8'd0, taken0[partition]} + {8'd0, taken1[partition]};
          if (opened[partition]) begin
            runs_q[partition] <= runs_q[partition] + 5'd1;
            start_q[partition] <= rows_q[partition][7:0];
          end
          if (refused[partition]) begin
            dropping_q[partition] <= 1'b1;
          end
        end
      end
      ended_q <= run_ended_next;
    end
  end

  // OUTPUTS
  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      row_count[partition] = rows_q[partition];
      run_start[partition] = start_q[partition];
      run_count[partition] = runs_q[partition];
    end
  end

endmodule
