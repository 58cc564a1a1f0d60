// ============================================================================
// projection_tb.sv   Vector testbench of ccu_projection
// ============================================================================

module projection_tb;

  localparam int MAX_VECTORS = 1 << 17;
  localparam int TIMEOUT     = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  // One line a sphere: x y z r, the camera set fx fy cx cy fb near, set, prim,
  // index, then blocked, level, x0, x1, y0, y1 and threshold.
  logic [207:0] vectors [0:MAX_VECTORS-1];
  int           count;
  int           seed;
  int           ready_percent;
  string        path;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic             sph_valid;
  logic             sph_ready;
  logic [15:0]      sph_x;
  logic [15:0]      sph_y;
  logic [15:0]      sph_z;
  logic [15:0]      sph_r;
  logic [1:0]       sph_prim;
  logic [2:0]       sph_index;
  logic             sph_set;
  logic [1:0][15:0] set_fx;
  logic [1:0][15:0] set_fy;
  logic [1:0][15:0] set_cx;
  logic [1:0][15:0] set_cy;
  logic [1:0][15:0] set_fb;
  logic [1:0][15:0] set_near;
  logic [1:0]       set_in_use;
  logic             proj_valid;
  logic             proj_ready;
  logic [1:0]       proj_prim;
  logic [2:0]       proj_index;
  logic             proj_blocked;
  logic [2:0]       proj_level;
  logic [7:0]       proj_x0;
  logic [7:0]       proj_x1;
  logic [6:0]       proj_y0;
  logic [6:0]       proj_y1;
  logic [7:0]       proj_threshold;

  ccu_projection u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .sph_valid      (sph_valid),
    .sph_ready      (sph_ready),
    .sph_x          (sph_x),
    .sph_y          (sph_y),
    .sph_z          (sph_z),
    .sph_r          (sph_r),
    .sph_prim       (sph_prim),
    .sph_index      (sph_index),
    .sph_set        (sph_set),
    .set_fx         (set_fx),
    .set_fy         (set_fy),
    .set_cx         (set_cx),
    .set_cy         (set_cy),
    .set_fb         (set_fb),
    .set_near       (set_near),
    .set_in_use     (set_in_use),
    .proj_valid     (proj_valid),
    .proj_ready     (proj_ready),
    .proj_prim      (proj_prim),
    .proj_index     (proj_index),
    .proj_blocked   (proj_blocked),
    .proj_level     (proj_level),
    .proj_x0        (proj_x0),
    .proj_x1        (proj_x1),
    .proj_y0        (proj_y0),
    .proj_y1        (proj_y1),
    .proj_threshold (proj_threshold)
  );

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------

  int          sent;
  int          received;
  int          errors;
  int          cycles;
  int          idle;
  int          in_flight [2];
  logic [95:0] loaded    [2];
  logic [41:0] expected;
  logic [41:0] observed;
  logic        accepted;
  int          next;

  assign expected   = vectors[received][207:166];
  assign observed   = {proj_threshold, proj_y1, proj_y0, proj_x1, proj_x0, proj_level, proj_blocked};

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file given");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(path, vectors, 0, count - 1);
    sph_valid  = 1'b0;
    proj_ready = 1'b0;
    sent       = 0;
    received   = 0;
    errors     = 0;
    cycles     = 0;
    idle       = 0;
    in_flight  = '{0, 0};
    loaded     = '{'1, '1};
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;

      // Output side
      if (proj_valid && proj_ready) begin
        if (observed !== expected || proj_prim !== vectors[received][162:161]
            || proj_index !== vectors[received][165:163]) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("MISMATCH vector %0d: got %h expected %h", received, observed, expected);
          end
        end
        received <= received + 1;
        idle     <= 0;
      end else begin
        idle <= idle + 1;
      end

      // Camera sets in use
      for (int s = 0; s < 2; s++) begin
        if (set_in_use[s] !== (in_flight[s] != 0)) begin
          errors <= errors + 1;
          $display("MISMATCH set_in_use[%0d] = %b with %0d in flight", s, set_in_use[s], in_flight[s]);
        end
      end
      for (int s = 0; s < 2; s++) begin
        in_flight[s] <= in_flight[s]
                      + int'(sph_valid && sph_ready && sph_set == 1'(s))
                      - int'(proj_valid && proj_ready && vectors[received][160] == 1'(s));
      end

      // Input side, loading a camera set only while no sphere uses it
      accepted = sph_valid && sph_ready;
      next     = sent + int'(accepted);
      sent    <= next;
      if (sph_valid && !sph_ready) begin
        sph_valid <= 1'b1;
      end else if (next < count) begin
        sph_valid <= 1'b0;
        if (loaded[vectors[next][160]] != vectors[next][159:64]) begin
          if (!set_in_use[vectors[next][160]] && !(accepted && sph_set == vectors[next][160])) begin
            load_set(vectors[next][160], vectors[next][159:64]);
          end
        end else if ($urandom_range(99) < 80) begin
          present(next);
        end
      end else begin
        sph_valid <= 1'b0;
      end

      proj_ready <= ($urandom_range(99) < ready_percent);

      if (received == count) begin
        if (errors == 0) begin
          $display("PASS %0d vectors in %0d cycles", count, cycles);
          $finish;
        end else begin
          $fatal(1, "FAIL %0d errors in %0d vectors", errors, count);
        end
      end
      if (idle > 4096) begin
        $fatal(1, "FAIL stuck after %0d of %0d vectors", received, count);
      end
    end
  end

  initial begin
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
  end

  task automatic load_set(input logic set, input logic [95:0] camera);
    loaded[set]   <= camera;
    set_fx[set]   <= camera[15:0];
    set_fy[set]   <= camera[31:16];
    set_cx[set]   <= camera[47:32];
    set_cy[set]   <= camera[63:48];
    set_fb[set]   <= camera[79:64];
    set_near[set] <= camera[95:80];
  endtask

  task automatic present(input int n);
    sph_valid <= 1'b1;
    sph_x     <= vectors[n][15:0];
    sph_y     <= vectors[n][31:16];
    sph_z     <= vectors[n][47:32];
    sph_r     <= vectors[n][63:48];
    sph_set   <= vectors[n][160];
    sph_prim  <= vectors[n][162:161];
    sph_index <= vectors[n][165:163];
  endtask

endmodule
