// ============================================================================
// ccu_projection_pipe.sv   Delay line on the projection stage clocks
// ============================================================================

module ccu_projection_pipe #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic [DEPTH-1:0]            stage_clk,
  input  logic [WIDTH-1:0]            data_in,
  output logic [DEPTH-1:0][WIDTH-1:0] taps
);

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic [WIDTH-1:0] data;

    if (k == 0) begin : g_first
      always_ff @(posedge stage_clk[k]) begin
        data <= data_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) begin
        data <= g_stage[k-1].data;
      end
    end

    assign taps[k] = data;
  end

endmodule
