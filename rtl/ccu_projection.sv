// ============================================================================
// ccu_projection.sv   Sphere to tile rectangle, threshold and start level
// ============================================================================

module ccu_projection (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             sph_valid,
  output logic             sph_ready,
  input  logic [15:0]      sph_x,
  input  logic [15:0]      sph_y,
  input  logic [15:0]      sph_z,
  input  logic [15:0]      sph_r,
  input  logic [1:0]       sph_prim,
  input  logic [2:0]       sph_index,
  input  logic             sph_set,

  input  logic [1:0][15:0] set_fx,
  input  logic [1:0][15:0] set_fy,
  input  logic [1:0][15:0] set_cx,
  input  logic [1:0][15:0] set_cy,
  input  logic [1:0][15:0] set_fb,
  input  logic [1:0][15:0] set_near,
  output logic [1:0]       set_in_use,

  output logic             proj_valid,
  input  logic             proj_ready,
  output logic [1:0]       proj_prim,
  output logic [2:0]       proj_index,
  output logic             proj_blocked,
  output logic [2:0]       proj_level,
  output logic [7:0]       proj_x0,
  output logic [7:0]       proj_x1,
  output logic [6:0]       proj_y0,
  output logic [6:0]       proj_y1,
  output logic [7:0]       proj_threshold
);

  localparam int STAGES          = 10;
  localparam int RECIP_FIRST     = 3;
  localparam int RECIP_STAGES    = 3;
  localparam int EDGE_FIRST      = 3;
  localparam int EDGE_STAGES     = 7;
  localparam int THRESHOLD_STAGE = RECIP_FIRST + RECIP_STAGES;

  localparam logic signed [18:0] WIDTH_SIXTEENTHS  = 19'sd20480;
  localparam logic signed [18:0] HEIGHT_SIXTEENTHS = 19'sd12800;

  function automatic logic [3:0] top_bit(input logic [15:0] value);
    top_bit = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        top_bit = 4'(i);
      end
    end
  endfunction

  // ==========================================================================
  // Stall and stage clocks
  // ==========================================================================

  // Every stage moves on the one advance, and a stage clock only runs when a
  // valid sphere enters it, so stalls and bubbles need no hold mux.
  logic              advance;
  logic [STAGES:0]   valid;
  logic [STAGES:1]   stage_clk;

  assign advance    = !valid[STAGES] || proj_ready;
  assign sph_ready  = advance;
  assign valid[0]   = sph_valid;
  assign proj_valid = valid[STAGES];

  // Valid bits stay on the free clock, so a reset takes effect while the
  // output is stalled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[STAGES:1] <= '0;
    end else if (advance) begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_gate
    ccu_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && valid[k-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  // ==========================================================================
  // Sphere tags and camera set use
  // ==========================================================================

  logic [STAGES:1][5:0] tag_taps;
  logic [STAGES:1]      set_tap;

  ccu_projection_pipe #(
    .WIDTH (6),
    .DEPTH (STAGES)
  ) u_tag_pipe (
    .stage_clk (stage_clk),
    .data_in   ({sph_set, sph_index, sph_prim}),
    .taps      (tag_taps)
  );

  always_comb begin
    set_in_use = '0;
    for (int k = 1; k <= STAGES; k++) begin
      set_tap[k] = tag_taps[k][5];
      if (valid[k]) begin
        set_in_use[set_tap[k]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stage 1: depths
  // ==========================================================================

  logic signed [16:0]            near_depth;
  logic [15:0]                   far_depth;
  logic [EDGE_FIRST-1:1][47:0]   coord_taps;
  logic [15:0]                   x_coord;
  logic [15:0]                   y_coord;
  logic [15:0]                   radius;

  always_ff @(posedge stage_clk[1]) begin
    near_depth <= $signed({sph_z[15], sph_z}) - $signed({sph_r[15], sph_r});
    far_depth  <= sph_z + sph_r;
  end

  ccu_projection_pipe #(
    .WIDTH (48),
    .DEPTH (EDGE_FIRST - 1)
  ) u_coord_pipe (
    .stage_clk (stage_clk[EDGE_FIRST-1:1]),
    .data_in   ({sph_r, sph_y, sph_x}),
    .taps      (coord_taps)
  );

  assign x_coord = coord_taps[EDGE_FIRST-1][15:0];
  assign y_coord = coord_taps[EDGE_FIRST-1][31:16];
  assign radius  = coord_taps[EDGE_FIRST-1][47:32];

  // ==========================================================================
  // Stage 2: early block and depth mantissas
  // ==========================================================================

  logic [15:0]                           near_limit;
  logic                                  too_near;
  logic [3:0]                            near_top;
  logic [3:0]                            far_top;
  logic [15:0]                           near_mantissa;
  logic [15:0]                           far_mantissa;
  logic [STAGES-1:2]                     early_taps;
  logic [RECIP_FIRST+RECIP_STAGES-1:2][7:0] exponent_taps;
  logic [3:0]                            near_exponent;
  logic [3:0]                            far_exponent;

  // A near limit of 0 is raised to one LSB so that no depth reaches zero
  assign near_limit = (set_near[set_tap[1]] == '0) ? 16'd1 : set_near[set_tap[1]];
  assign too_near   = near_depth <= $signed({1'b0, near_limit});
  assign near_top   = top_bit(near_depth[15:0]);
  assign far_top    = top_bit(far_depth[15:0]);

  always_ff @(posedge stage_clk[2]) begin
    near_mantissa <= near_depth[15:0] << (4'd15 - near_top);
    far_mantissa  <= far_depth[15:0] << (4'd15 - far_top);
  end

  ccu_projection_pipe #(
    .WIDTH (1),
    .DEPTH (STAGES - 2)
  ) u_early_pipe (
    .stage_clk (stage_clk[STAGES-1:2]),
    .data_in   (coord_taps[1][47] || too_near),
    .taps      (early_taps)
  );

  ccu_projection_pipe #(
    .WIDTH (8),
    .DEPTH (RECIP_FIRST + RECIP_STAGES - 2)
  ) u_exponent_pipe (
    .stage_clk (stage_clk[RECIP_FIRST+RECIP_STAGES-1:2]),
    .data_in   ({far_top, near_top}),
    .taps      (exponent_taps)
  );

  assign near_exponent = exponent_taps[RECIP_FIRST+RECIP_STAGES-1][3:0];
  assign far_exponent  = exponent_taps[RECIP_FIRST+RECIP_STAGES-1][7:4];

  // ==========================================================================
  // Stages 3 to 5: reciprocals of both depths
  // ==========================================================================

  logic [14:0] near_q;
  logic [14:0] far_q;

  ccu_projection_reciprocal u_near_reciprocal (
    .stage_clk (stage_clk[RECIP_FIRST+RECIP_STAGES-1:RECIP_FIRST]),
    .mantissa  (near_mantissa),
    .quotient  (near_q)
  );

  ccu_projection_reciprocal u_far_reciprocal (
    .stage_clk (stage_clk[RECIP_FIRST+RECIP_STAGES-1:RECIP_FIRST]),
    .mantissa  (far_mantissa),
    .quotient  (far_q)
  );

  // ==========================================================================
  // Stages 3 to 9: edges
  // ==========================================================================

  localparam int FOCAL_SET  = EDGE_FIRST + 1;
  localparam int CENTRE_SET = EDGE_FIRST + EDGE_STAGES - 2;

  logic signed [18:0] u_low;
  logic signed [18:0] u_high;
  logic signed [18:0] v_low;
  logic signed [18:0] v_high;

  ccu_projection_edge #(
    .LOW (1'b1)
  ) u_edge_u_low (
    .stage_clk     (stage_clk[EDGE_FIRST+EDGE_STAGES-1:EDGE_FIRST]),
    .coord         (x_coord),
    .radius        (radius),
    .focal         (set_fx[set_tap[FOCAL_SET]]),
    .centre        (set_cx[set_tap[CENTRE_SET]]),
    .near_q        (near_q),
    .near_e        (near_exponent),
    .far_q         (far_q),
    .far_e         (far_exponent),
    .edge_position (u_low)
  );

  ccu_projection_edge #(
    .LOW (1'b0)
  ) u_edge_u_high (
    .stage_clk     (stage_clk[EDGE_FIRST+EDGE_STAGES-1:EDGE_FIRST]),
    .coord         (x_coord),
    .radius        (radius),
    .focal         (set_fx[set_tap[FOCAL_SET]]),
    .centre        (set_cx[set_tap[CENTRE_SET]]),
    .near_q        (near_q),
    .near_e        (near_exponent),
    .far_q         (far_q),
    .far_e         (far_exponent),
    .edge_position (u_high)
  );

  ccu_projection_edge #(
    .LOW (1'b1)
  ) u_edge_v_low (
    .stage_clk     (stage_clk[EDGE_FIRST+EDGE_STAGES-1:EDGE_FIRST]),
    .coord         (y_coord),
    .radius        (radius),
    .focal         (set_fy[set_tap[FOCAL_SET]]),
    .centre        (set_cy[set_tap[CENTRE_SET]]),
    .near_q        (near_q),
    .near_e        (near_exponent),
    .far_q         (far_q),
    .far_e         (far_exponent),
    .edge_position (v_low)
  );

  ccu_projection_edge #(
    .LOW (1'b0)
  ) u_edge_v_high (
    .stage_clk     (stage_clk[EDGE_FIRST+EDGE_STAGES-1:EDGE_FIRST]),
    .coord         (y_coord),
    .radius        (radius),
    .focal         (set_fy[set_tap[FOCAL_SET]]),
    .centre        (set_cy[set_tap[CENTRE_SET]]),
    .near_q        (near_q),
    .near_e        (near_exponent),
    .far_q         (far_q),
    .far_e         (far_exponent),
    .edge_position (v_high)
  );

  // ==========================================================================
  // Stages 6 and 7: threshold
  // ==========================================================================

  logic [30:0]                                threshold_product;
  logic [3:0]                                 threshold_exponent;
  logic [4:0]                                 threshold_shift;
  logic [20:0]                                threshold_whole;
  logic                                       threshold_sticky;
  logic [7:0]                                 threshold;
  logic [STAGES-1:THRESHOLD_STAGE+1][7:0]     threshold_taps;

  always_ff @(posedge stage_clk[THRESHOLD_STAGE]) begin
    threshold_product  <= set_fb[set_tap[THRESHOLD_STAGE-1]] * far_q;
    threshold_exponent <= far_exponent;
  end

  // Round the lower bound of fb/(z+r) up, then clamp at 255
  assign threshold_shift  = 5'd10 + 5'(threshold_exponent);
  assign threshold_whole  = 21'(threshold_product >> threshold_shift);
  assign threshold_sticky = (threshold_product & ~(31'h7FFFFFFF << threshold_shift)) != '0;
  assign threshold        = (threshold_whole >= 21'd255) ? 8'd255 : threshold_whole[7:0] + 8'(threshold_sticky);

  ccu_projection_pipe #(
    .WIDTH (8),
    .DEPTH (STAGES - 1 - THRESHOLD_STAGE)
  ) u_threshold_pipe (
    .stage_clk (stage_clk[STAGES-1:THRESHOLD_STAGE+1]),
    .data_in   (threshold),
    .taps      (threshold_taps)
  );

  // ==========================================================================
  // Stage 10: tiles, start level and output
  // ==========================================================================

  logic       off_image;
  logic [7:0] x0;
  logic [7:0] x1;
  logic [6:0] y0;
  logic [6:0] y1;
  logic [6:0] row_span;
  logic [5:0] pair_span;
  logic [2:0] band_span;
  logic [2:0] level;

  assign off_image = u_low[18] || v_low[18] || u_high >= WIDTH_SIXTEENTHS || v_high >= HEIGHT_SIXTEENTHS;
  assign x0        = u_low[14:7];
  assign x1        = u_high[14:7];
  assign y0        = v_low[13:7];
  assign y1        = v_high[13:7];
  assign row_span  = y1 - y0;
  assign pair_span = y1[6:1] - y0[6:1];
  assign band_span = y1[6:4] - y0[6:4];

  always_comb begin
    if (x0[7:4] == x1[7:4] && row_span <= 7'd3) begin
      level = 3'd0;
    end else if (x0[7:4] == x1[7:4] && pair_span <= 6'd1) begin
      level = 3'd1;
    end else if (x0[7:5] == x1[7:5] && y0[6:2] == y1[6:2]) begin
      level = 3'd2;
    end else if (x0[7:6] == x1[7:6] && y0[6:3] == y1[6:3]) begin
      level = 3'd3;
    end else if (band_span <= 3'd3) begin
      level = 3'd4;
    end else begin
      level = 3'd5;
    end
  end

  always_ff @(posedge stage_clk[STAGES]) begin
    proj_blocked   <= early_taps[STAGES-1] || off_image;
    proj_level     <= level;
    proj_x0        <= x0;
    proj_x1        <= x1;
    proj_y0        <= y0;
    proj_y1        <= y1;
    proj_threshold <= threshold_taps[STAGES-1];
  end

  assign proj_prim  = tag_taps[STAGES][1:0];
  assign proj_index = tag_taps[STAGES][4:2];

endmodule
