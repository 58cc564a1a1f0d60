// ============================================================================
// ccu_projection_reciprocal.sv   Table seed and Newton step for 1/depth
// ============================================================================

module ccu_projection_reciprocal (
  input  logic [2:0]  stage_clk,
  input  logic [15:0] mantissa,
  output logic [14:0] quotient
);

  // Seeds are 256/m at the middle of each of 128 intervals of m in [1, 2)
  logic [7:0] seeds [0:127];

  for (genvar i = 0; i < 128; i++) begin : g_seed
    assign seeds[i] = 8'((131072 + 257 + 2 * i) / (2 * (257 + 2 * i)));
  end

  // --------------------------------------------------------------------------
  // Seed
  // --------------------------------------------------------------------------

  logic [7:0]  seed;
  logic [15:0] mantissa_s1;

  always_ff @(posedge stage_clk[0]) begin
    seed        <= seeds[mantissa[14:8]];
    mantissa_s1 <= mantissa;
  end

  // --------------------------------------------------------------------------
  // Residual 1 - m*seed
  // --------------------------------------------------------------------------

  // The residual is the complement of the product's low bits, one LSB short
  // of the negation, which the bound on the result allows for.
  logic [23:0]        seed_product;
  logic [7:0]         seed_s2;
  logic signed [10:0] residual;

  assign seed_product = mantissa_s1 * seed;

  always_ff @(posedge stage_clk[1]) begin
    seed_s2  <= seed;
    residual <= ~seed_product[16:6];
  end

  // --------------------------------------------------------------------------
  // Newton step
  // --------------------------------------------------------------------------

  logic signed [19:0] correction;
  logic [14:0]        refined;

  assign correction = $signed({1'b0, seed_s2}) * residual;
  assign refined    = 15'({seed_s2, 6'b000000} + 15'(correction >>> 11));

  always_ff @(posedge stage_clk[2]) begin
    quotient <= refined;
  end

endmodule
