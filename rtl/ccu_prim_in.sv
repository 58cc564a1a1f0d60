// ============================================================================
// ccu_prim_in.sv   Primitive framing, buffer, camera sets, sphere issue
// ============================================================================

module ccu_prim_in (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_rst_n,
  input  logic              test_enable,

  input  logic [127:0]      s_prim_tdata,
  input  logic [15:0]       s_prim_tuser,
  input  logic              s_prim_tlast,
  input  logic              s_prim_tvalid,
  output logic              s_prim_tready,
  output logic [15:0]       cnt_prims_discarded,

  input  logic [15:0]       cam_fx,
  input  logic [15:0]       cam_fy,
  input  logic [15:0]       cam_cx,
  input  logic [15:0]       cam_cy,
  input  logic [15:0]       cam_fb,
  input  logic [15:0]       cam_near,
  input  logic              cam_committed,
  output logic              commit_pending,

  output logic              alloc_valid,
  output logic [15:0]       alloc_id,
  output logic              alloc_nocamera,
  input  logic              alloc_ready,
  input  logic [1:0]        alloc_slot,

  output logic              sph_valid,
  input  logic              sph_ready,
  output logic [15:0]       sph_x,
  output logic [15:0]       sph_y,
  output logic [15:0]       sph_z,
  output logic [15:0]       sph_r,
  output logic [1:0]        sph_prim,
  output logic [2:0]        sph_index,
  output logic              sph_set,

  output logic [1:0][15:0]  set_fx,
  output logic [1:0][15:0]  set_fy,
  output logic [1:0][15:0]  set_cx,
  output logic [1:0][15:0]  set_cy,
  output logic [1:0][15:0]  set_fb,
  output logic [1:0][15:0]  set_near,
  input  logic [1:0]        set_in_use
);

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  // A group is gathered into the fill entry. beat_count stops at 4, which
  // marks a group that has run past four beats.
  logic [1:0][3:0][127:0] entry_data;
  logic [1:0][15:0]       entry_id;
  logic [1:0]             entry_full;
  logic                   fill_entry;

  logic [2:0]             beat_count;
  logic                   group_bad;
  logic                   beat_fire;
  logic                   id_changed;
  logic                   group_accept;
  logic                   group_discard;

  // ready_open is the next state of ~entry_full[fill_entry], so that
  // s_prim_tready leaves a flop.
  logic                   ready_open;

  assign s_prim_tready = ready_open & rst_n & reg_rst_n;
  assign beat_fire     = s_prim_tvalid & s_prim_tready;
  assign id_changed    = (beat_count != 3'd0) & (s_prim_tuser != entry_id[fill_entry]);
  assign group_accept  = beat_fire & s_prim_tlast & (beat_count == 3'd3)
                         & ~group_bad & ~id_changed;

  // The discard count follows a cycle late, to keep the ID compare of a late
  // port input off the counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count          <= 3'd0;
      group_bad           <= 1'b0;
      group_discard       <= 1'b0;
      cnt_prims_discarded <= 16'd0;
    end else begin
      group_discard <= beat_fire & s_prim_tlast & ~group_accept;

      if (beat_fire && s_prim_tlast) begin
        beat_count <= 3'd0;
        group_bad  <= 1'b0;
      end else if (beat_fire) begin
        if (beat_count != 3'd4)
          beat_count <= beat_count + 3'd1;
        if (id_changed || beat_count == 3'd3)
          group_bad <= 1'b1;
      end

      if (group_discard)
        cnt_prims_discarded <= cnt_prims_discarded + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Primitive buffer
  // --------------------------------------------------------------------------

  // One gate per beat of each entry
  logic [1:0][95:0] entry_camera;
  logic [1:0]       entry_committed;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic beat_clk;

      ccu_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_fire && fill_entry == entry && beat_count == beat),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
      );

      logic [127:0] beat_data;

      always_ff @(posedge beat_clk) begin
        beat_data <= s_prim_tdata;
      end

      assign entry_data[entry][beat] = beat_data;

      // The committed set is sampled with the first beat, and the primitive
      // uses it whenever it starts to issue.
      if (beat == 0) begin : g_first
        logic [15:0] id;
        logic [95:0] camera;
        logic        committed;

        always_ff @(posedge beat_clk) begin
          id        <= s_prim_tuser;
          camera    <= {cam_fx, cam_fy, cam_cx, cam_cy, cam_fb, cam_near};
          committed <= cam_committed;
        end

        assign entry_id[entry]        = id;
        assign entry_camera[entry]    = camera;
        assign entry_committed[entry] = committed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Camera sets
  // --------------------------------------------------------------------------

  logic        current_set;
  logic        set_loaded;
  logic [95:0] current_camera;
  logic [95:0] start_camera;
  logic        load_needed;
  logic        load_fire;
  logic        start_fire;
  logic        next_entry;

  assign current_camera = {set_fx[current_set], set_fy[current_set], set_cx[current_set],
                           set_cy[current_set], set_fb[current_set], set_near[current_set]};
  assign start_camera   = entry_camera[next_entry];

  // Both compares are registered to keep them off the path to alloc_valid.
  // The sample of the next primitive is written at its first beat, at least
  // four cycles before it can start. Right after a load the register still
  // reads 1 for a cycle, while the primitive that loaded is still issuing,
  // so no second load follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_needed    <= 1'b1;
      commit_pending <= 1'b1;
    end else begin
      load_needed    <= ~set_loaded | (start_camera != current_camera);
      commit_pending <= ~set_loaded
                        | ({cam_fx, cam_fy, cam_cx, cam_cy, cam_fb, cam_near} != current_camera);
    end
  end

  assign load_fire = start_fire & load_needed;

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic set_clk;

    ccu_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (load_fire && current_set != set),
      .test_enable (test_enable),
      .gated_clk   (set_clk)
    );

    logic [15:0] fx;
    logic [15:0] fy;
    logic [15:0] cx;
    logic [15:0] cy;
    logic [15:0] fb;
    logic [15:0] near;

    always_ff @(posedge set_clk) begin
      {fx, fy, cx, cy, fb, near} <= start_camera;
    end

    assign set_fx[set]   = fx;
    assign set_fy[set]   = fy;
    assign set_cx[set]   = cx;
    assign set_cy[set]   = cy;
    assign set_fb[set]   = fb;
    assign set_near[set] = near;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_set <= 1'b0;
      set_loaded  <= 1'b0;
    end else if (load_fire) begin
      current_set <= ~current_set;
      set_loaded  <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sphere issue
  // --------------------------------------------------------------------------

  // A primitive starts by taking a verdict slot and, when the committed set
  // has changed, loading it into the idle active set. The next primitive may
  // start while the last sphere of the one before is offered, and then waits
  // in start_waiting, so that sph_ready stays off the path to alloc_valid.
  logic       issue_entry;
  logic       issuing;
  logic [2:0] issue_index;
  logic [1:0] issue_slot;
  logic       issue_set;
  logic       start_waiting;
  logic [1:0] waiting_slot;
  logic       waiting_set;
  logic       start_set;
  logic       sphere_fire;
  logic       last_fire;
  logic       set_ready;
  logic       start_open;

  assign sphere_fire = sph_valid & sph_ready;
  assign last_fire   = sphere_fire & (issue_index == 3'd7);
  assign next_entry  = issuing ? ~issue_entry : issue_entry;
  assign set_ready   = ~load_needed | ~set_in_use[~current_set];
  assign start_open  = ~issuing | (issue_index == 3'd7 & ~start_waiting);
  assign start_set   = load_needed ? ~current_set : current_set;

  assign alloc_valid    = entry_full[next_entry] & start_open & set_ready;
  assign alloc_id       = entry_id[next_entry];
  assign alloc_nocamera = ~entry_committed[next_entry];
  assign start_fire     = alloc_valid & alloc_ready;

  logic [1:0] full_next;
  logic       fill_next;

  always_comb begin
    full_next = entry_full;
    if (group_accept)
      full_next[fill_entry] = 1'b1;
    if (last_fire)
      full_next[issue_entry] = 1'b0;
    fill_next = fill_entry ^ group_accept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_open <= 1'b1;
    else
      ready_open <= ~full_next[fill_next];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full    <= 2'b00;
      fill_entry    <= 1'b0;
      issue_entry   <= 1'b0;
      issuing       <= 1'b0;
      issue_index   <= 3'd0;
      start_waiting <= 1'b0;
    end else begin
      entry_full <= full_next;
      fill_entry <= fill_next;

      if (last_fire)
        issue_entry <= ~issue_entry;

      if (!issuing) begin
        if (start_fire) begin
          issuing     <= 1'b1;
          issue_index <= 3'd0;
        end
      end else if (last_fire) begin
        issuing       <= start_waiting | start_fire;
        issue_index   <= 3'd0;
        start_waiting <= 1'b0;
      end else begin
        if (sphere_fire)
          issue_index <= issue_index + 3'd1;
        if (start_fire)
          start_waiting <= 1'b1;
      end
    end
  end

  // Slot and set of the primitive on issue and of the one waiting
  always_ff @(posedge clk) begin
    if (start_fire && (!issuing || last_fire)) begin
      issue_slot <= alloc_slot;
      issue_set  <= start_set;
    end else if (last_fire) begin
      issue_slot <= waiting_slot;
      issue_set  <= waiting_set;
    end

    if (start_fire) begin
      waiting_slot <= alloc_slot;
      waiting_set  <= start_set;
    end
  end

  // Sphere select
  logic [63:0] sphere;

  assign sphere = issue_index[0] ? entry_data[issue_entry][issue_index[2:1]][127:64]
                                 : entry_data[issue_entry][issue_index[2:1]][63:0];

  assign sph_valid = issuing & rst_n;
  assign sph_x     = sphere[15:0];
  assign sph_y     = sphere[31:16];
  assign sph_z     = sphere[47:32];
  assign sph_r     = sphere[63:48];
  assign sph_prim  = issue_slot;
  assign sph_index = issue_index;
  assign sph_set   = issue_set;

endmodule
