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

  // ARBITER
  // The pointer names the engine with the highest priority. A scheduler write takes the cycle.
  logic [1:0]         pointer;
  logic [ENGINES-1:0] grant;
  logic               granted;
  logic [1:0]         granted_engine;
  logic [7:0]         granted_address;

  always_comb begin
    grant = '0;
    granted = 1'b0;
    granted_engine = 2'd0;
    for (int first = 0; first < ENGINES; first++) begin
      if (pointer == 2'(first)) begin
        for (int offset = 0; offset < ENGINES; offset++) begin
          if (request_valid[(first + offset) % ENGINES] && !granted) begin
            granted = 1'b1;
            granted_engine = 2'((first + offset) % ENGINES);
          end
        end
      end
    end
    if (write_valid) begin
      granted = 1'b0;
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      grant[engine] = granted && (granted_engine == 2'(engine));
    end
  end

  always_comb begin
    granted_address = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      granted_address = granted_address | ({8{grant[engine]}} & request_address[engine]);
    end
  end

  assign request_grant = grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 2'd0;
    end else if (granted) begin
      pointer <= (granted_engine == 2'(ENGINES - 1)) ? 2'd0 : granted_engine + 2'd1;
    end
  end

  // SRAM INPUT REGISTER
  logic        access;
  logic        chip_enable_q;
  logic        write_enable_q;
  logic [7:0]  address_q;
  logic [16:0] write_data_q;
  logic        input_clk;

  assign access = write_valid | granted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      chip_enable_q <= access;
      write_enable_q <= write_valid;
    end
  end

  tnm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    address_q <= write_valid ? write_address : granted_address;
    write_data_q <= write_data;
  end

  // SRAM
  logic [31:0] read_data;

  tnm_sram_256x32 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable_q),
    .write_enable (write_enable_q),
    .address      (address_q),
    .write_data   ({15'd0, write_data_q}),
    .read_data    (read_data)
  );

  // RESPONSE
  // The macro registers its read data, so a grant in cycle t returns in cycle t+2.
  logic [ENGINES-1:0] grant_q;
  logic [ENGINES-1:0] reading_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q <= '0;
      reading_q <= '0;
    end else begin
      grant_q <= grant;
      reading_q <= grant_q;
    end
  end

  assign response_valid = reading_q;
  assign response_data = read_data[16:0];

endmodule
