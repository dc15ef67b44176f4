// Descriptor requests of the 16 merge leaves through one port of the descriptor store.
module tnm_descriptor_fetch #(
  parameter int FIRST = 0,
  parameter int SEQUENCE_BITS = 3
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic [15:0]                    fetch_want,
  input  logic [15:0][SEQUENCE_BITS-1:0] fetch_sequence,
  output logic [15:0]                    fetch_taken,
  output logic                           request_valid,
  output logic [7:0]                     request_address,
  input  logic                           request_grant,
  input  logic                           response_valid,
  output logic [15:0]                    response_load
);

  // LEAF SELECT
  logic [15:0] first_want;
  logic [3:0]  chosen_leaf;
  logic [3:0]  chosen_partition;
  logic        request_free;

  assign first_want = fetch_want & (~fetch_want + 16'd1);

  always_comb begin
    chosen_leaf = '0;
    chosen_partition = '0;
    for (int leaf = 0; leaf < 16; leaf++) begin
      if (first_want[leaf]) begin
        chosen_leaf = 4'(leaf);
        chosen_partition = 4'(FIRST + int'(fetch_sequence[leaf]));
      end
    end
  end

  assign request_free = !request_valid || request_grant;
  assign fetch_taken = request_free ? first_want : '0;

  // REQUEST REGISTER
  logic [3:0] request_leaf;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= fetch_want != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      request_address <= {chosen_partition, chosen_leaf};
      request_leaf <= chosen_leaf;
    end
  end

  // RESPONSE TRACKING
  logic       granted_valid;
  logic [3:0] granted_leaf;
  logic       answer_valid;
  logic [3:0] answer_leaf;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      granted_valid <= request_valid && request_grant;
      answer_valid <= granted_valid;
    end
  end

  always_ff @(posedge clk) begin
    granted_leaf <= request_leaf;
    answer_leaf <= granted_leaf;
  end

  for (genvar leaf = 0; leaf < 16; leaf++) begin : g_load
    assign response_load[leaf] = response_valid && answer_valid && (answer_leaf == 4'(leaf));
  end

  // CHECKS
  descriptor_response_missing: assert property (@(posedge clk) disable iff (!reset_n) !(answer_valid && !response_valid));
  descriptor_response_unasked: assert property (@(posedge clk) disable iff (!reset_n) !(response_valid && !answer_valid));

endmodule
