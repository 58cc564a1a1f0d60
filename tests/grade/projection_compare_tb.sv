// ============================================================================
// projection_compare_tb.sv   Projection of release 1.3 against release 1.2
// ============================================================================

`timescale 1ns/1ps

module projection_compare_tb;

  localparam int SPHERES_PER_ROUND = 64;
  localparam int ROUND_CYCLE_LIMIT = 100000;
  localparam int DETAIL_LINES      = 10;
  localparam int BASE              = 0;
  localparam int GRADE             = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Camera sets and spheres
  // ==========================================================================

  logic [1:0][15:0] set_fx;
  logic [1:0][15:0] set_fy;
  logic [1:0][15:0] set_cx;
  logic [1:0][15:0] set_cy;
  logic [1:0][15:0] set_fb;
  logic [1:0][15:0] set_near;

  // Sphere: set, index, primitive, r, z, y, x
  typedef logic [69:0] sphere_t;

  // Result: primitive, index, blocked, level, x0, x1, y0, y1, threshold
  typedef logic [46:0] result_t;

  sphere_t spheres [$];
  result_t results [2][$];
  int      sent [2];
  logic    in_valid [2];
  logic    in_ready [2];
  logic    out_valid [2];
  logic    out_ready [2];
  result_t out_word [2];

  // ==========================================================================
  // Both pipelines, each with its own stalls
  // ==========================================================================

  // set_in_use is not compared, because release 1.3 holds a set three cycles
  // longer than release 1.2.
  for (genvar d = 0; d < 2; d++) begin : g_dut
    sphere_t    sphere;
    logic [1:0] set_in_use;
    logic [1:0] prim;
    logic [2:0] index;
    logic       blocked;
    logic [2:0] level;
    logic [7:0] x0;
    logic [7:0] x1;
    logic [6:0] y0;
    logic [6:0] y1;
    logic [7:0] threshold;

    always_comb begin
      sphere = spheres.size() > sent[d] ? spheres[sent[d]] : '0;
    end

    assign out_word[d] = {prim, index, blocked, level, x0, x1, y0, y1, threshold};

    if (d == BASE) begin : g_base
      ccu_projection_base u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .sph_valid      (in_valid[d]),
        .sph_ready      (in_ready[d]),
        .sph_x          (sphere[15:0]),
        .sph_y          (sphere[31:16]),
        .sph_z          (sphere[47:32]),
        .sph_r          (sphere[63:48]),
        .sph_prim       (sphere[65:64]),
        .sph_index      (sphere[68:66]),
        .sph_set        (sphere[69]),
        .set_fx         (set_fx),
        .set_fy         (set_fy),
        .set_cx         (set_cx),
        .set_cy         (set_cy),
        .set_fb         (set_fb),
        .set_near       (set_near),
        .set_in_use     (set_in_use),
        .proj_valid     (out_valid[d]),
        .proj_ready     (out_ready[d]),
        .proj_prim      (prim),
        .proj_index     (index),
        .proj_blocked   (blocked),
        .proj_level     (level),
        .proj_x0        (x0),
        .proj_x1        (x1),
        .proj_y0        (y0),
        .proj_y1        (y1),
        .proj_threshold (threshold)
      );
    end else begin : g_grade
      ccu_projection u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .sph_valid      (in_valid[d]),
        .sph_ready      (in_ready[d]),
        .sph_x          (sphere[15:0]),
        .sph_y          (sphere[31:16]),
        .sph_z          (sphere[47:32]),
        .sph_r          (sphere[63:48]),
        .sph_prim       (sphere[65:64]),
        .sph_index      (sphere[68:66]),
        .sph_set        (sphere[69]),
        .set_fx         (set_fx),
        .set_fy         (set_fy),
        .set_cx         (set_cx),
        .set_cy         (set_cy),
        .set_fb         (set_fb),
        .set_near       (set_near),
        .set_in_use     (set_in_use),
        .proj_valid     (out_valid[d]),
        .proj_ready     (out_ready[d]),
        .proj_prim      (prim),
        .proj_index     (index),
        .proj_blocked   (blocked),
        .proj_level     (level),
        .proj_x0        (x0),
        .proj_x1        (x1),
        .proj_y0        (y0),
        .proj_y1        (y1),
        .proj_threshold (threshold)
      );
    end
  end

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  int valid_percent;
  int ready_percent;

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (rst_n) begin
        if (in_valid[d] && in_ready[d]) begin
          sent[d] <= sent[d] + 1;
        end
        if (out_valid[d] && out_ready[d]) begin
          results[d].push_back(out_word[d]);
        end
        in_valid[d]  <= (spheres.size() > sent[d] + int'(in_valid[d] && in_ready[d]))
                        && ($urandom_range(99) < valid_percent);
        out_ready[d] <= $urandom_range(99) < ready_percent;
        if (in_valid[d] && !in_ready[d]) begin
          in_valid[d] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Values
  // ==========================================================================

  // Full range, small, near the top, near the midpoint, or one bit set
  function automatic logic [15:0] pick(input int mode);
    case (mode)
      0:       return 16'($urandom);
      1:       return 16'($urandom_range(0, 255));
      2:       return 16'($urandom_range(65535 - 255, 65535));
      3:       return 16'($urandom_range(32768 - 64, 32768 + 64));
      default: return 16'(1 << $urandom_range(0, 15));
    endcase
  endfunction

  function automatic logic [15:0] pick_any();
    return pick($urandom_range(0, 4));
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  int rounds;
  int total;
  int errors;
  int waited;

  initial begin
    if (!$value$plusargs("rounds=%d", rounds))       rounds = 400;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 85;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    total     = 0;
    errors    = 0;
    sent      = '{0, 0};
    in_valid  = '{1'b0, 1'b0};
    out_ready = '{1'b0, 1'b0};
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    for (int round = 0; round < rounds; round++) begin

      // Camera sets change only while both pipelines are empty
      for (int s = 0; s < 2; s++) begin
        set_fx[s]   = pick_any();
        set_fy[s]   = pick_any();
        set_cx[s]   = pick_any();
        set_cy[s]   = pick_any();
        set_fb[s]   = pick_any();
        set_near[s] = $urandom_range(0, 3) == 0 ? 16'd0 : pick_any();
      end

      for (int k = 0; k < SPHERES_PER_ROUND; k++) begin
        spheres.push_back({1'($urandom), 3'($urandom), 2'($urandom),
                           pick_any(), pick_any(), pick_any(), pick_any()});
      end
      total += SPHERES_PER_ROUND;

      // Drain both pipelines
      waited = 0;
      while (results[BASE].size() < total || results[GRADE].size() < total
             || sent[BASE] < total || sent[GRADE] < total) begin
        @(posedge clk);
        waited++;
        if (waited > ROUND_CYCLE_LIMIT) begin
          $fatal(1, "PROJECTION FAIL: round %0d stalled, release 1.2 returned %0d and release 1.3 %0d of %0d results",
                 round, results[BASE].size(), results[GRADE].size(), total);
        end
      end
    end

    // Compare in order
    if (results[BASE].size() != total || results[GRADE].size() != total) begin
      $fatal(1, "PROJECTION FAIL: release 1.2 returned %0d and release 1.3 %0d results for %0d spheres",
             results[BASE].size(), results[GRADE].size(), total);
    end
    for (int n = 0; n < total; n++) begin
      if (results[BASE][n] !== results[GRADE][n]) begin
        errors++;
        if (errors <= DETAIL_LINES) begin
          $display("sphere %0d: release 1.2 %h, release 1.3 %h, input %h",
                   n, results[BASE][n], results[GRADE][n], spheres[n]);
        end
      end
    end

    $display("projection: %0d spheres, input valid %0d %%, output ready %0d %%", total, valid_percent, ready_percent);
    if (errors != 0) begin
      $fatal(1, "PROJECTION FAIL: %0d of %0d spheres differ", errors, total);
    end
    $display("PROJECTION PASS: %0d spheres equal", total);
    $finish;
  end

endmodule
