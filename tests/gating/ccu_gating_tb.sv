// ============================================================================
// ccu_gating_tb.sv   Macro clock edges against their chip enables
// ============================================================================

`timescale 1ns/1ps

module ccu_gating_tb;

  import ccu_ref_pkg::*;
  import ccu_stimulus_pkg::*;

  localparam int      GATES        = 14;
  localparam int      MACROS       = 22;
  localparam realtime PERIOD       = 0.937;
  localparam realtime HIGH_TIME    = 0.468;
  localparam realtime LOW_TIME     = PERIOD - HIGH_TIME;
  localparam realtime SAMPLE_LEAD  = 0.1;
  localparam longint  CYCLE_LIMIT  = 2000000;
  localparam int      SCAN_CYCLES  = 2000;
  localparam int      DETAIL_LINES = 12;

  // Stream shape
  localparam int      FRAMES_BEFORE  = 4;
  localparam int      FRAMES_AFTER   = 2;
  localparam int      RESET_LINE     = 400;
  localparam int      RESET_CYCLES   = 4;

  // ==========================================================================
  // Gates and macros
  // ==========================================================================

  // Gate g serves copy g / 7, in the order base banks 0 to 3, level-1 banks
  // 0 and 1, then the level-2/3 macro. Macro m is in copy m / 11.
  localparam string GATE_NAME [GATES] = '{
    "c0_l0b0", "c0_l0b1", "c0_l0b2", "c0_l0b3", "c0_l1b0", "c0_l1b1", "c0_l23",
    "c1_l0b0", "c1_l0b1", "c1_l0b2", "c1_l0b3", "c1_l1b0", "c1_l1b1", "c1_l23"
  };

  localparam string MACRO_NAME [MACROS] = '{
    "c0_l0b0_lo", "c0_l0b0_hi", "c0_l0b1_lo", "c0_l0b1_hi",
    "c0_l0b2_lo", "c0_l0b2_hi", "c0_l0b3_lo", "c0_l0b3_hi",
    "c0_l1b0", "c0_l1b1", "c0_l23",
    "c1_l0b0_lo", "c1_l0b0_hi", "c1_l0b1_lo", "c1_l0b1_hi",
    "c1_l0b2_lo", "c1_l0b2_hi", "c1_l0b3_lo", "c1_l0b3_hi",
    "c1_l1b0", "c1_l1b1", "c1_l23"
  };

  localparam int MACRO_GATE [MACROS] = '{
    0, 0, 1, 1, 2, 2, 3, 3, 4, 5, 6,
    7, 7, 8, 8, 9, 9, 10, 10, 11, 12, 13
  };

  // First macro of each gate, the lo macro of a base bank
  localparam int GATE_FIRST [GATES] = '{0, 2, 4, 6, 8, 9, 10, 11, 13, 15, 17, 19, 20, 21};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   core_clk   = 1'b0;
  logic   reg_clk    = 1'b0;
  longint core_cycle = 0;
  event   sample_point;

  // The chip enables are sampled just before each core rising edge, where
  // every flop output and port has settled. reg_clk toggles on every core
  // rising edge, so it rises on every second one.
  initial begin
    forever begin
      #(LOW_TIME - SAMPLE_LEAD);
      -> sample_point;
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      reg_clk  = ~reg_clk;
      core_cycle++;
      #(HIGH_TIME);
      core_clk = 1'b0;
    end
  end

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
  logic         m_verdict_tready = 1'b1;

  logic [7:0]   s_axil_awaddr    = '0;
  logic         s_axil_awvalid   = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata     = '0;
  logic [3:0]   s_axil_wstrb     = '0;
  logic         s_axil_wvalid    = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready    = 1'b1;
  logic [7:0]   s_axil_araddr    = '0;
  logic         s_axil_arvalid   = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready    = 1'b1;

  logic         scan_en          = 1'b0;
  logic [7:0]   scan_in          = '0;
  logic [7:0]   scan_out;

  ccu dut (.*);

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic [MACROS-1:0]       pin_clk;
  logic [MACROS-1:0]       pin_ce;
  logic [MACROS-1:0]       pin_we;
  logic [MACROS-1:0][7:0]  pin_addr;
  string                   pin_path [MACROS];

  // Hierarchical paths of the target, RTL or flat netlist
  `include "gating_pins.svh"

  // ==========================================================================
  // Edge counting
  // ==========================================================================

  // Accesses and verdicts are counted until the scan_en stretch, which
  // shifts every flop of the netlist.
  bit     checking       = 1'b0;
  bit     counting       = 1'b0;
  int     phase          = 0;
  int     cycle_edges    [MACROS];
  int     off_phase      [MACROS];
  int     unknown_clock  [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_pin
    always @(pin_clk[m]) begin
      if (checking) begin
        if (pin_clk[m] === 1'b1) begin
          cycle_edges[m]++;
          if (core_clk !== 1'b1)
            off_phase[m]++;
        end else if (pin_clk[m] !== 1'b0) begin
          unknown_clock[m]++;
        end
      end
    end
  end

  // ==========================================================================
  // Cycle check
  // ==========================================================================

  // What was sampled before the edge that the cycle now closing began with
  logic [MACROS-1:0]       held_ce;
  logic [MACROS-1:0]       held_we;
  logic [MACROS-1:0][7:0]  held_addr;
  logic                    held_scan;
  bit                      held_valid = 1'b0;

  longint cycles_checked = 0;
  longint scan_checked   = 0;

  int edges          [GATES];
  int enabled        [GATES];
  int writes         [GATES];
  int reads          [GATES];
  int upper_writes   [GATES];
  int upper_reads    [GATES];
  int read_busy      [GATES];
  int write_busy     [GATES];
  int shift_edges    [GATES];
  int extra          [GATES];
  int missed         [GATES];
  int unknown_enable [GATES];
  int split          [GATES];
  int detail_lines   = 0;

  // Cycles in which copy w is written while the other copy is read, per
  // phase (0 before the core reset, 1 after it)
  int both_busy      [2][2];

  // Copies in the order the builder wrote them, per phase
  int copy_order     [2][$];

  function automatic void detail(input string message);
    if (detail_lines < DETAIL_LINES)
      $display("cycle %0d: %s", core_cycle, message);
    detail_lines++;
  endfunction

  function automatic void close_cycle();
    int  gate;
    int  copy;
    int  got;
    bit  want;
    bit  ce_known;
    bit  copy_read    [2];
    bit  copy_written [2];

    cycles_checked++;
    if (held_scan)
      scan_checked++;

    // Accesses of each copy in this cycle
    copy_read    = '{1'b0, 1'b0};
    copy_written = '{1'b0, 1'b0};
    if (held_scan === 1'b0) begin
      for (int m = 0; m < MACROS; m++) begin
        if (held_ce[m] === 1'b1 && held_we[m] === 1'b1)
          copy_written[m / 11] = 1'b1;
        else if (held_ce[m] === 1'b1 && held_we[m] === 1'b0)
          copy_read[m / 11] = 1'b1;
      end
    end

    if (counting) begin
      for (int w = 0; w < 2; w++) begin
        if (copy_written[w] && copy_read[1 - w])
          both_busy[phase][w]++;
        if (copy_written[w] && (copy_order[phase].size() == 0 || copy_order[phase][$] != w))
          copy_order[phase].push_back(w);
      end
    end

    for (int m = 0; m < MACROS; m++) begin
      gate     = MACRO_GATE[m];
      copy     = gate / 7;
      got      = cycle_edges[m];
      ce_known = (held_ce[m] === 1'b0 || held_ce[m] === 1'b1);
      want     = held_scan || (held_ce[m] === 1'b1);

      if (held_scan !== 1'b0 && held_scan !== 1'b1) begin
        unknown_enable[gate]++;
        detail("scan_en unknown");
      end else if (!ce_known && !held_scan) begin
        unknown_enable[gate]++;
        detail($sformatf("%s chip enable unknown", MACRO_NAME[m]));
      end else if (got > int'(want)) begin
        extra[gate]++;
        detail($sformatf("%s clock rose %0d time(s) with chip enable %b, scan_en %b",
                         MACRO_NAME[m], got, held_ce[m], held_scan));
      end else if (got < int'(want)) begin
        missed[gate]++;
        detail($sformatf("%s clock did not rise with chip enable %b, scan_en %b",
                         MACRO_NAME[m], held_ce[m], held_scan));
      end

      if (off_phase[m] != 0) begin
        extra[gate]++;
        detail($sformatf("%s clock rose while core_clk was low", MACRO_NAME[m]));
      end
      if (unknown_clock[m] != 0) begin
        unknown_enable[gate]++;
        detail($sformatf("%s clock unknown", MACRO_NAME[m]));
      end

      // Statistics and the lo/hi comparison are kept per gate
      if (m == GATE_FIRST[gate]) begin
        edges[gate]   += got;
        enabled[gate] += int'(want);
        if (held_scan)
          shift_edges[gate] += got;
        else if (counting && held_ce[m] === 1'b1 && got == 1) begin
          if (held_we[m] === 1'b1) begin
            writes[gate]++;
            if (copy_read[1 - copy])
              write_busy[gate]++;
            if (held_addr[m] >= 8'd128)
              upper_writes[gate]++;
          end else begin
            reads[gate]++;
            if (copy_written[1 - copy])
              read_busy[gate]++;
            if (held_addr[m] >= 8'd128)
              upper_reads[gate]++;
          end
        end
      end else if (got != cycle_edges[GATE_FIRST[gate]]) begin
        split[gate]++;
        detail($sformatf("%s and %s saw different edges", MACRO_NAME[GATE_FIRST[gate]],
                         MACRO_NAME[m]));
      end
    end

    foreach (cycle_edges[m]) begin
      cycle_edges[m]   = 0;
      off_phase[m]     = 0;
      unknown_clock[m] = 0;
    end
  endfunction

  always @(sample_point) begin
    if (checking && held_valid)
      close_cycle();
    held_ce    = pin_ce;
    held_we    = pin_we;
    held_addr  = pin_addr;
    held_scan  = scan_en;
    held_valid = checking;
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================

  // IDs of accepted primitives that still wait for their verdict
  logic [15:0] pending [$];

  int prims_sent       [2];
  int verdicts         [2];
  int blocked          [2];
  int no_frame         [2];
  int wrong_id         = 0;
  int stray_verdicts   = 0;
  int ready_low        = 0;
  int verdict_held     = 0;

  // A verdict moves at the rising edge that follows the sample point
  always @(sample_point) begin
    if (counting && m_verdict_tvalid === 1'b1) begin
      if (m_verdict_tready !== 1'b1) begin
        verdict_held++;
      end else if (pending.size() == 0) begin
        stray_verdicts++;
        detail($sformatf("verdict for primitive %0d, none pending", m_verdict_tdata[15:0]));
      end else begin
        if (m_verdict_tdata[15:0] !== pending[0]) begin
          wrong_id++;
          detail($sformatf("verdict for primitive %0d, expected %0d", m_verdict_tdata[15:0],
                           pending[0]));
        end
        void'(pending.pop_front());
        verdicts[phase]++;
        if (m_verdict_tdata[16])
          blocked[phase]++;
        if (m_verdict_tdata[20])
          no_frame[phase]++;
      end
    end
    if (counting && m_verdict_tready !== 1'b1)
      ready_low++;
  end

  // ==========================================================================
  // Scene
  // ==========================================================================

  // Background disparity 2 with lone obstacle tiles of 200. No pixel is 0,
  // which is the invalid code after reset.
  localparam int OBSTACLES = 4;
  localparam int OBSTACLE_COL [OBSTACLES] = '{40, 80, 120, 100};
  localparam int OBSTACLE_ROW [OBSTACLES] = '{30, 50, 70, 35};

  byte unsigned tile_value [TILE_ROWS][TILE_COLS];

  initial begin
    foreach (tile_value[row, col])
      tile_value[row][col] = 8'd2;
    for (int k = 0; k < OBSTACLES; k++)
      tile_value[OBSTACLE_ROW[k]][OBSTACLE_COL[k]] = 8'd200;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  string step = "reset";

  int  frames_started  [2];
  int  frames_sent     [2];
  int  frame_line      = 0;
  bit  prims_on        = 1'b0;
  bit  prims_idle      = 1'b1;
  int  prim_id         = 0;

  // Every driver changes its pins at a core falling edge, where a ready
  // output has settled for the next rising edge.
  task automatic disp_beat(input logic [63:0] data, input bit sof, input bit eol);
    bit accepted;
    s_disp_tdata  = data;
    s_disp_tuser  = sof;
    s_disp_tlast  = eol;
    s_disp_tvalid = 1'b1;
    do begin
      accepted = (s_disp_tready === 1'b1);
      @(negedge core_clk);
    end while (!accepted);
    s_disp_tvalid = 1'b0;
    s_disp_tuser  = 1'b0;
    s_disp_tlast  = 1'b0;
  endtask

  // A beat is one tile column of one line, so its eight pixels are equal
  task automatic send_frame();
    frames_started[phase]++;
    for (int line = 0; line < 8 * TILE_ROWS; line++) begin
      frame_line = line;
      for (int beat = 0; beat < TILE_COLS; beat++)
        disp_beat({8{tile_value[line / 8][beat]}}, line == 0 && beat == 0, beat == TILE_COLS - 1);
    end
    frame_line = 0;
    frames_sent[phase]++;
  endtask

  task automatic send_frames(input int count);
    repeat (count)
      send_frame();
  endtask

  task automatic prim_beat(input logic [127:0] data, input logic [15:0] id, input bit last);
    bit accepted;
    s_prim_tdata  = data;
    s_prim_tuser  = id;
    s_prim_tlast  = last;
    s_prim_tvalid = 1'b1;
    do begin
      accepted = (s_prim_tready === 1'b1);
      @(negedge core_clk);
    end while (!accepted);
    s_prim_tvalid = 1'b0;
    s_prim_tlast  = 1'b0;
  endtask

  task automatic send_prim(input logic [511:0] spheres);
    for (int k = 0; k < 4; k++)
      prim_beat(spheres[128*k +: 128], 16'(prim_id), k == 3);
    pending.push_back(16'(prim_id));
    prim_id++;
    prims_sent[phase]++;
  endtask

  // Stops at the core falling edge just before a reg_clk rising edge
  task automatic reg_step();
    do @(negedge core_clk); while (reg_clk !== 1'b0);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    reg_step();
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1))
      reg_step();
    reg_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    while (s_axil_bvalid !== 1'b1)
      reg_step();
    reg_step();
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_verdicts();
    while (pending.size() != 0)
      @(negedge core_clk);
  endtask

  // ==========================================================================
  // Primitives
  // ==========================================================================

  // Sphere 0 is large over an obstacle, so it starts in the flop levels and
  // descends through levels 3, 2, 1 and 0 before it blocks.
  function automatic logic [511:0] descent_prim(input int obstacle);
    sphere_t spheres [8];
    spheres[0] = stimulus::aim(OBSTACLE_COL[obstacle] * 8 + 4, OBSTACLE_ROW[obstacle] * 8 + 4,
                               2560, 150);
    for (int k = 1; k < 8; k++)
      spheres[k] = spheres[0];
    return stimulus::pack_prim(spheres);
  endfunction

  // Spheres of growing size on open ground, each clear at its first window,
  // so that the first windows fall on every level
  function automatic logic [511:0] clear_prim(input int row_px);
    sphere_t spheres [8];
    int      radius [8] = '{3, 6, 12, 20, 30, 45, 60, 80};
    foreach (spheres[k])
      spheres[k] = stimulus::aim(160 + 130 * k, row_px, 2560, radius[k]);
    return stimulus::pack_prim(spheres);
  endfunction

  // Primitive mix with short gaps and an occasional idle stretch, until
  // prims_on falls. Groups are never cut here, so no group is discarded.
  task automatic stream_prims();
    int pick;
    while (prims_on) begin
      prims_idle = 1'b0;
      pick = $urandom_range(99);
      if (pick < 30)
        send_prim(clear_prim($urandom_range(700, 100)));
      else if (pick < 55)
        send_prim(descent_prim($urandom_range(OBSTACLES - 1)));
      else
        send_prim(stimulus::random_prim(default_camera, 0));
      prims_idle = 1'b1;

      pick = $urandom_range(99);
      if (pick < 3)
        core_wait($urandom_range(2000, 500));
      else
        core_wait($urandom_range(24));
    end
  endtask

  // Verdict back-pressure in stretches of up to 400 cycles, about a third
  // of the time
  task automatic stream_ready();
    forever begin
      m_verdict_tready = 1'b1;
      core_wait($urandom_range(800, 20));
      m_verdict_tready = 1'b0;
      core_wait($urandom_range(400, 1));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit  reset_in_frame   = 1'b0;
  int  reset_line       = 0;
  int  reset_pending    = 0;
  bit  reset_stalled    = 1'b0;
  int  reset_dropped    = 0;
  int  resets           = 0;

  initial begin
    stimulus::aim_camera = default_camera;
    name_pins();
    for (int m = 0; m < MACROS; m++) begin
      if (pin_path[m] != {"u_sram_", MACRO_NAME[m]}) begin
        $display("GATING FAIL: pin list entry %0d is %s, expected u_sram_%s", m, pin_path[m],
                 MACRO_NAME[m]);
        $error("pin list out of order");
        $finish;
      end
    end

    // Both resets for the minimum length, checked from the fifth cycle on
    core_wait(4);
    checking = 1'b1;
    core_wait(4);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    core_wait(8);
    counting = 1'b1;

    step = "camera commit";
    axil_write(8'h28, 32'h1);

    // A stream of frames under primitives and verdict back-pressure. The
    // builder alternates the copies, so descent reads one copy while the
    // next frame is written into the other, both ways round. The core reset
    // falls in the middle of the last frame before it.
    step = "stream before the core reset";
    prims_on = 1'b1;
    fork
      send_frames(FRAMES_BEFORE);
      stream_prims();
      stream_ready();
      do
        @(negedge core_clk);
      while (!(frames_started[0] == FRAMES_BEFORE && frame_line >= RESET_LINE && pending.size() != 0));
    join_any
    disable fork;

    // The drivers stop in mid-beat. Verdicts still move until the
    // synchronizer output falls, so the pending list is dropped only once
    // the domain is in reset.
    step = "core reset";
    reset_in_frame    = (frames_started[0] == FRAMES_BEFORE) && (frames_sent[0] < FRAMES_BEFORE);
    reset_line        = frame_line;
    reset_pending     = pending.size();
    reset_stalled     = (m_verdict_tready !== 1'b1);
    s_disp_tvalid     = 1'b0;
    s_disp_tuser      = 1'b0;
    s_disp_tlast      = 1'b0;
    s_prim_tvalid     = 1'b0;
    s_prim_tlast      = 1'b0;
    core_rst_n        = 1'b0;
    core_wait(RESET_CYCLES);
    core_rst_n        = 1'b1;
    reset_dropped     = pending.size();
    pending.delete();
    resets++;
    phase             = 1;
    frame_line        = 0;

    // More frames after the reset, the first of them with no-frame verdicts
    step = "stream after the core reset";
    prims_on = 1'b1;
    fork
      stream_prims();
      stream_ready();
    join_none
    send_frames(FRAMES_AFTER);
    core_wait(2000);
    prims_on = 1'b0;
    wait (prims_idle);
    disable fork;
    m_verdict_tready = 1'b1;

    step = "last verdicts";
    wait_verdicts();
    core_wait(16);

    // Every gate must pass every edge while scan_en is 1. The stretch is
    // longer than every scan chain, so that it replaces the unknown values
    // that flops never loaded since power-up, which would otherwise reach
    // the chip enables of the first edge after it. The core reset is pulled
    // in its last cycles, so that the flops load their reset values at the
    // first edge after shifting.
    step = "scan_en stretch";
    counting = 1'b0;
    scan_en  = 1'b1;
    core_wait(SCAN_CYCLES - 6);
    core_rst_n = 1'b0;
    core_wait(6);
    scan_en = 1'b0;
    core_wait(4);
    core_rst_n = 1'b1;
    step = "after scan_en";
    core_wait(24);

    checking = 1'b0;
    report("");
    $finish;
  end

  // The time-out stops a stalled port, and the gates are reported as far
  // as they were checked
  initial begin
    wait (core_cycle >= CYCLE_LIMIT);
    checking = 1'b0;
    report($sformatf("time-out after %0d cycles in step '%s'", core_cycle, step));
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string copy_list(input int order [$]);
    string line;
    line = "";
    foreach (order[k])
      line = {line, (k == 0) ? "" : " ", $sformatf("%0d", order[k])};
    return (line == "") ? "none" : line;
  endfunction

  // Edges that differ from the chip enables lead the verdict line, then
  // cases that the stimulus did not reach, then a stalled run.
  function automatic void report(input string stopped);
    string wrong    [$];
    string unproven [$];
    string faults   [$];
    bit    upper;

    $display("cycles checked %0d, %0d with scan_en", cycles_checked, scan_checked);
    for (int p = 0; p < 2; p++) begin
      $display("%s %0d frames started, %0d complete, copies written in order %s",
               (p == 0) ? "before the core reset:" : "after the core reset: ",
               frames_started[p], frames_sent[p], copy_list(copy_order[p]));
      $display("%s copy 0 written while copy 1 read %0d cycles, copy 1 written while copy 0 read %0d cycles",
               (p == 0) ? "before the core reset:" : "after the core reset: ",
               both_busy[p][0], both_busy[p][1]);
      $display("%s %0d primitives, %0d verdicts (%0d blocked, %0d no-frame)",
               (p == 0) ? "before the core reset:" : "after the core reset: ",
               prims_sent[p], verdicts[p], blocked[p], no_frame[p]);
    end
    $display("core reset: %0d, %0d cycles long, in frame line %0d, %0d primitives pending, verdict port %s, %0d dropped",
             resets, RESET_CYCLES, reset_line, reset_pending, reset_stalled ? "stalled" : "open",
             reset_dropped);
    $display("back-pressure: m_verdict_tready low %0d cycles, a verdict held %0d cycles",
             ready_low, verdict_held);

    for (int g = 0; g < GATES; g++) begin
      upper = (g % 7 == 6);
      $display("gate %s edges %0d enabled %0d writes %0d reads %0d%s read-while-other-written %0d written-while-other-read %0d shift %0d",
               GATE_NAME[g], edges[g], enabled[g], writes[g], reads[g],
               upper ? $sformatf(" (level 3: %0d writes, %0d reads)", upper_writes[g], upper_reads[g]) : "",
               read_busy[g], write_busy[g], shift_edges[g]);

      faults.delete();
      if (extra[g] != 0)
        faults.push_back($sformatf("%0d edges with the chip enable low", extra[g]));
      if (missed[g] != 0)
        faults.push_back($sformatf("%0d enabled cycles without an edge", missed[g]));
      if (unknown_enable[g] != 0)
        faults.push_back($sformatf("%0d unknown chip enables or clocks", unknown_enable[g]));
      if (split[g] != 0)
        faults.push_back($sformatf("%0d cycles where lo and hi differ", split[g]));
      if (faults.size() != 0)
        wrong.push_back($sformatf("%s %s", GATE_NAME[g], joined(faults, ", ")));

      faults.delete();
      if (edges[g] == 0)
        faults.push_back("never opened");
      else if (writes[g] == 0 || reads[g] == 0)
        faults.push_back($sformatf("%0d writes and %0d reads", writes[g], reads[g]));
      if (upper && (upper_reads[g] == 0 || upper_reads[g] == reads[g] ||
                    upper_writes[g] == 0 || upper_writes[g] == writes[g]))
        faults.push_back("not opened for both level 2 and level 3");
      if (read_busy[g] == 0)
        faults.push_back("never read while the other copy was written");
      if (write_busy[g] == 0)
        faults.push_back("never written while the other copy was read");
      if (shift_edges[g] != scan_checked)
        faults.push_back($sformatf("%0d of %0d shift edges", shift_edges[g], scan_checked));
      if (faults.size() != 0)
        unproven.push_back($sformatf("%s %s", GATE_NAME[g], joined(faults, ", ")));
    end

    // Stream cases
    if (frames_sent[0] < FRAMES_BEFORE - 1 || frames_sent[1] < FRAMES_AFTER)
      unproven.push_back($sformatf("%0d and %0d complete frames before and after the core reset",
                                   frames_sent[0], frames_sent[1]));
    if (both_busy[0][0] == 0 || both_busy[0][1] == 0)
      unproven.push_back("both copies busy in one cycle not seen for each copy assignment before the core reset");
    if (both_busy[1][0] + both_busy[1][1] == 0)
      unproven.push_back("both copies busy in one cycle not seen after the core reset");
    if (resets != 1 || !reset_in_frame || reset_pending == 0)
      unproven.push_back("no core reset within a frame with primitives pending");
    if (verdict_held == 0)
      unproven.push_back("no verdict held by back-pressure");
    if (verdicts[1] == no_frame[1])
      unproven.push_back("no primitive judged against a frame after the core reset");
    if (wrong_id != 0 || stray_verdicts != 0)
      unproven.push_back($sformatf("%0d verdicts out of order, %0d without a primitive", wrong_id,
                                   stray_verdicts));

    if (stopped != "")
      unproven.push_back(stopped);
    if (pending.size() != 0)
      unproven.push_back($sformatf("%0d primitives without a verdict", pending.size()));
    if (scan_checked < SCAN_CYCLES)
      unproven.push_back($sformatf("%0d of %0d cycles with scan_en", scan_checked, SCAN_CYCLES));

    foreach (unproven[k])
      wrong.push_back(unproven[k]);
    if (wrong.size() == 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL: %s", joined(wrong, "; "));
      $error("gating check failed");
    end
  endfunction

  function automatic string joined(input string parts [$], input string separator);
    string line;
    line = "";
    foreach (parts[k])
      line = {line, (k == 0) ? "" : separator, parts[k]};
    return line;
  endfunction

endmodule
