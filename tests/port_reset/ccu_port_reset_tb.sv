// ============================================================================
// ccu_port_reset_tb.sv   Port handshakes around resets in mid-traffic
// ============================================================================

`timescale 1ns/1ps

module ccu_port_reset_tb;

  import ccu_ref_pkg::*;
  import ccu_stimulus_pkg::*;

  localparam realtime SAMPLE_LEAD   = 0.1;
  localparam realtime PIN_DELAY     = 0.1;
  localparam realtime SETTLE        = 0.02;
  localparam longint  CYCLE_LIMIT   = 3000000;
  localparam int      PHASE_LIMIT   = 20000;
  localparam int      RESUME_LIMIT  = 5000;
  localparam int      EDGES_BEFORE  = 16;
  localparam int      EDGES_AFTER   = 40;
  localparam int      RANDOM_RESETS = 24;
  localparam int      DETAIL_LINES  = 16;

  // ==========================================================================
  // Streams
  // ==========================================================================

  // Each stream is one valid and ready pair, checked by the state of the
  // domains behind its block output.
  localparam int STREAMS = 8;
  localparam int DISP    = 0;
  localparam int PRIM    = 1;
  localparam int VERDICT = 2;
  localparam int AW      = 3;
  localparam int W       = 4;
  localparam int B       = 5;
  localparam int AR      = 6;
  localparam int R       = 7;

  localparam string STREAM_NAME [STREAMS] = '{
    "s_disp", "s_prim", "m_verdict", "s_axil_aw", "s_axil_w", "s_axil_b", "s_axil_ar", "s_axil_r"
  };

  localparam string OUTPUT_NAME [STREAMS] = '{
    "s_disp_tready", "s_prim_tready", "m_verdict_tvalid", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"
  };

  typedef enum int {RUNNING = 0, CLOSING = 1, IN_RESET = 2, UNDEFINED = 3} domain_state_t;

  localparam int BEFORE = 0;
  localparam int AFTER  = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime period;
  realtime high_time;
  realtime low_time;

  logic   core_clk   = 1'b0;
  logic   reg_clk    = 1'b0;
  longint core_cycle = 0;
  event   sample_point;

  // Ports are sampled just before each core rising edge. reg_clk toggles on
  // every core rising edge, so it rises on the odd core edges.
  initial begin
    int period_ps;
    if (!$value$plusargs("core_period_ps=%d", period_ps) || period_ps < 400) begin
      $display("PORT RESET FAIL: no usable +core_period_ps");
      $error("no clock period");
      $finish;
    end
    period    = period_ps / 1000.0;
    high_time = (period_ps / 2) / 1000.0;
    low_time  = period - high_time;

    forever begin
      #(low_time - SAMPLE_LEAD);
      -> sample_point;
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      reg_clk  = ~reg_clk;
      core_cycle++;
      #(high_time);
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

  function automatic logic [STREAMS-1:0] block_outputs();
    return {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
            m_verdict_tvalid, s_prim_tready, s_disp_tready};
  endfunction

  function automatic logic [STREAMS-1:0] partner_signals();
    return {s_axil_rready, s_axil_arvalid, s_axil_bready, s_axil_wvalid, s_axil_awvalid,
            m_verdict_tready, s_prim_tvalid, s_disp_tvalid};
  endfunction

  // ==========================================================================
  // Synchronizer model
  // ==========================================================================

  // Two stages of each pin, clocked by the domain's own edges. A transfer is
  // complete at an edge where the second stage is still 1, and none may
  // complete where it is 0.
  logic core_stage1 = 1'bx;
  logic core_stage2 = 1'bx;
  logic reg_stage1  = 1'bx;
  logic reg_stage2  = 1'bx;
  int   core_epoch  = 0;
  int   reg_epoch   = 0;

  function automatic domain_state_t state_of(input logic pin, input logic stage1, input logic stage2);
    if (stage2 === 1'b0)
      return IN_RESET;
    if (stage2 !== 1'b1)
      return UNDEFINED;
    if (stage1 === 1'b0 || pin === 1'b0)
      return CLOSING;
    return RUNNING;
  endfunction

  function automatic domain_state_t worse(input domain_state_t a, input domain_state_t b);
    if (a == UNDEFINED || b == UNDEFINED)
      return UNDEFINED;
    return (a > b) ? a : b;
  endfunction

  // s_prim_tready is gated by both synchronizers
  function automatic domain_state_t stream_state(input int s, input domain_state_t core_state,
                                                 input domain_state_t reg_state);
    if (s == PRIM)
      return worse(core_state, reg_state);
    if (s < AW)
      return core_state;
    return reg_state;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  typedef struct packed {
    logic [STREAMS-1:0] fires;
    logic [1:0]         core_state;
    logic [1:0]         reg_state;
  } edge_record_t;

  // Entry k is edge k + 1
  edge_record_t edge_log [$];

  longint fire_count    [STREAMS];
  longint fires_total   [STREAMS];
  int     fire_epoch    [STREAMS];
  longint fires_inside  [STREAMS];
  longint high_inside   [STREAMS];
  longint unknown_out   [STREAMS];
  longint offered_total [STREAMS];
  int     between_edges = 0;
  int     order_faults  = 0;
  int     detail_lines  = 0;
  string  step          = "power-up";

  function automatic void detail(input string message);
    if (detail_lines < DETAIL_LINES)
      $display("edge %0d (%s): %s", core_cycle + 1, step, message);
    detail_lines++;
  endfunction

  // Register channel state
  bit          write_outstanding = 1'b0;
  bit          read_outstanding  = 1'b0;
  int          write_epoch       = 0;
  int          read_epoch        = 0;
  bit          aw_taken          = 1'b0;
  bit          w_taken           = 1'b0;
  logic [7:0]  aw_address;
  logic [31:0] w_data;
  longint      commit_edge       = -100;
  bit          need_commit       = 1'b1;

  always @(sample_point) sample_ports();

  function automatic void sample_ports();
    bit                 reg_edge;
    logic [STREAMS-1:0] outputs;
    logic [STREAMS-1:0] partners;
    domain_state_t      core_state;
    domain_state_t      reg_state;
    domain_state_t      state;
    edge_record_t       entry;
    logic               old_stage2;
    bit                 fire;

    reg_edge    = (reg_clk === 1'b0);
    outputs     = block_outputs();
    partners    = partner_signals();
    core_state  = state_of(core_rst_n, core_stage1, core_stage2);
    reg_state   = state_of(reg_edge ? reg_rst_n : 1'b1, reg_stage1, reg_stage2);
    entry.fires      = '0;
    entry.core_state = 2'(core_state);
    entry.reg_state  = 2'(reg_state);

    for (int s = 0; s < STREAMS; s++) begin
      if (s >= AW && !reg_edge)
        continue;
      state = stream_state(s, core_state, reg_state);
      fire  = (outputs[s] === 1'b1 && partners[s] === 1'b1);
      entry.fires[s] = fire;

      if (state == IN_RESET) begin
        if (partners[s] === 1'b1)
          offered_total[s]++;
        if (fire) begin
          fires_inside[s]++;
          detail($sformatf("%s handshake while in reset", STREAM_NAME[s]));
        end
        if (outputs[s] !== 1'b0) begin
          high_inside[s]++;
          detail($sformatf("%s is %b in reset", OUTPUT_NAME[s], outputs[s]));
        end
      end else if (state != UNDEFINED && outputs[s] !== 1'b0 && outputs[s] !== 1'b1) begin
        unknown_out[s]++;
        detail($sformatf("%s is unknown out of reset", OUTPUT_NAME[s]));
      end

      if (fire) begin
        fire_count[s]++;
        fire_epoch[s] = (s >= AW) ? reg_epoch : core_epoch;
        if (state != UNDEFINED)
          fires_total[s]++;
      end
    end
    edge_log.push_back(entry);

    if (entry.fires[VERDICT]) begin
      check_verdict(m_verdict_tdata[15:0]);
      blocked   += m_verdict_tdata[16];
      no_frame  += m_verdict_tdata[20];
      no_camera += m_verdict_tdata[21];
    end
    if (reg_edge)
      follow_register_channels(entry.fires);

    // Model of the synchronizers at this edge
    old_stage2  = core_stage2;
    core_stage2 = core_stage1;
    core_stage1 = core_rst_n;
    if (old_stage2 !== 1'b0 && core_stage2 === 1'b0)
      core_epoch++;
    if (reg_edge) begin
      old_stage2 = reg_stage2;
      reg_stage2 = reg_stage1;
      reg_stage1 = reg_rst_n;
      if (old_stage2 !== 1'b0 && reg_stage2 === 1'b0) begin
        reg_epoch++;
        need_commit = 1'b1;
        aw_taken    = 1'b0;
        w_taken     = 1'b0;
      end
    end
  endfunction

  // A write is accepted once both its address and data are taken. A response
  // must answer a request of the same register epoch, because a register
  // reset drops the transaction in progress.
  function automatic void follow_register_channels(input logic [STREAMS-1:0] fires);
    if (fires[B]) begin
      if (!write_outstanding || write_epoch != reg_epoch) begin
        order_faults++;
        detail("write response without a write accepted since the last register reset");
      end
      write_outstanding = 1'b0;
    end
    if (fires[R]) begin
      if (!read_outstanding || read_epoch != reg_epoch) begin
        order_faults++;
        detail("read data without a read accepted since the last register reset");
      end
      read_outstanding = 1'b0;
    end

    if (fires[AW]) begin
      aw_taken   = 1'b1;
      aw_address = s_axil_awaddr;
    end
    if (fires[W]) begin
      w_taken = 1'b1;
      w_data  = s_axil_wdata;
    end
    if (aw_taken && w_taken) begin
      aw_taken          = 1'b0;
      w_taken           = 1'b0;
      write_outstanding = 1'b1;
      write_epoch       = reg_epoch;
      if (aw_address == 8'h28 && w_data[0])
        commit_edge = core_cycle + 1;
    end
    if (fires[AR]) begin
      read_outstanding = 1'b1;
      read_epoch       = reg_epoch;
    end
  endfunction

  // ==========================================================================
  // Verdict order
  // ==========================================================================

  typedef struct {
    longint serial;
    int     id;
    int     epoch;
    longint first_edge;
  } primitive_t;

  primitive_t pending  [$];
  longint     answered [longint];
  longint     verdicts  = 0;
  longint     blocked   = 0;
  longint     no_frame  = 0;
  longint     no_camera = 0;

  // Verdicts come in acceptance order. A primitive may be skipped only when
  // a core reset has begun since it was accepted, and a verdict for it must
  // leave before that reset closes the port.
  function automatic void check_verdict(input logic [15:0] id);
    primitive_t entry;
    verdicts++;
    while (pending.size() != 0) begin
      entry = pending.pop_front();
      if (entry.id == int'(id)) begin
        answered[entry.serial] = core_cycle + 1;
        if (entry.epoch != core_epoch) begin
          order_faults++;
          detail($sformatf("verdict of primitive %0d after the core reset that dropped it", id));
        end
        return;
      end
      if (entry.epoch == core_epoch) begin
        order_faults++;
        detail($sformatf("no verdict for primitive %0d before that of %0d", entry.id, id));
      end
    end
    order_faults++;
    detail($sformatf("verdict for primitive %0d, which is not waiting", id));
  endfunction

  // ==========================================================================
  // Scene
  // ==========================================================================

  // Background disparity 2 with a few obstacle tiles of 200. No pixel is 0,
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

  // Every driver changes its pins at a core falling edge. A driver keeps
  // valid up through a reset, so that each gated output meets a partner
  // that is ready to transfer, and starts over once the reset has dropped
  // what it was sending.
  bit     hold_valid    = 1'b0;
  bit     hold_ready    = 1'b0;
  bit     bursts        = 1'b0;
  bit     commit_wanted = 1'b0;
  int     prim_beat     = -1;
  longint frames_sent   = 0;
  int     frame_epoch   = -1;
  longint next_serial   = 0;
  primitive_t accepted_log [$];

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Stops at the core falling edge just before a reg_clk rising edge
  task automatic reg_step();
    do @(negedge core_clk); while (reg_clk !== 1'b0);
  endtask

  task automatic disparity_driver();
    int     epoch;
    bit     broken;
    longint start;
    forever begin
      epoch  = core_epoch;
      broken = 1'b0;
      for (int line = 0; line < 8 * TILE_ROWS && !broken; line++) begin
        for (int beat = 0; beat < TILE_COLS && !broken; beat++) begin
          if (!hold_valid && $urandom_range(99) < 8) begin
            s_disp_tvalid = 1'b0;
            @(negedge core_clk);
          end
          s_disp_tdata  = {8{tile_value[line / 8][beat]}};
          s_disp_tuser  = (line == 0 && beat == 0);
          s_disp_tlast  = (beat == TILE_COLS - 1);
          s_disp_tvalid = 1'b1;
          start = fire_count[DISP];
          wait (fire_count[DISP] != start || core_epoch != epoch);
          @(negedge core_clk);
          broken = (core_epoch != epoch);
        end
      end
      s_disp_tvalid = 1'b0;
      if (!broken) begin
        frames_sent++;
        frame_epoch = core_epoch;
      end
    end
  endtask

  task automatic primitive_driver();
    logic [511:0] spheres;
    primitive_t   prim;
    longint       start;
    forever begin
      spheres         = stimulus::random_prim(default_camera, 0);
      prim.serial     = next_serial++;
      prim.id         = int'(prim.serial % 65536);
      prim.epoch      = core_epoch;
      prim.first_edge = -1;
      for (int beat = 0; beat < 4; beat++) begin
        if (!hold_valid && $urandom_range(99) < 12) begin
          s_prim_tvalid = 1'b0;
          prim_beat     = -1;
          @(negedge core_clk);
        end
        s_prim_tdata  = spheres[128*beat +: 128];
        s_prim_tuser  = 16'(prim.id);
        s_prim_tlast  = (beat == 3);
        s_prim_tvalid = 1'b1;
        prim_beat     = beat;
        start = fire_count[PRIM];
        wait (fire_count[PRIM] != start || core_epoch != prim.epoch);
        if (fire_count[PRIM] != start) begin
          if (beat == 0)
            prim.first_edge = core_cycle + 1;
          if (beat == 3) begin
            prim.epoch = fire_epoch[PRIM];
            pending.push_back(prim);
            accepted_log.push_back(prim);
          end
        end
        @(negedge core_clk);
        if (core_epoch != prim.epoch)
          break;
      end
    end
  endtask

  // Bursts of back-pressure let verdicts pile up while the primitive
  // buffer still has room, which the four-high phase needs.
  task automatic verdict_sink();
    int length;
    forever begin
      if (hold_ready) begin
        m_verdict_tready = 1'b1;
        @(negedge core_clk);
      end else if (bursts) begin
        m_verdict_tready = 1'b0;
        length = $urandom_range(12, 1);
        for (int k = 0; k < length && !hold_ready; k++)
          @(negedge core_clk);
        m_verdict_tready = 1'b1;
        length = $urandom_range(4, 1);
        for (int k = 0; k < length && !hold_ready; k++)
          @(negedge core_clk);
      end else begin
        m_verdict_tready = ($urandom_range(99) < 60);
        @(negedge core_clk);
      end
    end
  endtask

  task automatic response_ready();
    forever begin
      reg_step();
      s_axil_bready = hold_ready || ($urandom_range(99) < 75);
      s_axil_rready = hold_ready || ($urandom_range(99) < 75);
    end
  endtask

  // Writes repeat the reset values of the staging set, so the camera never
  // changes, and a COMMIT follows every register reset.
  localparam logic [7:0]  STAGING_ADDRESS [6] = '{8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24};
  localparam logic [31:0] STAGING_VALUE   [6] = '{32'h2800, 32'h2800, 32'h2800, 32'h1900, 32'h0400, 32'h0040};

  task automatic write_driver();
    int     pick;
    int     epoch;
    bit     commit;
    bit     aw_done;
    bit     w_done;
    longint aw_start;
    longint w_start;
    longint b_start;
    forever begin
      reg_step();
      commit = need_commit || commit_wanted || ($urandom_range(99) < 10);
      if (commit) begin
        commit_wanted  = 1'b0;
        s_axil_awaddr  = 8'h28;
        s_axil_wdata   = 32'h1;
      end else begin
        pick          = $urandom_range(5);
        s_axil_awaddr = STAGING_ADDRESS[pick];
        s_axil_wdata  = STAGING_VALUE[pick];
      end
      s_axil_wstrb   = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
      aw_done = 1'b0;
      w_done  = 1'b0;
      while (!(aw_done && w_done)) begin
        aw_start = fire_count[AW];
        w_start  = fire_count[W];
        reg_step();
        if (fire_count[AW] != aw_start) begin
          aw_done        = 1'b1;
          s_axil_awvalid = 1'b0;
        end
        if (fire_count[W] != w_start) begin
          w_done        = 1'b1;
          s_axil_wvalid = 1'b0;
        end
      end
      epoch   = fire_epoch[W];
      b_start = fire_count[B];
      if (write_outstanding)
        wait (fire_count[B] != b_start || reg_epoch != epoch);
      if (commit && fire_count[B] != b_start && epoch == reg_epoch)
        need_commit = 1'b0;
    end
  endtask

  localparam logic [7:0] READ_ADDRESS [5] = '{8'h00, 8'h2C, 8'h40, 8'h10, 8'h30};

  task automatic read_driver();
    int     epoch;
    longint ar_start;
    longint r_start;
    forever begin
      reg_step();
      s_axil_araddr  = READ_ADDRESS[$urandom_range(4)];
      s_axil_arvalid = 1'b1;
      do begin
        ar_start = fire_count[AR];
        reg_step();
      end while (fire_count[AR] == ar_start);
      s_axil_arvalid = 1'b0;
      epoch   = fire_epoch[AR];
      r_start = fire_count[R];
      if (read_outstanding)
        wait (fire_count[R] != r_start || reg_epoch != epoch);
    end
  endtask

  // ==========================================================================
  // Reset events
  // ==========================================================================

  typedef enum int {
    ANY, FOUR_HIGH, AFTER_COMMIT, WRITE_WAITING, RESPONSE_WAITING, READ_WAITING, PRIM_BEAT
  } condition_t;

  // Edge kinds: 0 any core edge, 1 a reg_clk edge, 2 a core edge between
  // reg_clk edges. The pin falls 0.1 ns after that edge, or 0.1 ns after the
  // falling edge that follows it when late is set. A positive stagger drops
  // the core pin that many core cycles after the register pin.
  typedef struct {
    bit         core;
    bit         regs;
    bit         late;
    int         edge_kind;
    int         stagger;
    condition_t condition;
    int         argument;
    string      label;
  } reset_event_t;

  reset_event_t events [$];

  function automatic void add_event(input bit core, input bit regs, input bit late,
                                    input int edge_kind, input int stagger,
                                    input condition_t condition, input int argument,
                                    input string label);
    reset_event_t entry;
    entry.core      = core;
    entry.regs      = regs;
    entry.late      = late;
    entry.edge_kind = edge_kind;
    entry.stagger   = stagger;
    entry.condition = condition;
    entry.argument  = argument;
    entry.label     = label;
    events.push_back(entry);
  endfunction

  int fixed_events;

  // The register resets come first, while a complete frame is readable and
  // primitives descend through the macros.
  function automatic void plan_events();
    // Register reset alone
    add_event(0, 1, 0, 1, 0, WRITE_WAITING,    0, "register write waiting");
    add_event(0, 1, 0, 2, 0, FOUR_HIGH,        0, "s_prim and m_verdict both transferring");
    add_event(0, 1, 1, 1, 0, RESPONSE_WAITING, 0, "write response waiting");
    add_event(0, 1, 1, 2, 0, READ_WAITING,     0, "read data waiting");
    add_event(0, 1, 0, 1, 0, AFTER_COMMIT,     0, "at a COMMIT");
    add_event(0, 1, 0, 2, 0, AFTER_COMMIT,     1, "1 core cycle after a COMMIT");
    add_event(0, 1, 0, 2, 0, PRIM_BEAT,        2, "third primitive beat offered");
    add_event(0, 1, 1, 1, 0, FOUR_HIGH,        0, "s_prim and m_verdict both transferring");

    // Core reset alone
    add_event(1, 0, 0, 2, 0, FOUR_HIGH,     0, "s_prim and m_verdict both transferring");
    add_event(1, 0, 0, 1, 0, FOUR_HIGH,     0, "s_prim and m_verdict both transferring");
    add_event(1, 0, 1, 0, 0, ANY,           0, "any state");
    add_event(1, 0, 0, 0, 0, PRIM_BEAT,     1, "second primitive beat offered");
    add_event(1, 0, 1, 0, 0, PRIM_BEAT,     3, "last primitive beat offered");
    for (int k = 0; k < 4; k++)
      add_event(1, 0, 0, 0, 0, AFTER_COMMIT, k, $sformatf("%0d core cycles after a COMMIT", k));
    add_event(1, 0, 0, 0, 0, WRITE_WAITING, 0, "register write waiting");

    // Both resets, together and staggered
    add_event(1, 1, 0, 1, 0,  FOUR_HIGH,     0, "s_prim and m_verdict both transferring");
    add_event(1, 1, 0, 2, 0,  WRITE_WAITING, 0, "register write waiting");
    add_event(1, 1, 1, 1, 0,  ANY,           0, "any state");
    add_event(1, 1, 0, 2, -2, ANY,           0, "any state");
    add_event(1, 1, 0, 1, 3,  FOUR_HIGH,     0, "s_prim and m_verdict both transferring");
    add_event(1, 1, 1, 2, 6,  ANY,           0, "core pin falls two cycles before the register pin rises");
    add_event(1, 1, 0, 1, -4, ANY,           0, "register pin falls as the core pin rises");
    fixed_events = events.size();

    // Random domains, phases and staggers
    for (int k = 0; k < RANDOM_RESETS; k++) begin
      int domains;
      domains = $urandom_range(2);
      add_event(domains != 1, domains != 0, 1'($urandom_range(1)), $urandom_range(2),
                (domains == 2) ? int'($urandom_range(16)) - 6 : 0,
                ($urandom_range(3) == 0) ? FOUR_HIGH : ANY, 0, "random");
    end
  endfunction

  function automatic string domain_name(input reset_event_t entry);
    if (entry.core && entry.regs)
      return "both";
    return entry.core ? "core" : "register";
  endfunction

  function automatic string phase_name(input reset_event_t entry, input bit reg_edge);
    string text;
    text = entry.late ? "0.1 ns after the falling edge after" : "0.1 ns after";
    text = {text, reg_edge ? " a reg_clk edge" : " a core edge between reg_clk edges"};
    if (entry.core && entry.regs && entry.stagger != 0)
      text = {text, $sformatf(", core pin %0d cycles %s", (entry.stagger < 0) ? -entry.stagger : entry.stagger,
                              (entry.stagger < 0) ? "first" : "later")};
    return text;
  endfunction

  function automatic bit condition_holds(input reset_event_t entry);
    case (entry.condition)
      FOUR_HIGH:        return s_prim_tvalid === 1'b1 && s_prim_tready === 1'b1 &&
                               m_verdict_tvalid === 1'b1 && m_verdict_tready === 1'b1;
      AFTER_COMMIT:     return core_cycle - commit_edge == entry.argument;
      WRITE_WAITING:    return s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1;
      RESPONSE_WAITING: return write_outstanding;
      READ_WAITING:     return read_outstanding;
      PRIM_BEAT:        return s_prim_tvalid === 1'b1 && prim_beat == entry.argument;
      default:          return 1'b1;
    endcase
  endfunction

  // Both pins change together where their times meet, so that the outputs
  // can be compared before and just after each change.
  task automatic change_pins(input logic core_value, input logic reg_value);
    logic [STREAMS-1:0] old_outputs;
    logic [STREAMS-1:0] new_outputs;
    old_outputs = block_outputs();
    core_rst_n = core_value;
    reg_rst_n  = reg_value;
    #(SETTLE);
    new_outputs = block_outputs();
    if (new_outputs !== old_outputs) begin
      between_edges++;
      detail($sformatf("ready and valid outputs changed from %b to %b with the reset pins",
                       old_outputs, new_outputs));
    end
  endtask

  // Each pin is low for exactly four cycles of its own clock
  task automatic pulse(input reset_event_t entry);
    int      core_start;
    int      reg_start;
    int      last;
    realtime start;
    logic    core_value;
    logic    reg_value;
    core_start = (entry.stagger > 0) ? entry.stagger : 0;
    reg_start  = (entry.stagger < 0) ? -entry.stagger : 0;
    last       = entry.regs ? reg_start + 8 : core_start + 4;
    if (entry.core && core_start + 4 > last)
      last = core_start + 4;
    start = $realtime;
    for (int k = 0; k <= last; k++) begin
      #(start + k * period - $realtime);
      core_value = !(entry.core && k >= core_start && k < core_start + 4);
      reg_value  = !(entry.regs && k >= reg_start && k < reg_start + 8);
      if (core_value !== core_rst_n || reg_value !== reg_rst_n)
        change_pins(core_value, reg_value);
    end
  endtask

  // ==========================================================================
  // Event record
  // ==========================================================================

  typedef struct {
    longint counts [STREAMS][4];
  } event_counts_t;

  longint total_counts    [STREAMS][4];
  int     unreached       = 0;
  int     unresumed       = 0;
  int     done_events     = 0;
  int     readable_events = 0;
  int     domain_count    [3];

  // Counts the handshakes from 16 core edges before the first pin fall to
  // 40 after the last domain has left reset, long enough for a verdict.
  function automatic void count_event(input longint first_edge, input longint last_edge,
                                      output event_counts_t result);
    edge_record_t  entry;
    domain_state_t state;
    bit            seen [STREAMS];
    int            slot;
    foreach (result.counts[s, k])
      result.counts[s][k] = 0;
    foreach (seen[s])
      seen[s] = 1'b0;
    for (longint e = first_edge; e <= last_edge && e <= edge_log.size(); e++) begin
      entry = edge_log[e - 1];
      for (int s = 0; s < STREAMS; s++) begin
        if (s >= AW && e % 2 == 0)
          continue;
        state = stream_state(s, domain_state_t'(entry.core_state), domain_state_t'(entry.reg_state));
        if (state == UNDEFINED)
          continue;
        if (state == RUNNING) begin
          slot = seen[s] ? AFTER : BEFORE;
        end else begin
          slot    = int'(state);
          seen[s] = 1'b1;
        end
        if (entry.fires[s])
          result.counts[s][slot]++;
      end
    end
  endfunction

  // First edge after first_edge at which both domains run again
  function automatic longint resume_edge(input longint first_edge);
    edge_record_t entry;
    bit           left;
    left = 1'b0;
    for (longint e = first_edge; e <= edge_log.size(); e++) begin
      entry = edge_log[e - 1];
      if (entry.core_state != RUNNING || entry.reg_state != RUNNING)
        left = 1'b1;
      else if (left)
        return e;
    end
    return -1;
  endfunction

  task automatic run_event(input int number, input reset_event_t entry);
    bit            reached;
    bit            reg_edge;
    longint        fall_edge;
    longint        rise_edge;
    longint        back_edge;
    longint        probe;
    longint        waited;
    longint        b_start;
    longint        r_start;
    event_counts_t result;
    string         line;
    string         resumed;
    bit            readable;

    step     = $sformatf("reset %0d", number);
    reached  = 1'b0;
    readable = (frame_epoch == core_epoch);
    if (entry.condition == FOUR_HIGH) begin
      hold_valid = 1'b1;
      bursts     = 1'b1;
    end

    // Phase
    for (int k = 0; k < PHASE_LIMIT && !reached; k++) begin
      if (entry.condition == AFTER_COMMIT && !commit_wanted &&
          core_cycle - commit_edge > entry.argument)
        commit_wanted = 1'b1;
      @(posedge core_clk);
      #(entry.late ? high_time + PIN_DELAY : PIN_DELAY);
      reg_edge = (reg_clk === 1'b1);
      if ((entry.edge_kind == 0 || (entry.edge_kind == 1) == reg_edge) && condition_holds(entry))
        reached = 1'b1;
    end
    if (!reached) begin
      $display("reset %0d %s, %s: phase not reached in %0d cycles", number, domain_name(entry),
               entry.label, PHASE_LIMIT);
      unreached++;
      hold_valid = 1'b0;
      bursts     = 1'b0;
      return;
    end

    // Partners stay ready through the two closing edges of a four-high phase
    fall_edge  = core_cycle;
    hold_ready = (entry.condition == FOUR_HIGH);
    pulse(entry);
    hold_valid = 1'b0;
    hold_ready = 1'b0;
    bursts     = 1'b0;

    // Traffic after the reset. The search starts at the last rising pin,
    // because staggered pins can leave a gap between the two resets.
    rise_edge = core_cycle;
    do @(negedge core_clk); while (resume_edge(rise_edge) < 0);
    back_edge = resume_edge(rise_edge);
    b_start   = fire_count[B];
    r_start   = fire_count[R];
    probe     = -1;
    resumed   = "";
    for (waited = 0; waited < RESUME_LIMIT; waited++) begin
      if (probe < 0)
        foreach (accepted_log[k])
          if (accepted_log[k].first_edge >= back_edge) begin
            probe = accepted_log[k].serial;
            break;
          end
      if (probe >= 0 && answered.exists(probe) && fire_count[B] != b_start && fire_count[R] != r_start &&
          core_cycle > back_edge + EDGES_AFTER)
        break;
      @(negedge core_clk);
    end
    if (probe < 0) begin
      resumed = "no primitive accepted after the reset";
    end else if (!answered.exists(probe)) begin
      resumed = $sformatf("primitive %0d got no verdict", probe % 65536);
    end else if (fire_count[B] == b_start || fire_count[R] == r_start) begin
      resumed = "register traffic did not resume";
    end
    if (resumed != "")
      unresumed++;
    while (accepted_log.size() > 64)
      void'(accepted_log.pop_front());

    // Record
    count_event(fall_edge + 1 - EDGES_BEFORE, back_edge + EDGES_AFTER - 1, result);
    domain_count[entry.core && entry.regs ? 2 : (entry.core ? 0 : 1)]++;
    done_events++;
    $display("reset %0d %s at edge %0d, %s, %s%s", number, domain_name(entry), fall_edge,
             phase_name(entry, fall_edge % 2 == 1), entry.label, readable ? ", frame readable" : "");
    readable_events += readable;
    line = "";
    for (int s = 0; s < STREAMS; s++) begin
      if ((s == DISP || s == VERDICT) && !entry.core)
        continue;
      if (s >= AW && !entry.regs)
        continue;
      line = {line, $sformatf("  %s %0d/%0d/%0d/%0d", STREAM_NAME[s], result.counts[s][BEFORE],
                              result.counts[s][CLOSING], result.counts[s][IN_RESET], result.counts[s][AFTER])};
      for (int k = 0; k < 4; k++)
        total_counts[s][k] += result.counts[s][k];
    end
    $display("  handshakes before/closing/in reset/after:%s", line);
    if (resumed == "")
      $display("  left reset at edge %0d, primitive %0d answered at edge %0d", back_edge, probe % 65536,
               answered[probe]);
    else
      $display("  left reset at edge %0d, %s", back_edge, resumed);

    core_wait($urandom_range(200, 20));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    stimulus::aim_camera = default_camera;
    plan_events();
    wait (period > 0);

    // Power-up: both pins low for more than the register minimum, with every
    // partner signal low
    core_wait(12);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    core_wait(8);

    fork
      disparity_driver();
      primitive_driver();
      verdict_sink();
      response_ready();
      write_driver();
      read_driver();
    join_none

    step = "first frame";
    wait (frames_sent >= 1);
    core_wait(100);

    for (int k = 0; k < fixed_events; k++)
      run_event(k + 1, events[k]);

    // Every third random reset starts on a readable frame
    for (int k = fixed_events; k < events.size(); k++) begin
      if ((k - fixed_events) % 3 == 0 && frame_epoch != core_epoch) begin
        step = "frame";
        wait (frame_epoch == core_epoch);
        core_wait(100);
      end
      run_event(k + 1, events[k]);
    end

    step = "end";
    report("");
    $finish;
  end

  initial begin
    wait (core_cycle >= CYCLE_LIMIT);
    report($sformatf("time-out after %0d cycles in %s", core_cycle, step));
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic void report(input string stopped);
    string faults [$];
    string line;

    $display("resets %0d of %0d: %0d core, %0d register, %0d both, %0d with a readable frame",
             done_events, events.size(), domain_count[0], domain_count[1], domain_count[2],
             readable_events);
    $display("traffic %0d frames, %0d primitives, %0d verdicts (%0d blocked, %0d no-frame, %0d no-camera)",
             frames_sent, next_serial, verdicts, blocked, no_frame, no_camera);
    for (int s = 0; s < STREAMS; s++)
      $display("stream %s handshakes %0d, around resets %0d/%0d/%0d/%0d, offered in reset %0d",
               STREAM_NAME[s], fires_total[s], total_counts[s][BEFORE], total_counts[s][CLOSING],
               total_counts[s][IN_RESET], total_counts[s][AFTER], offered_total[s]);

    for (int s = 0; s < STREAMS; s++)
      if (fires_inside[s] != 0)
        faults.push_back($sformatf("%s %0d handshakes in reset", STREAM_NAME[s], fires_inside[s]));
    for (int s = 0; s < STREAMS; s++)
      if (high_inside[s] != 0)
        faults.push_back($sformatf("%s not 0 in reset at %0d edges", OUTPUT_NAME[s], high_inside[s]));
    for (int s = 0; s < STREAMS; s++)
      if (unknown_out[s] != 0)
        faults.push_back($sformatf("%s unknown at %0d edges", OUTPUT_NAME[s], unknown_out[s]));
    if (between_edges != 0)
      faults.push_back($sformatf("outputs changed between edges at %0d pin changes", between_edges));
    if (order_faults != 0)
      faults.push_back($sformatf("%0d verdict or response order faults", order_faults));

    if (stopped != "")
      faults.push_back(stopped);
    if (unreached != 0)
      faults.push_back($sformatf("%0d reset phases not reached", unreached));
    if (unresumed != 0)
      faults.push_back($sformatf("traffic did not resume after %0d resets", unresumed));
    for (int s = 0; s < STREAMS; s++) begin
      if (offered_total[s] == 0)
        faults.push_back($sformatf("%s never offered in reset", STREAM_NAME[s]));
      if (total_counts[s][AFTER] == 0)
        faults.push_back($sformatf("%s never resumed after a reset", STREAM_NAME[s]));
    end
    if (frames_sent == 0)
      faults.push_back("no frame completed");

    if (faults.size() == 0) begin
      $display("PORT RESET PASS");
    end else begin
      line = "";
      foreach (faults[k])
        line = {line, (k == 0) ? "" : "; ", faults[k]};
      $display("PORT RESET FAIL: %s", line);
      $error("port reset check failed");
    end
  endfunction

endmodule
