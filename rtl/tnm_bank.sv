// Partition bank: write port select, engine read port and registered SRAM inputs.
module tnm_bank #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         write_a_valid,
  input  logic [3:0]   write_a_bank,
  input  logic [7:0]   write_a_address,
  input  logic [127:0] write_a_data,
  input  logic         write_b_valid,
  input  logic [3:0]   write_b_bank,
  input  logic [7:0]   write_b_address,
  input  logic [127:0] write_b_data,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  localparam logic [3:0] BANK = INDEX[3:0];

  // PORT SELECT
  logic write_a_hit;
  logic write_b_hit;
  logic write_hit;
  logic access;
  logic [7:0] next_address;
  logic [127:0] next_data;

  assign write_a_hit = write_a_valid && (write_a_bank == BANK);
  assign write_b_hit = write_b_valid && (write_b_bank == BANK);
  assign write_hit = write_a_hit || write_b_hit;
  assign access = write_hit || read_valid;

  // The scheduler never sends both ports to one bank, and writes never meet engine reads.
  always_comb begin
    if (write_a_hit) begin
      next_address = write_a_address;
    end else if (write_b_hit) begin
      next_address = write_b_address;
    end else begin
      next_address = read_address;
    end
  end

  assign next_data = write_a_hit ? write_a_data : write_b_data;

  // INPUT REGISTER
  logic chip_enable_q;
  logic write_enable_q;
  logic [7:0] address_q;
  logic [127:0] write_data_q;
  logic address_clk;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      chip_enable_q <= access;
      write_enable_q <= write_hit;
    end
  end

  tnm_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= next_address;
  end

  tnm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_hit),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= next_data;
  end

  // SRAM
  tnm_sram_256x128 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable_q),
    .write_enable (write_enable_q),
    .address      (address_q),
    .write_data   (write_data_q),
    .read_data    (read_data)
  );

endmodule
