// ============================================================================
// ccu_tb.sv   Self-checking top-level testbench of the ccu
// ============================================================================

`timescale 1ns/1ps

module ccu_tb;

  import ccu_ref_pkg::*;
  import ccu_stimulus_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     period_ns = 0.937;
  realtime high_time = 0.468;
  realtime low_time  = 0.469;

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  // reg_clk toggles on every core rising edge, so it rises on every second one
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time  = period_ns - high_time;
    forever begin
      #(low_time);
      core_clk = 1'b1;
      reg_clk  = ~reg_clk;
      #(high_time);
      core_clk = 1'b0;
    end
  end

  // Rising edge k of core_clk is at low_time + (k-1)*period
  function automatic longint edge_index(input realtime at);
    return longint'((at - low_time) / period_ns) + 1;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_rst_n       = 1'b0;
  logic         reg_rst_n        = 1'b0;

  logic [63:0]  s_disp_tdata     = '0;
  logic         s_disp_tuser     = 1'b0;
  logic         s_disp_tlast     = 1'b0;
  logic         s_disp_tvalid    = 1'b0;
  logic         s_disp_tready;

  logic [127:0] s_prim_tdata     = '0;
  logic [15:0]  s_prim_tuser     = '0;
  logic         s_prim_tlast     = 1'b0;
  logic         s_prim_tvalid    = 1'b0;
  logic         s_prim_tready;

  logic [31:0]  m_verdict_tdata;
  logic         m_verdict_tvalid;
  logic         m_verdict_tready = 1'b0;

  logic [7:0]   s_axil_awaddr    = '0;
  logic         s_axil_awvalid   = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata     = '0;
  logic [3:0]   s_axil_wstrb     = '0;
  logic         s_axil_wvalid    = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready    = 1'b0;
  logic [7:0]   s_axil_araddr    = '0;
  logic         s_axil_arvalid   = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready    = 1'b0;

  logic         scan_en          = 1'b0;
  logic [7:0]   scan_in          = '0;
  logic [7:0]   scan_out;

  ccu dut (.*);

  // ==========================================================================
  // Result keeping
  // ==========================================================================

  string  test_name   = "workload";
  bit     trace       = 1'b0;
  int     error_count = 0;
  string  first_error = "";
  longint watchdog_cycles = 400000;
  longint core_cycle      = 0;
  longint test_start      = 0;

  // Port rules are counted by kind, so that one broken rule does not hide
  // the rest of the run
  int     rule_count [string];

  function automatic void rule(input string message);
    if (!rule_count.exists(message)) begin
      rule_count[message] = 0;
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, core_cycle, message);
      if (first_error == "")
        first_error = message;
    end
    rule_count[message]++;
  endfunction

  function automatic void error(input string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= 20)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Reset synchronizer model
  // ==========================================================================

  // The same two flops as each domain's synchronizer, so that the bench
  // knows in which cycles a domain is in reset
  logic core_sync_1 = 1'b0;
  logic core_sync_2 = 1'b0;
  logic reg_sync_1  = 1'b0;
  logic reg_sync_2  = 1'b0;

  always @(posedge core_clk) begin
    core_sync_1 <= core_rst_n;
    core_sync_2 <= core_sync_1;
  end

  always @(posedge reg_clk) begin
    reg_sync_1 <= reg_rst_n;
    reg_sync_2 <= reg_sync_1;
  end

  // ==========================================================================
  // Scene and pixel source
  // ==========================================================================

  byte unsigned scene        [TILE_ROWS][TILE_COLS];
  bit           scene_invalid[TILE_ROWS][TILE_COLS];
  byte unsigned source_invalid = 8'h00;

  function automatic void scene_fill(input int value);
    for (int row = 0; row < TILE_ROWS; row++)
      for (int col = 0; col < TILE_COLS; col++) begin
        scene[row][col]         = 8'(value);
        scene_invalid[row][col] = 1'b0;
      end
  endfunction

  function automatic void scene_box(input int col_lo, input int col_hi, input int row_lo,
                                    input int row_hi, input int value);
    for (int row = row_lo; row <= row_hi; row++)
      for (int col = col_lo; col <= col_hi; col++)
        if (row >= 0 && row < TILE_ROWS && col >= 0 && col < TILE_COLS)
          scene[row][col] = 8'(value);
  endfunction

  function automatic void scene_invalid_box(input int col_lo, input int col_hi, input int row_lo,
                                            input int row_hi);
    for (int row = row_lo; row <= row_hi; row++)
      for (int col = col_lo; col <= col_hi; col++)
        if (row >= 0 && row < TILE_ROWS && col >= 0 && col < TILE_COLS)
          scene_invalid[row][col] = 1'b1;
  endfunction

  // Background 1..3 with boxes of nearer values; no value equals the code
  function automatic void scene_random(input int boxes, input int invalid_boxes);
    int value;
    int col;
    int row;
    scene_fill($urandom_range(3, 1));
    for (int b = 0; b < boxes; b++) begin
      col = $urandom_range(TILE_COLS - 1);
      row = $urandom_range(TILE_ROWS - 1);
      do value = $urandom_range(250, 6); while (value == int'(source_invalid));
      scene_box(col, col + $urandom_range(10), row, row + $urandom_range(8), value);
    end
    for (int b = 0; b < invalid_boxes; b++) begin
      col = $urandom_range(TILE_COLS - 1);
      row = $urandom_range(TILE_ROWS - 1);
      scene_invalid_box(col, col + $urandom_range(3), row, row + $urandom_range(3));
    end
  endfunction

  // One pixel per tile carries the tile value, the others hash below it
  function automatic byte unsigned pixel_value(input int x, input int y);
    int          col;
    int          row;
    int unsigned hash;
    int          value;
    int          base;
    col  = x >> 3;
    row  = (y >> 3) % TILE_ROWS;
    base = int'(scene[row][col]);
    if (scene_invalid[row][col] && (x & 7) == 3 && (y & 7) == 5)
      return source_invalid;
    if ((x & 7) == ((col * 3 + row) & 7) && (y & 7) == ((col + row * 5) & 7))
      return 8'(base);
    hash  = (x * 32'd73856093) ^ (y * 32'd19349663);
    hash  = hash ^ (hash >> 13);
    value = int'(hash % (base + 1));
    if (value == int'(source_invalid))
      value = base;
    return 8'(value);
  endfunction

  function automatic logic [63:0] beat_data(input int line, input int beat);
    logic [63:0] data;
    for (int k = 0; k < 8; k++)
      data[8*k +: 8] = pixel_value(beat * 8 + k, line);
    return data;
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h0CC0_0001;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_INVALID   = 8'h04;
  localparam logic [7:0] ADDR_FX        = 8'h10;
  localparam logic [7:0] ADDR_FY        = 8'h14;
  localparam logic [7:0] ADDR_CX        = 8'h18;
  localparam logic [7:0] ADDR_CY        = 8'h1C;
  localparam logic [7:0] ADDR_FB        = 8'h20;
  localparam logic [7:0] ADDR_NEAR      = 8'h24;
  localparam logic [7:0] ADDR_COMMIT    = 8'h28;
  localparam logic [7:0] ADDR_STATUS    = 8'h2C;
  localparam logic [7:0] ADDR_DONE      = 8'h30;
  localparam logic [7:0] ADDR_DROPPED   = 8'h34;
  localparam logic [7:0] ADDR_BEATS     = 8'h38;
  localparam logic [7:0] ADDR_DISCARDED = 8'h3C;
  localparam logic [7:0] ADDR_VERDICTS  = 8'h40;

  camera_t     staging;
  logic [7:0]  model_invalid = 8'h00;

  // Committed sets by version, each in force from the core edge after
  // the reg_clk edge that made it. A version made by a register reset
  // carries no camera until the next COMMIT.
  camera_t     committed_set   [$];
  longint      committed_cycle [$];
  bit          committed_valid [$];
  camera_t     in_use_set;
  bit          in_use_valid    = 1'b0;

  function automatic void registers_to_reset();
    staging       = default_camera;
    model_invalid = 8'h00;
  endfunction

  function automatic logic [31:0] camera_field(input logic [7:0] address);
    case (address & 8'hFC)
      ADDR_FX:   return 32'(staging.fx);
      ADDR_FY:   return 32'(staging.fy);
      ADDR_CX:   return 32'(staging.cx);
      ADDR_CY:   return 32'(staging.cy);
      ADDR_FB:   return 32'(staging.fb);
      ADDR_NEAR: return 32'(staging.near);
      default:   return 32'h0;
    endcase
  endfunction

  // Value of a read at its address handshake, and whether the model knows it
  function automatic void register_expect(input logic [7:0] address, output logic [31:0] value,
                                          output bit known);
    known = 1'b1;
    case (address & 8'hFC)
      ADDR_ID:      value = ID_VALUE;
      ADDR_INVALID: value = 32'(model_invalid);
      ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_FB, ADDR_NEAR:
                    value = camera_field(address);
      ADDR_COMMIT, ADDR_STATUS, ADDR_DONE, ADDR_DROPPED, ADDR_BEATS, ADDR_DISCARDED,
      ADDR_VERDICTS: begin
                    value = 32'h0;
                    known = 1'b0;
                  end
      default:      value = 32'h0;
    endcase
  endfunction

  function automatic int merge16(input int old, input logic [31:0] data, input logic [3:0] strobe);
    logic [15:0] field;
    field = 16'(old);
    if (strobe[0]) field[7:0]  = data[7:0];
    if (strobe[1]) field[15:8] = data[15:8];
    return int'(field);
  endfunction

  function automatic void register_write(input logic [7:0] address, input logic [31:0] data,
                                         input logic [3:0] strobe, input longint cycle);
    case (address & 8'hFC)
      ADDR_INVALID: if (strobe[0]) model_invalid = data[7:0];
      ADDR_FX:      staging.fx   = merge16(staging.fx, data, strobe);
      ADDR_FY:      staging.fy   = merge16(staging.fy, data, strobe);
      ADDR_CX:      staging.cx   = merge16(staging.cx, data, strobe);
      ADDR_CY:      staging.cy   = merge16(staging.cy, data, strobe);
      ADDR_FB:      staging.fb   = merge16(staging.fb, data, strobe);
      ADDR_NEAR:    staging.near = merge16(staging.near, data, strobe);
      ADDR_COMMIT:
        if (strobe[0] && data[0]) begin
          committed_set.push_back(staging);
          committed_cycle.push_back(cycle);
          committed_valid.push_back(1'b1);
        end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Expected verdicts and frames
  // ==========================================================================

  typedef struct {
    logic [15:0]  id;
    logic [511:0] spheres;
    longint       first_cycle;
  } expect_t;

  expect_t      expected [$];

  // Directed runs may name the exact flags and index (bits 21:16) that a
  // primitive ID must get, on top of the reference's freedom
  logic [21:16] exact_flags [logic [15:0]];

  // Frames complete in the current core epoch, by number
  longint       frame_done_cycle [int];
  int           newest_frame     = 0;
  int           last_frame_used  = 0;
  int           last_version     = 0;
  int           frames_in_verdicts [int];

  // A frame becomes readable a short while after its last beat
  localparam int FRAME_SLACK = 256;

  // Disparity framing
  bit           frame_open     = 1'b0;
  int           frame_line     = 0;
  int           frame_beat     = 0;
  byte unsigned frame_invalid  = 8'h00;
  byte unsigned build_tiles [TILE_ROWS][TILE_COLS];

  // Primitive framing
  int           group_beats    = 0;
  bit           group_bad      = 1'b0;
  logic [15:0]  group_id       = '0;
  logic [511:0] group_data     = '0;
  longint       group_first    = 0;

  // Counters as the specification defines them
  int           count_frames_done     = 0;
  int           count_frames_dropped  = 0;
  int           count_beats_dropped   = 0;
  int           count_prims_discarded = 0;
  int           count_verdicts        = 0;

  // Statistics
  int           stat_verdicts   = 0;
  int           stat_blocked    = 0;
  int           stat_clear      = 0;
  int           stat_no_frame   = 0;
  int           stat_no_camera  = 0;
  int           stat_ambiguous  = 0;
  int           stat_versions   = 0;

  function automatic void core_reset_model();
    expected.delete();
    frame_done_cycle.delete();
    frames_in_verdicts.delete();
    newest_frame          = 0;
    last_frame_used       = 0;
    frame_open            = 1'b0;
    group_beats           = 0;
    group_bad             = 1'b0;
    count_frames_done     = 0;
    count_frames_dropped  = 0;
    count_beats_dropped   = 0;
    count_prims_discarded = 0;
    count_verdicts        = 0;
    in_use_valid          = 1'b0;
  endfunction

  function automatic void frame_start_model();
    frame_open    = 1'b1;
    frame_line    = 0;
    frame_beat    = 0;
    frame_invalid = model_invalid;
    for (int row = 0; row < TILE_ROWS; row++)
      for (int col = 0; col < TILE_COLS; col++)
        build_tiles[row][col] = 8'h00;
  endfunction

  function automatic void disparity_beat(input logic [63:0] data, input bit sof, input bit eol,
                                         input longint cycle);
    byte unsigned value;
    byte unsigned pixel;
    int           slot;
    if (sof) begin
      if (frame_open)
        count_frames_dropped++;
      frame_start_model();
    end else if (!frame_open) begin
      count_beats_dropped++;
      return;
    end

    // Tile maximum, a beat is one tile wide
    value = 8'h00;
    for (int k = 0; k < 8; k++) begin
      pixel = data[8*k +: 8];
      if (pixel == frame_invalid)
        pixel = 8'hFF;
      if (pixel > value)
        value = pixel;
    end
    if (frame_beat < TILE_COLS && value > build_tiles[frame_line >> 3][frame_beat])
      build_tiles[frame_line >> 3][frame_beat] = value;
    frame_beat++;

    if (eol) begin
      if (frame_beat != 160) begin
        count_frames_dropped++;
        frame_open      = 1'b0;
        frame_end_cycle = cycle;
        return;
      end
      frame_beat = 0;
      frame_line++;
      if (frame_line == 800) begin
        frame_open      = 1'b0;
        frame_end_cycle = cycle;
        newest_frame++;
        count_frames_done++;
        slot = newest_frame % SLOTS;
        frame_number[slot] = newest_frame;
        frame_tiles[slot]  = build_tiles;
        frame_done_cycle[newest_frame] = cycle;
      end
    end else if (frame_beat >= 160) begin
      error("bench sent a line longer than 160 beats");
    end
  endfunction

  function automatic void primitive_beat(input logic [127:0] data, input logic [15:0] id,
                                         input bit last, input longint cycle);
    expect_t entry;
    if (group_beats == 0) begin
      group_id    = id;
      group_bad   = 1'b0;
      group_first = cycle;
    end else if (id != group_id) begin
      group_bad = 1'b1;
    end
    if (group_beats < 4)
      group_data[128*group_beats +: 128] = data;
    group_beats++;
    if (last) begin
      if (group_beats == 4 && !group_bad) begin
        entry.id          = group_id;
        entry.spheres     = group_data;
        entry.first_cycle = group_first;
        expected.push_back(entry);
        in_use_set   = committed_set[version_at(group_first)];
        in_use_valid = 1'b1;
      end else begin
        count_prims_discarded++;
      end
      group_beats = 0;
    end
  endfunction

  // Version of the committed set in the cycle that ends at edge first
  function automatic int version_at(input longint first);
    int version;
    version = 0;
    for (int v = 1; v < committed_cycle.size(); v++)
      if (committed_cycle[v] + 1 <= first)
        version = v;
    return version;
  endfunction

  function automatic bit same_camera(input camera_t a, input camera_t b);
    return a.fx == b.fx && a.fy == b.fy && a.cx == b.cx && a.cy == b.cy && a.fb == b.fb &&
           a.near == b.near;
  endfunction

  // STATUS bit 1: the core runs on another set than the committed one, or
  // has loaded none since its reset
  function automatic bit commit_pending();
    return !in_use_valid || !same_camera(in_use_set, committed_set[committed_set.size() - 1]);
  endfunction

  // STATUS bit 2
  function automatic bit camera_committed();
    return committed_valid[committed_valid.size() - 1];
  endfunction

  function automatic string classes_text(input sphere_class_t classes [8]);
    string text;
    text = "";
    foreach (classes[k])
      text = {text, (classes[k] == MUST_CLEAR) ? "C" : (classes[k] == MUST_BLOCK) ? "B" : "E"};
    return text;
  endfunction

  function automatic void check_verdict(input logic [31:0] word, input longint cycle);
    expect_t        entry;
    bit             blocked;
    bit             no_frame;
    bit             no_camera;
    bit             camera_expected;
    int             index;
    int             frame_byte;
    int             low_frame;
    int             number;
    int             slot;
    int             version_low;
    int             version_high;
    bit             matched;
    sphere_class_t  classes [8];
    string          tried;

    if (expected.size() == 0) begin
      error($sformatf("verdict %08h with no accepted primitive", word));
      return;
    end
    entry = expected.pop_front();
    count_verdicts++;
    stat_verdicts++;
    blocked    = word[16];
    index      = int'(word[19:17]);
    no_frame   = word[20];
    no_camera  = word[21];
    frame_byte = int'(word[31:24]);

    if (word[15:0] != entry.id)
      error($sformatf("verdict ID %04h, expected %04h", word[15:0], entry.id));
    if (word[23:22] != 2'b00)
      error($sformatf("verdict %08h has bits 23:22 set", word));
    if (exact_flags.exists(entry.id)) begin
      if (word[21:16] != exact_flags[entry.id])
        error($sformatf("verdict %08h, expected bits 21:16 of %02h", word,
                        exact_flags[entry.id]));
      exact_flags.delete(entry.id);
    end

    // No camera committed since the last register reset at the first beat
    version_low     = version_at(entry.first_cycle);
    version_high    = version_low;
    camera_expected = committed_valid[version_low];
    if (no_camera == camera_expected)
      error($sformatf("verdict %08h has no-camera %0d, expected %0d", word, no_camera,
                      !camera_expected));
    if (no_camera) begin
      stat_no_camera++;
      if (!blocked || index != 0)
        error($sformatf("no-camera verdict %08h is not blocked at 0", word));
    end

    // Newest frame that was surely readable when sphere 0 could be admitted
    low_frame = 0;
    foreach (frame_done_cycle[n])
      if (frame_done_cycle[n] <= entry.first_cycle - FRAME_SLACK && n > low_frame)
        low_frame = n;

    if (no_frame) begin
      stat_no_frame++;
      if (!blocked || index != 0 || frame_byte != 0)
        error($sformatf("no-frame verdict %08h is not blocked at 0 with frame 0", word));
      if (low_frame != 0 || last_frame_used != 0)
        error($sformatf("no-frame verdict %08h although frame %0d was readable", word,
                        (low_frame > last_frame_used) ? low_frame : last_frame_used));
      return;
    end

    number = 0;
    for (int n = (low_frame > last_frame_used ? low_frame : last_frame_used); n <= newest_frame; n++)
      if (n > 0 && (n & 255) == frame_byte) begin
        number = n;
        break;
      end
    if (number == 0) begin
      error($sformatf("verdict %08h names frame %0d, allowed %0d to %0d", word, frame_byte,
                      (low_frame > last_frame_used ? low_frame : last_frame_used), newest_frame));
      return;
    end
    last_frame_used = number;
    frames_in_verdicts[number] = 1;
    slot = number % SLOTS;
    if (!blocked && index != 0)
      error($sformatf("clear verdict %08h has index %0d", word, index));
    if (no_camera || !camera_expected)
      return;

    // The committed set in the cycle of the first beat
    matched = 1'b0;
    tried   = "";
    for (int v = version_low; v <= version_high && !matched; v++) begin
      for (int k = 0; k < 8; k++)
        classes[k] = classify(committed_set[v], unpack_sphere(entry.spheres[64*k +: 64]), slot);
      if (verdict_allowed(classes, blocked, index)) begin
        matched = 1'b1;
        if (v != last_version)
          stat_versions++;
        last_version = v;
        if (is_ambiguous(classes))
          stat_ambiguous++;
      end else begin
        tried = {tried, $sformatf(" v%0d:%s", v, classes_text(classes))};
      end
    end
    if (!matched)
      error($sformatf("verdict %08h (id %04h, frame %0d) disagrees with the reference:%s",
                      word, entry.id, number, tried));
    if (blocked)
      stat_blocked++;
    else
      stat_clear++;
  endfunction

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  // The monitors judge a domain once the bench has seen it in reset. Edges
  // of each clock with its reset pin low, and edges since the pin rose.
  bit  powering_up       = 1'b0;
  bit  core_judging      = 1'b1;
  bit  reg_judging       = 1'b1;
  int  core_low_edges    = 0;
  int  core_high_edges   = 0;
  int  reg_low_edges     = 0;
  int  reg_high_edges    = 0;
  int  core_edges_judged = 0;
  int  reg_edges_judged  = 0;

  // ==========================================================================
  // Core domain monitor
  // ==========================================================================

  bit           core_in_reset     = 1'b1;
  bit           core_was_in_reset = 1'b1;
  bit           reg_in_reset_core = 1'b1;
  int           core_reset_count  = 0;

  bit           disp_fire         = 1'b0;
  bit           prim_fire         = 1'b0;
  bit           verdict_fire      = 1'b0;
  int           verdicts_in_reg_reset = 0;

  bit           verdict_valid_prev = 1'b0;
  bit           verdict_ready_prev = 1'b0;
  logic [31:0]  verdict_data_prev  = '0;
  bit           prim_idle_prev     = 1'b0;
  int           settled            = 0;
  int           disp_stall_run     = 0;
  int           disp_stall_longest = 0;
  longint       frame_end_cycle    = 0;

  always @(posedge core_clk) begin
    core_cycle        = edge_index($realtime);
    core_in_reset     = !core_sync_2;
    reg_in_reset_core = !reg_sync_2;
    disp_fire         = 1'b0;
    prim_fire         = 1'b0;
    verdict_fire      = 1'b0;
    if (core_in_reset)
      core_judging = 1'b1;

    if (core_cycle - test_start > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d", core_cycle);
      $finish;
    end

    if (core_cycle >= 4 && core_judging) begin
      // Control outputs known once reset has acted
      if ($isunknown({s_disp_tready, s_prim_tready, m_verdict_tvalid}))
        rule("core control output unknown");

      // Nothing moves while the domain is in reset
      if (core_in_reset && (s_disp_tready || s_prim_tready || m_verdict_tvalid))
        rule("core ready or valid high in core reset");
      if (reg_in_reset_core && s_prim_tready)
        rule("s_prim_tready high in register reset");

      // Ready within a frame, and outside one while a copy is free. A copy is
      // surely free once nothing is outstanding, one cycle being left for
      // the register behind s_disp_tready, and the last tile row is written
      // within 16 cycles of the end of a frame.
      if (!core_in_reset && frame_open && s_disp_tready !== 1'b1)
        rule("s_disp_tready low within a frame");
      if (!core_in_reset && !frame_open && settled >= 2 && core_cycle - frame_end_cycle > 16 &&
          expected.size() == 0 && group_beats == 0 && s_disp_tready !== 1'b1)
        rule("s_disp_tready low outside a frame with a pyramid copy free");
      if (trace && !core_in_reset && s_disp_tready !== 1'b1)
        $display("trace %0d: s_disp_tready low, valid %b tuser %b, frame %0d done at %0d",
                 core_cycle, s_disp_tvalid, s_disp_tuser, newest_frame,
                 frame_done_cycle.exists(newest_frame) ? frame_done_cycle[newest_frame] : 0);
      if (s_disp_tvalid && !s_disp_tready && !core_in_reset) begin
        disp_stall_run++;
        if (disp_stall_run > disp_stall_longest)
          disp_stall_longest = disp_stall_run;
        if (trace)
          $display("trace %0d: disparity stalled, tuser %b, %0d expected, %0d beats in group",
                   core_cycle, s_disp_tuser, expected.size(), group_beats);
      end else begin
        disp_stall_run = 0;
      end

      // An empty primitive buffer takes a beat
      if (!core_in_reset && !reg_in_reset_core && expected.size() == 0) begin
        if (prim_idle_prev && s_prim_tready !== 1'b1)
          rule("s_prim_tready low with no primitive accepted");
        prim_idle_prev = 1'b1;
      end else begin
        prim_idle_prev = 1'b0;
      end

      // A presented verdict holds until taken
      if (!core_in_reset && verdict_valid_prev && !verdict_ready_prev) begin
        if (m_verdict_tvalid !== 1'b1)
          rule("m_verdict_tvalid dropped before its handshake");
        else if (m_verdict_tdata !== verdict_data_prev)
          rule("m_verdict_tdata changed while waiting for ready");
      end
      if (m_verdict_tvalid === 1'b1 && $isunknown(m_verdict_tdata))
        rule("verdict word unknown");
    end

    verdict_valid_prev = m_verdict_tvalid === 1'b1 && !core_in_reset;
    verdict_ready_prev = m_verdict_tready;
    verdict_data_prev  = m_verdict_tdata;

    if (core_in_reset) begin
      settled = 0;
      if (!core_was_in_reset)
        core_reset_count++;
      core_reset_model();
      core_was_in_reset = 1'b1;
    end else if (core_judging) begin
      core_was_in_reset = 1'b0;

      if (s_disp_tvalid && s_disp_tready) begin
        disp_fire = 1'b1;
        disparity_beat(s_disp_tdata, s_disp_tuser, s_disp_tlast, core_cycle);
      end

      if (trace && (s_prim_tvalid || !s_prim_tready || m_verdict_tvalid))
        $display("trace %0d %0t: prim v%b r%b last%b id %04h, verdict v%b r%b %08h, expected %0d",
                 core_cycle, $realtime, s_prim_tvalid, s_prim_tready, s_prim_tlast, s_prim_tuser,
                 m_verdict_tvalid, m_verdict_tready, m_verdict_tdata, expected.size());
      if (s_prim_tvalid && s_prim_tready) begin
        prim_fire = 1'b1;
        primitive_beat(s_prim_tdata, s_prim_tuser, s_prim_tlast, core_cycle);
      end

      if (disp_fire || prim_fire || (m_verdict_tvalid && m_verdict_tready))
        settled = 0;
      else
        settled++;

      if (m_verdict_tvalid && m_verdict_tready) begin
        verdict_fire = 1'b1;
        if (reg_in_reset_core)
          verdicts_in_reg_reset++;
        check_verdict(m_verdict_tdata, core_cycle);
      end
    end
  end

  // ==========================================================================
  // Register domain monitor
  // ==========================================================================

  typedef struct {
    logic [7:0]  address;
    logic [31:0] value;
    bit          known;
  } read_expect_t;

  longint       reg_edges        = 0;
  bit           reg_in_reset     = 1'b1;
  bit           reg_was_in_reset = 1'b1;
  int           reg_reset_count  = 0;

  bit           aw_fire          = 1'b0;
  bit           ar_fire          = 1'b0;
  bit           b_fire           = 1'b0;
  bit           r_fire           = 1'b0;
  logic [31:0]  r_fire_data      = '0;
  int           writes_pending   = 0;
  bit           bvalid_due       = 1'b0;
  read_expect_t reads_pending [$];

  bit           bvalid_prev      = 1'b0;
  bit           bready_prev      = 1'b0;
  bit           rvalid_prev      = 1'b0;
  bit           rready_prev      = 1'b0;
  logic [31:0]  rdata_prev       = '0;

  always @(posedge reg_clk) begin
    logic [31:0]  value;
    bit           known;
    read_expect_t pending;
    longint       cycle;

    reg_edges++;
    cycle        = edge_index($realtime);
    reg_in_reset = !reg_sync_2;
    if (reg_in_reset)
      reg_judging = 1'b1;
    aw_fire      = 1'b0;
    ar_fire      = 1'b0;
    b_fire       = 1'b0;
    r_fire       = 1'b0;

    if (reg_edges >= 4 && reg_judging) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        rule("register control output unknown");
      if (reg_in_reset && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready ||
                           s_axil_rvalid))
        rule("AXI4-Lite ready or valid high in register reset");
    end

    if (reg_in_reset) begin
      if (!reg_was_in_reset) begin
        reg_reset_count++;
        committed_set.push_back(default_camera);
        committed_cycle.push_back(cycle);
        committed_valid.push_back(1'b0);
      end
      registers_to_reset();
      writes_pending = 0;
      bvalid_due     = 1'b0;
      reads_pending.delete();
      reg_was_in_reset = 1'b1;
    end else if (reg_edges >= 4 && reg_judging) begin
      reg_was_in_reset = 1'b0;

      // Response channel rules
      if (bvalid_due && s_axil_bvalid !== 1'b1)
        rule("BVALID not returned in the cycle after the write");
      bvalid_due = 1'b0;
      if (bvalid_prev && !bready_prev && s_axil_bvalid !== 1'b1)
        rule("BVALID dropped before its handshake");
      if (rvalid_prev && !rready_prev && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== rdata_prev))
        rule("RVALID or RDATA changed before the read handshake");
      if (s_axil_bvalid && writes_pending == 0)
        rule("BVALID with no write outstanding");
      if (s_axil_rvalid && reads_pending.size() == 0)
        rule("RVALID with no read outstanding");
      if (s_axil_bresp !== 2'b00)
        rule("BRESP not OKAY");
      if (s_axil_rresp !== 2'b00)
        rule("RRESP not OKAY");

      // A read in the same edge as a write sees the value before it
      if (s_axil_arvalid && s_axil_arready) begin
        ar_fire = 1'b1;
        register_expect(s_axil_araddr, value, known);
        pending.address = s_axil_araddr;
        pending.value   = value;
        pending.known   = known;
        reads_pending.push_back(pending);
      end

      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
        rule("write address and data not taken together");
      if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
        aw_fire = 1'b1;
        register_write(s_axil_awaddr, s_axil_wdata, s_axil_wstrb, cycle);
        writes_pending++;
        bvalid_due = 1'b1;
      end

      if (s_axil_bvalid && s_axil_bready && writes_pending > 0) begin
        b_fire = 1'b1;
        writes_pending--;
      end

      if (s_axil_rvalid && s_axil_rready && reads_pending.size() > 0) begin
        r_fire      = 1'b1;
        r_fire_data = s_axil_rdata;
        pending     = reads_pending.pop_front();
        if (pending.known && s_axil_rdata !== pending.value)
          error($sformatf("read of %02h gave %08h, expected %08h", pending.address, s_axil_rdata,
                          pending.value));
      end
    end

    bvalid_prev = s_axil_bvalid === 1'b1 && !reg_in_reset;
    bready_prev = s_axil_bready;
    rvalid_prev = s_axil_rvalid === 1'b1 && !reg_in_reset;
    rready_prev = s_axil_rready;
    rdata_prev  = s_axil_rdata;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  int  disp_gap_pct       = 3;
  int  prim_gap_pct       = 20;
  int  verdict_ready_pct  = 80;
  bit  disp_abort         = 1'b0;
  bit  prim_abort         = 1'b0;
  bit  disp_busy          = 1'b0;
  logic [15:0] next_id    = 16'h0100;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Stops at the core falling edge just before a reg_clk rising edge
  task automatic reg_step();
    do @(negedge core_clk); while (reg_clk !== 1'b0);
  endtask

  always @(negedge core_clk)
    m_verdict_tready = ($urandom_range(99) < verdict_ready_pct);

  // --------------------------------------------------------------------------
  // Disparity
  // --------------------------------------------------------------------------

  task automatic disp_beat(input logic [63:0] data, input bit sof, input bit eol);
    while ($urandom_range(99) < disp_gap_pct) begin
      s_disp_tvalid = 1'b0;
      @(negedge core_clk);
    end
    s_disp_tdata  = data;
    s_disp_tuser  = sof;
    s_disp_tlast  = eol;
    s_disp_tvalid = 1'b1;
    do @(negedge core_clk); while (!disp_fire && !disp_abort);
    s_disp_tvalid = 1'b0;
    s_disp_tuser  = 1'b0;
  endtask

  // Lines first..first+count-1 of the scene; one line may end early
  task automatic send_lines(input int first, input int count, input bit sof,
                            input int short_line = -1, input int short_length = 160);
    int length;
    disp_busy = 1'b1;
    for (int line = first; line < first + count && !disp_abort; line++) begin
      length = (line - first == short_line) ? short_length : 160;
      for (int beat = 0; beat < length && !disp_abort; beat++)
        disp_beat(beat_data(line, beat), sof && line == first && beat == 0, beat == length - 1);
    end
    disp_busy = 1'b0;
  endtask

  task automatic send_frame(input int lines = 800);
    send_lines(0, lines, 1'b1);
  endtask

  task automatic stray_beats(input int count);
    for (int k = 0; k < count; k++)
      disp_beat(beat_data(k, k), 1'b0, 1'b0);
  endtask

  task automatic wait_frame(input int number, input int limit = 400000);
    int waited;
    waited = 0;
    while (newest_frame < number && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (newest_frame < number)
      error($sformatf("frame %0d never completed", number));
  endtask

  task automatic wait_disp_idle();
    while (disp_busy)
      @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Primitives
  // --------------------------------------------------------------------------

  task automatic prim_beat(input logic [127:0] data, input logic [15:0] id, input bit last,
                           input int gap_pct = -1);
    int waited;
    if (gap_pct < 0)
      gap_pct = prim_gap_pct;
    while ($urandom_range(99) < gap_pct) begin
      s_prim_tvalid = 1'b0;
      @(negedge core_clk);
    end
    s_prim_tdata  = data;
    s_prim_tuser  = id;
    s_prim_tlast  = last;
    s_prim_tvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!prim_fire && !prim_abort && waited < 1000000);
    if (!prim_fire && !prim_abort)
      error("primitive beat never accepted");
    s_prim_tvalid = 1'b0;
  endtask

  task automatic send_prim(input logic [511:0] spheres, input int gap_pct = -1);
    for (int k = 0; k < 4 && !prim_abort; k++)
      prim_beat(spheres[128*k +: 128], next_id, k == 3, gap_pct);
    next_id++;
  endtask

  task automatic drain(input int limit = 200000);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (expected.size() != 0)
      error($sformatf("%0d verdicts never came", expected.size()));
  endtask

  // --------------------------------------------------------------------------
  // Spheres
  // --------------------------------------------------------------------------

  function automatic sphere_t aim(input int u, input int v, input int z, input int radius_px);
    return stimulus::aim(u, v, z, radius_px);
  endfunction

  function automatic logic [511:0] pack_prim(input sphere_t spheres [8]);
    return stimulus::pack_prim(spheres);
  endfunction

  function automatic logic [511:0] random_prim(input camera_t cam);
    return stimulus::random_prim(cam, newest_frame);
  endfunction

  // Classes are chosen against the newest committed set and frame
  task automatic send_random_prims(input int count);
    for (int k = 0; k < count && !prim_abort; k++)
      send_prim(random_prim(committed_set[committed_set.size() - 1]));
  endtask

  // A lone tlast ends a group that an abort left open
  task automatic close_group();
    if (group_beats != 0) begin
      prim_beat('0, next_id, 1'b1, 0);
      next_id++;
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite
  // --------------------------------------------------------------------------

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output bit done,
                            input int response_delay = -1);
    int resets;
    int waited;
    resets = reg_reset_count;
    done   = 1'b0;
    if (reg_clk !== 1'b0 || $realtime == 0)
      reg_step();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (!aw_fire && reg_reset_count == resets && !reg_in_reset && waited < 64);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    if (!aw_fire) begin
      if (reg_reset_count == resets && !reg_in_reset)
        error($sformatf("write to %02h not accepted", address));
      return;
    end
    if (response_delay < 0)
      while ($urandom_range(3) == 0)
        reg_step();
    else
      for (int k = 0; k < response_delay && reg_reset_count == resets && !reg_in_reset; k++)
        reg_step();
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (!b_fire && reg_reset_count == resets && !reg_in_reset && waited < 64);
    s_axil_bready = 1'b0;
    if (b_fire)
      done = 1'b1;
    else if (reg_reset_count == resets && !reg_in_reset)
      error($sformatf("no write response for %02h", address));
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output bit done);
    int resets;
    int waited;
    resets = reg_reset_count;
    done   = 1'b0;
    data   = '0;
    if (reg_clk !== 1'b0 || $realtime == 0)
      reg_step();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (!ar_fire && reg_reset_count == resets && !reg_in_reset && waited < 64);
    s_axil_arvalid = 1'b0;
    if (!ar_fire) begin
      if (reg_reset_count == resets && !reg_in_reset)
        error($sformatf("read of %02h not accepted", address));
      return;
    end
    while ($urandom_range(3) == 0)
      reg_step();
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (!r_fire && reg_reset_count == resets && !reg_in_reset && waited < 64);
    s_axil_rready = 1'b0;
    if (r_fire) begin
      data = r_fire_data;
      done = 1'b1;
    end else if (reg_reset_count == resets && !reg_in_reset) begin
      error($sformatf("no read data for %02h", address));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    bit done;
    axil_write(address, data, strobe, done);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    axil_read(address, data, done);
  endtask

  // The staging set as it stands becomes the committed set
  task automatic commit_camera();
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  task automatic write_camera(input camera_t cam, input bit commit = 1'b1);
    logic [7:0] addresses [$] = '{ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_FB, ADDR_NEAR,
                                  ADDR_COMMIT};
    int         values    [$];

    values = '{cam.fx, cam.fy, cam.cx, cam.cy, cam.fb, cam.near, 1};
    if (!commit)
      void'(addresses.pop_back());
    foreach (addresses[k])
      reg_write(addresses[k], 32'(values[k]));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want,
                                 input logic [31:0] mask, input string name);
    logic [31:0] data;
    bit          done;
    axil_read(address, data, done);
    if (!done)
      error($sformatf("read of %s lost", name));
    else if ((data & mask) !== (want & mask))
      error($sformatf("%s reads %08h, expected %08h", name, data & mask, want & mask));
  endtask

  // Counters and status after the core has gone quiet. The reads go through
  // one loop over a queue, so that the simulator compiles the read once for
  // each call rather than six times.
  task automatic check_counters();
    logic [7:0]  addresses [$] = '{ADDR_DONE, ADDR_DROPPED, ADDR_BEATS, ADDR_DISCARDED,
                                   ADDR_VERDICTS, ADDR_STATUS};
    string       names     [$] = '{"FRAMES_DONE", "FRAMES_DROPPED", "BEATS_DROPPED",
                                   "PRIMS_DISCARDED", "VERDICTS", "STATUS"};
    logic [31:0] want;
    logic [31:0] mask;

    core_wait(16);
    foreach (addresses[k]) begin
      mask = 32'hFFFF;
      case (addresses[k])
        ADDR_DONE:      want = 32'(count_frames_done);
        ADDR_DROPPED:   want = 32'(count_frames_dropped);
        ADDR_BEATS:     want = 32'(count_beats_dropped);
        ADDR_DISCARDED: want = 32'(count_prims_discarded);
        ADDR_VERDICTS:  want = 32'(count_verdicts);
        default: begin
          want = {16'h0, 8'(newest_frame), 5'h0, camera_committed(), commit_pending(),
                  newest_frame != 0};
          mask = 32'h0000_FF07;
        end
      endcase
      expect_register(addresses[k], want & mask, mask, names[k]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Pins change at a core falling edge, or just after a rising edge when
  // after_rise is set; each pulse is the minimum of four own-clock cycles
  task automatic pulse_resets(input bit core, input bit regs, input bit after_rise = 1'b0);
    int length;
    length = regs ? 8 : 4;
    if (after_rise)
      @(posedge core_clk);
    else
      @(negedge core_clk);
    if (core) core_rst_n = 1'b0;
    if (regs) reg_rst_n  = 1'b0;
    for (int k = 1; k <= length; k++) begin
      if (after_rise)
        @(posedge core_clk);
      else
        @(negedge core_clk);
      if (k == 4 && core)
        core_rst_n = 1'b1;
    end
    if (regs)
      reg_rst_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    while (!core_sync_2 || !reg_sync_2 || !core_rst_n || !reg_rst_n)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    wait_out_of_reset();
  endtask

  // ==========================================================================
  // SRAM probe
  // ==========================================================================

  typedef struct {
    longint cycle;
    int     level;
    int     word;
    int     row;
  } window_read_t;

  // Level, window column and first row of a macro read, from the instance
  // path and the word address; level -1 when the path is not a macro
  function automatic void macro_read(input string path, input int address, output int level,
                                     output int word, output int row);
    int at;
    int bank;
    level = -1;
    word  = 0;
    row   = 0;
    at    = -1;
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 7) == "u_sram_c") begin
        at = i + 8;
        break;
      end
    if (at < 0 || at + 5 >= path.len() || path.substr(at + 1, at + 2) != "_l")
      return;
    if (path.substr(at + 3, at + 4) == "23") begin
      if (address >= 128) begin
        level = 3;
        word  = (address - 128) % 3;
        row   = (address - 128) / 3;
      end else begin
        level = 2;
        word  = address % 5;
        row   = address / 5;
      end
      return;
    end
    bank = path[at + 5] - "0";
    word = address % 10;
    if (path[at + 3] == "0") begin
      level = 0;
      row   = (address / 10) * 4 + bank;
    end else if (path[at + 3] == "1") begin
      level = 1;
      row   = (address / 10) * 2 + bank;
    end
  endfunction

  // Window at the level above that a window descends from
  function automatic void parent_window(input window_read_t child, output int word,
                                        output int row);
    case (child.level)
      0:       begin word = child.word;      row = child.row >> 1; end
      default: begin word = child.word >> 1; row = child.row >> 1; end
    endcase
  endfunction

  int descent_step_max   = 0;
  int read_latency_max   = 0;

  // One window per level and cycle, at its lowest row, from the recorded
  // macro reads
  function automatic void recorded_windows(ref window_read_t windows [$], output int reads);
    window_read_t                 entry;
    ccu_sram_probe_pkg::access_t  access;
    longint                       cycle;
    int                           level;
    int                           word;
    int                           row;
    int                           latency;
    bit                           merged;

    windows.delete();
    reads = 0;
    foreach (ccu_sram_probe_pkg::accesses[i]) begin
      access = ccu_sram_probe_pkg::accesses[i];
      if (!access.is_read)
        continue;
      macro_read(ccu_sram_probe_pkg::instance_path[access.instance_id], access.address, level,
                 word, row);
      if (level < 0)
        continue;
      reads++;
      latency = int'($floor((access.data_time - access.edge_time) / period_ns)) + 1;
      if (latency > read_latency_max)
        read_latency_max = latency;
      cycle  = edge_index(access.edge_time);
      merged = 1'b0;
      foreach (windows[k])
        if (windows[k].cycle == cycle && windows[k].level == level) begin
          if (row < windows[k].row)
            windows[k].row = row;
          merged = 1'b1;
        end
      if (!merged) begin
        entry.cycle = cycle;
        entry.level = level;
        entry.word  = word;
        entry.row   = row;
        windows.push_back(entry);
      end
    end
  endfunction

  task automatic measure_descent(input logic [511:0] spheres);
    window_read_t windows [$];
    int           parent_word;
    int           parent_row;
    int           step;
    int           steps_seen;
    int           reads;

    drain();
    core_wait(32);
    ccu_sram_probe_pkg::start_recording();
    send_prim(spheres, 0);
    drain();
    core_wait(8);
    ccu_sram_probe_pkg::stop_recording();
    recorded_windows(windows, reads);

    // From each parent read to the first read of one of its children
    steps_seen = 0;
    foreach (windows[p]) begin
      if (windows[p].level == 0)
        continue;
      foreach (windows[c]) begin
        if (windows[c].level != windows[p].level - 1 || windows[c].cycle <= windows[p].cycle)
          continue;
        parent_window(windows[c], parent_word, parent_row);
        if (parent_word != windows[p].word || parent_row != windows[p].row)
          continue;
        step = int'(windows[c].cycle - windows[p].cycle);
        $display("descent step level %0d (%0d,%0d) to level %0d (%0d,%0d): %0d cycles",
                 windows[p].level, windows[p].word, windows[p].row, windows[c].level,
                 windows[c].word, windows[c].row, step);
        if (step > descent_step_max)
          descent_step_max = step;
        steps_seen++;
        break;
      end
    end
    $display("SRAM reads recorded %0d in %0d windows, read latency %0d cycle(s)", reads,
             windows.size(), read_latency_max);
    if (steps_seen < 2)
      error($sformatf("descent seen at the macro pins on only %0d step(s)", steps_seen));
    if (descent_step_max > 4)
      error($sformatf("descent step of %0d cycles exceeds four", descent_step_max));
    if (read_latency_max != 1)
      error($sformatf("SRAM read latency %0d cycles, expected one", read_latency_max));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // One sphere descending onto a lone obstacle tile, the rest blocked early
  function automatic logic [511:0] descent_prim(input int col, input int row);
    sphere_t spheres [8];
    spheres[0] = aim(col * 8 + 4, row * 8 + 4, 2560, 60);
    for (int k = 1; k < 8; k++) begin
      spheres[k]   = spheres[0];
      spheres[k].r = -1;
    end
    return pack_prim(spheres);
  endfunction

  // Small spheres on open ground, each clear at its first window
  function automatic logic [511:0] clear_prim();
    sphere_t spheres [8];
    foreach (spheres[k])
      spheres[k] = aim(200 + 100 * k, 600, 2560, 10);
    return pack_prim(spheres);
  endfunction

  // Start level of a tile rectangle, by the lowest window that holds it
  function automatic int start_level(input int x0, input int x1, input int y0, input int y1);
    if ((x0 >> 4) == (x1 >> 4) && y1 - y0 <= 3)
      return 0;
    if ((x0 >> 4) == (x1 >> 4) && (y1 >> 1) - (y0 >> 1) <= 1)
      return 1;
    if ((x0 >> 5) == (x1 >> 5) && (y0 >> 2) == (y1 >> 2))
      return 2;
    if ((x0 >> 6) == (x1 >> 6) && (y0 >> 3) == (y1 >> 3))
      return 3;
    if ((y1 >> 4) - (y0 >> 4) <= 3)
      return 4;
    return 5;
  endfunction

  // Start level that holds for every hardware rectangle up to one tile
  // outside the exact one, else -1
  function automatic int sure_level(input camera_t cam, input sphere_t s);
    projection_t p;
    int          level;
    p = project(cam, s);
    if (p.early_block || p.off_image || p.col_lo < 1 || p.row_lo < 1 ||
        p.col_hi > TILE_COLS - 2 || p.row_hi > TILE_ROWS - 2)
      return -1;
    level = start_level(p.col_lo, p.col_hi, p.row_lo, p.row_hi);
    for (int grow = 0; grow < 16; grow++)
      if (start_level(p.col_lo - grow[0], p.col_hi + grow[1], p.row_lo - grow[2],
                      p.row_hi + grow[3]) != level)
        return -1;
    return level;
  endfunction

  // Back-to-back primitives, each allowed one cycle per window that it
  // needs from one verdict to the next
  task automatic timed_stream(input logic [511:0] prims [$], input string name,
                              input int windows = 8);
    longint first_verdict;
    longint last_verdict;
    int     taken;
    int     count;
    int     cycles;

    count = prims.size();
    if (count < 2) begin
      error($sformatf("timed stream %s has %0d primitives", name, count));
      return;
    end
    drain();
    core_wait(16);
    verdict_ready_pct = 100;
    taken = 0;
    first_verdict = 0;
    last_verdict  = 0;
    fork
      foreach (prims[k])
        send_prim(prims[k], 0);
      begin
        while (taken < count) begin
          @(negedge core_clk);
          if (verdict_fire) begin
            if (taken == 0)
              first_verdict = core_cycle;
            last_verdict = core_cycle;
            taken++;
          end
        end
      end
    join
    verdict_ready_pct = 80;
    cycles = int'(last_verdict - first_verdict);
    $display("timed stream %s: %0d primitives, %0d cycles from first to last verdict", name,
             count, cycles);
    if (cycles > windows * (count - 1))
      error($sformatf("timed stream %s took %0d cycles for %0d primitives, allowed %0d", name,
                      cycles, count, windows * (count - 1)));
  endtask

  // Spheres that clear at their root window over a flat frame of 2, with
  // thresholds of 5 to 7, at each root window of one start level
  function automatic void level_sweep(input int level, ref sphere_t spheres [$]);
    sphere_t s;
    spheres.delete();
    case (level)
      0:
        for (int w = 0; w < 10; w++)
          for (int row = 0; row < 25; row++)
            spheres.push_back(aim(128 * w + 64, 32 * row + 16, 2560, 3));
      2:
        for (int w = 0; w < 5; w++)
          for (int row = 0; row < 25; row++)
            spheres.push_back(aim(256 * w + 128, 32 * row + 16, 2560, 3));
      3:
        for (int w = 0; w < 5; w++)
          for (int row = 0; row < 12; row++)
            spheres.push_back(aim(256 * w + 128, 64 * row + 32, 2560, 6));
      4:
        for (int w = 0; w < 5; w++)
          for (int band = 0; band < 6; band++)
            spheres.push_back(aim(256 * w + 128, 128 * band + 64, 2560, 20));
      default:
        for (int k = 0; k < 16; k++) begin
          s   = aim(600 + 10 * (k % 8), 390 + 2 * k, 2560, 0);
          s.r = 900;
          spheres.push_back(s);
        end
    endcase
  endfunction

  task automatic test_level_sweep();
    sphere_t      spheres [$];
    sphere_t      group [8];
    logic [511:0] prims [$];
    int           levels [5] = '{0, 2, 3, 4, 5};
    int           level;
    int           used;

    // Flat frame, so every root window is clear at first look
    scene_fill(2);
    fork send_frame(); join_none
    wait_frame(newest_frame + 1);
    wait_disp_idle();
    core_wait(FRAME_SLACK);

    // Level 1 is never a start level, because every rectangle that its
    // window holds also fits a level-0 window
    foreach (levels[n]) begin
      level = levels[n];
      level_sweep(level, spheres);
      prims.delete();
      used = 0;
      foreach (spheres[k]) begin
        if (sure_level(default_camera, spheres[k]) != level ||
            classify(default_camera, spheres[k], newest_frame % SLOTS) != MUST_CLEAR)
          continue;
        group[used % 8] = spheres[k];
        used++;
        if (used % 8 == 0)
          prims.push_back(pack_prim(group));
      end
      if (used < spheres.size() * 3 / 4)
        error($sformatf("level %0d sweep kept %0d of %0d spheres", level, used, spheres.size()));
      timed_stream(prims, $sformatf("level %0d", level));
    end
  endtask

  task automatic test_workload();
    longint first_verdict;
    longint last_verdict;
    int     taken;
    int     count;
    real    per_prim;

    watchdog_cycles = 700000;
    commit_camera();
    scene_fill(2);
    scene_box(70, 70, 40, 40, 100);
    scene_box(120, 130, 20, 30, 60);
    fork send_frame(); join_none
    send_random_prims(20);
    wait_frame(1);
    wait_disp_idle();

    // Descent at the macro pins with nothing else in flight
    measure_descent(descent_prim(70, 40));
    $display("FIGURE descent_step_cycles %0d", descent_step_max);

    // Back-to-back clear primitives
    fork send_frame(); join_none
    drain();
    verdict_ready_pct = 100;
    count = 64;
    taken = 0;
    fork
      for (int k = 0; k < count; k++)
        send_prim(clear_prim(), 0);
      begin
        while (taken < count) begin
          @(negedge core_clk);
          if (verdict_fire) begin
            if (taken == 0)
              first_verdict = core_cycle;
            last_verdict = core_cycle;
            taken++;
          end
        end
      end
    join
    per_prim = real'(last_verdict - first_verdict) / real'(count - 1);
    $display("FIGURE clear_primitive_cycles %0.2f", per_prim);
    verdict_ready_pct = 80;

    // Mixed traffic while the second frame streams
    send_random_prims(120);
    wait_frame(2);
    send_random_prims(40);
    drain();
    check_counters();

    test_level_sweep();
    check_counters();
  endtask

  task automatic test_verdicts();
    watchdog_cycles = 700000;
    commit_camera();
    scene_random(60, 12);
    fork send_frame(); join_none
    send_random_prims(10);
    wait_frame(1);
    send_random_prims(600);
    drain();

    // Second frame with another invalid code
    reg_write(ADDR_INVALID, 32'h0000_00FE);
    source_invalid = 8'hFE;
    core_wait(16);
    scene_random(80, 20);
    fork send_frame(); join_none

    // INVALID is sampled at the start of frame, so a change within the frame
    // must not reach it
    while (!frame_open || frame_line < 20)
      @(negedge core_clk);
    reg_write(ADDR_INVALID, 32'h0000_0033);
    send_random_prims(400);
    wait_frame(2);
    send_random_prims(600);
    drain();
    check_counters();
  endtask

  task automatic test_frames();
    logic [511:0] spheres;

    watchdog_cycles = 1200000;
    commit_camera();
    disp_gap_pct = 1;
    scene_random(40, 8);

    // Beats after reset are outside a frame
    stray_beats(3);
    send_random_prims(4);

    // Short line, then beats outside a frame
    send_lines(0, 3, 1'b1, 2, 100);
    stray_beats(4);

    // 801 lines, a long gap, then a batch
    fork send_frame(801); join_none
    send_random_prims(20);
    wait_disp_idle();
    core_wait(3000);
    send_random_prims(30);
    drain();
    if (!frames_in_verdicts.exists(1))
      error("frame 1 never reached a verdict");

    // 799 lines cut by the next start, whose frame completes while a
    // primitive is partway; the next start of frame follows at once
    send_lines(0, 799, 1'b1);
    send_lines(0, 799, 1'b1);
    spheres = random_prim(default_camera);
    prim_beat(spheres[127:0], next_id, 1'b0, 0);
    prim_beat(spheres[255:128], next_id, 1'b0, 0);
    disp_gap_pct = 0;
    send_lines(799, 1, 1'b0);
    scene_random(40, 8);
    fork
      send_lines(0, 40, 1'b1);
      begin
        core_wait(20);
        prim_beat(spheres[383:256], next_id, 1'b0, 0);
        prim_beat(spheres[511:384], next_id, 1'b1, 0);
        next_id++;
        core_wait(FRAME_SLACK);
        send_random_prims(30);
      end
    join
    drain();
    if (newest_frame != 2 || !frames_in_verdicts.exists(2))
      error("the frame that completed under a partway primitive never reached a verdict");

    // Early start of frame, and a short line in the frame it starts
    disp_gap_pct = 1;
    send_lines(0, 4, 1'b1, 3, 50);
    stray_beats(2);
    send_random_prims(10);
    drain();
    check_counters();
  endtask

  task automatic test_copy_switch();
    sphere_t spheres [8];

    watchdog_cycles = 700000;
    commit_camera();
    scene_fill(2);
    scene_box(40, 41, 30, 31, 120);
    fork send_frame(); join_none
    wait_frame(1);
    wait_disp_idle();

    // The obstacle moves; verdicts carry whichever frame they were bound to
    scene_fill(2);
    scene_box(110, 111, 60, 61, 120);
    fork send_frame(); join_none
    while (disp_busy || newest_frame < 2) begin
      foreach (spheres[k]) begin
        if ($urandom_range(1))
          spheres[k] = aim(40 * 8 + $urandom_range(15), 30 * 8 + $urandom_range(15), 2560,
                           $urandom_range(80, 20));
        else
          spheres[k] = aim(110 * 8 + $urandom_range(15), 60 * 8 + $urandom_range(15), 2560,
                           $urandom_range(80, 20));
      end
      send_prim(pack_prim(spheres), 5);
    end
    send_random_prims(20);
    drain();
    if (!frames_in_verdicts.exists(1) || !frames_in_verdicts.exists(2))
      error("verdicts did not cover both frames of the switch");
    check_counters();
  endtask

  // Primitive of one test sphere and seven clear fillers
  function automatic logic [511:0] probe_prim(input sphere_t s, input int at);
    sphere_t spheres [8];
    foreach (spheres[k])
      spheres[k] = aim(200 + 100 * k, 600, 2560, 10);
    spheres[at] = s;
    return pack_prim(spheres);
  endfunction

  task automatic send_case(input sphere_t s, input sphere_class_t want, input camera_t cam,
                           input string name);
    sphere_class_t got;
    got = classify(cam, s, newest_frame % SLOTS);
    if (got != want)
      error($sformatf("limit case %s is %0d in the reference, meant %0d", name, got, want));
    send_prim(probe_prim(s, $urandom_range(7)));
  endtask

  // Point-like sphere at pixel (u, v) with raw depth and radius
  function automatic sphere_t point(input int u, input int v, input int z, input int r);
    sphere_t s;
    s   = aim(u, v, z, 0);
    s.r = r;
    return s;
  endfunction

  // Lone hot tiles in base banks 0 to 3, two in each level-1 bank
  int lone_col [4] = '{110, 118, 126, 134};
  int lone_row [4] = '{20, 29, 38, 47};

  // A primitive of eight spheres around each lone tile, each holding that
  // tile alone and starting at level 2 or above, so that every descent
  // reads the level-1 bank and the base bank of that tile
  task automatic lone_tile_prims(input camera_t cam);
    sphere_t group [8];
    sphere_t s;
    int      used;

    stimulus::aim_camera = cam;
    foreach (lone_col[n]) begin
      used = 0;
      for (int radius = 16; radius < 48 && used < 8; radius += 2) begin
        s = aim(8 * lone_col[n] + 4, 8 * lone_row[n] + 4, 2560, radius);
        if (sure_level(cam, s) < 2 || classify(cam, s, newest_frame % SLOTS) != MUST_BLOCK)
          continue;
        group[used] = s;
        used++;
      end
      if (used < 8)
        error($sformatf("only %0d spheres found around the lone tile at %0d,%0d", used,
                        lone_col[n], lone_row[n]));
      else
        send_prim(pack_prim(group));
    end
    drain();
  endtask

  // Level-2 spheres beside a hot tile that lies in their level-2 entries
  // but in none of their level-1 entries, so that each takes its root
  // window and one level-1 window
  function automatic bit step_place(input int n, output int w, output int k);
    int columns [3] = '{0, 1, 4};
    w = columns[n % 3];
    k = n / 3;
    if (k > 10)
      k = k + 9;
    return k < 25;
  endfunction

  task automatic add_step_tiles();
    int w;
    int k;
    for (int n = 0; step_place(n, w, k); n++)
      scene_box(32 * w + 18, 32 * w + 18, 4 * k + 3, 4 * k + 3, 200);
  endtask

  task automatic step_stream();
    sphere_t      group [8];
    sphere_t      s;
    logic [511:0] prims [$];
    int           w;
    int           k;
    int           used;

    stimulus::aim_camera = default_camera;
    used = 0;
    for (int n = 0; step_place(n, w, k); n++) begin
      s = aim(256 * w + 128, 32 * k + 16, 3000, 3);
      if (sure_level(default_camera, s) != 2 ||
          classify(default_camera, s, newest_frame % SLOTS) != MUST_CLEAR)
        continue;
      group[used % 8] = s;
      used++;
      if (used % 8 == 0)
        prims.push_back(pack_prim(group));
    end
    if (used < 40)
      error($sformatf("only %0d level-2 step spheres found", used));
    timed_stream(prims, $sformatf("level 2 to 1 in frame %0d", newest_frame), 16);
  endtask

  task automatic test_limits();
    camera_t cam;
    sphere_t s;

    watchdog_cycles = 300000;
    scene_fill(2);
    scene_invalid_box(86, 96, 56, 66);
    scene_box(56, 66, 46, 54, 254);
    scene_box(30, 44, 46, 54, 252);
    scene_box(10, 24, 46, 54, 253);
    foreach (lone_col[n])
      scene_box(lone_col[n], lone_col[n], lone_row[n], lone_row[n], 200);
    add_step_tiles();
    fork send_frame(); join_none
    wait_frame(1);

    // Threshold near 255 with fb of 70 px*m, so t = 17920 / (z+r) raw
    cam    = default_camera;
    cam.fb = 70 * 16;
    write_camera(cam);
    stimulus::aim_camera = cam;
    core_wait(8);
    send_case('{x: 10, y: 10, z: 68, r: 2}, MUST_BLOCK, cam, "z+r at 70/256 over invalid");
    send_case('{x: 10, y: 10, z: 69, r: 2}, MUST_BLOCK, cam, "z+r at 71/256 over invalid");
    send_case('{x: 10, y: 10, z: 67, r: 2}, MUST_BLOCK, cam, "z+r at 69/256 over invalid");
    send_case('{x: 0, y: 0, z: 68, r: 2}, MUST_CLEAR, cam, "z+r at 70/256 over open ground");
    send_case(point(492, 400, 67, 0), MUST_CLEAR, cam, "saturated threshold over 254");
    send_case(point(492, 400, 68, 2), EITHER, cam, "threshold 256 over 254");
    send_case(point(492, 400, 66, 1), MUST_CLEAR, cam, "threshold 268 over 254");
    send_case(point(140, 400, 69, 2), MUST_BLOCK, cam, "threshold 253 over 253");
    send_case(point(300, 400, 69, 2), EITHER, cam, "threshold 253 over 252");
    send_case(point(300, 400, 67, 2), MUST_CLEAR, cam, "threshold 260 over 252");

    // Negative radius and the near limit of 64 raw
    cam = default_camera;
    write_camera(cam);
    stimulus::aim_camera = cam;
    core_wait(8);
    s   = aim(200, 200, 2560, 10);
    s.r = -1;
    send_case(s, MUST_BLOCK, cam, "negative radius");
    s.r = -32768;
    send_case(s, MUST_BLOCK, cam, "most negative radius");
    send_case('{x: 0, y: 0, z: 65, r: 1}, MUST_BLOCK, cam, "z-r at NEAR");
    send_case('{x: 0, y: 0, z: 64, r: 1}, MUST_BLOCK, cam, "z-r below NEAR");
    send_case('{x: -10, y: -10, z: 66, r: 1}, MUST_CLEAR, cam, "z-r just above NEAR");
    send_case('{x: -10, y: -10, z: 67, r: 1}, MUST_CLEAR, cam, "z-r two above NEAR");

    // NEAR written as 0 acts as 2^-8 m
    cam.near = 0;
    write_camera(cam);
    core_wait(8);
    send_case('{x: 0, y: 0, z: 1, r: 0}, MUST_BLOCK, cam, "z at 2^-8 with NEAR 0");
    send_case('{x: 0, y: 0, z: 0, r: 0}, MUST_BLOCK, cam, "z at 0 with NEAR 0");
    send_case('{x: 0, y: 0, z: 2, r: 0}, MUST_CLEAR, cam, "z at 2^-7 on axis with NEAR 0");
    send_case('{x: 1, y: 1, z: 2, r: 0}, MUST_CLEAR, cam, "z at 2^-7 with NEAR 0");
    send_case('{x: 1, y: 1, z: 2, r: 1}, MUST_BLOCK, cam, "z-r at 2^-8 with NEAR 0");
    drain();
    write_camera(default_camera);
    lone_tile_prims(default_camera);
    step_stream();
    check_counters();

    test_columns();
    check_counters();
  endtask

  // Sphere of about 10 px whose exact left (or right) edge lies just across
  // the pixel boundary, by at most a quarter of the move that 0.25 px of fx
  // makes at that edge; found is 0 when the depth gives none
  function automatic void edge_sphere(input camera_t cam, input bit right, input int boundary,
                                      input int v, input int z, output sphere_t s,
                                      output bit found);
    longint z_edge;
    longint target;
    longint lever;
    longint gap;
    projection_t p;

    stimulus::aim_camera = cam;
    s      = aim(boundary, v, z, 10);
    z_edge = longint'(z - s.r);
    target = 16 * longint'(boundary) * z_edge - longint'(cam.cx) * z_edge;
    if (right) begin
      lever = -reference::floor_div(-target, cam.fx);
      s.x   = int'(lever) - s.r;
      gap   = longint'(cam.fx) * lever - target;
    end else begin
      lever = reference::floor_div(target - 1, cam.fx);
      s.x   = int'(lever) + s.r;
      gap   = target - longint'(cam.fx) * lever;
      lever = -lever;
    end
    p     = project(cam, s);
    found = lever > 0 && 4 * gap <= lever && !p.early_block && !p.off_image &&
            (right ? (p.col_hi == boundary / 8) : (p.col_lo == boundary / 8 - 1));
  endfunction

  // Narrow sphere centred on the column of the stress camera, rows about
  // v - half to v + half
  function automatic sphere_t column_sphere(input camera_t cam, input int v, input int half);
    sphere_t s;
    stimulus::aim_camera = cam;
    s   = aim(cam.cx / 16, v, 2560, 0);
    s.x = 0;
    s.r = half * 2560 / (2560 + half);
    return s;
  endfunction

  string stress_patterns [$] = '{"CCCCCCCC", "EEEEEEEE", "ECECECEC", "CEMSCLMS", "EEELEEEL"};

  // Hot columns at tiles 4, 56, 100 and 150, a bar under tiles 64 to 95,
  // and the lone and step tiles again in the other pyramid copy
  task automatic test_columns();
    camera_t      cam;
    camera_t      edge_camera [2];
    sphere_t      s;
    sphere_t      group [8];
    sphere_t      spheres [$];
    logic [511:0] prims [$];
    bit           found;
    int           used;
    int           y0;
    int           y1;
    int           pair_span;
    bit           narrow;
    projection_t  p;
    string        patterns [$];

    write_camera(default_camera);
    scene_fill(2);
    scene_box(4, 4, 0, 99, 200);
    scene_box(56, 56, 0, 99, 200);
    scene_box(100, 100, 0, 99, 200);
    scene_box(150, 150, 0, 99, 200);
    scene_box(64, 95, 70, 71, 200);
    scene_box(57, 57, 10, 10, 200);
    scene_box(57, 57, 92, 92, 200);
    foreach (lone_col[n])
      scene_box(lone_col[n], lone_col[n], lone_row[n], lone_row[n], 200);
    add_step_tiles();
    fork send_frame(); join_none
    wait_frame(newest_frame + 1);
    wait_disp_idle();
    core_wait(FRAME_SLACK);
    lone_tile_prims(default_camera);
    step_stream();

    // Edges a fraction of a pixel across the hot columns at 4 and 150, with
    // fx of 640.25 and 639.75 px, each loaded into both active sets
    edge_camera[0]    = default_camera;
    edge_camera[0].fx = 'h2804;
    edge_camera[1]    = default_camera;
    edge_camera[1].fx = 'h27FC;
    for (int round = 0; round < 4; round++) begin
      cam = edge_camera[round % 2];
      write_camera(cam);
      used = 0;
      for (int z = 1800; z < 3600 && used < 16; z += 3) begin
        edge_sphere(cam, used % 2, (used % 2) ? 1200 : 40, 120 + 37 * used, z, s, found);
        if (!found || classify(cam, s, newest_frame % SLOTS) != MUST_BLOCK)
          continue;
        group[used % 8] = s;
        used++;
        if (used % 8 == 0)
          send_prim(pack_prim(group));
      end
      if (used < 16)
        error($sformatf("only %0d edge spheres found for fx %04h", used, cam.fx));
      drain();
    end

    // Rectangles of a quarter width, 33 to 35 rows tall and within one
    // 16-tile column group, with the bar under their last rows
    cam    = default_camera;
    cam.fx = 'h0A00;
    write_camera(cam);
    stimulus::aim_camera = cam;
    used = 0;
    for (int v = 380; v < 470 && used < 16; v += 3)
      for (int r = 380; r < 540 && used < 16; r += 9)
        for (int u = 576; u <= 704 && used < 16; u += 128) begin
          s   = aim(u, v, 2560, 0);
          s.r = r;
          p   = project(cam, s);
          if (p.early_block || p.off_image || p.row_hi < 70 || p.row_hi > 73)
            continue;
          narrow = 1'b1;
          for (int grow = 0; grow < 4; grow++) begin
            y0        = p.row_lo - grow[0];
            y1        = p.row_hi + grow[1];
            pair_span = (y1 >> 1) - (y0 >> 1);
            if (pair_span < 16 || pair_span > 17 ||
                ((p.col_lo - grow[0]) >> 4) != ((p.col_hi + grow[1]) >> 4))
              narrow = 1'b0;
          end
          if (!narrow || classify(cam, s, newest_frame % SLOTS) != MUST_BLOCK)
            continue;
          group[used % 8] = s;
          used++;
          if (used % 8 == 0)
            send_prim(pack_prim(group));
        end
    if (used < 16)
      error($sformatf("only %0d tall rectangles found", used));
    drain();

    // Descent queue stress: one-tile-wide columns beside the hot column at
    // 56, so that every coarse entry is hot and the base tiles are cold
    // but for one near the top
    cam    = default_camera;
    cam.fx = 'h0100;
    cam.fy = 'hA000;
    cam.cx = (8 * 57 + 4) * 16;
    write_camera(cam);
    patterns = stress_patterns;
    foreach (patterns[n]) begin
      for (int k = 0; k < 8; k++)
        case (patterns[n][k])
          "E":     group[k] = column_sphere(cam, 400, 360);
          "C":     group[k] = column_sphere(cam, 404, 308);
          "L":     group[k] = column_sphere(cam, 431, 335);
          "M":     group[k] = column_sphere(cam, 300, 200);
          default: group[k] = column_sphere(cam, 560, 150);
        endcase
      send_prim(pack_prim(group), 0);
    end
    drain();
    write_camera(default_camera);
    stimulus::aim_camera = default_camera;
  endtask

  task automatic framing_group(input int beats, input int last_at, input int change_at,
                               input logic [511:0] spheres);
    logic [15:0] id;
    id = next_id;
    for (int k = 0; k < beats; k++) begin
      if (k == change_at)
        id = id ^ 16'h0040;
      prim_beat(spheres[128*(k % 4) +: 128], id, k == last_at);
    end
    next_id++;
  endtask

  task automatic test_framing();
    logic [511:0] spheres;
    sphere_t      blocked [8];

    watchdog_cycles = 700000;
    commit_camera();
    scene_random(30, 5);
    fork send_frame(); join_none
    wait_frame(1);

    send_random_prims(2);
    framing_group(3, 2, -1, random_prim(default_camera));
    send_random_prims(1);
    framing_group(5, 4, -1, random_prim(default_camera));
    send_random_prims(1);
    framing_group(4, 3, 2, random_prim(default_camera));
    send_random_prims(1);
    framing_group(8, 7, -1, random_prim(default_camera));
    send_random_prims(1);
    framing_group(4, 3, 1, random_prim(default_camera));
    send_random_prims(1);

    // Sphere 0 blocked at admission, then the ID changes on beat 3
    foreach (blocked[k])
      blocked[k] = aim(300, 300, 2560, 10);
    blocked[0].r = -5;
    framing_group(4, 3, 3, pack_prim(blocked));
    framing_group(4, 3, 3, pack_prim(blocked));
    send_random_prims(4);
    drain();
    check_counters();

    // Stalled primitive while a frame completes, then it completes
    spheres = random_prim(default_camera);
    prim_beat(spheres[127:0], next_id, 1'b0, 0);
    scene_random(30, 5);
    send_frame();
    core_wait(64);
    prim_beat(spheres[255:128], next_id, 1'b0, 0);
    prim_beat(spheres[383:256], next_id, 1'b0, 0);
    prim_beat(spheres[511:384], next_id, 1'b1, 0);
    next_id++;
    core_wait(FRAME_SLACK);
    send_random_prims(10);
    drain();
    if (!frames_in_verdicts.exists(2))
      error("frame 2 not readable after the stalled primitive completed");

    // Stalled primitive while a frame completes, then it is discarded
    spheres = random_prim(default_camera);
    prim_beat(spheres[127:0], next_id, 1'b0, 0);
    scene_random(30, 5);
    send_frame();
    core_wait(64);
    prim_beat(spheres[255:128], next_id, 1'b1, 0);
    next_id++;
    core_wait(FRAME_SLACK);
    send_random_prims(10);
    drain();
    if (!frames_in_verdicts.exists(3))
      error("frame 3 not readable after the stalled primitive was discarded");
    check_counters();
  endtask

  // Commit test: a sphere that is clear with cx at 640 px and blocked with
  // cx at 840 px, against a band of near tiles
  camera_t camera_clear;
  camera_t camera_block;

  function automatic logic [511:0] commit_prim();
    sphere_t spheres [8];
    stimulus::aim_camera = default_camera;
    foreach (spheres[k])
      spheres[k] = aim(300 + 4 * k, 400, 2560, 16);
    return pack_prim(spheres);
  endfunction

  task automatic test_commit();
    logic [31:0] status;
    int          beat_at;

    watchdog_cycles = 400000;
    camera_clear    = default_camera;
    camera_block    = default_camera;
    camera_block.cx = 840 * 16;
    scene_fill(2);
    scene_box(58, 80, 0, 99, 100);
    fork send_frame(); join_none
    wait_frame(1);

    // Between primitives, with the pending flag seen before and after
    write_camera(camera_block);
    core_wait(4);
    expect_register(ADDR_STATUS, 32'h2, 32'h2, "STATUS commit pending");
    send_prim(commit_prim());
    drain();
    expect_register(ADDR_STATUS, 32'h0, 32'h2, "STATUS commit loaded");
    write_camera(camera_clear);
    send_prim(commit_prim());
    drain();

    // Staging writes right after a commit never reach it
    write_camera(camera_block);
    reg_write(ADDR_CX, 32'(camera_clear.cx));
    send_prim(commit_prim());
    reg_write(ADDR_COMMIT, 32'h1);
    send_prim(commit_prim());
    drain();

    // Within a primitive, at each beat
    for (int k = 0; k < 8; k++) begin
      beat_at = k % 4;
      reg_write(ADDR_CX, (k % 2) ? 32'(camera_clear.cx) : 32'(camera_block.cx));
      fork
        send_prim(commit_prim(), 30);
        begin
          while (group_beats < beat_at)
            @(negedge core_clk);
          reg_write(ADDR_COMMIT, 32'h1);
        end
      join
      send_prim(commit_prim());
    end
    drain();

    // The commit edge swept across the cycle of a first beat
    for (int lead = 0; lead < 10; lead++) begin
      reg_write(ADDR_CX, (lead % 2) ? 32'(camera_clear.cx) : 32'(camera_block.cx));
      core_wait(4);
      fork
        reg_write(ADDR_COMMIT, 32'h1);
        begin
          core_wait(lead);
          send_prim(commit_prim(), 0);
        end
      join
      drain();
    end

    // Streams of primitives with commits at random times
    fork
      for (int k = 0; k < 60; k++)
        send_prim(commit_prim(), 10);
      for (int k = 0; k < 12; k++) begin
        core_wait($urandom_range(60));
        reg_write(ADDR_CX, (k % 2) ? 32'(camera_clear.cx) : 32'(camera_block.cx));
        reg_write(ADDR_COMMIT, 32'h1);
      end
    join
    drain();

    // Commit while the core is in reset
    fork
      pulse_resets(1'b1, 1'b0);
      begin
        core_wait(1);
        reg_write(ADDR_CX, 32'(camera_block.cx));
        reg_write(ADDR_COMMIT, 32'h1);
      end
    join
    wait_out_of_reset();
    scene_fill(2);
    scene_box(58, 80, 0, 99, 100);
    send_frame();
    core_wait(FRAME_SLACK);
    send_prim(commit_prim());
    drain();
    if (stat_versions < 4)
      error($sformatf("only %0d changes of camera set seen in verdicts", stat_versions));
    check_counters();
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 700000;
    commit_camera();
    scene_random(40, 6);
    fork send_frame(); join_none
    wait_frame(1);
    wait_disp_idle();

    // Verdicts held over two frame periods
    verdict_ready_pct  = 0;
    disp_stall_longest = 0;
    fork
      begin
        send_frame();
        send_frame();
      end
      send_random_prims(12);
    join_any
    wait_disp_idle();
    if (newest_frame != 3)
      error($sformatf("frames stopped under verdict back-pressure, %0d complete", newest_frame));
    if (disp_stall_longest > 16)
      error($sformatf("disparity stalled %0d cycles in a row under verdict back-pressure",
                      disp_stall_longest));
    verdict_ready_pct = 80;
    drain();
    send_random_prims(20);
    drain();
    check_counters();

    // Frames 4 and 5, each named in verdicts
    for (int number = 4; number <= 5; number++) begin
      scene_random(40, 6);
      fork send_frame(); join_none
      send_random_prims(6);
      wait_frame(number);
      wait_disp_idle();
      core_wait(FRAME_SLACK);
      send_random_prims(12);
      drain();
      if (!frames_in_verdicts.exists(number))
        error($sformatf("no verdict used frame %0d", number));
    end
    check_counters();
  endtask

  // Core reset while a primitive stands at a given beat; beat 4 means
  // accepted and in flight
  task automatic core_reset_at_beat(input int beat, input camera_t cam);
    fork
      send_prim(random_prim(cam), 0);
      begin
        while (beat < 4 && group_beats < beat)
          @(negedge core_clk);
        while (beat == 4 && expected.size() == 0)
          @(negedge core_clk);
        pulse_resets(1'b1, 1'b0);
      end
      begin
        while (core_sync_2)
          @(negedge core_clk);
        prim_abort = 1'b1;
      end
    join
    prim_abort = 1'b0;
    while (!core_sync_2)
      @(negedge core_clk);
  endtask

  task automatic test_core_reset();
    camera_t cam;

    watchdog_cycles = 700000;
    cam      = default_camera;
    cam.fx   = 'h2600;
    cam.cy   = 'h1880;
    cam.near = 'h0030;
    write_camera(cam);
    reg_write(ADDR_INVALID, 32'h0000_0011);
    source_invalid = 8'h11;
    stimulus::aim_camera = cam;
    scene_random(40, 6);
    fork send_frame(); join_none
    wait_frame(1);
    wait_disp_idle();
    send_random_prims(20);

    // Mid-traffic, with a frame streaming and primitives in flight
    fork
      send_frame();
      send_random_prims(30);
      begin
        core_wait(150);
        pulse_resets(1'b1, 1'b0);
        disp_abort = 1'b1;
        prim_abort = 1'b1;
      end
    join
    wait_out_of_reset();
    disp_abort = 1'b0;
    prim_abort = 1'b0;
    send_random_prims(6);
    drain();
    check_counters();

    // At each beat of a primitive, then a transfer in the first cycle after
    // release on each input port
    disp_gap_pct = 0;
    for (int beat = 0; beat <= 4; beat++) begin
      core_reset_at_beat(beat, cam);
      fork
        send_prim(random_prim(cam), 0);
        send_lines(0, 2, 1'b1, 1, 5);
        expect_register(ADDR_FX, 32'(cam.fx), 32'hFFFF_FFFF, "FX just after core reset");
        begin
          @(negedge core_clk);
          if (!prim_fire)
            error($sformatf("no primitive beat taken in the first cycle after reset at beat %0d",
                            beat));
          if (!disp_fire)
            error($sformatf("no start of frame taken in the first cycle after reset at beat %0d",
                            beat));
        end
      join
      drain();
    end
    disp_gap_pct = 3;

    // Registers kept their values, and numbering starts again at 1
    expect_register(ADDR_FX, 32'(cam.fx), 32'hFFFF_FFFF, "FX after core reset");
    expect_register(ADDR_CY, 32'(cam.cy), 32'hFFFF_FFFF, "CY after core reset");
    expect_register(ADDR_NEAR, 32'(cam.near), 32'hFFFF_FFFF, "NEAR after core reset");
    expect_register(ADDR_INVALID, 32'h11, 32'hFFFF_FFFF, "INVALID after core reset");
    fork send_frame(); join_none
    send_random_prims(10);
    wait_frame(1);
    core_wait(FRAME_SLACK);
    send_random_prims(20);
    drain();
    if (!frames_in_verdicts.exists(1))
      error("no verdict used the first frame after core reset");
    check_counters();
  endtask

  task automatic test_reg_reset();
    camera_t cam;
    bit      done;

    watchdog_cycles = 400000;
    cam    = default_camera;
    cam.cx = 'h2900;
    cam.fb = 'h0500;
    write_camera(cam);
    stimulus::aim_camera = default_camera;
    scene_random(40, 6);
    fork send_frame(); join_none
    wait_frame(1);
    wait_disp_idle();

    // Verdicts backed up, then a register reset in a write and in a
    // primitive stream
    verdict_ready_pct = 0;
    fork
      send_random_prims(40);
      begin
        core_wait(300);
        fork
          axil_write(ADDR_FB, 32'h0000_0600, 4'hF, done, 20);
          begin
            reg_step();
            reg_step();
            pulse_resets(1'b0, 1'b1);
          end
          begin
            while (reg_sync_2)
              @(negedge core_clk);
            verdict_ready_pct = 100;
          end
        join
        if (done)
          error("write response arrived across a register reset");

        // An access in the first cycle after release
        while (!reg_sync_2)
          @(negedge core_clk);
        reg_write(ADDR_CY, 32'h0000_1800);
        verdict_ready_pct = 80;
      end
    join
    drain();
    if (verdicts_in_reg_reset == 0)
      error("no verdict sent while the register reset lasted");
    expect_register(ADDR_CX, 32'h2800, 32'hFFFF_FFFF, "CX after register reset");
    expect_register(ADDR_FB, 32'h0400, 32'hFFFF_FFFF, "FB after register reset");
    expect_register(ADDR_CY, 32'h1800, 32'hFFFF_FFFF, "CY written after register reset");
    reg_write(ADDR_CY, 32'h0000_1900);
    commit_camera();
    send_random_prims(30);
    drain();
    check_counters();
  endtask

  task automatic test_resets();
    bit          done;
    logic [31:0] data;
    int          kind;

    watchdog_cycles = 600000;
    commit_camera();
    scene_random(30, 4);
    fork send_frame(); join_none
    wait_frame(1);
    wait_disp_idle();

    // Register reset alone, then core reset alone and both together, at
    // each phase of reg_clk and in mid-traffic
    for (int order = 0; order < 3; order++)
      for (int phase = 0; phase < 4; phase++) begin
        kind = (order == 0) ? 2 : (order == 1) ? 1 : 3;
        if (kind == 1)
          commit_camera();
        fork
          send_random_prims(6);
          begin
            core_wait($urandom_range(40, 1));
            while ((reg_clk == 1'b1) != phase[0])
              @(negedge core_clk);
            pulse_resets(kind[0], kind[1], phase[1]);
          end
        join
        wait_out_of_reset();
        close_group();
        send_random_prims(3);
        drain();
      end

    // Register reset in each cycle of a write and of a read
    for (int offset = 0; offset < 6; offset++) begin
      fork
        axil_write(ADDR_FX, 32'h0000_3000, 4'hF, done);
        begin
          repeat (offset) @(negedge core_clk);
          pulse_resets(1'b0, 1'b1);
        end
      join
      wait_out_of_reset();
      expect_register(ADDR_FX, 32'h2800, 32'hFFFF_FFFF, "FX after reset during write");
      fork
        axil_read(ADDR_CX, data, done);
        begin
          repeat (offset) @(negedge core_clk);
          pulse_resets(1'b0, 1'b1);
        end
      join
      wait_out_of_reset();
    end

    // Each reset in each cycle of a commit and the load that follows
    for (int offset = 0; offset < 9; offset++) begin
      kind = 1 + offset % 3;
      reg_write(ADDR_FB, 32'h0000_0300 + offset);
      reg_write(ADDR_CX, 32'h0000_2700 + 16 * offset);
      fork
        reg_write(ADDR_COMMIT, 32'h1);
        begin
          repeat (offset) @(negedge core_clk);
          pulse_resets(kind[0], kind[1]);
        end
      join
      wait_out_of_reset();
      send_random_prims(2);
      drain();
    end

    // The set in force after all of that, against a frame
    reg_write(ADDR_CX, 32'h0000_2780);
    reg_write(ADDR_COMMIT, 32'h1);
    fork send_frame(); join_none
    send_random_prims(4);
    wait_frame(1);
    core_wait(FRAME_SLACK);
    send_random_prims(30);
    drain();
    if (!frames_in_verdicts.exists(1))
      error("no verdict used the frame after the resets");
    check_counters();
  endtask

  task automatic test_registers();
    logic [7:0]  address;
    logic [31:0] data;
    bit          done_write;
    bit          done_read;

    watchdog_cycles = 200000;
    disp_gap_pct    = 0;
    prim_gap_pct    = 0;

    // Reset values
    expect_register(ADDR_ID,      ID_VALUE,      32'hFFFF_FFFF, "ID");
    expect_register(ADDR_INVALID, 32'h00,        32'hFFFF_FFFF, "INVALID");
    expect_register(ADDR_FX,      32'h2800,      32'hFFFF_FFFF, "FX");
    expect_register(ADDR_FY,      32'h2800,      32'hFFFF_FFFF, "FY");
    expect_register(ADDR_CX,      32'h2800,      32'hFFFF_FFFF, "CX");
    expect_register(ADDR_CY,      32'h1900,      32'hFFFF_FFFF, "CY");
    expect_register(ADDR_FB,      32'h0400,      32'hFFFF_FFFF, "FB");
    expect_register(ADDR_NEAR,    32'h0040,      32'hFFFF_FFFF, "NEAR");
    check_counters();

    // Random data and strobes on every address, read back by the monitor
    for (int k = 0; k < 120; k++) begin
      address = 8'($urandom_range(72));
      if ((address & 8'hFC) == ADDR_COMMIT)
        continue;
      reg_write(address, $urandom, 4'($urandom_range(15)));
      reg_read(address, data);
      reg_read(8'($urandom_range(255)), data);
    end
    for (int unmapped = 'h44; unmapped < 'h100; unmapped += 'h14) begin
      reg_write(8'(unmapped), 32'hFFFF_FFFF);
      expect_register(8'(unmapped), 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_write(ADDR_INVALID + 8'h08, 32'hFFFF_FFFF);
    expect_register(8'h0C, 32'h0, 32'hFFFF_FFFF, "unmapped address 0C");
    expect_register(ADDR_INVALID, 32'(model_invalid), 32'hFFFF_FFFF, "INVALID after unmapped write");

    // Write and read of one address together
    for (int k = 0; k < 10; k++)
      fork
        reg_write(ADDR_NEAR, $urandom);
        reg_read(ADDR_NEAR, data);
      join

    // Camera back to defaults for the counters below
    write_camera(default_camera);
    reg_write(ADDR_INVALID, 32'h0);

    // Core events on each phase of reg_clk, each counted once
    scene_fill(2);
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < 3; k++) begin
        while ((reg_clk == 1'b1) != phase[0])
          @(negedge core_clk);
        stray_beats(1);
        core_wait(1 + 2 * k);
      end
      check_counters();
      while ((reg_clk == 1'b1) != phase[0])
        @(negedge core_clk);
      stray_beats(7);
      check_counters();
      framing_group(2, 1, -1, clear_prim());
      core_wait(phase);
      framing_group(1, 0, -1, clear_prim());
      check_counters();
      send_lines(0, 1, 1'b1, 0, 10 + phase);
      send_lines(0, 1, 1'b1);
      send_lines(0, 1, 1'b1);
      stray_beats(1);
      check_counters();
      prim_gap_pct = 0;
      verdict_ready_pct = 100;
      send_prim(clear_prim(), 0);
      core_wait(phase);
      send_prim(clear_prim(), 0);
      drain();
      check_counters();
    end

    // The count survives commits, and a commit strobe loads once
    reg_write(ADDR_CX, 32'h2810);
    reg_write(ADDR_COMMIT, 32'h1);
    core_wait(3);
    expect_register(ADDR_STATUS, 32'h2, 32'h2, "STATUS after commit");
    send_prim(clear_prim(), 0);
    drain();
    expect_register(ADDR_STATUS, 32'h0, 32'h2, "STATUS after load");
    reg_write(ADDR_COMMIT, 32'h0);
    core_wait(3);
    expect_register(ADDR_STATUS, 32'h0, 32'h2, "STATUS after a write of 0 to COMMIT");
    check_counters();
  endtask

  // ==========================================================================
  // Exact verdicts and camera status
  // ==========================================================================

  // Bits 21:16 of a verdict word
  function automatic logic [21:16] verdict_flags(input bit blocked, input int index,
                                                 input bit no_frame = 1'b0,
                                                 input bit no_camera = 1'b0);
    return {no_camera, no_frame, 3'(index), blocked};
  endfunction

  task automatic send_exact(input logic [511:0] spheres, input logic [21:16] flags,
                            input int gap_pct = -1);
    exact_flags[next_id] = flags;
    send_prim(spheres, gap_pct);
  endtask

  task automatic expect_camera_bit(input bit want, input string name);
    expect_register(ADDR_STATUS, 32'(want) << 2, 32'h4, name);
  endtask

  // Writes the fields that differ from the staging set, then commits
  task automatic load_camera(input camera_t cam);
    logic [7:0] addresses [$] = '{ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_FB, ADDR_NEAR};
    int         values    [$];

    values = '{cam.fx, cam.fy, cam.cx, cam.cy, cam.fb, cam.near};
    foreach (addresses[k])
      if (32'(values[k]) != camera_field(addresses[k]))
        reg_write(addresses[k], 32'(values[k]));
    commit_camera();
  endtask

  // ==========================================================================
  // Camera after a register reset
  // ==========================================================================

  // With fx = fy = 800 px and fb = 80 px m the sphere at x = 1.0 m, z = 2.0 m,
  // r = 0.1 m covers tile columns 122 to 138 at a threshold of 39, in front
  // of a pole at columns 127 to 137 of disparity 60. The reset values would
  // put it at columns 114 to 126 and clear it.
  camera_t pole_camera;

  function automatic sphere_t pole_sphere();
    return '{x: 256, y: 0, z: 512, r: 26};
  endfunction

  function automatic sphere_t pole_filler();
    return '{x: -256, y: 64, z: 512, r: 13};
  endfunction

  // Three spheres clear under either camera, then the pole sphere
  function automatic logic [511:0] pole_prim();
    sphere_t spheres [8];
    foreach (spheres[k])
      spheres[k] = pole_filler();
    spheres[3] = pole_sphere();
    return pack_prim(spheres);
  endfunction

  task automatic test_camera_reset();
    int no_camera_seen;
    int verdicts_seen;

    watchdog_cycles = 500000;
    pole_camera    = default_camera;
    pole_camera.fx = 800 * 16;
    pole_camera.fy = 800 * 16;
    pole_camera.fb = 80 * 16;

    scene_fill(2);
    scene_box(127, 137, 0, 99, 60);
    fork send_frame(); join_none
    wait_frame(1);
    wait_disp_idle();
    core_wait(FRAME_SLACK);
    if (classify(pole_camera, pole_sphere(), newest_frame % SLOTS) != MUST_BLOCK)
      error("the pole does not block the sphere under the committed camera");
    if (classify(pole_camera, pole_filler(), newest_frame % SLOTS) != MUST_CLEAR ||
        classify(default_camera, pole_filler(), newest_frame % SLOTS) != MUST_CLEAR)
      error("the filler sphere is not clear under both cameras");

    // Nothing committed since power-up
    expect_camera_bit(1'b0, "STATUS camera bit after power-up");
    write_camera(pole_camera, 1'b0);
    no_camera_seen = stat_no_camera;
    send_exact(pole_prim(), verdict_flags(1'b1, 0, 1'b0, 1'b1));
    send_random_prims(6);
    drain();
    if (stat_no_camera - no_camera_seen != 7)
      error("primitives before the first COMMIT were not all answered no-camera");

    // Committed
    commit_camera();
    expect_camera_bit(1'b1, "STATUS camera bit after COMMIT");
    send_exact(pole_prim(), verdict_flags(1'b1, 3));
    drain();

    // Register reset alone at its minimum length, with primitives and a
    // frame streaming. The core goes on with the frame, and the primitives
    // after the next COMMIT use it.
    no_camera_seen = stat_no_camera;
    fork
      send_frame();
      send_random_prims(40);
      begin
        core_wait(200);
        pulse_resets(1'b0, 1'b1);
      end
    join
    while (!reg_sync_2)
      @(negedge core_clk);
    expect_camera_bit(1'b0, "STATUS camera bit after register reset");
    send_exact(pole_prim(), verdict_flags(1'b1, 0, 1'b0, 1'b1));
    drain();
    if (stat_no_camera - no_camera_seen < 2)
      error("no primitive of the stream was answered no-camera after the register reset");

    // The next COMMIT, with primitives accepted on both sides of it
    write_camera(pole_camera, 1'b0);
    no_camera_seen = stat_no_camera;
    verdicts_seen  = stat_verdicts;
    fork
      for (int k = 0; k < 12; k++)
        send_prim(pole_prim(), 10);
      begin
        core_wait(20);
        commit_camera();
      end
    join
    drain();
    if (stat_no_camera == no_camera_seen || stat_verdicts - verdicts_seen == stat_no_camera - no_camera_seen)
      error("the COMMIT did not fall between two primitives of the stream");
    expect_camera_bit(1'b1, "STATUS camera bit after the next COMMIT");
    send_exact(pole_prim(), verdict_flags(1'b1, 3));
    drain();
    if (newest_frame != 2 || !frames_in_verdicts.exists(2))
      error("no verdict used the frame completed across the register reset");

    // A core reset alone keeps the committed camera
    pulse_resets(1'b1, 1'b0);
    wait_out_of_reset();
    expect_camera_bit(1'b1, "STATUS camera bit after core reset");
    send_exact(pole_prim(), verdict_flags(1'b1, 0, 1'b1));
    drain();
    fork send_frame(); join_none
    wait_frame(1);
    wait_disp_idle();
    core_wait(FRAME_SLACK);
    send_exact(pole_prim(), verdict_flags(1'b1, 3));
    send_random_prims(10);
    drain();
    check_counters();

    // With the reset values in use, a register reset leaves a committed set
    // equal to them, so STATUS shows nothing pending and no camera
    write_camera(default_camera);
    send_prim(pole_prim());
    drain();
    pulse_resets(1'b0, 1'b1);
    wait_out_of_reset();
    check_counters();
    send_exact(pole_prim(), verdict_flags(1'b1, 0, 1'b0, 1'b1));
    drain();
  endtask

  // ==========================================================================
  // Start of frame that is a framing error
  // ==========================================================================

  // A start of frame with tlast is a line of one beat, so its frame is
  // aborted at once and the copy it took must be free again
  task automatic test_start_error();
    watchdog_cycles = 700000;
    commit_camera();
    disp_gap_pct = 0;

    // From the empty pyramid after reset, then two whole frames, so that
    // both copies are written
    send_lines(0, 1, 1'b1, 0, 1);
    stray_beats(1);
    check_counters();
    for (int number = 1; number <= 2; number++) begin
      scene_random(30, 5);
      fork send_frame(); join_none
      send_random_prims(4);
      wait_frame(number);
      wait_disp_idle();
      core_wait(FRAME_SLACK);
      send_random_prims(8);
      drain();
      if (!frames_in_verdicts.exists(number))
        error($sformatf("frame %0d after a start of frame with tlast never reached a verdict",
                        number));
    end

    // Outside a frame, with frame 2 readable
    send_lines(0, 1, 1'b1, 0, 1);
    stray_beats(3);
    check_counters();

    // Inside a frame, which it aborts along with its own
    send_lines(0, 6, 1'b1);
    send_lines(0, 1, 1'b1, 0, 1);
    stray_beats(2);
    check_counters();

    // The next frame still finds a copy
    scene_random(30, 5);
    fork send_frame(); join_none
    wait_frame(3);
    wait_disp_idle();
    core_wait(FRAME_SLACK);
    send_random_prims(10);
    drain();
    if (!frames_in_verdicts.exists(3))
      error("frame 3 after a start of frame with tlast never reached a verdict");
    check_counters();
    disp_gap_pct = 3;
  endtask

  // ==========================================================================
  // Rectangle rounding at divergence D1
  // ==========================================================================

  // One probe is one primitive: the probe sphere at index 0 and seven
  // negative radii, so the verdict is blocked at 0 when the probe tile is in
  // front of the sphere and blocked at 1 when it is not. Every probe moves
  // its sphere by whole tiles with cx and cy, which enter the edges only in
  // the last sum, and places one tile against one edge or at the threshold.
  typedef struct {
    camera_t cam;
    sphere_t s;
    int      col;
    int      row;
    int      value;
    bit      blocks;
  } probe_t;

  localparam string EDGE_LABEL [4] = '{"u low", "u high", "v low", "v high"};

  // First focal length and sphere whose edges that round up lie one LSB below
  // a rounding step. The magnitude is the offset of the low edge, r - x.
  function automatic bit step_sphere(output int focal, output int depth, output int radius,
                                     output int magnitude);
    int          focals [4] = '{'h2803, 'h27FD, 'h2A35, 'h2801};
    int          radii [3]  = '{5, 9, 13};
    int          near_e;
    int          far_e;
    longint      near_q;
    longint      far_q;
    fixed_edge_t side;

    foreach (focals[n])
      for (int z = 500; z < 1500; z += 3)
        foreach (radii[k]) begin
          reference::depth_reciprocals(z, radii[k], near_q, near_e, far_q, far_e);
          for (int m = 40; m < 250; m++) begin
            side = reference::fixed_edge(radii[k] - m, radii[k], 1'b1, focals[n], 0, near_q,
                                         near_e, far_q, far_e);
            if (reference::on_rounding_step(side)) begin
              focal     = focals[n];
              depth     = z;
              radius    = radii[k];
              magnitude = m;
              return 1'b1;
            end
          end
        end
    return 1'b0;
  endfunction

  // Centre register of an edge, cx or cy
  function automatic int centre_of(input camera_t cam, input int side);
    return (side < 2) ? cam.cx : cam.cy;
  endfunction

  function automatic camera_t with_centre(input camera_t cam, input int side, input int centre);
    camera_t moved;
    moved = cam;
    if (side < 2)
      moved.cx = centre;
    else
      moved.cy = centre;
    return moved;
  endfunction

  // The sphere placed for one edge. Unless widened, it is the step sphere
  // with its fixed edge on a tile boundary. Widened, the edge offset grows
  // from there until the fixed edge lies a whole sixteenth of a pixel or more
  // beyond the exact one, and the sphere is placed with the exact edge less
  // than a sixteenth inside a tile and the fixed edge in the tile beyond.
  task automatic border_case(input int side, input bit widened, input int focal,
                             input int depth, input int radius, input int magnitude,
                             output camera_t cam, output sphere_t s);
    fixed_t      f;
    bit          low;
    bit          found;
    int          offset;
    int          centre;
    longint      numerator;
    longint      denominator;
    longint      exact_floor;
    longint      target;
    longint      base;
    longint      exact_tile;
    longint      fixed_tile;

    low         = (side % 2) == 0;
    denominator = depth - radius;
    cam         = default_camera;
    if (side < 2)
      cam.fx = focal;
    else
      cam.fy = focal;
    centre = centre_of(cam, side);
    found  = 1'b0;
    for (int m = magnitude; m < magnitude + 400 && !found; m++) begin
      offset = low ? radius - m : m - radius;
      s      = '{x: 0, y: 0, z: depth, r: radius};
      if (side < 2)
        s.x = offset;
      else
        s.y = offset;
      f           = project_fixed(cam, s);
      numerator   = longint'(focal) * (low ? offset - radius : offset + radius);
      exact_floor = reference::floor_div(numerator, denominator);
      if (!widened)
        found = 1'b1;
      else if (low)
        found = exact_floor > f.edges[side].position - centre;
      else
        found = exact_floor + 1 <= f.edges[side].position - centre;
    end
    if (!found)
      error($sformatf("no sphere for the widened %s edge", EDGE_LABEL[side]));
    if (!widened && !reference::on_rounding_step(f.edges[side]))
      error($sformatf("%s edge of the step sphere is not on a rounding step", EDGE_LABEL[side]));

    // Exact edge in sixteenths is the centre plus numerator / denominator
    target = low ? 0 : 127;
    if (widened)
      base = longint'(centre) + exact_floor;
    else
      base = f.edges[side].position;
    centre = centre + int'((target - base) & 127);
    cam    = with_centre(cam, side, centre);

    f          = project_fixed(cam, s);
    exact_tile = reference::floor_div(longint'(centre) * denominator + numerator, 128 * denominator);
    fixed_tile = f.edges[side].position >>> 7;
    if (widened && exact_tile == fixed_tile)
      error($sformatf("%s edge is not widened by D1 at its border", EDGE_LABEL[side]));
    if (!widened && (f.edges[side].position & 127) != target)
      error($sformatf("%s edge is not on a tile boundary", EDGE_LABEL[side]));
  endtask

  // Ten probes of one placed sphere: a tile just outside and just inside each
  // edge, and the threshold and one below it. Each takes the first free
  // patch of 16 by 10 tiles that its centre registers can reach.
  bit patch_used [100];

  task automatic add_probes(input camera_t cam, input sphere_t s, ref probe_t probes [$]);
    fixed_t  f;
    fixed_t  moved;
    probe_t  probe;
    camera_t placed;
    longint  first_col;
    longint  first_row;
    int      patch;
    int      patch_col;
    int      patch_row;
    int      mid_col;
    int      mid_row;
    bit      fits;
    int      cols [10];
    int      rows [10];
    int      values [10];
    bit      blocks [10];

    f         = project_fixed(cam, s);
    first_col = f.edges[U_LOW].position >>> 7;
    first_row = f.edges[V_LOW].position >>> 7;
    for (int n = 0; n < 10; n++) begin
      fits = 1'b0;
      for (patch = 0; patch < 100 && !fits; patch++) begin
        if (patch_used[patch])
          continue;
        patch_col = 16 * (patch % 10);
        patch_row = 10 * (patch / 10);
        placed    = cam;
        placed.cx = cam.cx + 128 * (patch_col + 3 - int'(first_col));
        placed.cy = cam.cy + 128 * (patch_row + 2 - int'(first_row));
        if (placed.cx < 0 || placed.cx > 'hFFFF || placed.cy < 0 || placed.cy > 'hFFFF)
          continue;
        moved = project_fixed(placed, s);
        fits  = !moved.blocked && moved.x0 == patch_col + 3 && moved.y0 == patch_row + 2 &&
                moved.threshold == f.threshold && moved.x1 + 1 <= patch_col + 15 &&
                moved.y1 + 1 <= patch_row + 9 && moved.threshold >= 3 && moved.threshold <= 250;
        if (fits)
          patch_used[patch] = 1'b1;
      end
      if (!fits) begin
        error("no free patch for a probe");
        return;
      end
      mid_col = (moved.x0 + moved.x1) / 2;
      mid_row = (moved.y0 + moved.y1) / 2;
      cols   = '{moved.x0 - 1, moved.x1 + 1, mid_col, mid_col, mid_col,
                 moved.x0, moved.x1, mid_col, mid_col, mid_col};
      rows   = '{mid_row, mid_row, moved.y0 - 1, moved.y1 + 1, mid_row,
                 mid_row, mid_row, moved.y0, moved.y1, mid_row};
      values = '{250, 250, 250, 250, moved.threshold - 1,
                 250, 250, 250, 250, moved.threshold};
      blocks = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1};
      probe.cam    = placed;
      probe.s      = s;
      probe.col    = cols[n];
      probe.row    = rows[n];
      probe.value  = values[n];
      probe.blocks = blocks[n];
      probes.push_back(probe);
    end
  endtask

  task automatic test_rounding();
    probe_t       probes [$];
    sphere_t      spheres [8];
    camera_t      cam;
    sphere_t      s;
    fixed_t       f;
    int           focal;
    int           depth;
    int           radius;
    int           magnitude;
    int           blocked_count;

    watchdog_cycles = 400000;
    if (!step_sphere(focal, depth, radius, magnitude)) begin
      error("no sphere found on a rounding step");
      return;
    end
    $display("rounding: focal %04h, z %0d, r %0d, edge offset %0d", focal, depth, radius,
             magnitude);
    for (int side = 0; side < 4; side++)
      for (int widened = 0; widened < 2; widened++) begin
        border_case(side, widened[0], focal, depth, radius, magnitude, cam, s);
        add_probes(cam, s, probes);
      end

    // One probe tile in each patch over a background of 1
    scene_fill(1);
    foreach (probes[n])
      scene_box(probes[n].col, probes[n].col, probes[n].row, probes[n].row, probes[n].value);
    commit_camera();
    fork send_frame(); join_none
    wait_frame(1);
    wait_disp_idle();
    core_wait(FRAME_SLACK);

    // The fixed-width reference decides each probe
    blocked_count = 0;
    foreach (probes[n]) begin
      f = project_fixed(probes[n].cam, probes[n].s);
      if ((probes[n].col >= f.x0 && probes[n].col <= f.x1 && probes[n].row >= f.y0 &&
           probes[n].row <= f.y1 && probes[n].value >= f.threshold) != probes[n].blocks)
        error($sformatf("probe %0d is not what the fixed-width reference gives", n));
      foreach (spheres[k]) begin
        spheres[k]   = probes[n].s;
        spheres[k].r = -1;
      end
      spheres[0] = probes[n].s;
      load_camera(probes[n].cam);
      send_exact(pack_prim(spheres), verdict_flags(1'b1, probes[n].blocks ? 0 : 1), 0);
      blocked_count += probes[n].blocks;
    end
    drain();
    $display("rounding: %0d probes over the four edges, %0d blocked", probes.size(),
             blocked_count);
    write_camera(default_camera);
    check_counters();
  endtask

  // ==========================================================================
  // Descent queue at its bound
  // ==========================================================================

  // Four tall spheres start at level 5, each inside one 32-column block.
  // Columns of near tiles two or three tiles outside each rectangle make its
  // coarse entries hot while its base tiles stay below the threshold, so that
  // every window on each first way down has two or more children.
  camera_t peak_camera;
  sphere_t peak_spheres [4];
  int      hidden_col;
  int      hidden_row;

  function automatic logic [511:0] peak_prim();
    sphere_t spheres [8];
    foreach (spheres[k])
      spheres[k] = '{x: 0, y: 0, z: 2560, r: -1};
    foreach (peak_spheres[k])
      spheres[k] = peak_spheres[k];
    return pack_prim(spheres);
  endfunction

  // A sphere of the block whose rectangle keeps two tiles from the block's
  // near columns at every level
  function automatic bit peak_sphere(input int block, output sphere_t found);
    fixed_t      f;
    projection_t p;
    int          left;
    int          right;
    for (int x = -3000; x <= 3000; x += 4) begin
      found = '{x: x, y: 0, z: 2560, r: 256};
      f     = project_fixed(peak_camera, found);
      p     = project(peak_camera, found);
      left  = p.col_lo & ~3;
      right = p.col_hi | 3;
      if (!f.blocked && f.level == 5 && !p.early_block && !p.off_image &&
          p.col_lo >= 32 * block + 2 && p.col_lo <= 32 * block + 15 &&
          p.col_hi >= 32 * block + 16 && p.col_hi <= 32 * block + 29 &&
          p.col_lo - left >= 2 && right - p.col_hi >= 2 && f.x0 > left && f.x1 < right &&
          (f.x0 >> 2) == (left >> 2) && (f.x1 >> 2) == (right >> 2) &&
          (f.y0 >> 5) <= 1 && (f.y1 >> 5) >= 2)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The loop as the queue rules drive it, against the window reads at the
  // macro pins, up to the select cycle of the first blocked sphere
  task automatic check_queue_peak(input string name);
    descent_loop  loop;
    loop_cycle_t  cycles [$];
    window_read_t windows [$];
    int           seen [longint];
    fixed_t       f;
    loop_sphere_t s;
    int           reads;
    int           block_cycle;
    int           first;
    longint       offset;
    int           peak;
    int           peak_cycle;
    int           compared;
    int           wrong;

    loop = new(newest_frame % SLOTS);
    foreach (peak_spheres[k]) begin
      f = project_fixed(committed_set[committed_set.size() - 1], peak_spheres[k]);
      s = '{x0: f.x0, x1: f.x1, y0: f.y0, y1: f.y1, threshold: f.threshold, level: f.level};
      loop.spheres.push_back(s);
    end
    loop.run(cycles, block_cycle);
    recorded_windows(windows, reads);

    first = -1;
    foreach (cycles[c])
      if (first < 0 && cycles[c].issued && cycles[c].window.level <= 3)
        first = c;
    if (first < 0 || windows.size() == 0) begin
      error($sformatf("queue probe %s: no window read to compare", name));
      return;
    end
    offset = windows[0].cycle - first;
    foreach (windows[k])
      seen[windows[k].cycle - offset] = k;

    peak       = 0;
    peak_cycle = 0;
    compared   = 0;
    wrong      = 0;
    foreach (cycles[c]) begin
      if (cycles[c].queued > peak) begin
        peak       = cycles[c].queued;
        peak_cycle = c;
      end
      if (cycles[c].issued && cycles[c].window.level <= 3) begin
        compared++;
        if (!seen.exists(c) || windows[seen[c]].level != cycles[c].window.level ||
            windows[seen[c]].word != cycles[c].window.col ||
            windows[seen[c]].row != cycles[c].window.row) begin
          wrong++;
          if (wrong <= 3)
            error($sformatf("queue probe %s: cycle %0d should read level %0d window (%0d,%0d) of sphere %0d",
                            name, c, cycles[c].window.level, cycles[c].window.col,
                            cycles[c].window.row, cycles[c].window.sphere));
        end
      end else if (seen.exists(c)) begin
        wrong++;
        if (wrong <= 3)
          error($sformatf("queue probe %s: cycle %0d reads level %0d window (%0d,%0d) out of turn",
                          name, c, windows[seen[c]].level, windows[seen[c]].word,
                          windows[seen[c]].row));
      end
    end
    $display("queue probe %s: %0d window reads match the queue rules, peak %0d entries in cycle %0d%s",
             name, compared - wrong, peak, peak_cycle,
             (block_cycle >= 0) ? $sformatf(", block at select in cycle %0d", block_cycle) : "");
    if (block_cycle < 0 && windows.size() != compared)
      error($sformatf("queue probe %s: %0d window reads for %0d in the loop", name,
                      windows.size(), compared));
    if (peak != 16)
      error($sformatf("queue probe %s: peak of %0d entries, expected the bound of 16", name, peak));
    if (name == "threshold 100")
      $display("FIGURE queue_peak_entries %0d", peak);
  endtask

  task automatic test_queue_peak();
    fixed_t  f;
    camera_t cam;

    watchdog_cycles = 400000;
    peak_camera    = default_camera;
    peak_camera.fx = 500 * 16;
    peak_camera.fy = 'hCF04;
    peak_camera.cy = 384 * 16;
    peak_camera.fb = 1100 * 16;
    foreach (peak_spheres[k])
      if (!peak_sphere(k, peak_spheres[k]))
        error($sformatf("no level-5 sphere found for block %0d", k));

    // Near columns at 200, background 2, and one tile of 50 in sphere 1's
    // second level-1 window of row 0
    scene_fill(2);
    foreach (peak_spheres[k]) begin
      f = project_fixed(peak_camera, peak_spheres[k]);
      scene_box(f.x0 & ~3, f.x0 & ~3, 0, 99, 200);
      scene_box(f.x1 | 3, f.x1 | 3, 0, 99, 200);
      if (k == 1) begin
        hidden_col = 32 * (f.x0 >> 5) + 18;
        hidden_row = f.y0 + 1;
        if (hidden_col < f.x0 || hidden_col > f.x1 || hidden_row > 3)
          error("the tile of sphere 1 is outside its rectangle");
      end
    end
    scene_box(hidden_col, hidden_col, hidden_row, hidden_row, 50);
    write_camera(peak_camera);
    fork send_frame(); join_none
    wait_frame(1);
    wait_disp_idle();
    core_wait(FRAME_SLACK);
    drain();
    core_wait(32);

    // Threshold 100: nothing blocks, and every sphere descends to the end
    ccu_sram_probe_pkg::start_recording();
    send_exact(peak_prim(), verdict_flags(1'b1, 4), 0);
    drain();
    core_wait(8);
    ccu_sram_probe_pkg::stop_recording();
    check_queue_peak("threshold 100");

    // Threshold 40: the tile of 50 blocks sphere 1, and only the second child
    // of its level-2 entry, the fourteenth in the queue, leads to it
    cam    = peak_camera;
    cam.fb = 440 * 16;
    write_camera(cam);
    core_wait(32);
    ccu_sram_probe_pkg::start_recording();
    send_exact(peak_prim(), verdict_flags(1'b1, 1), 0);
    drain();
    core_wait(8);
    ccu_sram_probe_pkg::stop_recording();
    check_queue_peak("threshold 40");
    write_camera(default_camera);
    check_counters();
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  // From the third edge with the pin low until the domain leaves reset at
  // the second edge after the pin rises, no handshake may complete. The
  // partners hold valid and ready high, so ready and valid must be 0.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_low_edges > 0) begin
      core_high_edges++;
    end
    if (powering_up && core_low_edges >= 3 && core_high_edges <= 2) begin
      core_edges_judged++;
      if (s_disp_tvalid === 1'b1 && s_disp_tready !== 1'b0)
        rule("disparity beat taken in the power-up reset");
      if (s_prim_tvalid === 1'b1 && s_prim_tready !== 1'b0)
        rule("primitive beat taken in the power-up reset");
      if (m_verdict_tready === 1'b1 && m_verdict_tvalid !== 1'b0)
        rule("verdict taken in the power-up reset");
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else if (reg_low_edges > 0) begin
      reg_high_edges++;
    end
    if (powering_up && reg_low_edges >= 3 && reg_high_edges <= 2) begin
      reg_edges_judged++;
      if (s_axil_awvalid === 1'b1 && s_axil_awready !== 1'b0)
        rule("write address taken in the power-up reset");
      if (s_axil_wvalid === 1'b1 && s_axil_wready !== 1'b0)
        rule("write data taken in the power-up reset");
      if (s_axil_bready === 1'b1 && s_axil_bvalid !== 1'b0)
        rule("write response given in the power-up reset");
      if (s_axil_arvalid === 1'b1 && s_axil_arready !== 1'b0)
        rule("read address taken in the power-up reset");
      if (s_axil_rready === 1'b1 && s_axil_rvalid !== 1'b0)
        rule("read data given in the power-up reset");
    end
  end

  // The synchronizer flops start at 1, which the bench gives them by holding
  // both pins high for two edges of each clock, because it cannot deposit a
  // value inside the design. The rest of the state starts as the simulator
  // leaves it (random in the run of design.json).
  task automatic power_up_reset();
    powering_up  = 1'b1;
    core_judging = 1'b0;
    reg_judging  = 1'b0;
    core_sync_1  = 1'b1;
    core_sync_2  = 1'b1;
    reg_sync_1   = 1'b1;
    reg_sync_2   = 1'b1;
    core_rst_n   = 1'b1;
    reg_rst_n    = 1'b1;

    // Every partner offers a transfer from the start
    verdict_ready_pct = 100;
    m_verdict_tready  = 1'b1;
    s_disp_tdata      = {8{8'h5A}};
    s_disp_tuser      = 1'b1;
    s_disp_tvalid     = 1'b1;
    s_prim_tdata      = {2{pack_sphere('{x: 0, y: 0, z: 2560, r: 10})}};
    s_prim_tuser      = 16'hFFFF;
    s_prim_tvalid     = 1'b1;
    s_axil_awaddr     = ADDR_COMMIT;
    s_axil_wdata      = 32'h1;
    s_axil_wstrb      = 4'hF;
    s_axil_awvalid    = 1'b1;
    s_axil_wvalid     = 1'b1;
    s_axil_araddr     = ADDR_STATUS;
    s_axil_arvalid    = 1'b1;
    s_axil_bready     = 1'b1;
    s_axil_rready     = 1'b1;

    repeat (2) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;

    // Both pins low for the minimum register reset, then released together
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;

    // Each partner lets go in the cycle after its domain leaves reset
    while (core_high_edges < 2)
      @(negedge core_clk);
    s_disp_tvalid     = 1'b0;
    s_disp_tuser      = 1'b0;
    s_prim_tvalid     = 1'b0;
    verdict_ready_pct = 80;
    while (reg_high_edges < 2)
      @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
    @(negedge core_clk);
    powering_up = 1'b0;
    $display("power-up: %0d core_clk and %0d reg_clk edges judged from the third edge with the pin low",
             core_edges_judged, reg_edges_judged);
    if (core_edges_judged < 8 || reg_edges_judged < 4)
      error("too few edges judged in the power-up reset");
    wait_out_of_reset();
  endtask

  // The write of COMMIT offered during the reset must not have reached the
  // registers, so primitives are answered no-camera until a COMMIT. Frames
  // follow in the next test of the run.
  task automatic test_power_up();
    int no_camera_seen;

    watchdog_cycles = 100000;
    check_counters();
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after power-up");
    no_camera_seen = stat_no_camera;
    send_random_prims(3);
    drain();
    if (stat_no_camera - no_camera_seen != 3)
      error("primitives after power-up were not answered no-camera");
    commit_camera();
    expect_camera_bit(1'b1, "STATUS camera bit after the first COMMIT");
    send_random_prims(6);
    stray_beats(2);
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Both resets at their minimum length, and the bench's own settings back
  // to their start, so that the next test begins as after power-up
  task automatic reset_between_tests();
    drain();
    core_wait(16);
    pulse_resets(1'b1, 1'b1);
    wait_out_of_reset();
    exact_flags.delete();
    disp_gap_pct         = 3;
    prim_gap_pct         = 20;
    verdict_ready_pct    = 80;
    source_invalid       = 8'h00;
    disp_abort           = 1'b0;
    prim_abort           = 1'b0;
    watchdog_cycles      = 400000;
    stimulus::aim_camera = default_camera;
  endtask

  task automatic run_test(input string name);
    test_start = core_cycle;
    case (name)
      "workload":     test_workload();
      "verdicts":     test_verdicts();
      "frames":       test_frames();
      "copy_switch":  test_copy_switch();
      "limits":       test_limits();
      "framing":      test_framing();
      "commit":       test_commit();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "resets":       test_resets();
      "registers":    test_registers();
      "power_up":     test_power_up();
      "camera_reset": test_camera_reset();
      "start_error":  test_start_error();
      "rounding":     test_rounding();
      "queue_peak":   test_queue_peak();
      default:        error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int    seed;
    string tests [$];
    int    from;

    registers_to_reset();
    committed_set.push_back(default_camera);
    committed_cycle.push_back(0);
    committed_valid.push_back(1'b0);
    stimulus::aim_camera = default_camera;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // A run may name several tests, separated by commas, which follow one
    // another after a reset of both domains
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end

    // The design's own assertions wait for the first reset, because from a
    // random start state their invariants do not hold before it
    $assertoff;
    if (tests[0] == "power_up")
      power_up_reset();
    else
      initial_reset();
    $asserton;

    foreach (tests[n]) begin
      if (n > 0 && tests[n] == "power_up")
        error("power_up can only be the first test of a run");
      else begin
        if (n > 0)
          reset_between_tests();
        run_test(tests[n]);
      end
    end

    drain();
    $display("%s: %0d verdicts (%0d blocked, %0d clear, %0d no-frame, %0d no-camera), %0d ambiguous, %0d cycles",
             test_name, stat_verdicts, stat_blocked, stat_clear, stat_no_frame, stat_no_camera,
             stat_ambiguous, core_cycle);
    foreach (rule_count[message]) begin
      $display("rule broken %0d times: %s", rule_count[message], message);
      error_count++;
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
