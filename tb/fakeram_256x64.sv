// ============================================================================
// fakeram_256x64.sv   Behavioural single-port 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  int          instance_id;

  initial instance_id = ccu_sram_probe_pkg::register_instance($sformatf("%m"));

  // A write replaces the word and the read port returns the old one
  always @(posedge clk) begin
    ccu_sram_probe_pkg::tick($realtime);
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
      ccu_sram_probe_pkg::record(instance_id, int'(addr_in), !we_in, $realtime, $realtime);
    end
  end

endmodule
