diff --git a/design.json b/design.json
index cf721ac..2b4a3ca 100644
--- a/design.json
+++ b/design.json
@@ -57,16 +57,16 @@
     "plusargs": [
       "+test=workload",
       "+test=verdicts +seed=1",
-      "+test=frames,start_error",
-      "+test=copy_switch",
+      "+test=frames,start_error,coarse_clear",
+      "+test=copy_switch,zero_lanes,bottom_band",
       "+test=limits,rounding,queue_peak",
       "+test=framing",
-      "+test=commit",
+      "+test=commit,zero_invalid,commit_stream",
       "+test=backpressure",
-      "+test=core_reset",
+      "+test=core_reset,zero_midframe",
       "+test=camera_reset,reg_reset",
       "+test=power_up,resets +seed=2 +verilator+rand+reset+2",
-      "+test=registers"
+      "+test=registers,zero_invalid_regs"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/ccu_model.py b/model/ccu_model.py
index b51b4ba..ac31853 100644
--- a/model/ccu_model.py
+++ b/model/ccu_model.py
@@ -345,9 +345,17 @@ def divergences(exact: ExactResult, fixed: FixedResult, camera) -> list:
 # Pyramid and verdicts
 # ----------------------------------------------------------------------------
 
-def build_pyramid(frame_pixels: Sequence[bytes], invalid: int) -> list:
+def counted_pixel(value: int, invalid: int, zero_invalid: bool = False) -> int:
+    """A pixel as the builder counts it, invalid pixels as 255."""
+    if value == invalid or (zero_invalid and value == 0):
+        return 255
+    return value
+
+
+def build_pyramid(frame_pixels: Sequence[bytes], invalid: int,
+                  zero_invalid: bool = False) -> list:
     """Levels 0 to 5 as lists of rows, invalid pixels as 255."""
-    table = bytes(255 if value == invalid else value for value in range(256))
+    table = bytes(counted_pixel(value, invalid, zero_invalid) for value in range(256))
     base = []
     for tile_row in range(TILE_ROWS):
         maxima = bytearray(TILE_COLS)
@@ -448,3 +456,37 @@ class CameraRegisters:
     def sample(self) -> tuple:
         """What a primitive takes with its first beat."""
         return self.committed, self.camera_committed
+
+
+# ----------------------------------------------------------------------------
+# Identifier and invalid pixel register
+# ----------------------------------------------------------------------------
+
+ID_VALUE = 0x0CC00002
+
+
+@dataclass
+class InvalidRegister:
+    """INVALID: the code in bits 7:0 and ZERO_INVALID in bit 8."""
+    code: int = 0
+    zero_invalid: bool = False
+
+    def write(self, data: int, strobe: int = 0xF) -> None:
+        if strobe & 0x1:
+            self.code = data & 0xFF
+        if strobe & 0x2:
+            self.zero_invalid = bool(data >> 8 & 1)
+
+    def read(self) -> int:
+        return int(self.zero_invalid) << 8 | self.code
+
+    def register_reset(self) -> None:
+        self.code = 0
+        self.zero_invalid = False
+
+    def core_reset(self) -> None:
+        """A core reset alone leaves the register."""
+
+    def sample(self) -> tuple:
+        """What the builder takes at a start of frame and holds for the frame."""
+        return self.code, self.zero_invalid
diff --git a/rtl/ccu.sv b/rtl/ccu.sv
index a2772c0..9591873 100644
--- a/rtl/ccu.sv
+++ b/rtl/ccu.sv
@@ -81,6 +81,7 @@ module ccu (
   logic [15:0] cam_near;
   logic        cam_committed;
   logic [7:0]  invalid_code;
+  logic        zero_invalid;
 
   logic        frame_valid;
   logic [7:0]  read_frame;
@@ -120,6 +121,7 @@ module ccu (
     .cam_near            (cam_near),
     .cam_committed       (cam_committed),
     .invalid_code        (invalid_code),
+    .zero_invalid        (zero_invalid),
     .frame_valid         (frame_valid),
     .read_frame          (read_frame),
     .commit_pending      (commit_pending),
@@ -190,6 +192,7 @@ module ccu (
     .s_disp_tvalid      (s_disp_tvalid),
     .s_disp_tready      (s_disp_tready),
     .invalid_code       (invalid_code),
+    .zero_invalid       (zero_invalid),
     .frame_start        (frame_start),
     .frame_done         (frame_done),
     .frame_abort        (frame_abort),
diff --git a/rtl/ccu_pyramid_builder.sv b/rtl/ccu_pyramid_builder.sv
index 683510b..7a44da7 100644
--- a/rtl/ccu_pyramid_builder.sv
+++ b/rtl/ccu_pyramid_builder.sv
@@ -16,6 +16,7 @@ module ccu_pyramid_builder
   output logic         s_disp_tready,
 
   input  logic [7:0]   invalid_code,
+  input  logic         zero_invalid,
 
   output logic         frame_start,
   output logic         frame_done,
@@ -191,6 +192,7 @@ module ccu_pyramid_builder
   // ==========================================================================
 
   logic [7:0]       frame_code;
+  logic             frame_zero;
   logic [63:0]      beat_data;
   logic             beat_valid;
   logic [7:0]       beat_col;
@@ -201,6 +203,13 @@ module ccu_pyramid_builder
       frame_code <= invalid_code;
   end
 
+  // ZERO_INVALID is taken with the code at each start of frame, so that a
+  // write during a frame counts from the next one.
+  always_ff @(posedge clk) begin
+    if (start_beat)
+      frame_zero <= zero_invalid;
+  end
+
   // The input register loads on every edge and beat_valid qualifies it,
   // so tready stays off the 64 data enables.
   always_ff @(posedge clk) begin
@@ -226,7 +235,8 @@ module ccu_pyramid_builder
 
   always_comb begin
     for (int p = 0; p < 8; p++)
-      pixel[p] = (beat_data[8*p +: 8] == frame_code) ? 8'hFF : beat_data[8*p +: 8];
+      pixel[p] = (beat_data[8*p +: 8] == frame_code
+                  || (frame_zero && beat_data[8*p +: 8] == 8'h00)) ? 8'hFF : beat_data[8*p +: 8];
     for (int q = 0; q < 4; q++)
       pair_max[q] = (pixel[2*q] > pixel[2*q+1]) ? pixel[2*q] : pixel[2*q+1];
     for (int h = 0; h < 2; h++)
diff --git a/rtl/ccu_regs.sv b/rtl/ccu_regs.sv
index d0905f3..b1c250f 100644
--- a/rtl/ccu_regs.sv
+++ b/rtl/ccu_regs.sv
@@ -33,6 +33,7 @@ module ccu_regs (
   output logic [15:0] cam_near,
   output logic        cam_committed,
   output logic [7:0]  invalid_code,
+  output logic        zero_invalid,
 
   input  logic        frame_valid,
   input  logic [7:0]  read_frame,
@@ -64,8 +65,9 @@ module ccu_regs (
   localparam logic [5:0] WORD_PRIMS_DISCARDED = 6'h0F;
   localparam logic [5:0] WORD_VERDICTS        = 6'h10;
 
-  localparam logic [31:0] BLOCK_ID     = 32'h0CC0_0001;
+  localparam logic [31:0] BLOCK_ID     = 32'h0CC0_0002;
   localparam logic [7:0]  RESET_INVALID = 8'h00;
+  localparam logic        RESET_ZERO_INVALID = 1'b0;
   localparam logic [15:0] RESET_FX     = 16'h2800;
   localparam logic [15:0] RESET_FY     = 16'h2800;
   localparam logic [15:0] RESET_CX     = 16'h2800;
@@ -108,7 +110,7 @@ module ccu_regs (
   assign s_axil_bresp   = 2'b00;
 
   // --------------------------------------------------------------------------
-  // Staging set and invalid code
+  // Staging set, invalid code and zero-invalid bit
   // --------------------------------------------------------------------------
 
   logic [15:0] stage_fx;
@@ -141,6 +143,7 @@ module ccu_regs (
   always_ff @(posedge stage_clk) begin
     if (!rst_n) begin
       invalid_code <= RESET_INVALID;
+      zero_invalid <= RESET_ZERO_INVALID;
       stage_fx     <= RESET_FX;
       stage_fy     <= RESET_FY;
       stage_cx     <= RESET_CX;
@@ -150,6 +153,8 @@ module ccu_regs (
     end else if (write_fire) begin
       if (write_word == WORD_INVALID && s_axil_wstrb[0])
         invalid_code <= s_axil_wdata[7:0];
+      if (write_word == WORD_INVALID && s_axil_wstrb[1])
+        zero_invalid <= s_axil_wdata[8];
       if (write_word == WORD_FX)
         stage_fx <= merge_half(stage_fx, s_axil_wdata[15:0], s_axil_wstrb[1:0]);
       if (write_word == WORD_FY)
@@ -235,7 +240,7 @@ module ccu_regs (
     read_value = '0;
     case (s_axil_araddr[7:2])
       WORD_ID:              read_value = BLOCK_ID;
-      WORD_INVALID:         read_value[7:0]  = invalid_code;
+      WORD_INVALID:         read_value[8:0]  = {zero_invalid, invalid_code};
       WORD_FX:              read_value[15:0] = stage_fx;
       WORD_FY:              read_value[15:0] = stage_fy;
       WORD_CX:              read_value[15:0] = stage_cx;
diff --git a/tb/ccu_ref_pkg.sv b/tb/ccu_ref_pkg.sv
index 2a33486..930a44e 100644
--- a/tb/ccu_ref_pkg.sv
+++ b/tb/ccu_ref_pkg.sv
@@ -140,6 +140,15 @@ package ccu_ref_pkg;
       return q;
     endfunction
 
+    // A pixel as the builder counts it, invalid pixels as 255
+    static function automatic byte unsigned counted_pixel(input byte unsigned pixel,
+                                                          input byte unsigned code,
+                                                          input bit zero_invalid);
+      if (pixel == code || (zero_invalid && pixel == 8'h00))
+        return 8'hFF;
+      return pixel;
+    endfunction
+
     // Exact projection
 
     // Edge numerators are u*16*Z in units where Z carries 8 fraction bits, so
@@ -618,6 +627,11 @@ package ccu_ref_pkg;
     return reference::pack_sphere(s);
   endfunction
 
+  function automatic byte unsigned counted_pixel(input byte unsigned pixel, input byte unsigned code,
+                                                 input bit zero_invalid);
+    return reference::counted_pixel(pixel, code, zero_invalid);
+  endfunction
+
   function automatic projection_t project(input camera_t cam, input sphere_t s);
     return reference::project(cam, s);
   endfunction
diff --git a/tb/ccu_tb.sv b/tb/ccu_tb.sv
index 1a58b8b..cc1b7d7 100644
--- a/tb/ccu_tb.sv
+++ b/tb/ccu_tb.sv
@@ -149,15 +149,20 @@ module ccu_tb;
   // Scene and pixel source
   // ==========================================================================
 
-  byte unsigned scene        [TILE_ROWS][TILE_COLS];
-  bit           scene_invalid[TILE_ROWS][TILE_COLS];
+  byte unsigned scene          [TILE_ROWS][TILE_COLS];
+  bit           scene_invalid  [TILE_ROWS][TILE_COLS];
+  bit           scene_zero     [TILE_ROWS][TILE_COLS];
+  int           scene_zero_lane[TILE_ROWS][TILE_COLS];
+  int           scene_zero_line[TILE_ROWS][TILE_COLS];
   byte unsigned source_invalid = 8'h00;
+  bit           source_zeros   = 1'b1;
 
   function automatic void scene_fill(input int value);
     for (int row = 0; row < TILE_ROWS; row++)
       for (int col = 0; col < TILE_COLS; col++) begin
         scene[row][col]         = 8'(value);
         scene_invalid[row][col] = 1'b0;
+        scene_zero[row][col]    = 1'b0;
       end
   endfunction
 
@@ -177,8 +182,26 @@ module ccu_tb;
           scene_invalid[row][col] = 1'b1;
   endfunction
 
+  // One pixel of 0 in the tile, on the given lane of a beat, by default
+  // four lines away from the pixel with the tile value
+  function automatic void scene_zero_at(input int col, input int row, input int lane,
+                                        input int line = -1);
+    scene_zero[row][col]      = 1'b1;
+    scene_zero_lane[row][col] = lane;
+    scene_zero_line[row][col] = (line < 0) ? ((col + row * 5 + 4) & 7) : line;
+  endfunction
+
+  function automatic void scene_zero_box(input int col_lo, input int col_hi, input int row_lo,
+                                         input int row_hi);
+    for (int row = row_lo; row <= row_hi; row++)
+      for (int col = col_lo; col <= col_hi; col++)
+        if (row >= 0 && row < TILE_ROWS && col >= 0 && col < TILE_COLS)
+          scene_zero_at(col, row, (col + 2 * row) & 7);
+  endfunction
+
   // Background 1..3 with boxes of nearer values; no value equals the code
-  function automatic void scene_random(input int boxes, input int invalid_boxes);
+  function automatic void scene_random(input int boxes, input int invalid_boxes,
+                                       input int zero_boxes = 0);
     int value;
     int col;
     int row;
@@ -194,9 +217,15 @@ module ccu_tb;
       row = $urandom_range(TILE_ROWS - 1);
       scene_invalid_box(col, col + $urandom_range(3), row, row + $urandom_range(3));
     end
+    for (int b = 0; b < zero_boxes; b++) begin
+      col = $urandom_range(TILE_COLS - 1);
+      row = $urandom_range(TILE_ROWS - 1);
+      scene_zero_box(col, col + $urandom_range(3), row, row + $urandom_range(3));
+    end
   endfunction
 
-  // One pixel per tile carries the tile value, the others hash below it
+  // One pixel per tile carries the tile value, the others hash below it.
+  // Hashed zeros are raised to the tile value unless source_zeros is set.
   function automatic byte unsigned pixel_value(input int x, input int y);
     int          col;
     int          row;
@@ -206,6 +235,9 @@ module ccu_tb;
     col  = x >> 3;
     row  = (y >> 3) % TILE_ROWS;
     base = int'(scene[row][col]);
+    if (scene_zero[row][col] && (x & 7) == scene_zero_lane[row][col] &&
+        (y & 7) == scene_zero_line[row][col])
+      return 8'h00;
     if (scene_invalid[row][col] && (x & 7) == 3 && (y & 7) == 5)
       return source_invalid;
     if ((x & 7) == ((col * 3 + row) & 7) && (y & 7) == ((col + row * 5) & 7))
@@ -213,7 +245,7 @@ module ccu_tb;
     hash  = (x * 32'd73856093) ^ (y * 32'd19349663);
     hash  = hash ^ (hash >> 13);
     value = int'(hash % (base + 1));
-    if (value == int'(source_invalid))
+    if (value == int'(source_invalid) || (value == 0 && !source_zeros))
       value = base;
     return 8'(value);
   endfunction
@@ -229,7 +261,7 @@ module ccu_tb;
   // Register model
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h0CC0_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0CC0_0002;
 
   localparam logic [7:0] ADDR_ID        = 8'h00;
   localparam logic [7:0] ADDR_INVALID   = 8'h04;
@@ -248,7 +280,8 @@ module ccu_tb;
   localparam logic [7:0] ADDR_VERDICTS  = 8'h40;
 
   camera_t     staging;
-  logic [7:0]  model_invalid = 8'h00;
+  logic [7:0]  model_invalid      = 8'h00;
+  bit          model_zero_invalid = 1'b0;
 
   // Committed sets by version, each in force from the core edge after
   // the reg_clk edge that made it. A version made by a register reset
@@ -260,8 +293,13 @@ module ccu_tb;
   bit          in_use_valid    = 1'b0;
 
   function automatic void registers_to_reset();
-    staging       = default_camera;
-    model_invalid = 8'h00;
+    staging            = default_camera;
+    model_invalid      = 8'h00;
+    model_zero_invalid = 1'b0;
+  endfunction
+
+  function automatic logic [31:0] invalid_value();
+    return {23'h0, model_zero_invalid, model_invalid};
   endfunction
 
   function automatic logic [31:0] camera_field(input logic [7:0] address);
@@ -282,7 +320,7 @@ module ccu_tb;
     known = 1'b1;
     case (address & 8'hFC)
       ADDR_ID:      value = ID_VALUE;
-      ADDR_INVALID: value = 32'(model_invalid);
+      ADDR_INVALID: value = invalid_value();
       ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_FB, ADDR_NEAR:
                     value = camera_field(address);
       ADDR_COMMIT, ADDR_STATUS, ADDR_DONE, ADDR_DROPPED, ADDR_BEATS, ADDR_DISCARDED,
@@ -305,7 +343,10 @@ module ccu_tb;
   function automatic void register_write(input logic [7:0] address, input logic [31:0] data,
                                          input logic [3:0] strobe, input longint cycle);
     case (address & 8'hFC)
-      ADDR_INVALID: if (strobe[0]) model_invalid = data[7:0];
+      ADDR_INVALID: begin
+        if (strobe[0]) model_invalid      = data[7:0];
+        if (strobe[1]) model_zero_invalid = data[8];
+      end
       ADDR_FX:      staging.fx   = merge16(staging.fx, data, strobe);
       ADDR_FY:      staging.fy   = merge16(staging.fy, data, strobe);
       ADDR_CX:      staging.cx   = merge16(staging.cx, data, strobe);
@@ -349,10 +390,11 @@ module ccu_tb;
   localparam int FRAME_SLACK = 256;
 
   // Disparity framing
-  bit           frame_open     = 1'b0;
-  int           frame_line     = 0;
-  int           frame_beat     = 0;
-  byte unsigned frame_invalid  = 8'h00;
+  bit           frame_open         = 1'b0;
+  int           frame_line         = 0;
+  int           frame_beat         = 0;
+  byte unsigned frame_invalid      = 8'h00;
+  bit           frame_zero_invalid = 1'b0;
   byte unsigned build_tiles [TILE_ROWS][TILE_COLS];
 
   // Primitive framing
@@ -396,10 +438,11 @@ module ccu_tb;
   endfunction
 
   function automatic void frame_start_model();
-    frame_open    = 1'b1;
-    frame_line    = 0;
-    frame_beat    = 0;
-    frame_invalid = model_invalid;
+    frame_open         = 1'b1;
+    frame_line         = 0;
+    frame_beat         = 0;
+    frame_invalid      = model_invalid;
+    frame_zero_invalid = model_zero_invalid;
     for (int row = 0; row < TILE_ROWS; row++)
       for (int col = 0; col < TILE_COLS; col++)
         build_tiles[row][col] = 8'h00;
@@ -422,9 +465,7 @@ module ccu_tb;
     // Tile maximum, a beat is one tile wide
     value = 8'h00;
     for (int k = 0; k < 8; k++) begin
-      pixel = data[8*k +: 8];
-      if (pixel == frame_invalid)
-        pixel = 8'hFF;
+      pixel = counted_pixel(data[8*k +: 8], frame_invalid, frame_zero_invalid);
       if (pixel > value)
         value = pixel;
     end
@@ -2605,7 +2646,7 @@ module ccu_tb;
     end
     reg_write(ADDR_INVALID + 8'h08, 32'hFFFF_FFFF);
     expect_register(8'h0C, 32'h0, 32'hFFFF_FFFF, "unmapped address 0C");
-    expect_register(ADDR_INVALID, 32'(model_invalid), 32'hFFFF_FFFF, "INVALID after unmapped write");
+    expect_register(ADDR_INVALID, invalid_value(), 32'hFFFF_FFFF, "INVALID after unmapped write");
 
     // Write and read of one address together
     for (int k = 0; k < 10; k++)
@@ -3019,12 +3060,48 @@ module ccu_tb;
       error($sformatf("%s edge is not on a tile boundary", EDGE_LABEL[side]));
   endtask
 
+  // Sphere whose edge rounds down, the low edges on the positive side of the
+  // centre and the high edges on the negative side, placed with its fixed
+  // edge in the sixteenth of a pixel next to a tile boundary. A rounding up
+  // there moves the edge into the tile beyond.
+  task automatic down_case(input int side, input int focal, input int depth, input int radius,
+                           input int magnitude, output camera_t cam, output sphere_t s);
+    fixed_t f;
+    bit     low;
+    int     offset;
+    int     target;
+    int     centre;
+
+    low = (side % 2) == 0;
+    cam = default_camera;
+    if (side < 2)
+      cam.fx = focal;
+    else
+      cam.fy = focal;
+    offset = low ? radius + magnitude : -radius - magnitude;
+    s      = '{x: 0, y: 0, z: depth, r: radius};
+    if (side < 2)
+      s.x = offset;
+    else
+      s.y = offset;
+
+    f      = project_fixed(cam, s);
+    target = low ? 127 : 0;
+    centre = centre_of(cam, side) + int'((target - f.edges[side].position) & 127);
+    cam    = with_centre(cam, side, centre);
+    f      = project_fixed(cam, s);
+    if (f.edges[side].up || f.edges[side].saturated || (f.edges[side].position & 127) != target)
+      error($sformatf("%s edge does not round down next to a tile boundary", EDGE_LABEL[side]));
+  endtask
+
   // Ten probes of one placed sphere: a tile just outside and just inside each
-  // edge, and the threshold and one below it. Each takes the first free
-  // patch of 16 by 10 tiles that its centre registers can reach.
+  // edge, and the threshold and one below it, or the two tiles of one edge.
+  // Each takes the first free patch of 16 by 10 tiles that its centre
+  // registers can reach.
   bit patch_used [100];
 
-  task automatic add_probes(input camera_t cam, input sphere_t s, ref probe_t probes [$]);
+  task automatic add_probes(input camera_t cam, input sphere_t s, ref probe_t probes [$],
+                            input int only_side = -1);
     fixed_t  f;
     fixed_t  moved;
     probe_t  probe;
@@ -3046,6 +3123,8 @@ module ccu_tb;
     first_col = f.edges[U_LOW].position >>> 7;
     first_row = f.edges[V_LOW].position >>> 7;
     for (int n = 0; n < 10; n++) begin
+      if (only_side >= 0 && n != only_side && n != only_side + 5)
+        continue;
       fits = 1'b0;
       for (patch = 0; patch < 100 && !fits; patch++) begin
         if (patch_used[patch])
@@ -3111,6 +3190,10 @@ module ccu_tb;
         border_case(side, widened[0], focal, depth, radius, magnitude, cam, s);
         add_probes(cam, s, probes);
       end
+    for (int side = 0; side < 4; side++) begin
+      down_case(side, focal, depth, radius, magnitude, cam, s);
+      add_probes(cam, s, probes, side);
+    end
 
     // One probe tile in each patch over a background of 1
     scene_fill(1);
@@ -3145,6 +3228,136 @@ module ccu_tb;
     check_counters();
   endtask
 
+  // ==========================================================================
+  // Last level-4 row, coarse maxima and a commit in a stream
+  // ==========================================================================
+
+  // A near tile in the last tile rows, one frame for each pyramid copy, under
+  // a sphere that starts at level 4 and reaches level-4 row 6
+  task automatic test_bottom_band();
+    sphere_t s;
+    fixed_t  f;
+    int      col;
+
+    watchdog_cycles = 400000;
+    write_camera(default_camera);
+    stimulus::aim_camera = default_camera;
+    for (int v = 700; v < 760; v += 4) begin
+      s = aim(640, v, 2560, 50);
+      f = project_fixed(default_camera, s);
+      if (!f.blocked && f.level == 4 && (f.y1 >> 4) == 6 && f.y1 < TILE_ROWS - 1)
+        break;
+    end
+    if (f.blocked || f.level != 4 || (f.y1 >> 4) != 6)
+      error($sformatf("bottom band sphere starts at level %0d over tile rows %0d to %0d",
+                      f.level, f.y0, f.y1));
+
+    for (int n = 0; n < 2; n++) begin
+      col = f.x0 + 2 + 5 * n;
+      scene_fill(2);
+      scene_box(col, col, f.y1, f.y1, 200);
+      next_frame(newest_frame + 1);
+      send_fixed(probe_prim(s, 3), 3, $sformatf("bottom band in frame %0d", newest_frame));
+    end
+    drain();
+    check_counters();
+  endtask
+
+  // Near tiles beside level-5 spheres, below the first tile row of a level-5
+  // row, must leave every sphere clear at its root window
+  task automatic test_coarse_clear();
+    sphere_t      spheres [$];
+    sphere_t      kept [$];
+    sphere_t      group [8];
+    logic [511:0] prims [$];
+    fixed_t       f;
+
+    watchdog_cycles = 400000;
+    write_camera(default_camera);
+    stimulus::aim_camera = default_camera;
+    scene_fill(2);
+    scene_box(150, 150, 10, 10, 250);
+    scene_box(150, 150, 40, 40, 250);
+    next_frame(newest_frame + 1);
+
+    level_sweep(5, spheres);
+    kept.delete();
+    foreach (spheres[k]) begin
+      f = project_fixed(default_camera, spheres[k]);
+      if (sure_level(default_camera, spheres[k]) == 5 && f.x1 < 128 &&
+          classify(default_camera, spheres[k], newest_frame % SLOTS) == MUST_CLEAR)
+        kept.push_back(spheres[k]);
+    end
+    if (kept.size() < 8)
+      error($sformatf("coarse clear kept %0d of %0d spheres", kept.size(), spheres.size()));
+    else begin
+      for (int n = 0; n < 4; n++) begin
+        foreach (group[k])
+          group[k] = kept[(8 * n + k) % kept.size()];
+        prims.push_back(pack_prim(group));
+      end
+      timed_stream(prims, "level 5 beside near tiles");
+    end
+    check_counters();
+  endtask
+
+  // Back-to-back primitives that clear at first look keep to eight cycles
+  // each while a commit of a changed set takes effect among them
+  task automatic test_commit_stream();
+    sphere_t      spheres [$];
+    sphere_t      group [8];
+    logic [511:0] prims [$];
+    camera_t      changed;
+    int           used;
+    int           verdicts_before;
+    longint       commit_at;
+    longint       stream_end;
+
+    watchdog_cycles = 400000;
+    write_camera(default_camera);
+    stimulus::aim_camera = default_camera;
+    changed    = default_camera;
+    changed.fb = default_camera.fb + 1;
+    scene_fill(2);
+    next_frame(newest_frame + 1);
+
+    level_sweep(0, spheres);
+    used = 0;
+    foreach (spheres[k]) begin
+      if (sure_level(default_camera, spheres[k]) != 0 ||
+          classify(default_camera, spheres[k], newest_frame % SLOTS) != MUST_CLEAR ||
+          classify(changed, spheres[k], newest_frame % SLOTS) != MUST_CLEAR)
+        continue;
+      group[used % 8] = spheres[k];
+      used++;
+      if (used % 8 == 0)
+        prims.push_back(pack_prim(group));
+    end
+
+    // Staging first, so that only the commit falls inside the stream
+    write_camera(changed, 1'b0);
+    verdicts_before = stat_verdicts;
+    fork
+      begin
+        timed_stream(prims, "across a commit");
+        stream_end = core_cycle;
+      end
+      begin
+        while (stat_verdicts < verdicts_before + 4)
+          @(negedge core_clk);
+        commit_camera();
+        commit_at = core_cycle;
+      end
+    join
+    if (commit_at + 64 > stream_end)
+      error($sformatf("commit in cycle %0d came too late for the stream ending in cycle %0d",
+                      commit_at, stream_end));
+
+    write_camera(default_camera);
+    drain();
+    check_counters();
+  endtask
+
   // ==========================================================================
   // Descent queue at its bound
   // ==========================================================================
@@ -3331,6 +3544,304 @@ module ccu_tb;
     check_counters();
   endtask
 
+  // ==========================================================================
+  // Zero as invalid
+  // ==========================================================================
+
+  // Sphere of about 12 px at 10 m over the centre of a tile, threshold 7
+  function automatic sphere_t tile_sphere(input int col, input int row);
+    return aim(8 * col + 4, 8 * row + 4, 2560, 12);
+  endfunction
+
+  // Clear fillers along row 75, with tile spheres at the given indices
+  function automatic logic [511:0] tile_prim(input int index, input int col, input int row,
+                                             input int second = -1, input int second_col = 0,
+                                             input int second_row = 0);
+    logic [511:0] spheres;
+    spheres = probe_prim(tile_sphere(col, row), index);
+    if (second >= 0)
+      spheres[64*second +: 64] = pack_sphere(tile_sphere(second_col, second_row));
+    return spheres;
+  endfunction
+
+  // Verdict of a sphere by the fixed-width projection over the stored tiles
+  function automatic bit fixed_blocks(input camera_t cam, input sphere_t s, input int slot);
+    fixed_t f;
+    f = project_fixed(cam, s);
+    if (f.blocked)
+      return 1'b1;
+    for (int row = f.y0; row <= f.y1; row++)
+      for (int col = f.x0; col <= f.x1; col++)
+        if (int'(frame_tiles[slot][row][col]) >= f.threshold)
+          return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // The reference must fix the verdict (clear for an index of -1) before
+  // the bench asks for its exact bits. A sphere on the image border, which
+  // the reference leaves free, is decided by the fixed-width projection.
+  task automatic send_fixed(input logic [511:0] spheres, input int index, input string name);
+    sphere_class_t classes [8];
+    sphere_class_t want;
+    bit            fixed;
+    camera_t       cam;
+    sphere_t       s;
+    string         meant;
+
+    fixed = 1'b1;
+    cam   = committed_set[committed_set.size() - 1];
+    for (int k = 0; k < 8; k++) begin
+      s          = unpack_sphere(spheres[64*k +: 64]);
+      classes[k] = classify(cam, s, newest_frame % SLOTS);
+      if (classes[k] == EITHER)
+        classes[k] = fixed_blocks(cam, s, newest_frame % SLOTS) ? MUST_BLOCK : MUST_CLEAR;
+      want = (k == index) ? MUST_BLOCK : MUST_CLEAR;
+      if ((index < 0 || k <= index) && classes[k] != want)
+        fixed = 1'b0;
+    end
+    if (!fixed) begin
+      if (index < 0)
+        meant = "clear";
+      else
+        meant = $sformatf("blocked at %0d", index);
+      error($sformatf("case %s has classes %s in frame %0d, meant %s", name,
+                      classes_text(classes), newest_frame, meant));
+    end
+    send_exact(spheres, verdict_flags(index >= 0, (index >= 0) ? index : 0));
+  endtask
+
+  task automatic next_frame(input int number);
+    fork send_frame(); join_none
+    wait_frame(number);
+    wait_disp_idle();
+    core_wait(FRAME_SLACK);
+  endtask
+
+  // Row 40 holds a zero over background 2 at column 30, a zero in a tile of
+  // 200 at column 80 and a tile of 200 at column 130. Column 55 of row 20 is
+  // a tile of zeros.
+  function automatic void zero_scene();
+    scene_fill(2);
+    scene_zero_box(30, 30, 40, 40);
+    scene_box(80, 80, 40, 40, 200);
+    scene_zero_box(80, 80, 40, 40);
+    scene_box(130, 130, 40, 40, 200);
+    scene_box(55, 55, 20, 20, 0);
+  endfunction
+
+  // With the bit at 0 a zero is far and only the tiles of 200 block
+  task automatic zero_cases(input bit zero_invalid);
+    string setting;
+    setting = zero_invalid ? "ZERO_INVALID 1" : "ZERO_INVALID 0";
+    send_fixed(tile_prim(2, 30, 40), zero_invalid ? 2 : -1, {"zero behind sphere 2, ", setting});
+    send_fixed(tile_prim(0, 30, 40), zero_invalid ? 0 : -1, {"zero behind sphere 0, ", setting});
+    send_fixed(tile_prim(7, 55, 20), zero_invalid ? 7 : -1, {"zero tile behind sphere 7, ", setting});
+    send_fixed(tile_prim(3, 30, 40, 5, 130, 40), zero_invalid ? 3 : 5,
+               {"zero behind sphere 3, obstacle at 5, ", setting});
+    send_fixed(tile_prim(4, 80, 40), 4, {"zero in a tile in front of sphere 4, ", setting});
+    send_fixed(tile_prim(1, 130, 40, 6, 55, 20), 1, {"obstacle at 1, zero tile at 6, ", setting});
+    send_fixed(probe_prim(tile_sphere(30, 44), 6), -1, {"zero beside sphere 6, ", setting});
+  endtask
+
+  task automatic test_zero_invalid();
+    watchdog_cycles = 900000;
+    commit_camera();
+    reg_write(ADDR_INVALID, 32'h0000_0011);
+    source_invalid = 8'h11;
+    source_zeros   = 1'b0;
+    zero_scene();
+
+    // Bit at 0, as release 1.0
+    next_frame(1);
+    zero_cases(1'b0);
+    drain();
+
+    // Bit 8 written alone
+    reg_write(ADDR_INVALID, 32'h0000_0100, 4'h2);
+    next_frame(2);
+    zero_cases(1'b1);
+    drain();
+
+    // Zero boxes over a random scene
+    scene_random(60, 6, 24);
+    fork send_frame(); join_none
+    send_random_prims(10);
+    wait_frame(3);
+    send_random_prims(200);
+    drain();
+    check_counters();
+
+    // A register reset alone clears the bit, and the code is written again
+    // without it
+    pulse_resets(1'b0, 1'b1);
+    wait_out_of_reset();
+    expect_register(ADDR_INVALID, 32'h0, 32'hFFFF_FFFF, "INVALID after register reset");
+    reg_write(ADDR_INVALID, 32'h0000_0111, 4'h1);
+    commit_camera();
+    zero_scene();
+    next_frame(4);
+    zero_cases(1'b0);
+    send_random_prims(40);
+    drain();
+    check_counters();
+  endtask
+
+  // Zero tiles in rows 5 and 90, before and after the line at which bit 8
+  // changes within a frame, and zeros in the first and last beat of a frame
+  task automatic test_zero_midframe();
+    logic [31:0] writes [3] = '{32'h0000_0100, 32'h0000_FE11, 32'hFFFF_FFFF};
+    logic [3:0]  strobes [3] = '{4'h2, 4'h3, 4'hE};
+    bit          zero_invalid;
+    sphere_t     first_beat;
+    sphere_t     last_beat;
+    fixed_t      f;
+
+    watchdog_cycles = 700000;
+    commit_camera();
+    reg_write(ADDR_INVALID, 32'h0000_0011);
+    source_invalid = 8'h11;
+    source_zeros   = 1'b0;
+    scene_fill(2);
+    scene_zero_box(30, 30, 5, 5);
+    scene_zero_box(100, 100, 90, 90);
+    scene_zero_at(0, 0, 5, 0);
+    scene_zero_at(TILE_COLS - 1, TILE_ROWS - 1, 7, 7);
+    first_beat = aim(12, 12, 2560, 4);
+    last_beat  = aim(1267, 787, 2560, 4);
+    f = project_fixed(default_camera, first_beat);
+    if (f.blocked || f.x0 != 0 || f.y0 != 0)
+      error("the sphere of the first beat is not on tile 0,0 of the image");
+    f = project_fixed(default_camera, last_beat);
+    if (f.blocked || f.x1 != TILE_COLS - 1 || f.y1 != TILE_ROWS - 1)
+      error("the sphere of the last beat is not on the last tile of the image");
+
+    // Frame 1 starts at 0 and is written to 1, frame 2 back to 0, frame 3
+    // to 1 under strobes that leave the code
+    zero_invalid = 1'b0;
+    for (int number = 1; number <= 3; number++) begin
+      fork send_frame(); join_none
+      while (!frame_open || frame_line < 400)
+        @(negedge core_clk);
+      reg_write(ADDR_INVALID, writes[number - 1], strobes[number - 1]);
+      expect_register(ADDR_INVALID, {23'h0, ~zero_invalid, 8'h11}, 32'hFFFF_FFFF,
+                      "INVALID written within a frame");
+      wait_frame(number);
+      wait_disp_idle();
+      core_wait(FRAME_SLACK);
+      send_fixed(tile_prim(2, 30, 5), zero_invalid ? 2 : -1,
+                 $sformatf("zero ahead of the write, frame %0d", number));
+      send_fixed(tile_prim(5, 100, 90), zero_invalid ? 5 : -1,
+                 $sformatf("zero after the write, frame %0d", number));
+      send_fixed(probe_prim(first_beat, 1), zero_invalid ? 1 : -1,
+                 $sformatf("zero in the first beat, frame %0d", number));
+      send_fixed(probe_prim(last_beat, 6), zero_invalid ? 6 : -1,
+                 $sformatf("zero in the last beat, frame %0d", number));
+      drain();
+      zero_invalid = ~zero_invalid;
+    end
+    check_counters();
+  endtask
+
+  // Each lane of a beat alone carries a zero, in tiles 18 columns apart
+  task automatic test_zero_lanes();
+    watchdog_cycles = 500000;
+    commit_camera();
+    reg_write(ADDR_INVALID, 32'h0000_0111);
+    source_invalid = 8'h11;
+    source_zeros   = 1'b0;
+    scene_fill(2);
+    for (int lane = 0; lane < 8; lane++)
+      scene_zero_at(12 + 18 * lane, 30 + lane, lane);
+
+    next_frame(1);
+    for (int lane = 0; lane < 8; lane++)
+      send_fixed(tile_prim(lane, 12 + 18 * lane, 30 + lane), lane,
+                 $sformatf("zero on lane %0d", lane));
+    drain();
+
+    // The same lanes with the bit at 0
+    reg_write(ADDR_INVALID, 32'h0000_0000, 4'h2);
+    next_frame(2);
+    for (int lane = 0; lane < 8; lane++)
+      send_fixed(tile_prim(lane, 12 + 18 * lane, 30 + lane), -1,
+                 $sformatf("zero on lane %0d with the bit at 0", lane));
+    drain();
+    check_counters();
+  endtask
+
+  task automatic test_zero_invalid_regs();
+    logic [31:0] data [3] = '{32'hFFFF_FFFF, 32'hFFFF_FEFF, 32'h0000_01A5};
+    logic [31:0] old;
+    logic [31:0] want;
+    logic [31:0] value;
+    bit          done;
+
+    watchdog_cycles = 100000;
+    expect_register(ADDR_ID, 32'h0CC0_0002, 32'hFFFF_FFFF, "ID of release 1.1");
+    expect_register(ADDR_INVALID, 32'h0, 32'hFFFF_FFFF, "INVALID at reset");
+
+    // Every strobe pattern, each over the complement of its data, with bits
+    // 31:9 reading 0
+    foreach (data[n])
+      for (int strobe = 0; strobe < 16; strobe++) begin
+        old = {23'h0, ~data[n][8:0]};
+        reg_write(ADDR_INVALID, old);
+        reg_write(ADDR_INVALID, data[n], 4'(strobe));
+        want = old;
+        if (strobe[0])
+          want[7:0] = data[n][7:0];
+        if (strobe[1])
+          want[8] = data[n][8];
+        expect_register(ADDR_INVALID, want, 32'hFFFF_FFFF,
+                        $sformatf("INVALID after %08h under strobe %h", data[n], strobe));
+      end
+
+    // Writes of all ones to every other address leave the register
+    reg_write(ADDR_INVALID, 32'h0);
+    for (int address = 0; address < 'h100; address += 4) begin
+      if (address == ADDR_INVALID)
+        continue;
+      reg_write(8'(address), 32'hFFFF_FFFF);
+      expect_register(ADDR_INVALID, 32'h0, 32'hFFFF_FFFF,
+                      $sformatf("INVALID after a write to %02h", address));
+    end
+
+    // Read and write of bit 8 in one edge
+    for (int k = 0; k < 6; k++)
+      fork
+        reg_write(ADDR_INVALID, {23'h0, k[0], 8'h33}, 4'h2);
+        reg_read(ADDR_INVALID, value);
+      join
+
+    // Register reset alone, then core reset alone
+    reg_write(ADDR_INVALID, 32'h0000_01A5);
+    pulse_resets(1'b0, 1'b1);
+    wait_out_of_reset();
+    expect_register(ADDR_INVALID, 32'h0, 32'hFFFF_FFFF, "INVALID after register reset");
+    expect_register(ADDR_ID, 32'h0CC0_0002, 32'hFFFF_FFFF, "ID after register reset");
+    reg_write(ADDR_INVALID, 32'h0000_015A);
+    pulse_resets(1'b1, 1'b0);
+    wait_out_of_reset();
+    expect_register(ADDR_INVALID, 32'h15A, 32'hFFFF_FFFF, "INVALID after core reset");
+
+    // Register reset in each cycle of a write of bit 8, then the bit written
+    // again after the last release
+    for (int offset = 0; offset < 6; offset++) begin
+      fork
+        axil_write(ADDR_INVALID, 32'h0000_0100, 4'h2, done);
+        begin
+          repeat (offset) @(negedge core_clk);
+          pulse_resets(1'b0, 1'b1);
+        end
+      join
+      wait_out_of_reset();
+      expect_register(ADDR_INVALID, 32'h0, 32'hFFFF_FFFF, "INVALID after reset during write");
+    end
+    reg_write(ADDR_INVALID, 32'h0000_0100, 4'h2);
+    expect_register(ADDR_INVALID, 32'h100, 32'hFFFF_FFFF, "INVALID written after register reset");
+    reg_write(ADDR_INVALID, 32'h0);
+  endtask
+
   // ==========================================================================
   // Power-up
   // ==========================================================================
@@ -3483,6 +3994,7 @@ module ccu_tb;
     prim_gap_pct         = 20;
     verdict_ready_pct    = 80;
     source_invalid       = 8'h00;
+    source_zeros         = 1'b1;
     disp_abort           = 1'b0;
     prim_abort           = 1'b0;
     watchdog_cycles      = 400000;
@@ -3492,24 +4004,31 @@ module ccu_tb;
   task automatic run_test(input string name);
     test_start = core_cycle;
     case (name)
-      "workload":     test_workload();
-      "verdicts":     test_verdicts();
-      "frames":       test_frames();
-      "copy_switch":  test_copy_switch();
-      "limits":       test_limits();
-      "framing":      test_framing();
-      "commit":       test_commit();
-      "backpressure": test_backpressure();
-      "core_reset":   test_core_reset();
-      "reg_reset":    test_reg_reset();
-      "resets":       test_resets();
-      "registers":    test_registers();
-      "power_up":     test_power_up();
-      "camera_reset": test_camera_reset();
-      "start_error":  test_start_error();
-      "rounding":     test_rounding();
-      "queue_peak":   test_queue_peak();
-      default:        error($sformatf("unknown test %s", name));
+      "workload":          test_workload();
+      "verdicts":          test_verdicts();
+      "frames":            test_frames();
+      "copy_switch":       test_copy_switch();
+      "limits":            test_limits();
+      "framing":           test_framing();
+      "commit":            test_commit();
+      "backpressure":      test_backpressure();
+      "core_reset":        test_core_reset();
+      "reg_reset":         test_reg_reset();
+      "resets":            test_resets();
+      "registers":         test_registers();
+      "power_up":          test_power_up();
+      "camera_reset":      test_camera_reset();
+      "start_error":       test_start_error();
+      "rounding":          test_rounding();
+      "queue_peak":        test_queue_peak();
+      "bottom_band":       test_bottom_band();
+      "coarse_clear":      test_coarse_clear();
+      "commit_stream":     test_commit_stream();
+      "zero_invalid":      test_zero_invalid();
+      "zero_midframe":     test_zero_midframe();
+      "zero_lanes":        test_zero_lanes();
+      "zero_invalid_regs": test_zero_invalid_regs();
+      default:             error($sformatf("unknown test %s", name));
     endcase
   endtask
 
diff --git a/tests/test_model.py b/tests/test_model.py
index 03aab61..91b0d86 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -14,9 +14,9 @@ sys.path.insert(0, str(ROOT / "model"))
 sys.path.insert(0, str(ROOT / "tests"))
 
 from ccu_model import (  # noqa: E402
-    BLOCKED, NO_CAMERA, NO_FRAME, Camera, CameraRegisters, DIVERGENCES, RECIP_MARGIN, TILE,
-    build_pyramid, primitive_verdict, project_exact, project_fixed, reciprocal, sphere_blocked,
-    start_level)
+    BLOCKED, ID_VALUE, NO_CAMERA, NO_FRAME, Camera, CameraRegisters, DIVERGENCES, InvalidRegister,
+    RECIP_MARGIN, TILE, build_pyramid, counted_pixel, primitive_verdict, project_exact,
+    project_fixed, reciprocal, sphere_blocked, start_level)
 import sphere_cases  # noqa: E402
 
 RANDOM_CASES = 12000
@@ -230,6 +230,129 @@ def test_register_reset_answers_no_camera():
         0x00000105 | BLOCKED | NO_FRAME
 
 
+# ----------------------------------------------------------------------------
+# Zero as invalid
+# ----------------------------------------------------------------------------
+
+CODE = 0x11
+
+
+def zero_frame(zeros=(), obstacles=()):
+    """Background 2 with single zero pixels and single pixels of 200."""
+    rows = [bytearray([2]) * 1280 for _ in range(800)]
+    for line, column in zeros:
+        rows[line][column] = 0
+    for line, column in obstacles:
+        rows[line][column] = 200
+    return rows
+
+
+def test_counted_pixel():
+    assert counted_pixel(0, CODE) == 0
+    assert counted_pixel(0, CODE, zero_invalid=True) == 255
+    assert counted_pixel(CODE, CODE, zero_invalid=True) == 255
+    assert counted_pixel(1, CODE, zero_invalid=True) == 1
+    assert counted_pixel(0, 0) == 255
+    assert counted_pixel(0, 0, zero_invalid=True) == 255
+
+
+def test_zero_pixel_in_the_pyramid():
+    rows = zero_frame(zeros=[(403, 641)])
+    off = build_pyramid(rows, invalid=CODE)
+    on = build_pyramid(rows, invalid=CODE, zero_invalid=True)
+    assert off[0][50][80] == 2 and off[5][1][2] == 2
+    assert on[0][50][80] == 255 and on[5][1][2] == 255
+    assert on[0][50][81] == 2
+
+    # The code itself still counts, and a code of 0 needs no bit
+    rows[10][5] = CODE
+    assert build_pyramid(rows, invalid=CODE, zero_invalid=True)[0][1][0] == 255
+    assert build_pyramid(rows, invalid=CODE)[0][1][0] == 255
+    assert build_pyramid(zero_frame(zeros=[(403, 641)]), invalid=0)[0][50][80] == 255
+
+
+def test_zero_pixel_on_every_lane():
+    for lane in range(8):
+        column = 8 * (20 + 3 * lane) + lane
+        line = 8 * 30 + lane
+        rows = zero_frame(zeros=[(line, column)])
+        off = build_pyramid(rows, invalid=CODE)
+        on = build_pyramid(rows, invalid=CODE, zero_invalid=True)
+        assert off[0][30][20 + 3 * lane] == 2, lane
+        assert on[0][30][20 + 3 * lane] == 255, lane
+        assert sum(value == 255 for row in on[0] for value in row) == 1, lane
+
+
+def test_zero_pixel_verdicts():
+    camera = Camera()
+    far = (-512, 0, 4 * 256, 64)
+    centre = (0, 0, 512, 32)
+    right = (256, 0, 512, 32)
+    spheres = [far] * 3 + [centre] + [far] + [right] + [far] * 2
+
+    # Zero behind sphere 3, an obstacle in front of sphere 5
+    rows = zero_frame(zeros=[(403, 641)], obstacles=[(403, 961)])
+    off = build_pyramid(rows, invalid=CODE)
+    on = build_pyramid(rows, invalid=CODE, zero_invalid=True)
+    assert primitive_verdict(spheres, camera, off, 2, 0x0201) == 0x02000201 | BLOCKED | 5 << 17
+    assert primitive_verdict(spheres, camera, on, 3, 0x0202) == 0x03000202 | BLOCKED | 3 << 17
+
+    # Zero alone: clear as in release 1.0, blocked with the bit
+    rows = zero_frame(zeros=[(403, 641)])
+    off = build_pyramid(rows, invalid=CODE)
+    on = build_pyramid(rows, invalid=CODE, zero_invalid=True)
+    assert primitive_verdict(spheres, camera, off, 4, 0x0203) == 0x04000203
+    assert primitive_verdict(spheres, camera, on, 5, 0x0204) == 0x05000204 | BLOCKED | 3 << 17
+    assert primitive_verdict(spheres, camera, build_pyramid(rows, invalid=CODE), 4, 0x0205) == \
+        primitive_verdict(spheres, camera, build_pyramid(zero_frame(), invalid=CODE), 4, 0x0205)
+
+
+def test_invalid_register():
+    assert ID_VALUE == 0x0CC00002
+    register = InvalidRegister()
+    assert register.read() == 0
+
+    # Bits 31:9 read 0
+    register.write(0xFFFFFFFF)
+    assert register.read() == 0x1FF
+
+    register.register_reset()
+    assert register.read() == 0 and register.sample() == (0, False)
+
+    # Bit 8 under strobe bit 1, bits 7:0 under strobe bit 0
+    register.write(0x1FF, strobe=0x1)
+    assert register.read() == 0x0FF
+    register.write(0x100, strobe=0x2)
+    assert register.read() == 0x1FF
+    register.write(0x0AB, strobe=0xD)
+    assert register.read() == 0x1AB
+    register.write(0x000, strobe=0x2)
+    assert register.read() == 0x0AB
+    register.write(0x1FF, strobe=0xC)
+    assert register.read() == 0x0AB
+
+    register.write(0x111)
+    register.core_reset()
+    assert register.sample() == (0x11, True)
+
+
+def test_zero_invalid_holds_for_the_frame():
+    rows = zero_frame(zeros=[(8 * 90 + 2, 8 * 100 + 5)])
+    register = InvalidRegister()
+    register.write(CODE)
+
+    # A write within a frame reaches only the next one
+    code, zero_invalid = register.sample()
+    register.write(0x100 | CODE)
+    first = build_pyramid(rows, code, zero_invalid)
+    code, zero_invalid = register.sample()
+    register.write(CODE)
+    second = build_pyramid(rows, code, zero_invalid)
+    code, zero_invalid = register.sample()
+    third = build_pyramid(rows, code, zero_invalid)
+    assert [frame[0][90][100] for frame in (first, second, third)] == [2, 255, 2]
+
+
 # ----------------------------------------------------------------------------
 # Reciprocal
 # ----------------------------------------------------------------------------
