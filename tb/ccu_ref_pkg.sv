// ============================================================================
// ccu_ref_pkg.sv   Exact-arithmetic reference of the sphere test
// ============================================================================

`ifndef CCU_REF_PKG_SV
`define CCU_REF_PKG_SV

package ccu_ref_pkg;

  localparam int TILE_COLS = 160;
  localparam int TILE_ROWS = 100;
  localparam int SLOTS     = 8;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  // Register values as written, fx to fb with 4 and near with 8 fraction bits
  typedef struct {
    int fx;
    int fy;
    int cx;
    int cy;
    int fb;
    int near;
  } camera_t;

  // Raw sphere fields, two's complement with 8 fraction bits
  typedef struct {
    int x;
    int y;
    int z;
    int r;
  } sphere_t;

  typedef enum int {MUST_CLEAR = 0, MUST_BLOCK = 1, EITHER = 2} sphere_class_t;

  typedef struct {
    bit     early_block;
    bit     off_image;
    int     col_lo;
    int     col_hi;
    int     row_lo;
    int     row_hi;
    longint t_num;
    longint t_den;
    int     t_ceil;
  } projection_t;

  // --------------------------------------------------------------------------
  // Stored frames
  // --------------------------------------------------------------------------

  // Tile maxima of complete frames, invalid pixels already taken as 255
  byte unsigned frame_tiles  [SLOTS][TILE_ROWS][TILE_COLS];
  int           frame_number [SLOTS];

  camera_t default_camera = '{fx: 'h2800, fy: 'h2800, cx: 'h2800, cy: 'h1900,
                              fb: 'h0400, near: 'h0040};

  // --------------------------------------------------------------------------
  // Reference functions
  // --------------------------------------------------------------------------

  // Kept in a class because its methods are compiled once rather than at
  // every call site
  class reference;

    // Fields

    static function automatic sphere_t unpack_sphere(input logic [63:0] word);
      sphere_t s;
      s.x = int'($signed(word[15:0]));
      s.y = int'($signed(word[31:16]));
      s.z = int'($signed(word[47:32]));
      s.r = int'($signed(word[63:48]));
      return s;
    endfunction

    static function automatic logic [63:0] pack_sphere(input sphere_t s);
      return {s.r[15:0], s.z[15:0], s.y[15:0], s.x[15:0]};
    endfunction

    static function automatic longint floor_div(input longint num, input longint den);
      longint q;
      q = num / den;
      if ((num % den != 0) && ((num < 0) != (den < 0)))
        q = q - 1;
      return q;
    endfunction

    // Exact projection

    // Edge numerators are u*16*Z in units where Z carries 8 fraction bits, so
    // u_lo = (C*Z + F*(a-r)) / (16*Z) and the tile is that over 8.
    static function automatic void axis(input int centre_reg, input int focal_reg, input int a,
                                 input sphere_t s, input int limit_px,
                                 output bit off, output int tile_lo, output int tile_hi);
      longint z_lo;
      longint z_hi;
      longint num_lo;
      longint num_hi;
      z_lo   = ((a - s.r) < 0) ? longint'(s.z - s.r) : longint'(s.z + s.r);
      z_hi   = ((a + s.r) > 0) ? longint'(s.z - s.r) : longint'(s.z + s.r);
      num_lo = longint'(centre_reg) * z_lo + longint'(focal_reg) * longint'(a - s.r);
      num_hi = longint'(centre_reg) * z_hi + longint'(focal_reg) * longint'(a + s.r);
      off    = (num_lo < 0) || (num_hi >= longint'(limit_px) * 16 * z_hi);
      tile_lo = int'(floor_div(num_lo, 128 * z_lo));
      tile_hi = int'(floor_div(num_hi, 128 * z_hi));
    endfunction

    static function automatic projection_t project(input camera_t cam, input sphere_t s);
      projection_t p;
      bit          off_u;
      bit          off_v;
      int          near_limit;
      p = '{default: 0};
      near_limit = (cam.near < 1) ? 1 : cam.near;
      if (s.r < 0 || (s.z - s.r) <= near_limit) begin
        p.early_block = 1'b1;
        return p;
      end
      axis(cam.cx, cam.fx, s.x, s, 1280, off_u, p.col_lo, p.col_hi);
      axis(cam.cy, cam.fy, s.y, s, 800, off_v, p.row_lo, p.row_hi);
      p.off_image = off_u || off_v;
      p.t_num     = longint'(cam.fb) * 16;
      p.t_den     = longint'(s.z + s.r);
      p.t_ceil    = int'((p.t_num + p.t_den - 1) / p.t_den);
      return p;
    endfunction

    // Classes

    static function automatic bit any_at_or_above(input int slot, input int c0, input int c1,
                                           input int r0, input int r1, input int level);
      for (int row = r0; row <= r1; row++)
        for (int col = c0; col <= c1; col++)
          if (int'(frame_tiles[slot][row][col]) >= level)
            return 1'b1;
      return 1'b0;
    endfunction

    // MUST_BLOCK uses min(ceil(t), 255), because the hardware threshold is at
    // most both. MUST_CLEAR allows one tile of rectangle growth on every side
    // and a threshold of ceil(t)-2, saturated at 255.
    static function automatic sphere_class_t classify(input camera_t cam, input sphere_t s,
                                               input int slot);
      projection_t p;
      int          level_high;
      int          level_low;
      p = project(cam, s);
      if (p.early_block || p.off_image)
        return MUST_BLOCK;
      level_high = (p.t_ceil > 255) ? 255 : p.t_ceil;
      if (any_at_or_above(slot, p.col_lo, p.col_hi, p.row_lo, p.row_hi, level_high))
        return MUST_BLOCK;
      if (p.col_lo < 1 || p.row_lo < 1 || p.col_hi > TILE_COLS - 2 || p.row_hi > TILE_ROWS - 2)
        return EITHER;
      level_low = p.t_ceil - 2;
      if (level_low > 255)
        level_low = 255;
      if (any_at_or_above(slot, p.col_lo - 1, p.col_hi + 1, p.row_lo - 1, p.row_hi + 1, level_low))
        return EITHER;
      return MUST_CLEAR;
    endfunction

    // Verdict freedom

    static function automatic bit verdict_allowed(input sphere_class_t classes [8], input bit blocked,
                                           input int index);
      if (!blocked) begin
        foreach (classes[k])
          if (classes[k] == MUST_BLOCK)
            return 1'b0;
        return index == 0;
      end
      for (int k = 0; k < index; k++)
        if (classes[k] == MUST_BLOCK)
          return 1'b0;
      return classes[index] != MUST_CLEAR;
    endfunction

    static function automatic bit is_ambiguous(input sphere_class_t classes [8]);
      foreach (classes[k]) begin
        if (classes[k] == MUST_BLOCK)
          return 1'b0;
        if (classes[k] == EITHER)
          return 1'b1;
      end
      return 1'b0;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Short names
  // --------------------------------------------------------------------------

  function automatic sphere_t unpack_sphere(input logic [63:0] word);
    return reference::unpack_sphere(word);
  endfunction

  function automatic logic [63:0] pack_sphere(input sphere_t s);
    return reference::pack_sphere(s);
  endfunction

  function automatic projection_t project(input camera_t cam, input sphere_t s);
    return reference::project(cam, s);
  endfunction

  function automatic sphere_class_t classify(input camera_t cam, input sphere_t s, input int slot);
    return reference::classify(cam, s, slot);
  endfunction

  function automatic bit verdict_allowed(input sphere_class_t classes [8], input bit blocked,
                                         input int index);
    return reference::verdict_allowed(classes, blocked, index);
  endfunction

  function automatic bit is_ambiguous(input sphere_class_t classes [8]);
    return reference::is_ambiguous(classes);
  endfunction

endpackage

`endif
