// Group truncation: passes the first N rows of every group in merge order, or every row when N is 0.
module tnm_group_truncate
  import tnm_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear,
  input  logic [6:0]   n,
  input  logic         in_valid,
  input  logic [127:0] in_row,
  output logic         out_valid,
  output logic [127:0] out_row
);

  // GROUP COUNT
  logic        seen;
  logic [31:0] previous_group;
  logic [6:0]  kept;            // rows of the current group passed so far
  logic        same_group;
  logic        below_limit;
  logic        keep;

  // The count stops at N, and at 1 when N is 0, so 7 bits hold it for a group of any length.
  assign same_group = seen && (row_group(in_row) == previous_group);
  assign below_limit = kept < n;
  assign keep = !same_group || below_limit || (n == 7'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seen <= 1'b0;
      kept <= '0;
    end else if (clear) begin
      seen <= 1'b0;
      kept <= '0;
    end else if (in_valid) begin
      seen <= 1'b1;
      if (!same_group) begin
        kept <= 7'd1;
      end else if (below_limit) begin
        kept <= kept + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_group <= row_group(in_row);
    end
  end

  // OUTPUT
  assign out_valid = in_valid && keep;
  assign out_row = in_row;

endmodule
