// ============================================================================
// ccu_descent.sv   Sphere admission, window loop and descent queue
// ============================================================================

module ccu_descent
  import ccu_pkg::*;
#(
  parameter int DEPTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             proj_valid,
  output logic             proj_ready,
  input  logic [1:0]       proj_prim,
  input  logic [2:0]       proj_index,
  input  logic             proj_blocked,
  input  logic [2:0]       proj_level,
  input  logic [7:0]       proj_x0,
  input  logic [7:0]       proj_x1,
  input  logic [6:0]       proj_y0,
  input  logic [6:0]       proj_y1,
  input  logic [7:0]       proj_threshold,

  input  logic             read_valid,
  input  logic             read_copy,
  input  logic [7:0]       read_frame,
  output logic             admit_partway,

  output logic             rd_en,
  output logic             rd_copy,
  output logic [2:0]       rd_level,
  output logic [3:0][7:0]  rd_addr_l0,
  output logic [1:0][7:0]  rd_addr_l1,
  output logic [7:0]       rd_addr_l23,
  output logic [2:0]       rd_row,
  input  logic [511:0]     rd_data,

  output logic             bind_valid,
  output logic [1:0]       bind_slot,
  output logic             bind_copy,
  output logic [7:0]       bind_frame,
  output logic             bind_noframe,
  output logic             adm_done_valid,
  output logic [1:0]       adm_done_slot,
  output logic [2:0]       adm_done_index,
  output logic             sel_done_valid,
  output logic [1:0]       sel_done_slot,
  output logic [2:0]       sel_done_index,
  output logic             sel_done_blocked,
  input  logic [3:0]       prim_decided
);

  localparam int SLOTS         = SPHERE_SLOTS;
  localparam int CHILDREN      = 24;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 8);
  localparam int STACK_WIDTH   = $clog2(DEPTH);
  localparam int QUEUE_BOUND   = 16;

  typedef struct packed {
    logic [2:0] level;
    logic [3:0] col;
    logic [6:0] row;
    logic [3:0] slot;
    logic       copy;
  } window_t;

  typedef struct packed {
    logic [3:0][7:0] l0;
    logic [1:0][7:0] l1;
    logic [7:0]      l23;
    logic [2:0]      row;
  } address_t;

  // --------------------------------------------------------------------------
  // Window arithmetic
  // --------------------------------------------------------------------------

  function automatic address_t window_address(input logic [2:0] level,
                                              input logic [3:0] col,
                                              input logic [6:0] row);
    address_t   a;
    logic [7:0] base0;
    logic [7:0] base1;
    logic [7:0] row8;

    row8  = {1'b0, row};
    base0 = 8'(row8[6:2] * 8'd10) + 8'(col);
    base1 = 8'(row8[6:1] * 8'd10) + 8'(col);
    for (int b = 0; b < 4; b++) begin
      a.l0[b] = base0 + ((b[1:0] < row[1:0]) ? 8'd10 : 8'd0);
    end
    a.l1[0] = base1 + (row[0] ? 8'd10 : 8'd0);
    a.l1[1] = base1;
    if (level == 3'd2) begin
      a.l23 = 8'(row8 * 8'd5) + 8'(col);
    end else begin
      a.l23 = 8'(L3_BASE_ADDR) + 8'(row8 * 8'd3) + 8'(col);
    end
    a.row = row[2:0];
    return a;
  endfunction

  // Child numbering per parent level:
  //   1: 0            2: h            3: 2h+s
  //   4: 6i+2g+s      5: 0 (rows 0..3), 1 (rows 4..7)
  // The child arrives one-hot and late, so it only selects among values
  // formed from the parent window.
  function automatic window_t child_window(input window_t w, input logic [CHILDREN-1:0] child);
    window_t    c;
    logic [1:0] i;
    logic [1:0] g;
    logic       s;
    logic       h;
    logic [5:0] row_below;

    i = 2'b00;
    g = 2'b00;
    s = 1'b0;
    for (int k = 0; k < CHILDREN; k++) begin
      i |= {2{child[k]}} & 2'(k / 6);
      g |= {2{child[k]}} & 2'((k % 6) / 2);
      s |= child[k] & k[0];
    end
    h = child[2] || child[3];

    row_below = '0;
    for (int n = 0; n < 4; n++) begin
      row_below |= {6{i == 2'(n)}} & (w.row[5:0] + 6'(n));
    end

    c       = w;
    c.level = w.level - 3'd1;
    case (w.level)
      3'd1: begin
        c.col = w.col;
        c.row = {w.row[5:0], 1'b0};
      end
      3'd2: begin
        c.col = {w.col[2:0], child[1]};
        c.row = {w.row[5:0], 1'b0};
      end
      3'd3: begin
        c.col = {w.col[2:0], h};
        c.row = {w.row[5:0], s};
      end
      3'd4: begin
        c.col = {2'b00, g};
        c.row = {row_below, s};
      end
      default: begin
        c.col = 4'd0;
        c.row = child[1] ? 7'd4 : 7'd0;
      end
    endcase
    return c;
  endfunction

  // Bank addresses of a child, formed like child_window. The bases come
  // from the parent one stage ahead (base_l0 for a level-1 parent, base_l1
  // for levels 2 and 3, base_l3 for level 4), and the one-hot child adds a
  // constant to one of them.
  function automatic address_t child_address(input logic [2:0]          level,
                                             input logic                row_odd,
                                             input logic [7:0]          base_l0,
                                             input logic [7:0]          base_l1,
                                             input logic [7:0]          base_l3,
                                             input logic [CHILDREN-1:0] child);
    address_t   a;
    logic [7:0] level2_word;
    logic [7:0] level3_word;

    level2_word = '0;
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < 2; s++) begin
        level2_word |= {8{child[2*h+s]}} & (base_l1 + 8'(5*s + h));
      end
    end

    level3_word = '0;
    for (int k = 0; k < CHILDREN; k++) begin
      level3_word |= {8{child[k]}} & (base_l3 + 8'(6*(k/6) + 3*(k%2) + (k%6)/2));
    end

    a.l0[0] = base_l0 + (row_odd ? 8'd10 : 8'd0);
    a.l0[1] = a.l0[0];
    a.l0[2] = base_l0;
    a.l0[3] = base_l0;
    a.l1[0] = base_l1 | {7'd0, child[1]};
    a.l1[1] = a.l1[0];
    a.l23   = (level == 3'd3) ? level2_word : level3_word;
    a.row   = child[1] ? 3'd4 : 3'd0;
    return a;
  endfunction

  function automatic logic [CHILDREN-1:0] first_child(input logic [CHILDREN-1:0] mask);
    logic [CHILDREN-1:0] first;
    logic                seen;

    seen = 1'b0;
    for (int k = 0; k < CHILDREN; k++) begin
      first[k] = mask[k] && !seen;
      seen     = seen || mask[k];
    end
    return first;
  endfunction

  function automatic logic [7:0] level_cols(input logic [2:0] level);
    case (level)
      3'd0:    return 8'(TILE_COLS);
      3'd1:    return 8'(L1_COLS);
      3'd2:    return 8'(L2_COLS);
      3'd3:    return 8'(L3_COLS);
      3'd4:    return 8'(L4_COLS);
      default: return 8'(L5_COLS);
    endcase
  endfunction

  function automatic logic [6:0] level_rows(input logic [2:0] level);
    case (level)
      3'd0:    return 7'(TILE_ROWS);
      3'd1:    return 7'(L1_ROWS);
      3'd2:    return 7'(L2_ROWS);
      3'd3:    return 7'(L3_ROWS);
      3'd4:    return 7'(L4_ROWS);
      default: return 7'(L5_ROWS);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Sphere slots
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]                    slot_valid;
  logic [SLOTS-1:0]                    slot_dead;
  logic [SLOTS-1:0][COUNT_WIDTH-1:0]   slot_count;
  logic [SLOTS-1:0][7:0]               slot_x0;
  logic [SLOTS-1:0][7:0]               slot_x1;
  logic [SLOTS-1:0][6:0]               slot_y0;
  logic [SLOTS-1:0][6:0]               slot_y1;
  logic [SLOTS-1:0][7:0]               slot_threshold;
  logic [SLOTS-1:0][1:0]               slot_prim;
  logic [SLOTS-1:0][2:0]               slot_index;
  logic [SLOTS-1:0]                    slot_live;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_live[s] = slot_valid[s] && !slot_dead[s] && !prim_decided[slot_prim[s]];
    end
  end

  // Primitive bindings
  logic [3:0] prim_copy;
  logic [3:0] prim_noframe;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  logic                     first_sphere;
  logic                     noframe_in;
  logic                     drop_in;
  logic                     needs_slot;
  logic                     slot_free;
  logic [3:0]               free_slot;
  logic [1:0]               root_count;
  logic                     accept;
  logic                     admit;
  window_t                  root_in;

  assign first_sphere = (proj_index == 3'd0);
  assign noframe_in   = first_sphere ? !read_valid : prim_noframe[proj_prim];
  assign drop_in      = noframe_in || (!first_sphere && prim_decided[proj_prim]);
  assign needs_slot   = !drop_in && !proj_blocked;
  assign slot_free    = !(&slot_valid);

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign proj_ready = rst_n && (!needs_slot || (slot_free && (root_count != 2'd2)));
  assign accept     = proj_valid && proj_ready;
  assign admit      = accept && needs_slot;

  // Root window of the start level
  always_comb begin
    root_in.level = proj_level;
    root_in.slot  = free_slot;
    root_in.copy  = first_sphere ? read_copy : prim_copy[proj_prim];
    case (proj_level)
      3'd0: begin
        root_in.col = proj_x0[7:4];
        root_in.row = proj_y0;
      end
      3'd1: begin
        root_in.col = proj_x0[7:4];
        root_in.row = {1'b0, proj_y0[6:1]};
      end
      3'd2: begin
        root_in.col = {1'b0, proj_x0[7:5]};
        root_in.row = {2'b00, proj_y0[6:2]};
      end
      3'd3: begin
        root_in.col = {2'b00, proj_x0[7:6]};
        root_in.row = {3'b000, proj_y0[6:3]};
      end
      3'd4: begin
        root_in.col = 4'd0;
        root_in.row = {4'b0000, proj_y0[6:4]};
      end
      default: begin
        root_in.col = 4'd0;
        root_in.row = 7'd0;
      end
    endcase
  end

  // The read copy may switch in the cycle that binds sphere 0. The bind
  // leaves combinationally so that copy_bound covers the old copy from the
  // second cycle after the switch, and frame control covers the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_partway <= 1'b0;
    end else if (accept && first_sphere) begin
      admit_partway <= 1'b1;
    end else if (accept && (proj_index == 3'd7)) begin
      admit_partway <= 1'b0;
    end
  end

  assign bind_valid   = accept && first_sphere;
  assign bind_slot    = proj_prim;
  assign bind_copy    = read_copy;
  assign bind_frame   = read_frame;
  assign bind_noframe = !read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_noframe <= '0;
    end else if (accept && first_sphere) begin
      prim_noframe[proj_prim] <= !read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first_sphere) begin
      prim_copy[proj_prim] <= read_copy;
    end
  end

  // Spheres blocked at admission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_done_valid <= 1'b0;
    end else begin
      adm_done_valid <= accept && !drop_in && proj_blocked;
    end
  end

  always_ff @(posedge clk) begin
    adm_done_slot  <= proj_prim;
    adm_done_index <= proj_index;
  end

  // Slot fields load once per sphere
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                     load;
    logic                     gated_clk;
    logic [7:0]               x0_q;
    logic [7:0]               x1_q;
    logic [6:0]               y0_q;
    logic [6:0]               y1_q;
    logic [7:0]               threshold_q;
    logic [1:0]               prim_q;
    logic [2:0]               index_q;

    assign load = admit && (free_slot == s[3:0]);

    ccu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      x0_q        <= proj_x0;
      x1_q        <= proj_x1;
      y0_q        <= proj_y0;
      y1_q        <= proj_y1;
      threshold_q <= proj_threshold;
      prim_q      <= proj_prim;
      index_q     <= proj_index;
    end

    assign slot_x0[s]        = x0_q;
    assign slot_x1[s]        = x1_q;
    assign slot_y0[s]        = y0_q;
    assign slot_y1[s]        = y1_q;
    assign slot_threshold[s] = threshold_q;
    assign slot_prim[s]      = prim_q;
    assign slot_index[s]     = index_q;
  end

  // --------------------------------------------------------------------------
  // Root window queue
  // --------------------------------------------------------------------------

  window_t [1:0] root_entry;
  logic          root_head;
  logic          root_tail;
  logic          root_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_count <= '0;
      root_head  <= 1'b0;
      root_tail  <= 1'b0;
    end else begin
      root_count <= root_count + 2'(admit) - 2'(root_fire);
      root_head  <= root_head ^ root_fire;
      root_tail  <= root_tail ^ admit;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      root_entry[root_tail] <= root_in;
    end
  end

  // --------------------------------------------------------------------------
  // Issue stage
  // --------------------------------------------------------------------------

  logic     issue_valid;
  window_t  issue_window;
  address_t issue_address;

  assign rd_en       = issue_valid;
  assign rd_copy     = issue_window.copy;
  assign rd_level    = issue_window.level;
  assign rd_addr_l0  = issue_address.l0;
  assign rd_addr_l1  = issue_address.l1;
  assign rd_addr_l23 = issue_address.l23;
  assign rd_row      = issue_address.row;

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  logic    read_stage_valid;
  window_t read_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= issue_valid;
    end
  end

  // The sphere's rectangle is looked up and scaled to the window's level in
  // the issue cycle, while the macros take the address, to keep the slot
  // multiplexer and the shifters out of the masks
  logic [2:0] issue_child_level;
  logic [7:0] level_x0;
  logic [7:0] level_x1;
  logic [6:0] level_y0;
  logic [6:0] level_y1;
  logic [6:0] child_y0;
  logic [6:0] child_y1;
  logic [7:0] read_threshold;

  assign issue_child_level = (issue_window.level == 3'd0) ? 3'd0 : issue_window.level - 3'd1;

  always_ff @(posedge clk) begin
    read_window    <= issue_window;
    level_x0       <= slot_x0[issue_window.slot] >> issue_window.level;
    level_x1       <= slot_x1[issue_window.slot] >> issue_window.level;
    level_y0       <= slot_y0[issue_window.slot] >> issue_window.level;
    level_y1       <= slot_y1[issue_window.slot] >> issue_window.level;
    child_y0       <= slot_y0[issue_window.slot] >> issue_child_level;
    child_y1       <= slot_y1[issue_window.slot] >> issue_child_level;
    read_threshold <= slot_threshold[issue_window.slot];
  end

  // Rectangle masks at the window's level, while the macros are read
  logic [7:0]  col_base;
  logic [4:0]  col_count;
  logic [15:0] col_ok;
  logic [3:0]  row_ok;
  logic [7:0]  child_row_ok;

  always_comb begin
    logic [2:0] level;
    logic [6:0] bank_row;
    logic [1:0] bank_offset;
    logic [7:0] col;
    logic [6:0] child_row;

    level = read_window.level;

    case (level)
      3'd0: begin
        col_base  = {read_window.col, 4'b0000};
        col_count = 5'd16;
      end
      3'd1,
      3'd2,
      3'd3: begin
        col_base  = {1'b0, read_window.col, 3'b000};
        col_count = 5'd8;
      end
      3'd4: begin
        col_base  = 8'd0;
        col_count = 5'd10;
      end
      default: begin
        col_base  = 8'd0;
        col_count = 5'd5;
      end
    endcase

    for (int e = 0; e < 16; e++) begin
      col       = col_base + 8'(e);
      col_ok[e] = (5'(e) < col_count) && (col >= level_x0) && (col <= level_x1) &&
                  (col < level_cols(level));
    end

    // Rows by bank, in the macro lane order
    for (int b = 0; b < 4; b++) begin
      bank_offset = 2'(b) - read_window.row[1:0];
      case (level)
        3'd0:    bank_row = read_window.row + 7'(bank_offset);
        3'd1:    bank_row = read_window.row + 7'((1'(b) ^ read_window.row[0]));
        3'd2,
        3'd3:    bank_row = read_window.row;
        3'd4:    bank_row = read_window.row + 7'(b);
        default: bank_row = 7'(b);
      endcase
      row_ok[b] = (bank_row >= level_y0) && (bank_row <= level_y1) &&
                  (bank_row < level_rows(level)) &&
                  ((level == 3'd0) || (level >= 3'd4) || (b < 2)) &&
                  ((level <= 3'd1) || (level >= 3'd4) || (b == 0));
    end

    // Child rows 2*row+k for the level-3 and level-4 children
    for (int k = 0; k < 8; k++) begin
      child_row       = {read_window.row[5:0], 1'b0} + 7'(k);
      child_row_ok[k] = (child_row >= child_y0) && (child_row <= child_y1);
    end
  end

  // --------------------------------------------------------------------------
  // Compare stage
  // --------------------------------------------------------------------------

  // The threshold is held once per macro column (bank and half), next to
  // the compare lanes that it feeds, to keep its fan-out low
  logic            compare_valid;
  window_t         compare_window;
  logic [7:0][7:0] compare_threshold;
  logic [15:0]     compare_col_ok;
  logic [3:0]      compare_row_ok;
  logic [7:0]      compare_child_row_ok;
  logic [7:0]      compare_base_l0;
  logic [7:0]      compare_base_l1;
  logic [7:0]      compare_base_l3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_window       <= read_window;
    compare_threshold    <= {8{read_threshold}};
    compare_col_ok       <= col_ok;
    compare_row_ok       <= row_ok;
    compare_child_row_ok <= child_row_ok;
    compare_base_l0      <= 8'(read_window.row[6:1] * 8'd10) + 8'(read_window.col);
    compare_base_l1      <= 8'(read_window.row * 8'd10) + {3'b000, read_window.col, 1'b0};
    compare_base_l3      <= 8'(L3_BASE_ADDR) + 8'(read_window.row * 8'd6);
  end

  logic [3:0][15:0]     hot;
  logic [3:0][3:0]      group_hot;
  logic                 any_hot;
  logic [CHILDREN-1:0]  child_mask;
  logic [CHILDREN-1:0]  child_first;
  logic [CHILDREN-1:0]  child_rest;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 16; e++) begin
        hot[b][e] = (rd_data[128*b + 8*e +: 8] >= compare_threshold[2*b + e/8]) &&
                    compare_col_ok[e] && compare_row_ok[b];
      end
      for (int g = 0; g < 4; g++) begin
        group_hot[b][g] = |hot[b][4*g +: 4];
      end
    end
    any_hot = |hot;

    child_mask = '0;
    case (compare_window.level)
      3'd1: child_mask[0] = any_hot;
      3'd2: child_mask[1:0] = group_hot[0][1:0];
      3'd3: begin
        for (int h = 0; h < 2; h++) begin
          for (int s = 0; s < 2; s++) begin
            child_mask[2*h+s] = group_hot[0][h] && compare_child_row_ok[s];
          end
        end
      end
      3'd4: begin
        for (int i = 0; i < 4; i++) begin
          for (int g = 0; g < 3; g++) begin
            for (int s = 0; s < 2; s++) begin
              child_mask[6*i+2*g+s] = group_hot[i][g] && compare_child_row_ok[2*i+s];
            end
          end
        end
      end
      3'd5: begin
        child_mask[0] = |{hot[0], hot[1]};
        child_mask[1] = |{hot[2], hot[3]};
      end
      default: child_mask = '0;
    endcase

    child_first = first_child(child_mask);
    child_rest  = child_mask & ~child_first;
  end

  // --------------------------------------------------------------------------
  // Select stage
  // --------------------------------------------------------------------------

  logic                select_valid;
  window_t             select_window;
  logic [CHILDREN-1:0] select_first;
  logic [7:0]          select_base_l0;
  logic [7:0]          select_base_l1;
  logic [7:0]          select_base_l3;
  window_t             select_child;
  address_t            select_address;
  logic                select_live;
  logic                select_same_slot;
  logic                select_base_hot;
  logic                select_has_child;
  logic                select_has_rest;
  logic [CHILDREN-1:0] select_rest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_window    <= compare_window;
    select_first     <= child_first;
    select_base_l0   <= compare_base_l0;
    select_base_l1   <= compare_base_l1;
    select_base_l3   <= compare_base_l3;
    select_live      <= slot_live[compare_window.slot];
    select_same_slot <= (compare_window.slot == select_window.slot);
    select_base_hot  <= (compare_window.level == 3'd0) && any_hot;
    select_has_child <= |child_mask;
    select_has_rest  <= |child_rest;
    select_rest      <= child_rest;
  end

  // First child and its bank addresses
  assign select_child   = child_window(select_window, select_first);
  assign select_address = child_address(select_window.level, select_window.row[0],
                                        select_base_l0, select_base_l1, select_base_l3,
                                        select_first);

  // A block reported by the window ahead is not yet in select_live
  logic       block_report_q;
  logic       select_alive;
  logic       select_fire;
  logic       push;
  logic       block_report;

  assign select_alive = select_valid && select_live && !(block_report_q && select_same_slot);
  assign select_fire  = select_alive && select_has_child;
  assign push         = select_fire && select_has_rest;
  assign block_report = select_valid && select_base_hot && slot_live[select_window.slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_report_q <= 1'b0;
    end else begin
      block_report_q <= block_report;
    end
  end

  // --------------------------------------------------------------------------
  // Descent queue
  // --------------------------------------------------------------------------

  // The newest entry sits in its own registers with its next child already
  // formed, so issue never waits on the stack read.
  logic                           top_valid;
  window_t                        top_window;
  logic [CHILDREN-1:0]            top_mask;
  window_t                        top_next;
  logic [CHILDREN-1:0]            top_next_child;
  logic                           top_last;
  logic [STACK_WIDTH-1:0]         stack_count;
  window_t [DEPTH-2:0]            stack_window;
  logic [DEPTH-2:0][CHILDREN-1:0] stack_mask;

  logic                           top_live;
  logic                           top_fire;
  logic                           top_pop;
  logic [CHILDREN-1:0]            top_remaining;
  window_t                        load_window;
  logic [CHILDREN-1:0]            load_mask;
  logic [CHILDREN-1:0]            load_child;
  logic                           stack_write;
  logic [STACK_WIDTH-1:0]         stack_read;

  // Liveness of the top entry is kept in a flop and may lag by a cycle. A
  // child issued for a sphere that has just died is dropped at select.
  always_ff @(posedge clk) begin
    if (push || top_pop) begin
      top_live <= 1'b1;
    end else begin
      top_live <= slot_live[top_window.slot];
    end
  end

  assign top_fire      = !select_fire && top_valid && top_live;
  assign top_remaining = top_mask & ~top_next_child;
  assign top_pop       = !select_fire && top_valid && (!top_live || top_last);
  // A root waits until the queue is empty or holds only a dead top that
  // leaves in this cycle. This rule alone holds the queue to QUEUE_BOUND.
  assign root_fire     = !select_fire && !top_fire && (stack_count == '0) && (root_count != 2'd0);
  assign stack_write   = push && top_valid;

  always_comb begin
    if (push) begin
      load_window = select_window;
      load_mask   = select_rest;
    end else if (top_pop) begin
      load_window = '0;
      load_mask   = '0;
      for (int k = 0; k < DEPTH - 1; k++) begin
        if (stack_read == STACK_WIDTH'(k)) begin
          load_window = stack_window[k];
          load_mask   = stack_mask[k];
        end
      end
    end else begin
      load_window = top_window;
      load_mask   = top_remaining;
    end
    load_child = first_child(load_mask);
  end

  // The index of the newest stack entry is kept beside the count, so the
  // pop path starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_valid   <= 1'b0;
      stack_count <= '0;
      stack_read  <= '0;
    end else if (push) begin
      top_valid   <= 1'b1;
      if (top_valid) begin
        stack_count <= stack_count + STACK_WIDTH'(1);
        stack_read  <= stack_count;
      end
    end else if (top_pop) begin
      top_valid <= (stack_count != '0);
      if (stack_count != '0) begin
        stack_count <= stack_count - STACK_WIDTH'(1);
        stack_read  <= (stack_read == '0) ? '0 : stack_read - STACK_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push || top_pop || top_fire) begin
      top_window     <= load_window;
      top_mask       <= load_mask;
      top_next       <= child_window(load_window, load_child);
      top_next_child <= load_child;
      top_last       <= (load_mask & ~load_child) == '0;
    end
  end

  for (genvar k = 0; k < DEPTH - 1; k++) begin : g_stack
    logic                load;
    logic                gated_clk;
    window_t             window_q;
    logic [CHILDREN-1:0] mask_q;

    assign load = stack_write && (stack_count == STACK_WIDTH'(k));

    ccu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      window_q <= top_window;
      mask_q   <= top_mask;
    end

    assign stack_window[k] = window_q;
    assign stack_mask[k]   = mask_q;
  end

  // --------------------------------------------------------------------------
  // Issue choice
  // --------------------------------------------------------------------------

  address_t top_address;
  address_t root_address;
  window_t  root_window;

  assign root_window  = root_entry[root_head];
  assign top_address  = window_address(top_next.level, top_next.col, top_next.row);
  assign root_address = window_address(root_window.level, root_window.col, root_window.row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= select_fire || top_fire || root_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (select_fire) begin
      issue_window  <= select_child;
      issue_address <= select_address;
    end else if (top_fire) begin
      issue_window  <= top_next;
      issue_address <= top_address;
    end else begin
      issue_window  <= root_window;
      issue_address <= root_address;
    end
  end

  // --------------------------------------------------------------------------
  // Window counts and slot release
  // --------------------------------------------------------------------------

  // Each slot counts its root, its windows in flight and its queue entries,
  // and frees only at zero, so no stale window can meet a reused slot.
  logic [SLOTS-1:0] finish_candidate;
  logic             finish;
  logic [3:0]       finish_slot;
  logic             finish_report;

  // Release waits while select holds a hot base window, because a clear
  // report would meet the blocked one on the sel_done port. The test is on
  // registered state alone to keep prim_decided off the release path.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      finish_candidate[s] = slot_valid[s] && (slot_count[s] == '0) &&
                            !(select_valid && select_base_hot);
    end
    finish      = |finish_candidate;
    finish_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (finish_candidate[s]) begin
        finish_slot = 4'(s);
      end
    end
    finish_report = finish && slot_live[finish_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_dead <= '0;
      slot_count   <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic signed [2:0] delta;

        delta = '0;
        if (select_valid && (select_window.slot == 4'(s))) begin
          delta = delta - 3'sd1 + 3'(select_fire) + 3'(push);
        end
        if (top_valid && (top_window.slot == 4'(s))) begin
          delta = delta + 3'(top_fire) - 3'(top_pop);
        end
        // A free slot holds no windows, so admission sets its count outright
        if (admit && (free_slot == 4'(s))) begin
          slot_count[s] <= COUNT_WIDTH'(1);
        end else begin
          slot_count[s] <= slot_count[s] + COUNT_WIDTH'(delta);
        end
      end

      // A sphere dies when it is blocked or its primitive is decided. The
      // death is held, because prim_decided falls when the verdict slot is
      // given to the next primitive while old windows may still be queued.
      for (int s = 0; s < SLOTS; s++) begin
        if (prim_decided[slot_prim[s]]) begin
          slot_dead[s] <= 1'b1;
        end
      end
      if (block_report) begin
        slot_dead[select_window.slot] <= 1'b1;
      end
      if (admit) begin
        slot_valid[free_slot] <= 1'b1;
        slot_dead[free_slot]  <= 1'b0;
      end
      if (finish) begin
        slot_valid[finish_slot] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sphere results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_done_valid <= 1'b0;
    end else begin
      sel_done_valid <= block_report || finish_report;
    end
  end

  always_ff @(posedge clk) begin
    if (block_report) begin
      sel_done_slot    <= slot_prim[select_window.slot];
      sel_done_index   <= slot_index[select_window.slot];
      sel_done_blocked <= 1'b1;
    end else begin
      sel_done_slot    <= slot_prim[finish_slot];
      sel_done_index   <= slot_index[finish_slot];
      sel_done_blocked <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [STACK_WIDTH:0] queue_used;

  assign queue_used = {1'b0, stack_count} + (STACK_WIDTH + 1)'(top_valid);

  queue_in_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_used <= (STACK_WIDTH + 1)'(QUEUE_BOUND));

  queue_never_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> (queue_used < (STACK_WIDTH + 1)'(DEPTH)));

  root_onto_empty_queue : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    root_fire |=> !top_valid);

endmodule
