// ============================================================================
// ccu_reset_sync.sv   Synchronous reset assertion and release
// ============================================================================

module ccu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n
);

  // Both edges of the reset are taken through two flops with no asynchronous
  // clear, so ready and valid logic never sees a reset between clock edges.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n = sync_stage2;

endmodule
