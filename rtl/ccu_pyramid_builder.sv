// ============================================================================
// ccu_pyramid_builder.sv   Disparity framing, tile maxima and pyramid writes
// ============================================================================

module ccu_pyramid_builder
  import ccu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [63:0]  s_disp_tdata,
  input  logic         s_disp_tuser,
  input  logic         s_disp_tlast,
  input  logic         s_disp_tvalid,
  output logic         s_disp_tready,

  input  logic [7:0]   invalid_code,

  output logic         frame_start,
  output logic         frame_done,
  output logic         frame_abort,
  input  logic         write_ok,

  output logic [15:0]  cnt_frames_done,
  output logic [15:0]  cnt_frames_dropped,
  output logic [15:0]  cnt_beats_dropped,

  output logic         wr_active,
  output logic         wr_base_en,
  output logic [1:0]   wr_base_bank,
  output logic [7:0]   wr_base_addr,
  output logic [127:0] wr_base_data,
  output logic         wr_l1_en,
  output logic         wr_l1_bank,
  output logic [7:0]   wr_l1_addr,
  output logic [63:0]  wr_l1_data,
  output logic         wr_l23_en,
  output logic [7:0]   wr_l23_addr,
  output logic [63:0]  wr_l23_data,
  output logic         wr_l4_en,
  output logic [2:0]   wr_l4_row,
  output logic [79:0]  wr_l4_data,
  output logic         wr_l5_en,
  output logic [1:0]   wr_l5_row,
  output logic [39:0]  wr_l5_data
);

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       frame_open;
  logic       draining;
  logic [7:0] beat_count;
  logic [9:0] line_count;

  logic       start_beat;
  logic [7:0] beat_index;
  logic [9:0] line_index;
  logic       beat_is_last;
  logic       line_is_last;
  logic       framing_error;
  logic       frame_complete;
  logic       beat_dropped;

  // A start of frame inside an open frame reuses that frame's copy, so it is
  // always taken. Outside a frame every beat waits for write_ok, so that ready
  // never depends on the beat itself. It also waits while the last
  // tile row of the previous frame is still being written, because both
  // frames would share the write port and write_copy.
  logic start_ok;
  logic framed_beat;

  assign start_ok      = write_ok && !draining;
  assign s_disp_tready = rst_n && (frame_open || start_ok);

  // Accepted beats are decoded from tvalid and tuser directly, rather than
  // through tready, to keep the input paths short.
  assign framed_beat    = s_disp_tvalid && (frame_open || (s_disp_tuser && start_ok));
  assign start_beat     = s_disp_tvalid && s_disp_tuser && (frame_open || start_ok) && rst_n;
  assign beat_index     = s_disp_tuser ? 8'd0 : beat_count;
  assign line_index     = s_disp_tuser ? 10'd0 : line_count;

  // Position checks come from the counters alone, to keep the input ports
  // at the end of short paths.
  assign beat_is_last   = (beat_count == 8'(BEATS_PER_LINE - 1));
  assign line_is_last   = (line_count == 10'(IMAGE_HEIGHT - 1));
  assign framing_error  = framed_beat && rst_n && (s_disp_tlast != (!s_disp_tuser && beat_is_last));
  assign frame_complete = s_disp_tvalid && frame_open && !s_disp_tuser && s_disp_tlast && beat_is_last && line_is_last;
  assign beat_dropped   = s_disp_tvalid && !s_disp_tuser && !frame_open && start_ok && rst_n;

  logic [7:0] beat_count_next;
  logic [9:0] line_count_next;

  assign beat_count_next = beat_count + 8'd1;
  assign line_count_next = line_count + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      beat_count <= 8'd0;
      line_count <= 10'd0;
    end else if (framed_beat) begin
      frame_open <= !framing_error && !frame_complete;
      if (s_disp_tuser)
        beat_count <= 8'd1;
      else if (s_disp_tlast)
        beat_count <= 8'd0;
      else
        beat_count <= beat_count_next;
      if (s_disp_tuser)
        line_count <= 10'd0;
      else if (s_disp_tlast)
        line_count <= line_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Frame events
  // --------------------------------------------------------------------------

  // frame_start and frame_abort are registered, so frame_ctrl takes or frees
  // the copy at the end of the cycle after the beat. squash removes the
  // aborted frame's beats from stage 2 onwards in that same cycle. Stage 1
  // then holds either nothing or the first beat of the new frame.
  logic abort_old;
  logic error_seen;
  logic squash;
  logic beat_dropped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start    <= 1'b0;
      frame_abort    <= 1'b0;
      abort_old      <= 1'b0;
      error_seen     <= 1'b0;
      beat_dropped_q <= 1'b0;
    end else begin
      frame_start    <= start_beat && !framing_error;
      frame_abort    <= (start_beat && frame_open) || (framing_error && !start_beat);
      abort_old      <= start_beat && frame_open;
      error_seen     <= framing_error;
      beat_dropped_q <= beat_dropped;
    end
  end

  assign squash = abort_old || error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      draining <= 1'b0;
    else if (frame_complete)
      draining <= 1'b1;
    else if (frame_done)
      draining <= 1'b0;
  end

  // The write port is claimed at the same edge at which frame_ctrl sets
  // write_copy, so the port select never points at another copy.
  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_active <= 1'b0;
    else if (frame_start)
      wr_active <= 1'b1;
    else if (frame_abort || frame_done)
      wr_active <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_frames_done    <= 16'd0;
      cnt_frames_dropped <= 16'd0;
      cnt_beats_dropped  <= 16'd0;
    end else begin
      if (frame_done)
        cnt_frames_done <= cnt_frames_done + 16'd1;
      if (abort_old || error_seen)
        cnt_frames_dropped <= cnt_frames_dropped + {15'd0, abort_old} + {15'd0, error_seen};
      if (beat_dropped_q)
        cnt_beats_dropped <= cnt_beats_dropped + 16'd1;
    end
  end

  // ==========================================================================
  // Stage 1: input register and invalid code
  // ==========================================================================

  logic [7:0]       frame_code;
  logic [63:0]      beat_data;
  logic             beat_valid;
  logic [7:0]       beat_col;
  logic [9:0]       beat_line;

  always_ff @(posedge clk) begin
    if (start_beat)
      frame_code <= invalid_code;
  end

  // The input register loads on every edge and beat_valid qualifies it,
  // so tready stays off the 64 data enables.
  always_ff @(posedge clk) begin
    beat_data <= s_disp_tdata;
    beat_col  <= beat_index;
    beat_line <= line_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= framed_beat && !framing_error;
  end

  // --------------------------------------------------------------------------
  // Pixel maxima, eight to two
  // --------------------------------------------------------------------------

  logic [7:0][7:0] pixel;
  logic [3:0][7:0] pair_max;
  logic [1:0][7:0] quad_max;

  always_comb begin
    for (int p = 0; p < 8; p++)
      pixel[p] = (beat_data[8*p +: 8] == frame_code) ? 8'hFF : beat_data[8*p +: 8];
    for (int q = 0; q < 4; q++)
      pair_max[q] = (pixel[2*q] > pixel[2*q+1]) ? pixel[2*q] : pixel[2*q+1];
    for (int h = 0; h < 2; h++)
      quad_max[h] = (pair_max[2*h] > pair_max[2*h+1]) ? pair_max[2*h] : pair_max[2*h+1];
  end

  // ==========================================================================
  // Stage 2: beat maximum and tile accumulator
  // ==========================================================================

  logic [1:0][7:0] half_max;
  logic            half_valid;
  logic [7:0]      half_col;
  logic [9:0]      half_line;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      half_max  <= quad_max;
      half_col  <= beat_col;
      half_line <= beat_line;
    end
  end

  // Stage 1 to 2 is never squashed, because stage 1 can only hold the first
  // beat of the frame that replaced the aborted one.
  always_ff @(posedge clk) begin
    if (!rst_n)
      half_valid <= 1'b0;
    else
      half_valid <= beat_valid;
  end

  logic [7:0]                    beat_max;
  logic [7:0]                    tile_entry;
  logic [BEATS_PER_LINE-1:0][7:0] tile_max;
  logic                          tile_clk;
  logic                          tile_first_line;
  logic                          tile_last_line;
  logic [6:0]                    tile_row;

  assign tile_first_line = (half_line[2:0] == 3'd0);
  assign tile_last_line  = (half_line[2:0] == 3'd7);
  assign tile_row        = half_line[9:3];

  always_comb begin
    beat_max = (half_max[0] > half_max[1]) ? half_max[0] : half_max[1];
    tile_entry = beat_max;
    if (!tile_first_line && tile_max[0] > beat_max)
      tile_entry = tile_max[0];
  end

  // The tile maxima form a ring of 160 entries that turns once per line, so
  // its head is the same column of the line above. A finished word of 16
  // tiles is at the top in the cycle after its last beat.
  ccu_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (test_enable),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_max <= {tile_entry, tile_max[BEATS_PER_LINE-1:1]};
  end

  // --------------------------------------------------------------------------
  // Base level write
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_base_en <= 1'b0;
    else
      wr_base_en <= half_valid && !squash && tile_last_line && (half_col[3:0] == 4'd15);
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      wr_base_bank <= tile_row[1:0];
      wr_base_addr <= 8'(tile_row[6:2] * 10) + 8'(half_col[7:4]);
    end
  end

  assign wr_base_data = tile_max[BEATS_PER_LINE-1 -: 16];

  // ==========================================================================
  // Stage 3: levels 1 to 5
  // ==========================================================================

  logic       base_valid;
  logic [7:0] base_col;
  logic [6:0] base_row;
  logic       level_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      base_valid <= 1'b0;
    else
      base_valid <= half_valid && !squash && tile_last_line;
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      base_col <= half_col;
      base_row <= tile_row;
    end
  end

  assign level_valid = base_valid && !squash;

  logic [L1_COLS-1:0][7:0] level1_row;
  logic [L2_COLS-1:0][7:0] level2_row;
  logic [L3_COLS-1:0][7:0] level3_row;
  logic [L4_COLS-1:0][7:0] level4_row;
  logic [L5_COLS-1:0][7:0] level5_row;

  ccu_pyramid_builder_level #(.LEVEL(1), .COLS(L1_COLS)) u_level1 (
    .clk         (clk),
    .test_enable (test_enable),
    .entry_valid (level_valid),
    .entry       (tile_max[BEATS_PER_LINE-1]),
    .col         (base_col),
    .row         (base_row),
    .row_data    (level1_row)
  );

  ccu_pyramid_builder_level #(.LEVEL(2), .COLS(L2_COLS)) u_level2 (
    .clk         (clk),
    .test_enable (test_enable),
    .entry_valid (level_valid),
    .entry       (tile_max[BEATS_PER_LINE-1]),
    .col         (base_col),
    .row         (base_row),
    .row_data    (level2_row)
  );

  ccu_pyramid_builder_level #(.LEVEL(3), .COLS(L3_COLS)) u_level3 (
    .clk         (clk),
    .test_enable (test_enable),
    .entry_valid (level_valid),
    .entry       (tile_max[BEATS_PER_LINE-1]),
    .col         (base_col),
    .row         (base_row),
    .row_data    (level3_row)
  );

  ccu_pyramid_builder_level #(.LEVEL(4), .COLS(L4_COLS)) u_level4 (
    .clk         (clk),
    .test_enable (test_enable),
    .entry_valid (level_valid),
    .entry       (tile_max[BEATS_PER_LINE-1]),
    .col         (base_col),
    .row         (base_row),
    .row_data    (level4_row)
  );

  ccu_pyramid_builder_level #(.LEVEL(5), .COLS(L5_COLS)) u_level5 (
    .clk         (clk),
    .test_enable (test_enable),
    .entry_valid (level_valid),
    .entry       (tile_max[BEATS_PER_LINE-1]),
    .col         (base_col),
    .row         (base_row),
    .row_data    (level5_row)
  );

  // --------------------------------------------------------------------------
  // Level write requests
  // --------------------------------------------------------------------------

  // A level row is final on the last base row of its group, or on base row
  // 99, which ends the partial last row of levels 3 to 5.
  logic last_col;
  logic last_base_row;
  logic level1_word;
  logic level2_word;
  logic level3_word;
  logic level4_row_end;
  logic level5_row_end;

  assign last_col       = (base_col == 8'(TILE_COLS - 1));
  assign last_base_row  = (base_row == 7'(TILE_ROWS - 1));
  assign level1_word    = level_valid && (base_col[3:0] == 4'd15) && base_row[0];
  assign level2_word    = level_valid && (base_col[4:0] == 5'd31) && (base_row[1:0] == 2'd3);
  assign level3_word    = level_valid && ((base_col[5:0] == 6'd63) || last_col) &&
                          ((base_row[2:0] == 3'd7) || last_base_row);
  assign level4_row_end = level_valid && last_col && ((base_row[3:0] == 4'd15) || last_base_row);
  assign level5_row_end = level_valid && last_col && ((base_row[4:0] == 5'd31) || last_base_row);

  logic       level2_pending;
  logic [7:0] level2_addr;
  logic       level3_pending;
  logic [7:0] level3_addr;
  logic       level3_tail;
  logic       level3_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_l1_en       <= 1'b0;
      level2_pending <= 1'b0;
      wr_l4_en       <= 1'b0;
      wr_l5_en       <= 1'b0;
    end else begin
      wr_l1_en       <= level1_word;
      level2_pending <= level2_word;
      wr_l4_en       <= level4_row_end;
      wr_l5_en       <= level5_row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (base_valid) begin
      wr_l1_bank  <= base_row[1];
      wr_l1_addr  <= 8'(base_row[6:2] * 10) + 8'(base_col[7:4]);
      level2_addr <= 8'(base_row[6:2] * 5) + 8'(base_col[7:5]);
      wr_l4_row   <= base_row[6:4];
      wr_l5_row   <= base_row[6:5];
    end
  end

  // Level 3 words finish together with level 2 words and share their macro,
  // so each waits in a one-word buffer until the port is free. Its data stays
  // at the top of the level-3 ring, which turns only eight base entries later.
  always_ff @(posedge clk) begin
    if (!rst_n || squash)
      level3_pending <= 1'b0;
    else if (level3_word)
      level3_pending <= 1'b1;
    else if (!level2_pending)
      level3_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (level3_word) begin
      level3_addr  <= 8'(L3_BASE_ADDR) + 8'(base_row[6:3] * 3) + 8'(base_col[7:6]);
      level3_tail  <= last_col;
      level3_final <= last_col && last_base_row;
    end
  end

  assign wr_l1_data = level1_row[L1_COLS-1 -: 8];

  always_comb begin
    wr_l23_en   = level2_pending || level3_pending;
    wr_l23_addr = level2_pending ? level2_addr : level3_addr;
    if (level2_pending)
      wr_l23_data = level2_row[L2_COLS-1 -: 8];
    else if (level3_tail)
      wr_l23_data = {32'd0, level3_row[L3_COLS-1 -: 4]};
    else
      wr_l23_data = level3_row[L3_COLS-1 -: 8];
  end

  assign wr_l4_data = level4_row;
  assign wr_l5_data = level5_row;

  // The level-3 tail word of base row 99 is the last write of a frame
  assign frame_done = level3_pending && !level2_pending && level3_final;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(level3_word && level3_pending && level2_pending))
        else $error("builder: level-3 buffer overrun");
      assert (!((wr_base_en || wr_l1_en || wr_l23_en || wr_l4_en || wr_l5_en) && !wr_active))
        else $error("builder: write without the write port");
    end
  end
`endif

endmodule
