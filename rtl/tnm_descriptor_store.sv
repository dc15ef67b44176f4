// Run descriptor store with a round-robin read arbiter for the engines.
module tnm_descriptor_store
#(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    write_valid,
  input  logic [7:0]              write_address,
  input  logic [16:0]             write_data,
  input  logic [ENGINES-1:0]      request_valid,
  input  logic [ENGINES-1:0][7:0] request_address,
  output logic [ENGINES-1:0]      request_grant,
  output logic [ENGINES-1:0]      response_valid,
  output logic [16:0]             response_data
);

  // STUB: replaced by the unit's implementation
  logic [31:0] stub_read_data;

  tnm_sram_256x32 u_sram (
    .clk          (clk),
    .chip_enable  (write_valid),
    .write_enable (write_valid),
    .address      (write_address),
    .write_data   ({15'd0, write_data}),
    .read_data    (stub_read_data)
  );

  assign request_grant = '0;
  assign response_valid = '0;
  assign response_data = stub_read_data[16:0];

endmodule
