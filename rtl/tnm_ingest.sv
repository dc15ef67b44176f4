// Ingest port: port register, skid queue, configuration decode and run tracking.
module tnm_ingest (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [255:0] ingest_tdata,
  input  logic [1:0]   ingest_tkeep,
  input  logic         ingest_tuser,
  input  logic         ingest_tlast,
  input  logic         ingest_tvalid,
  output logic         ingest_tready,
  input  logic         merge_done,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_rows,
  output logic [1:0]   beat_keep,
  output logic         beat_last,
  output logic         beat_config,
  output logic         beat_start,
  output logic [6:0]   beat_n,
  output logic [31:0]  beat_seed,
  output logic         beat_orphan
);

  localparam int DEPTH = 4;

  // Queue entry. A configuration beat keeps its seed in rows[63:32].
  typedef struct packed {
    logic [255:0] rows;
    logic [1:0]   keep;
    logic         last;
    logic         configuration;
    logic         start;
    logic [6:0]   n;
    logic         orphan;
  } entry_t;

  // PORT REGISTER
  logic         tready_q;
  logic         accept;
  logic         port_clk;
  logic         port_valid;
  logic [255:0] port_data;
  logic [1:0]   port_keep;
  logic         port_user;
  logic         port_last;

  assign ingest_tready = tready_q & reset_n;
  assign accept = ingest_tvalid & ingest_tready;

  tnm_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= ingest_tdata;
    port_keep <= ingest_tkeep;
    port_user <= ingest_tuser;
    port_last <= ingest_tlast;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // CONFIGURATION DECODE
  logic       port_config;
  logic       port_start;
  logic [6:0] port_n;

  assign port_config = port_valid & port_user;
  assign port_start = port_data[8];

  always_comb begin
    if (port_data[6:0] > 7'd64) begin
      port_n = 7'd64;
    end else begin
      port_n = port_data[6:0];
    end
  end

  // BATCH TRACKING
  logic batch_open;       // state before the beat in the port register
  logic open_after;       // state after it
  logic orphan_pending;
  logic forward;
  logic orphan_rows;

  assign open_after = port_config ? port_start : batch_open;
  assign forward = port_valid & (port_user | batch_open);
  assign orphan_rows = port_valid & !port_user & !batch_open & (|port_keep);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      batch_open <= 1'b0;
      orphan_pending <= 1'b0;
    end else begin
      batch_open <= open_after;
      if (port_config & port_start) begin
        orphan_pending <= 1'b0;
      end else if (orphan_rows) begin
        orphan_pending <= 1'b1;
      end
    end
  end

  entry_t incoming;

  always_comb begin
    incoming.rows = port_data;
    incoming.keep = port_user ? 2'b00 : port_keep;
    incoming.last = port_last | port_user;
    incoming.configuration = port_user;
    incoming.start = port_user & port_start;
    incoming.n = port_n;
    incoming.orphan = port_user & port_start & orphan_pending;
  end

  // SKID QUEUE
  entry_t [DEPTH-1:0] entries;
  logic [1:0]         write_pointer;
  logic [DEPTH-1:0]   read_select;      // one-hot head select
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic               push;
  logic               pop;
  entry_t             head;

  assign push = forward;
  assign pop = beat_valid & beat_ready;
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    tnm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entries[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_select <= 4'b0001;
      count <= 3'd0;
      beat_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      beat_valid <= (count_next != 3'd0);
    end
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_select[index]) begin
        head = head | entries[index];
      end
    end
  end

  assign beat_rows = head.rows;
  assign beat_keep = head.keep;
  assign beat_last = head.last;
  assign beat_config = head.configuration;
  assign beat_start = head.start;
  assign beat_n = head.n;
  assign beat_seed = head.rows[63:32];
  assign beat_orphan = head.orphan;

  // READY AND CLOSE HOLD
  // Ready is set one edge ahead, so it covers the beat in the port register and the one accepted
  // in the next cycle. After a closing configuration beat the port stays shut until the merge ends.
  logic closing;
  logic hold;
  logic hold_next;

  assign closing = accept & ingest_tuser & open_after;
  assign hold_next = closing | (hold & !merge_done);

  // The ready register resets high so that a beat can be taken in the first cycle after reset.
  // The AND with reset_n keeps the port shut until then.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
      tready_q <= 1'b1;
    end else begin
      hold <= hold_next;
      tready_q <= !hold_next && (count_next <= 3'd2);
    end
  end

endmodule
