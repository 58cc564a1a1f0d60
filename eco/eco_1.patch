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
