// ============================================================================
// ccu_projection_edge.sv   One rectangle edge in image units
// ============================================================================

module ccu_projection_edge #(
  parameter bit LOW = 1'b1
) (
  input  logic [6:0]         stage_clk,
  input  logic [15:0]        coord,
  input  logic [15:0]        radius,
  input  logic [15:0]        focal,
  input  logic [15:0]        centre,
  input  logic [14:0]        near_q,
  input  logic [3:0]         near_e,
  input  logic [14:0]        far_q,
  input  logic [3:0]         far_e,
  output logic signed [18:0] edge_position
);

  localparam logic [16:0] EDGE_LIMIT = 17'h1FFFF;

  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    leading_zeros = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        leading_zeros = 6'(31 - i);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Offset from the centre line
  // --------------------------------------------------------------------------

  logic signed [16:0] offset;
  logic signed [16:0] offset_sum;

  always_comb begin
    if (LOW) begin
      offset_sum = $signed({coord[15], coord}) - $signed({radius[15], radius});
    end else begin
      offset_sum = $signed({coord[15], coord}) + $signed({radius[15], radius});
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    offset <= offset_sum;
  end

  // --------------------------------------------------------------------------
  // Sign and magnitude
  // --------------------------------------------------------------------------

  // The low edge rounds its magnitude up on the negative side and the high
  // edge on the positive side, and each then takes the near depth.
  logic        negative_s1;
  logic        up_s1;
  logic [15:0] magnitude;
  logic [16:0] offset_negated;

  assign offset_negated = -offset;

  always_ff @(posedge stage_clk[1]) begin
    negative_s1 <= offset[16];
    up_s1       <= LOW ? offset[16] : (!offset[16] && offset != '0);
    magnitude   <= offset[16] ? offset_negated[15:0] : offset[15:0];
  end

  // --------------------------------------------------------------------------
  // Focal product
  // --------------------------------------------------------------------------

  logic        negative_s2;
  logic        up_s2;
  logic [31:0] product;

  always_ff @(posedge stage_clk[2]) begin
    negative_s2 <= negative_s1;
    up_s2       <= up_s1;
    product     <= focal * magnitude;
  end

  // --------------------------------------------------------------------------
  // Normalize and pick the depth
  // --------------------------------------------------------------------------

  logic               negative_s3;
  logic               up_s3;
  logic [15:0]        normal;
  logic [14:0]        recip;
  logic signed [6:0]  exponent;
  logic [5:0]         shift;
  logic [31:0]        product_shifted;

  assign shift           = leading_zeros(product);
  assign product_shifted = product << shift;

  always_ff @(posedge stage_clk[3]) begin
    negative_s3 <= negative_s2;
    up_s3       <= up_s2;
    normal      <= product_shifted[31:16];
    recip       <= up_s2 ? near_q : far_q;
    exponent    <= $signed({1'b0, shift}) + $signed({3'b000, up_s2 ? near_e : far_e}) - 7'sd14;
  end

  // --------------------------------------------------------------------------
  // Scaled magnitude
  // --------------------------------------------------------------------------

  // Rounding up takes (normal + 1) * (recip + 2), summed in one product tree,
  // because the reciprocal may lie up to 2 LSB below 1/depth.
  logic               negative_s4;
  logic               up_s4;
  logic signed [6:0]  exponent_s4;
  logic [32:0]        scaled;
  logic [32:0]        scaled_next;

  assign scaled_next = 33'(normal) * 33'(recip) + (up_s3 ? {16'h0000, normal, 1'b0} + 33'(recip) + 33'd2 : 33'd0);

  always_ff @(posedge stage_clk[4]) begin
    negative_s4 <= negative_s3;
    up_s4       <= up_s3;
    exponent_s4 <= exponent;
    scaled      <= scaled_next;
  end

  // --------------------------------------------------------------------------
  // Shift to sixteenths of a pixel and saturate
  // --------------------------------------------------------------------------

  // The round-up LSB and the negation both enter the edge sum as its carry
  logic        negative_s5;
  logic        carry_s5;
  logic [16:0] magnitude_px;
  logic [20:0] shifted;
  logic        saturated;

  assign shifted   = scaled[32:12] >> exponent_s4[5:0];
  assign saturated = exponent_s4[6] || shifted[20:17] != '0;

  always_ff @(posedge stage_clk[5]) begin
    negative_s5  <= negative_s4;
    carry_s5     <= saturated ? negative_s4 : (negative_s4 ^ up_s4);
    magnitude_px <= saturated ? EDGE_LIMIT : shifted[16:0];
  end

  // --------------------------------------------------------------------------
  // Edge position
  // --------------------------------------------------------------------------

  logic [18:0] addend;

  assign addend = negative_s5 ? ~{2'b00, magnitude_px} : {2'b00, magnitude_px};

  always_ff @(posedge stage_clk[6]) begin
    edge_position <= $signed({3'b000, centre} + addend + 19'(carry_s5));
  end

endmodule
