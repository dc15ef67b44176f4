// Write scheduler: admission, shared staging store and two bank write ports.
module tnm_write_scheduler (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [255:0]     in_rows,
  input  logic [1:0]       in_keep,
  input  logic             in_last,
  input  logic             in_config,
  input  logic             in_start,
  input  logic [6:0]       in_n,
  input  logic             in_orphan,
  input  logic [3:0]       in_partition0,
  input  logic [3:0]       in_partition1,
  output logic             write_a_valid,
  output logic [3:0]       write_a_bank,
  output logic [7:0]       write_a_address,
  output logic [127:0]     write_a_data,
  output logic             write_b_valid,
  output logic [3:0]       write_b_bank,
  output logic [7:0]       write_b_address,
  output logic [127:0]     write_b_data,
  output logic             descriptor_write_valid,
  output logic [7:0]       descriptor_write_address,
  output logic [16:0]      descriptor_write_data,
  output logic [15:0][4:0] run_count,
  output logic             batch_closed,
  output logic             batch_overflow,
  output logic [6:0]       batch_n,
  input  logic             merge_done
);

  // STUB: replaced by the unit's implementation
  assign in_ready = '0;
  assign write_a_valid = '0;
  assign write_a_bank = '0;
  assign write_a_address = '0;
  assign write_a_data = '0;
  assign write_b_valid = '0;
  assign write_b_bank = '0;
  assign write_b_address = '0;
  assign write_b_data = '0;
  assign descriptor_write_valid = '0;
  assign descriptor_write_address = '0;
  assign descriptor_write_data = '0;
  assign run_count = '0;
  assign batch_closed = '0;
  assign batch_overflow = '0;
  assign batch_n = '0;

endmodule
