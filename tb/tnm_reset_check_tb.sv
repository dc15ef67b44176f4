module tnm_reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 50;

  logic         clk;
  logic         scan_clk;
  logic         rst_n;
  logic [15:0]  scan_out;
  logic         ingest_tready;
  logic [255:0] result_tdata;
  logic [1:0]   result_tkeep;
  logic         result_tuser;
  logic         result_tlast;
  logic         result_tvalid;

  // Idle inputs
  tnm dut (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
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
    .result_tready (1'b1)
  );

  // With +stopped_clock the clock starts only after the stopped-clock check below.
  bit clock_started;

  initial begin
    clk = 1'b0;
    clock_started = !$test$plusargs("stopped_clock");
    wait (clock_started);
    forever begin
      #0.357;
      clk = !clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5;
      scan_clk = !scan_clk;
    end
  end

  // With +skip_reset rst_n never falls, which must make the check fail.
  // With +stopped_clock, rst_n falls while the clock is held low, and the reset synchronizer's
  // asynchronous assertion alone must take ingest_tready and result_tvalid to 0 within
  // STOPPED_CLOCK_NS, before the first clock edge; the clock then starts.
  localparam real STOPPED_CLOCK_NS = 2.0;

  initial begin
    int unknown;
    bit skip;
    bit stopped_clock_miss;
    unknown = 0;
    stopped_clock_miss = 1'b0;
    skip = $test$plusargs("skip_reset");
    rst_n = 1'b1;
    #0.1;
    rst_n = skip;
    if (!clock_started) begin
      #(STOPPED_CLOCK_NS);
      if ({ingest_tready, result_tvalid} !== 2'b00) begin
        $display("at %t with the clock stopped: ingest_tready %b result_tvalid %b", $realtime, ingest_tready,
                 result_tvalid);
        stopped_clock_miss = 1'b1;
      end
      clock_started = 1'b1;
    end
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;

    repeat (CHECKED_CYCLES) begin
      @(negedge clk);
      if ($isunknown({ingest_tready, result_tvalid, result_tlast, result_tuser, result_tkeep})) begin
        if (unknown == 0) begin
          $display("at %t: ingest_tready %b result_tvalid %b result_tlast %b result_tuser %b result_tkeep %b", $realtime,
                   ingest_tready, result_tvalid, result_tlast, result_tuser, result_tkeep);
        end
        unknown++;
      end
    end

    if (stopped_clock_miss) begin
      $display("RESET CHECK FAIL: with the clock stopped, rst_n low did not take ingest_tready and result_tvalid to 0");
      $error("no asynchronous reset assertion with the clock stopped");
    end else if (unknown != 0) begin
      $display("RESET CHECK FAIL: a control output was unknown in %0d of %0d cycles after reset", unknown, CHECKED_CYCLES);
      $error("control output unknown after reset");
    end else begin
      $display("RESET CHECK PASS: no control output unknown in %0d cycles after reset", CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
