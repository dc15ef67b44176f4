// Selects the scan clock in scan mode; the select is static in both modes.
module tnm_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A  (scan_mode),
    .Y  (functional_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (clk),
    .B2 (functional_select),
    .Y  (clk_out)
  );

endmodule
