// =============================================================================
// clock_mux2.sv : static 2:1 clock mux from cells
// =============================================================================

module clock_mux2 (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  // Select decode
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  // An AND-OR passes either clock cleanly while the select is static. The
  // select changes only while every reset is asserted, because a change can
  // cut a pulse short.
  AO22x2_ASAP7_75t_L u_clock_or (
    .A1 (clk_functional),
    .A2 (functional_mode),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
