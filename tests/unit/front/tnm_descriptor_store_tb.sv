// Unit testbench for the descriptor store and its read arbiter.
module tnm_descriptor_store_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int ENGINES = 2;

  localparam int PERIOD = 714;

  typedef struct packed {
    logic [ENGINES-1:0] engines;
    logic [16:0]        data;
  } response_t;

  // CLOCK AND RESET
  logic clk;
  logic reset_n;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = !clk;
    end
  end

  // DEVICE UNDER TEST
  logic                    write_valid;
  logic [7:0]              write_address;
  logic [16:0]             write_data;
  logic [ENGINES-1:0]      request_valid;
  logic [ENGINES-1:0][7:0] request_address;
  logic [ENGINES-1:0]      request_grant;
  logic [ENGINES-1:0]      response_valid;
  logic [16:0]             response_data;

  tnm_descriptor_store #(
    .ENGINES (ENGINES)
  ) u_descriptor_store (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_grant   (request_grant),
    .response_valid  (response_valid),
    .response_data   (response_data)
  );

  // CHECK COUNTS
  int errors;
  int grants;
  int responses;
  int write_cycles_with_requests;
  int longest_wait;
  int grant_count[ENGINES];

  task automatic fail(input string message);
    errors++;
    $error("%0d: %s", cycle, message);
  endtask

  // STIMULUS
  // Engines hold a request until it is granted. Writes come from the bench at the chosen rate.
  logic [16:0] memory[256];
  int          request_percent;
  int          write_percent;
  logic        writes_only;
  logic [ENGINES-1:0] granted_last;

  initial begin
    request_valid = '0;
    request_address = '0;
    write_valid = 1'b0;
    write_address = 8'd0;
    write_data = 17'd0;
    granted_last = '0;
  end

  always @(negedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!request_valid[engine] || granted_last[engine]) begin
        request_valid[engine] = !writes_only && ($urandom_range(99) < request_percent);
        request_address[engine] = 8'($urandom());
      end
    end
    write_valid = $urandom_range(99) < write_percent;
    write_address = writes_only ? 8'(cycle) : 8'($urandom());
    write_data = 17'($urandom());
  end

  // MONITOR
  response_t pending[$];
  int        waiting[ENGINES];
  int        previous_grant;

  always @(posedge clk) begin
    response_t expected_response;
    response_t response;
    int        granted_engine;
    cycle++;
    granted_last = request_grant;
    if (reset_n) begin
      // grant rules
      granted_engine = -1;
      if ((request_grant & ~request_valid) != '0) begin
        fail("grant without a request");
      end
      if ($countones(request_grant) > 1) begin
        fail("more than one grant");
      end
      if (write_valid && (request_grant != '0)) begin
        fail("grant in a write cycle");
      end
      if (write_valid && (request_valid != '0)) begin
        write_cycles_with_requests++;
      end
      if (!write_valid && (request_valid != '0) && (request_grant == '0)) begin
        fail("requests waiting with the store idle");
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (request_grant[engine]) begin
          granted_engine = engine;
        end
      end

      // round-robin order when every engine requests
      if ((request_valid == '1) && (granted_engine >= 0) && (previous_grant >= 0)
          && (granted_engine != (previous_grant + 1) % ENGINES)) begin
        fail($sformatf("engine %0d granted after engine %0d with all requesting", granted_engine,
                       previous_grant));
      end
      if (granted_engine >= 0) begin
        previous_grant = granted_engine;
        grants++;
        grant_count[granted_engine]++;
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (request_valid[engine] && !request_grant[engine]) begin
          waiting[engine]++;
          if (waiting[engine] > longest_wait) begin
            longest_wait = waiting[engine];
          end
        end else begin
          waiting[engine] = 0;
        end
      end

      // responses two cycles after the grant
      response.engines = request_grant;
      response.data = (granted_engine >= 0) ? memory[request_address[granted_engine]] : 17'd0;
      pending.push_back(response);
      if (pending.size() > 2) begin
        expected_response = pending.pop_front();
        if (response_valid !== expected_response.engines) begin
          fail($sformatf("response_valid %b, expected %b", response_valid, expected_response.engines));
        end else if ((response_valid != '0) && (response_data !== expected_response.data)) begin
          fail($sformatf("response data %h, expected %h", response_data, expected_response.data));
        end
        if (response_valid != '0) begin
          responses++;
        end
      end

      if (write_valid) begin
        memory[write_address] = write_data;
      end
    end else begin
      pending.delete();
      previous_grant = -1;
      if (response_valid != '0 || request_grant != '0) begin
        fail("grant or response in reset");
      end
    end
  end

  // TESTS
  initial begin
    errors = 0;
    grants = 0;
    responses = 0;
    write_cycles_with_requests = 0;
    longest_wait = 0;
    previous_grant = -1;
    cycle = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      waiting[engine] = 0;
      grant_count[engine] = 0;
    end
    writes_only = 1'b1;
    request_percent = 0;
    write_percent = 0;
    reset_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    #1;
    if ($isunknown({request_grant, response_valid})) begin
      fail("control output unknown after reset");
    end

    // Fill every address
    write_percent = 100;
    repeat (256) @(posedge clk);
    @(negedge clk);
    write_percent = 0;
    writes_only = 1'b0;

    // Every engine requesting every cycle
    request_percent = 100;
    repeat (400) @(posedge clk);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (grant_count[engine] < 400 / ENGINES - 1) begin
        fail($sformatf("engine %0d got %0d grants of 400", engine, grant_count[engine]));
      end
    end
    if (longest_wait > ENGINES - 1) begin
      fail($sformatf("a request waited %0d cycles with every engine requesting", longest_wait));
    end

    // Random requests with scheduler writes, which win
    request_percent = 40;
    write_percent = 20;
    repeat (3000) @(posedge clk);
    write_percent = 0;
    request_percent = 0;
    repeat (8) @(posedge clk);

    $display("descriptor_store: ENGINES %0d, %0d grants, %0d responses checked, %0d write cycles with requests waiting, longest wait %0d",
             ENGINES, grants, responses, write_cycles_with_requests, longest_wait);
    if (responses != grants || write_cycles_with_requests == 0) begin
      fail("responses and grants differ, or no write met a request");
    end
    if (errors == 0) begin
      $display("PASS tnm_descriptor_store_tb");
    end else begin
      $display("FAIL tnm_descriptor_store_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
