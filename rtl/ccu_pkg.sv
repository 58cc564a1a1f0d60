// ============================================================================
// ccu_pkg.sv   Shared constants of the clearance checker
// ============================================================================

package ccu_pkg;

  // Image and base level
  localparam int IMAGE_WIDTH   = 1280;
  localparam int IMAGE_HEIGHT  = 800;
  localparam int BEATS_PER_LINE = 160;
  localparam int TILE_COLS     = 160;
  localparam int TILE_ROWS     = 100;

  // Stored levels 0 to 5
  localparam int LEVELS        = 6;
  localparam int L1_COLS       = 80;
  localparam int L1_ROWS       = 50;
  localparam int L2_COLS       = 40;
  localparam int L2_ROWS       = 25;
  localparam int L3_COLS       = 20;
  localparam int L3_ROWS       = 13;
  localparam int L4_COLS       = 10;
  localparam int L4_ROWS       = 7;
  localparam int L5_COLS       = 5;
  localparam int L5_ROWS       = 4;
  localparam int L3_BASE_ADDR  = 128;

  // Window lanes at the compare array
  localparam int LANES         = 64;

  // Descent
  localparam int SPHERE_SLOTS  = 16;
  localparam int PRIM_SLOTS    = 4;

endpackage
