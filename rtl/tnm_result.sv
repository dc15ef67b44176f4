// Result stream: collects engine rows into beats behind a two-entry skid buffer.
module tnm_result
#(
  parameter int ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic [ENGINES-1:0]        row_valid,
  input  logic [ENGINES-1:0][127:0] row_data,
  output logic [ENGINES-1:0]        row_ready,
  input  logic [ENGINES-1:0]        engine_done,
  input  logic                      merging,
  input  logic                      overflow,
  output logic                      last_sent,
  output logic [255:0]              result_tdata,
  output logic [1:0]                result_tkeep,
  output logic                      result_tuser,
  output logic                      result_tlast,
  output logic                      result_tvalid,
  input  logic                      result_tready
);

  typedef struct packed {
    logic [255:0] rows;
    logic [1:0]   keep;
    logic         last;
    logic         user;
  } beat_t;

  // INPUT SLOTS
  // Two slots an engine keep one row a cycle flowing behind a registered ready, and they are
  // the register stage for the long wires from the far engines.
  logic [ENGINES-1:0][1:0][127:0] slot_rows;
  logic [ENGINES-1:0][1:0]        slot_count;
  logic [ENGINES-1:0]             write_index;
  logic [ENGINES-1:0]             read_index;
  logic [ENGINES-1:0]             push;
  logic [ENGINES-1:0]             take;
  logic [ENGINES-1:0]             head_valid;
  logic [ENGINES-1:0][127:0]      head_row;
  logic [ENGINES-1:0]             picked;
  logic [ENGINES-1:0]             empty_after;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic [1:0] count_next;

    assign push[engine] = row_valid[engine] & row_ready[engine];
    assign count_next = slot_count[engine] + {1'b0, push[engine]} - {1'b0, take[engine]};

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic slot_clk;

      tnm_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (push[engine] && (write_index[engine] == slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [127:0] stored;

      always_ff @(posedge slot_clk) begin
        stored <= row_data[engine];
      end

      assign slot_rows[engine][slot] = stored;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_count[engine] <= 2'd0;
        write_index[engine] <= 1'b0;
        read_index[engine] <= 1'b0;
        row_ready[engine] <= 1'b1;
      end else begin
        slot_count[engine] <= count_next;
        if (push[engine]) begin
          write_index[engine] <= !write_index[engine];
        end
        if (take[engine]) begin
          read_index[engine] <= !read_index[engine];
        end
        row_ready[engine] <= (count_next != 2'd2);
      end
    end

    assign head_valid[engine] = (slot_count[engine] != 2'd0);
    assign head_row[engine] = slot_rows[engine][read_index[engine]];
    assign empty_after[engine] = (slot_count[engine] == 2'd0)
                              || ((slot_count[engine] == 2'd1) && picked[engine]);
  end

  // ROW SELECT
  // Up to two engines are served a cycle, one row each, in round-robin order from the pointer.
  logic [1:0]         pointer;
  logic [ENGINES-1:0] first_pick;
  logic [ENGINES-1:0] second_pick;
  logic               first_found;
  logic               second_found;
  logic [1:0]         last_engine;

  always_comb begin
    first_pick = '0;
    second_pick = '0;
    first_found = 1'b0;
    second_found = 1'b0;
    last_engine = 2'd0;
    for (int first = 0; first < ENGINES; first++) begin
      if (pointer == 2'(first)) begin
        for (int offset = 0; offset < ENGINES; offset++) begin
          if (head_valid[(first + offset) % ENGINES]) begin
            if (!first_found) begin
              first_found = 1'b1;
              first_pick[(first + offset) % ENGINES] = 1'b1;
              last_engine = 2'((first + offset) % ENGINES);
            end else if (!second_found) begin
              second_found = 1'b1;
              second_pick[(first + offset) % ENGINES] = 1'b1;
              last_engine = 2'((first + offset) % ENGINES);
            end
          end
        end
      end
    end
  end

  logic [127:0] first_row;
  logic [127:0] second_row;

  always_comb begin
    first_row = '0;
    second_row = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      first_row = first_row | ({128{first_pick[engine]}} & head_row[engine]);
      second_row = second_row | ({128{second_pick[engine]}} & head_row[engine]);
    end
  end

  // LAST BEAT
  // Done and merging are sampled a cycle early, which also registers the far engines' done.
  logic finish;
  logic last_pushed;
  logic send_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finish <= 1'b0;
    end else begin
      finish <= merging & (&engine_done);
    end
  end

  assign send_last = finish & merging & !last_pushed & (&empty_after);

  // PACKING
  beat_t packed_beat;
  logic  packed_valid;
  logic  packed_ready;
  logic  packed_fire;

  assign picked = first_pick | second_pick;
  assign packed_valid = first_found | send_last;
  assign packed_fire = packed_valid & packed_ready;
  assign take = packed_fire ? picked : '0;

  always_comb begin
    packed_beat.rows = {second_row, first_row};
    packed_beat.keep = {second_found, first_found};
    packed_beat.last = send_last;
    packed_beat.user = send_last & overflow;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 2'd0;
      last_pushed <= 1'b0;
    end else begin
      if (packed_fire && first_found) begin
        pointer <= (last_engine == 2'(ENGINES - 1)) ? 2'd0 : last_engine + 2'd1;
      end
      if (!merging) begin
        last_pushed <= 1'b0;
      end else if (packed_fire && send_last) begin
        last_pushed <= 1'b1;
      end
    end
  end

  // OUTPUT SKID BUFFER
  // result_tready reaches only the load and valid control of these two entries.
  logic  out_valid;
  logic  skid_valid;
  logic  out_free;
  logic  out_load;
  logic  skid_load;
  beat_t skid_beat;
  beat_t out_next;
  logic  out_clk;
  logic  skid_clk;

  assign packed_ready = !skid_valid;
  assign out_free = !out_valid | result_tready;
  assign out_load = out_free & (skid_valid | packed_fire);
  assign skid_load = packed_fire & !out_free;
  assign out_next = skid_valid ? skid_beat : packed_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | packed_fire;
        skid_valid <= 1'b0;
      end else if (packed_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  tnm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= packed_beat;
  end

  tnm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    result_tdata <= out_next.rows;
  end

  // Keep, last and user have a reset so that no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_tkeep <= 2'b00;
      result_tlast <= 1'b0;
      result_tuser <= 1'b0;
    end else if (out_load) begin
      result_tkeep <= out_next.keep;
      result_tlast <= out_next.last;
      result_tuser <= out_next.user;
    end
  end

  assign result_tvalid = out_valid & reset_n;

  // LAST BEAT TAKEN
  // Registered here, so result_tready reaches no state outside the output stage.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_sent <= 1'b0;
    end else begin
      last_sent <= out_valid & result_tlast & result_tready;
    end
  end

endmodule
