// ============================================================================
// ccu_projection_divider.sv   Pipelined reciprocal of a depth mantissa
// ============================================================================

module ccu_projection_divider #(
  parameter int STAGES          = 8,
  parameter int STEPS_PER_STAGE = 2,
  parameter int STEPS           = 15
) (
  input  logic [STAGES-1:0]  stage_clk,
  input  logic [15:0]        mantissa,
  output logic [STEPS-1:0]   quotient
);

  // Restoring division of 2^29 by a mantissa in [2^15, 2^16)
  logic [16:0]      remainder [0:STAGES];
  logic [STEPS-1:0] partial   [0:STAGES];
  logic [15:0]      divisor   [0:STAGES];

  assign remainder[0] = 17'h08000;
  assign partial[0]   = '0;
  assign divisor[0]   = mantissa;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [16:0]      remainder_next;
    logic [STEPS-1:0] partial_next;
    logic [17:0]      difference;

    always_comb begin
      remainder_next = remainder[s];
      partial_next   = partial[s];
      difference     = '0;
      for (int k = 0; k < STEPS_PER_STAGE; k++) begin
        if (s * STEPS_PER_STAGE + k < STEPS) begin
          difference   = {1'b0, remainder_next} - {2'b00, divisor[s]};
          partial_next = {partial_next[STEPS-2:0], ~difference[17]};
          if (!difference[17]) begin
            remainder_next = difference[16:0];
          end
          remainder_next = {remainder_next[15:0], 1'b0};
        end
      end
    end

    always_ff @(posedge stage_clk[s]) begin
      remainder[s+1] <= remainder_next;
      partial[s+1]   <= partial_next;
      divisor[s+1]   <= divisor[s];
    end
  end

  assign quotient = partial[STAGES];

endmodule
