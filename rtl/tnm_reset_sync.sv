// Reset synchronizer: asserts at once, releases after two clock edges, bypassed in scan mode.
module tnm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first_n;
  logic synced_n;

  // First stage clears (QN high), second stage presets (QN low) while rst_n is low.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (synced_n)
  );

  // BYPASS
  // The bypass is built from kit cells, so synthesis cannot fold the raw reset into the logic it feeds.
  logic functional_select;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A  (scan_mode),
    .Y  (functional_select)
  );

  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (rst_n),
    .A2 (scan_mode),
    .B1 (synced_n),
    .B2 (functional_select),
    .Y  (reset_n)
  );

endmodule
