// Batch sequence: closing, merging and flushing.
module tnm_batch_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       batch_closed,
  input  logic       batch_overflow,
  input  logic [6:0] batch_n,
  input  logic       last_sent,
  output logic       engine_start,
  output logic [6:0] merge_n,
  output logic       merging,
  output logic       merge_overflow,
  output logic       merge_done
);

  typedef enum logic [1:0] {
    IDLE,
    FLUSHING,
    MERGING
  } state_t;

  localparam logic [1:0] FLUSH_CYCLES = 2'd3;   // last wait cycle, four in all

  // SEQUENCE
  // Merging rises the cycle after the start pulse, when every engine has seen start and dropped
  // done, so the result unit never takes an idle engine's done for the end of the batch.
  state_t     state;
  logic [1:0] wait_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      wait_count <= 2'd0;
      engine_start <= 1'b0;
      merging <= 1'b0;
      merge_done <= 1'b0;
      merge_n <= 7'd0;
      merge_overflow <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      merge_done <= 1'b0;
      case (state)
        IDLE: begin
          if (batch_closed) begin
            merge_n <= batch_n;
            merge_overflow <= batch_overflow;
            wait_count <= 2'd0;
            state <= FLUSHING;
          end
        end
        FLUSHING: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == FLUSH_CYCLES) begin
            engine_start <= 1'b1;
            state <= MERGING;
          end
        end
        MERGING: begin
          if (engine_start) begin
            merging <= 1'b1;
          end
          if (merging && last_sent) begin
            merging <= 1'b0;
            merge_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
