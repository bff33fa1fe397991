// =============================================================================
// egret_clock_mux.sv
// Test clock multiplexer from kit cells
// =============================================================================

module egret_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no MUX2 cell. An AND-OR is glitch free here because select
  // is the static scan_mode. Instance names stay fixed because the
  // constraints refer to u_mux/Y.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (select_n),
    .B1 (test_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
