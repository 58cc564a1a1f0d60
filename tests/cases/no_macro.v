// ============================================================================
// no_macro.v   Netlist without any pyramid SRAM, must fail
// ============================================================================

module ccu (
  input  wire core_clk,
  input  wire d,
  output wire q
);

  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK (core_clk),
    .D   (d),
    .QN  (q)
  );

endmodule
