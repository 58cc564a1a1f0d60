// ============================================================================
// vt_share_within.v   Netlist with two SLVT cells in eight
// ============================================================================

module ccu (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire y
);

  wire n1, n2, n3, n4, n5, n6;

  NAND2x1_ASAP7_75t_L   u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L     u_inv (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_SL   u_nor (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL    u_buffer (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_L    u_and (.A(n4), .B(b), .Y(n5));
  XOR2x1_ASAP7_75t_R    u_xor (.A(n5), .B(a), .Y(n6));
  DFFHQNx1_ASAP7_75t_L  u_flop (.CLK(clk), .D(n6), .QN(y));
  TIELOx1_ASAP7_75t_L   u_tie (.L());
  TAPCELL_ASAP7_75t_SL  u_tap ();
  FILLER_ASAP7_75t_SL   u_fill ();

endmodule
