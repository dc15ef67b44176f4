module tnm_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 64;
  localparam int SEARCH = 16;   // latencies tried either side of a failed chain

  logic         scan_clk;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         ingest_tready;
  logic [255:0] result_tdata;
  logic [1:0]   result_tkeep;
  logic         result_tuser;
  logic         result_tlast;
  logic         result_tvalid;

  int length [CHAINS];
  bit inverting [CHAINS];
  bit driven [CHAINS][$];
  logic seen [CHAINS][$];
  int unsigned state [CHAINS];

  // Shift mode, stream ports idle
  tnm dut (
    .clk           (1'b0),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ingest_tdata  (256'd0),
    .ingest_tkeep  (2'b00),
    .ingest_tuser  (1'b0),
    .ingest_tlast  (1'b0),
    .ingest_tvalid (1'b0),
    .ingest_tready (ingest_tready),
    .result_tdata  (result_tdata),
    .result_tkeep  (result_tkeep),
    .result_tuser  (result_tuser),
    .result_tlast  (result_tlast),
    .result_tvalid (result_tvalid),
    .result_tready (1'b0)
  );

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5;
      scan_clk = !scan_clk;
    end
  end

  // PATTERN SOURCE
  function automatic bit next_bit(int chain);
    int unsigned value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // CHAIN TABLE
  // Each line of the file holds a chain number, its length in flops and 1 where scan_out is the complement.
  task automatic read_chains(output bit complete);
    string path;
    int file;
    int chain;
    int flops;
    int complement;
    bit found [CHAINS];
    complete = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      return;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, complement) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        inverting[chain] = complement != 0;
        found[chain] = 1'b1;
      end
    end
    $fclose(file);
    complete = 1'b1;
    foreach (found[chain_index]) begin
      if (!found[chain_index]) begin
        $display("SCAN SHIFT FAIL: chain %0d missing from %s", chain_index, path);
        complete = 1'b0;
      end
    end
  endtask

  // Mismatches of the stream at one latency and polarity, over the bits that came out at that latency.
  function automatic int mismatches(int chain, int latency, bit complement, int bits);
    int count;
    count = 0;
    for (int index = 0; index < bits; index++) begin
      if (seen[chain][latency + index] !== (driven[chain][index] ^ complement)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    bit complete;
    int unsigned seed;
    int cycles;
    int failed;

    scan_in = '0;
    read_chains(complete);
    if (!complete) begin
      $error("chain table incomplete");
      $finish;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (seed + 1) ^ (32'h85ebca6b * (chain + 1));
      if (state[chain] == 0) begin
        state[chain] = 1;
      end
      if (2 * length[chain] + EXTRA_BITS > cycles) begin
        cycles = 2 * length[chain] + EXTRA_BITS;
      end
    end

    // SHIFT
    // scan_in changes and scan_out is read at the falling edge, half a period from the capturing edge.
    // The reading after rising edge n holds the bit driven before edge n - length + 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain].push_back(next_bit(chain));
      scan_in[chain] = driven[chain][0];
    end
    repeat (cycles) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        driven[chain].push_back(next_bit(chain));
        scan_in[chain] = driven[chain][$];
      end
    end

    // CHECK
    // The first reading follows the first edge, so seen[n] is the reading after edge n + 1.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bits;
      int errors;
      int unknown;
      string polarity;
      string verdict;
      bits = length[chain] + EXTRA_BITS;
      unknown = 0;
      errors = bits;
      if (length[chain] > 0) begin
        for (int index = length[chain] - 1; index < length[chain] - 1 + bits; index++) begin
          if ($isunknown(seen[chain][index])) begin
            unknown++;
          end
        end
        errors = mismatches(chain, length[chain] - 1, inverting[chain], bits);
      end
      verdict = "PASS";
      if (errors != 0 || unknown != 0) begin
        verdict = "FAIL";
      end
      polarity = "true";
      if (inverting[chain]) begin
        polarity = "inverted";
      end
      $display("SCAN CHAIN %0d length %0d %s checked %0d errors %0d unknown %0d %s", chain, length[chain],
               polarity, bits, errors, unknown, verdict);

      // On a miss, look for the latency and polarity that the chain does show.
      if (verdict == "FAIL") begin
        bit matched;
        matched = 1'b0;
        failed++;
        for (int latency = length[chain] - SEARCH; latency <= length[chain] + SEARCH; latency++) begin
          for (int complement = 0; complement < 2; complement++) begin
            if (!matched && latency >= 1 && latency - 1 + EXTRA_BITS <= cycles
                && mismatches(chain, latency - 1, complement[0], EXTRA_BITS) == 0) begin
              polarity = "true";
              if (complement != 0) begin
                polarity = "inverted";
              end
              $display("SCAN CHAIN %0d shows length %0d %s", chain, latency, polarity);
              matched = 1'b1;
            end
          end
        end
        if (!matched) begin
          $display("SCAN CHAIN %0d shows its stream at no length within %0d of %0d", chain, SEARCH, length[chain]);
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
