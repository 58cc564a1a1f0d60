// ============================================================================
// good_macro.v   Netlist with only the remaining SRAM shape
// ============================================================================

module ccu (
  input  wire        core_clk,
  input  wire [7:0]  addr,
  input  wire [63:0] data,
  output wire [63:0] word
);

  fakeram_256x64 u_bank_lo (
    .clk     (core_clk),
    .addr_in (addr),
    .wd_in   (data),
    .rd_out  (word)
  );

endmodule
