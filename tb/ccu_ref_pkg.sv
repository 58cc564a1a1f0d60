// ============================================================================
// ccu_ref_pkg.sv   Reference sphere test, projection and descent loop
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

  // One edge of the fixed-width datapath, in sixteenths of a pixel, with the
  // scaled magnitude and the shift that decide its rounding
  typedef struct {
    longint position;
    bit     up;
    bit     saturated;
    longint scaled;
    int     exponent;
  } fixed_edge_t;

  // Outputs of the projection pipeline, bit for bit
  typedef struct {
    bit          blocked;
    bit          early_block;
    int          level;
    int          x0;
    int          x1;
    int          y0;
    int          y1;
    int          threshold;
    fixed_edge_t edges [4];
  } fixed_t;

  typedef enum int {U_LOW = 0, U_HIGH = 1, V_LOW = 2, V_HIGH = 3} edge_name_t;

  // A window of the descent loop and the sphere that it belongs to
  typedef struct {
    int level;
    int col;
    int row;
    int sphere;
  } loop_window_t;

  // Rectangle in base tiles and threshold of a sphere in the loop
  typedef struct {
    int x0;
    int x1;
    int y0;
    int y1;
    int threshold;
    int level;
  } loop_sphere_t;

  // What the loop does in one cycle: the window at the macro pins, if any,
  // and the queue entries held in that cycle
  typedef struct {
    bit           issued;
    loop_window_t window;
    int           queued;
  } loop_cycle_t;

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

    // Fixed-width projection

    static function automatic int bit_length(input longint value);
      int length;
      length = 0;
      while (value > 0) begin
        value = value >> 1;
        length++;
      end
      return length;
    endfunction

    // Mantissa in [2^15, 2^16) and exponent of a 16-bit depth
    static function automatic void normalize16(input longint value, output longint mantissa,
                                               output int exponent);
      exponent = bit_length(value) - 1;
      if (exponent < 0)
        exponent = 0;
      mantissa = (value << (15 - exponent)) & 'hFFFF;
    endfunction

    // Table seed and one Newton step, at most 2 LSB below 2^29/mantissa
    static function automatic longint reciprocal(input longint mantissa);
      longint divisor;
      longint seed;
      longint residual;
      longint correction;
      divisor    = 257 + 2 * ((mantissa >> 8) & 'h7F);
      seed       = (131072 + divisor) / (2 * divisor);
      residual   = (~((mantissa * seed) >> 6)) & 'h7FF;
      if (residual >= 'h400)
        residual = residual - 'h800;
      correction = seed * residual;
      correction = correction >>> 11;
      return ((seed << 6) + correction) & 'h7FFF;
    endfunction

    // Reciprocals and exponents of the near depth z - r and the far depth z + r
    static function automatic void depth_reciprocals(input int z, input int r,
                                                     output longint near_q, output int near_e,
                                                     output longint far_q, output int far_e);
      longint near_m;
      longint far_m;
      normalize16(longint'(z - r) & 'hFFFF, near_m, near_e);
      normalize16(longint'(z + r) & 'hFFFF, far_m, far_e);
      near_q = reciprocal(near_m);
      far_q  = reciprocal(far_m);
    endfunction

    // The low edge rounds its magnitude up on the negative side and the high
    // edge on the positive side, each with the near depth
    static function automatic fixed_edge_t fixed_edge(input int coord, input int radius,
                                                      input bit low, input int focal,
                                                      input int centre, input longint near_q,
                                                      input int near_e, input longint far_q,
                                                      input int far_e);
      fixed_edge_t result;
      longint      offset;
      bit          negative;
      longint      magnitude;
      longint      product;
      int          shift;
      longint      normal;
      longint      q;
      int          e;
      longint      shifted;
      longint      size;

      offset    = low ? longint'(coord) - radius : longint'(coord) + radius;
      negative  = offset < 0;
      result.up   = low ? negative : (offset > 0);
      magnitude = (negative ? -offset : offset) & 'hFFFF;
      product   = longint'(focal) * magnitude;
      shift     = 32 - bit_length(product);
      normal    = ((product << shift) >> 16) & 'hFFFF;
      q         = result.up ? near_q : far_q;
      e         = result.up ? near_e : far_e;
      result.scaled   = (normal + result.up) * (q + 2 * result.up);
      result.exponent = shift + e - 14;
      if (result.exponent < 0) begin
        result.saturated = 1'b1;
        shifted        = 0;
      end else begin
        shifted        = (result.scaled >> 12) >> result.exponent;
        result.saturated = shifted >= (longint'(1) << 17);
      end
      size          = result.saturated ? 'h1FFFF : (shifted & 'h1FFFF) + result.up;
      result.position = negative ? longint'(centre) - size : longint'(centre) + size;
      return result;
    endfunction

    static function automatic int fixed_threshold(input int fb, input longint far_q,
                                                  input int far_e);
      longint product;
      longint whole;
      int     shift;
      product = longint'(fb) * far_q;
      shift   = 10 + far_e;
      whole   = product >> shift;
      if (whole >= 255)
        return 255;
      return int'(whole) + int'((product & ((longint'(1) << shift) - 1)) != 0);
    endfunction

    // Differences wrap at the port widths, as the hardware forms them
    static function automatic int wrapped_level(input int x0, input int x1, input int y0,
                                                input int y1);
      if ((x0 >> 4) == (x1 >> 4) && ((y1 - y0) & 'h7F) <= 3)
        return 0;
      if ((x0 >> 4) == (x1 >> 4) && (((y1 >> 1) - (y0 >> 1)) & 'h3F) <= 1)
        return 1;
      if ((x0 >> 5) == (x1 >> 5) && (y0 >> 2) == (y1 >> 2))
        return 2;
      if ((x0 >> 6) == (x1 >> 6) && (y0 >> 3) == (y1 >> 3))
        return 3;
      if ((((y1 >> 4) - (y0 >> 4)) & 'h7) <= 3)
        return 4;
      return 5;
    endfunction

    // Tile of an edge, cut to the port width
    static function automatic int tile_of(input longint position, input int mask);
      longint tile;
      tile = position >>> 7;
      return int'(tile) & mask;
    endfunction

    static function automatic fixed_t project_fixed(input camera_t cam, input sphere_t s);
      fixed_t f;
      int     near_e;
      int     far_e;
      longint near_q;
      longint far_q;
      int     near_limit;
      bit     off_image;

      near_limit    = (cam.near < 1) ? 1 : cam.near;
      f.early_block = s.r < 0 || (s.z - s.r) <= near_limit;
      depth_reciprocals(s.z, s.r, near_q, near_e, far_q, far_e);

      f.edges[U_LOW]  = fixed_edge(s.x, s.r, 1'b1, cam.fx, cam.cx, near_q, near_e, far_q, far_e);
      f.edges[U_HIGH] = fixed_edge(s.x, s.r, 1'b0, cam.fx, cam.cx, near_q, near_e, far_q, far_e);
      f.edges[V_LOW]  = fixed_edge(s.y, s.r, 1'b1, cam.fy, cam.cy, near_q, near_e, far_q, far_e);
      f.edges[V_HIGH] = fixed_edge(s.y, s.r, 1'b0, cam.fy, cam.cy, near_q, near_e, far_q, far_e);
      f.threshold     = fixed_threshold(cam.fb, far_q, far_e);

      off_image = f.edges[U_LOW].position < 0 || f.edges[U_HIGH].position >= 1280 * 16 ||
                  f.edges[V_LOW].position < 0 || f.edges[V_HIGH].position >= 800 * 16;
      f.x0      = tile_of(f.edges[U_LOW].position, 'hFF);
      f.x1      = tile_of(f.edges[U_HIGH].position, 'hFF);
      f.y0      = tile_of(f.edges[V_LOW].position, 'h7F);
      f.y1      = tile_of(f.edges[V_HIGH].position, 'h7F);
      f.blocked = f.early_block || off_image;
      f.level   = wrapped_level(f.x0, f.x1, f.y0, f.y1);
      return f;
    endfunction

    // An edge that rounds up and whose scaled magnitude lies one LSB below
    // the step that the shift keeps, so that any error in the rounding moves
    // it by a sixteenth of a pixel
    static function automatic bit on_rounding_step(input fixed_edge_t side);
      if (!side.up || side.saturated || side.exponent < 0)
        return 1'b0;
      return ((side.scaled + 1) & ((longint'(1) << (12 + side.exponent)) - 1)) == 0;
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
  // Descent loop
  // --------------------------------------------------------------------------

  localparam int LEVEL_COLS [6] = '{160, 80, 40, 20, 10, 5};
  localparam int LEVEL_ROWS [6] = '{100, 50, 25, 13, 7, 4};

  // The descent loop cycle by cycle, with the four stages, the order in
  // which windows enter (first child from select, next child of the newest
  // queue entry, then a root onto an empty queue) and the children of the
  // specification
  class descent_loop;

    byte unsigned pyramid [6][TILE_ROWS][TILE_COLS];
    loop_sphere_t spheres [$];

    function new(input int slot);
      int value;
      for (int row = 0; row < TILE_ROWS; row++)
        for (int col = 0; col < TILE_COLS; col++)
          pyramid[0][row][col] = frame_tiles[slot][row][col];
      for (int level = 1; level < 6; level++)
        for (int row = 0; row < LEVEL_ROWS[level]; row++)
          for (int col = 0; col < LEVEL_COLS[level]; col++) begin
            value = 0;
            for (int j = 2 * row; j <= 2 * row + 1; j++)
              for (int i = 2 * col; i <= 2 * col + 1; i++)
                if (j < LEVEL_ROWS[level - 1] && i < LEVEL_COLS[level - 1] &&
                    int'(pyramid[level - 1][j][i]) > value)
                  value = int'(pyramid[level - 1][j][i]);
            pyramid[level][row][col] = 8'(value);
          end
    endfunction

    // Inside the level, inside the rectangle at that level, and at or above
    // the threshold
    function automatic bit hot(input int sphere, input int level, input int col, input int row);
      loop_sphere_t s;
      s = spheres[sphere];
      if (col < 0 || row < 0 || col >= LEVEL_COLS[level] || row >= LEVEL_ROWS[level])
        return 1'b0;
      if (col < (s.x0 >> level) || col > (s.x1 >> level) || row < (s.y0 >> level) ||
          row > (s.y1 >> level))
        return 1'b0;
      return int'(pyramid[level][row][col]) >= s.threshold;
    endfunction

    function automatic bit any_hot(input int sphere, input int level, input int col_lo,
                                   input int col_hi, input int row_lo, input int row_hi);
      for (int row = row_lo; row <= row_hi; row++)
        for (int col = col_lo; col <= col_hi; col++)
          if (hot(sphere, level, col, row))
            return 1'b1;
      return 1'b0;
    endfunction

    function automatic bit child_row_inside(input int sphere, input int level, input int row);
      return row >= (spheres[sphere].y0 >> level) && row <= (spheres[sphere].y1 >> level);
    endfunction

    function automatic loop_window_t window(input int sphere, input int level, input int col,
                                            input int row);
      loop_window_t w;
      w.level  = level;
      w.col    = col;
      w.row    = row;
      w.sphere = sphere;
      return w;
    endfunction

    function automatic loop_window_t root(input int sphere);
      loop_sphere_t s;
      s = spheres[sphere];
      case (s.level)
        0:       return window(sphere, 0, s.x0 >> 4, s.y0);
        1:       return window(sphere, 1, s.x0 >> 4, s.y0 >> 1);
        2:       return window(sphere, 2, s.x0 >> 5, s.y0 >> 2);
        3:       return window(sphere, 3, s.x0 >> 6, s.y0 >> 3);
        4:       return window(sphere, 4, 0, s.y0 >> 4);
        default: return window(sphere, 5, 0, 0);
      endcase
    endfunction

    // A hot entry in a base window blocks the sphere
    function automatic bit blocks(input loop_window_t w);
      return w.level == 0 && any_hot(w.sphere, 0, 16 * w.col, 16 * w.col + 15, w.row, w.row + 3);
    endfunction

    // Children of the groups with a hot entry, in the order they enter
    function automatic void children(input loop_window_t w, ref loop_window_t found [$]);
      int k;
      found.delete();
      k = w.sphere;
      case (w.level)
        1:
          if (any_hot(k, 1, 8 * w.col, 8 * w.col + 7, w.row, w.row + 1))
            found.push_back(window(k, 0, w.col, 2 * w.row));
        2:
          for (int h = 0; h < 2; h++)
            if (any_hot(k, 2, 8 * w.col + 4 * h, 8 * w.col + 4 * h + 3, w.row, w.row))
              found.push_back(window(k, 1, 2 * w.col + h, 2 * w.row));
        3:
          for (int h = 0; h < 2; h++)
            for (int s = 0; s < 2; s++)
              if (any_hot(k, 3, 8 * w.col + 4 * h, 8 * w.col + 4 * h + 3, w.row, w.row) &&
                  child_row_inside(k, 2, 2 * w.row + s))
                found.push_back(window(k, 2, 2 * w.col + h, 2 * w.row + s));
        4:
          for (int i = 0; i < 4; i++)
            for (int g = 0; g < 3; g++)
              for (int s = 0; s < 2; s++)
                if (any_hot(k, 4, 4 * g, 4 * g + 3, w.row + i, w.row + i) &&
                    child_row_inside(k, 3, 2 * (w.row + i) + s))
                  found.push_back(window(k, 3, g, 2 * (w.row + i) + s));
        5: begin
          if (any_hot(k, 5, 0, 4, 0, 1))
            found.push_back(window(k, 4, 0, 0));
          if (any_hot(k, 5, 0, 4, 2, 3))
            found.push_back(window(k, 4, 0, 4));
        end
        default: ;
      endcase
    endfunction

    // A window at the macro pins in cycle t is at select in cycle t+3, and
    // the roots are free to enter from cycle 0. The run ends when the loop is
    // empty, or at the select cycle of the first base window that blocks its
    // sphere, because what enters after it depends on how the block reaches
    // the queue.
    function automatic void run(ref loop_cycle_t cycles [$], output int block_cycle);
      loop_window_t queue_window [$];
      loop_window_t queue_rest   [$][$];
      loop_window_t found        [$];
      loop_window_t rest         [$];
      loop_window_t next;
      loop_cycle_t  now;
      int           roots;
      bit           chosen;
      int           idle;

      cycles.delete();
      block_cycle = -1;
      roots = 0;
      idle  = 0;
      now   = '{issued: 1'b0, window: '{default: 0}, queued: 0};
      cycles.push_back(now);
      for (int c = 0; c < 100000 && idle < 4; c++) begin
        chosen = 1'b0;

        // Select
        if (c >= 3 && cycles[c - 3].issued) begin
          if (blocks(cycles[c - 3].window)) begin
            block_cycle = c;
            return;
          end
          children(cycles[c - 3].window, found);
          if (found.size() > 0) begin
            next   = found.pop_front();
            chosen = 1'b1;
            if (found.size() > 0) begin
              queue_window.push_back(cycles[c - 3].window);
              queue_rest.push_back(found);
            end
          end
        end

        // Queue, then roots
        if (!chosen && queue_window.size() > 0) begin
          rest   = queue_rest[queue_rest.size() - 1];
          next   = rest.pop_front();
          chosen = 1'b1;
          if (rest.size() == 0) begin
            void'(queue_window.pop_back());
            void'(queue_rest.pop_back());
          end else begin
            queue_rest[queue_rest.size() - 1] = rest;
          end
        end
        if (!chosen && queue_window.size() == 0 && roots < spheres.size()) begin
          next   = root(roots);
          chosen = 1'b1;
          roots++;
        end

        now.issued = chosen;
        now.window = next;
        now.queued = queue_window.size();
        cycles.push_back(now);
        if (chosen || queue_window.size() > 0 || roots < spheres.size())
          idle = 0;
        else
          idle++;
      end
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

  function automatic fixed_t project_fixed(input camera_t cam, input sphere_t s);
    return reference::project_fixed(cam, s);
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
