// ============================================================================
// ccu.sv   Depth-image clearance checker, top level
// ============================================================================

module ccu (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [63:0]  s_disp_tdata,
  input  logic         s_disp_tuser,
  input  logic         s_disp_tlast,
  input  logic         s_disp_tvalid,
  output logic         s_disp_tready,

  input  logic [127:0] s_prim_tdata,
  input  logic [15:0]  s_prim_tuser,
  input  logic         s_prim_tlast,
  input  logic         s_prim_tvalid,
  output logic         s_prim_tready,

  output logic [31:0]  m_verdict_tdata,
  output logic         m_verdict_tvalid,
  input  logic         m_verdict_tready,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  ccu_reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n    (core_rst_sync_n)
  );

  ccu_reset_sync u_reg_rst (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_n    (reg_rst_sync_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [15:0] cam_fx;
  logic [15:0] cam_fy;
  logic [15:0] cam_cx;
  logic [15:0] cam_cy;
  logic [15:0] cam_fb;
  logic [15:0] cam_near;
  logic        cam_committed;
  logic [7:0]  invalid_code;

  logic        frame_valid;
  logic [7:0]  read_frame;
  logic        commit_pending;
  logic [15:0] cnt_frames_done;
  logic [15:0] cnt_frames_dropped;
  logic [15:0] cnt_beats_dropped;
  logic [15:0] cnt_prims_discarded;
  logic [15:0] cnt_verdicts;

  ccu_regs u_regs (
    .clk                 (reg_clk),
    .rst_n               (reg_rst_sync_n),
    .test_enable         (scan_en),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .cam_fx              (cam_fx),
    .cam_fy              (cam_fy),
    .cam_cx              (cam_cx),
    .cam_cy              (cam_cy),
    .cam_fb              (cam_fb),
    .cam_near            (cam_near),
    .cam_committed       (cam_committed),
    .invalid_code        (invalid_code),
    .frame_valid         (frame_valid),
    .read_frame          (read_frame),
    .commit_pending      (commit_pending),
    .cnt_frames_done     (cnt_frames_done),
    .cnt_frames_dropped  (cnt_frames_dropped),
    .cnt_beats_dropped   (cnt_beats_dropped),
    .cnt_prims_discarded (cnt_prims_discarded),
    .cnt_verdicts        (cnt_verdicts)
  );

  // --------------------------------------------------------------------------
  // Frame control and pyramid builder
  // --------------------------------------------------------------------------

  logic        frame_start;
  logic        frame_done;
  logic        frame_abort;
  logic        write_ok;
  logic        write_copy;
  logic        read_valid;
  logic        read_copy;
  logic        admit_partway;
  logic [1:0]  copy_bound;

  ccu_frame_ctrl u_frame (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .frame_start   (frame_start),
    .frame_done    (frame_done),
    .frame_abort   (frame_abort),
    .write_ok      (write_ok),
    .write_copy    (write_copy),
    .admit_partway (admit_partway),
    .copy_bound    (copy_bound),
    .read_valid    (read_valid),
    .read_copy     (read_copy),
    .read_frame    (read_frame)
  );

  assign frame_valid = read_valid;

  logic         wr_active;
  logic         wr_base_en;
  logic [1:0]   wr_base_bank;
  logic [7:0]   wr_base_addr;
  logic [127:0] wr_base_data;
  logic         wr_l1_en;
  logic         wr_l1_bank;
  logic [7:0]   wr_l1_addr;
  logic [63:0]  wr_l1_data;
  logic         wr_l23_en;
  logic [7:0]   wr_l23_addr;
  logic [63:0]  wr_l23_data;
  logic         wr_l4_en;
  logic [2:0]   wr_l4_row;
  logic [79:0]  wr_l4_data;
  logic         wr_l5_en;
  logic [1:0]   wr_l5_row;
  logic [39:0]  wr_l5_data;

  ccu_pyramid_builder u_builder (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_enable        (scan_en),
    .s_disp_tdata       (s_disp_tdata),
    .s_disp_tuser       (s_disp_tuser),
    .s_disp_tlast       (s_disp_tlast),
    .s_disp_tvalid      (s_disp_tvalid),
    .s_disp_tready      (s_disp_tready),
    .invalid_code       (invalid_code),
    .frame_start        (frame_start),
    .frame_done         (frame_done),
    .frame_abort        (frame_abort),
    .write_ok           (write_ok),
    .cnt_frames_done    (cnt_frames_done),
    .cnt_frames_dropped (cnt_frames_dropped),
    .cnt_beats_dropped  (cnt_beats_dropped),
    .wr_active          (wr_active),
    .wr_base_en         (wr_base_en),
    .wr_base_bank       (wr_base_bank),
    .wr_base_addr       (wr_base_addr),
    .wr_base_data       (wr_base_data),
    .wr_l1_en           (wr_l1_en),
    .wr_l1_bank         (wr_l1_bank),
    .wr_l1_addr         (wr_l1_addr),
    .wr_l1_data         (wr_l1_data),
    .wr_l23_en          (wr_l23_en),
    .wr_l23_addr        (wr_l23_addr),
    .wr_l23_data        (wr_l23_data),
    .wr_l4_en           (wr_l4_en),
    .wr_l4_row          (wr_l4_row),
    .wr_l4_data         (wr_l4_data),
    .wr_l5_en           (wr_l5_en),
    .wr_l5_row          (wr_l5_row),
    .wr_l5_data         (wr_l5_data)
  );

  // --------------------------------------------------------------------------
  // Pyramid memory
  // --------------------------------------------------------------------------

  logic             rd_en;
  logic             rd_copy;
  logic [2:0]       rd_level;
  logic [3:0][7:0]  rd_addr_l0;
  logic [1:0][7:0]  rd_addr_l1;
  logic [7:0]       rd_addr_l23;
  logic [2:0]       rd_row;
  logic [511:0]     rd_data;

  ccu_pyramid_mem u_mem (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_enable  (scan_en),
    .wr_active    (wr_active),
    .wr_copy      (write_copy),
    .wr_base_en   (wr_base_en),
    .wr_base_bank (wr_base_bank),
    .wr_base_addr (wr_base_addr),
    .wr_base_data (wr_base_data),
    .wr_l1_en     (wr_l1_en),
    .wr_l1_bank   (wr_l1_bank),
    .wr_l1_addr   (wr_l1_addr),
    .wr_l1_data   (wr_l1_data),
    .wr_l23_en    (wr_l23_en),
    .wr_l23_addr  (wr_l23_addr),
    .wr_l23_data  (wr_l23_data),
    .wr_l4_en     (wr_l4_en),
    .wr_l4_row    (wr_l4_row),
    .wr_l4_data   (wr_l4_data),
    .wr_l5_en     (wr_l5_en),
    .wr_l5_row    (wr_l5_row),
    .wr_l5_data   (wr_l5_data),
    .rd_en        (rd_en),
    .rd_copy      (rd_copy),
    .rd_level     (rd_level),
    .rd_addr_l0   (rd_addr_l0),
    .rd_addr_l1   (rd_addr_l1),
    .rd_addr_l23  (rd_addr_l23),
    .rd_row       (rd_row),
    .rd_data      (rd_data)
  );

  // --------------------------------------------------------------------------
  // Primitive input, camera sets and projection
  // --------------------------------------------------------------------------

  logic              alloc_valid;
  logic [15:0]       alloc_id;
  logic              alloc_nocamera;
  logic              alloc_ready;
  logic [1:0]        alloc_slot;

  logic              sph_valid;
  logic              sph_ready;
  logic [15:0]       sph_x;
  logic [15:0]       sph_y;
  logic [15:0]       sph_z;
  logic [15:0]       sph_r;
  logic [1:0]        sph_prim;
  logic [2:0]        sph_index;
  logic              sph_set;

  logic [1:0][15:0]  set_fx;
  logic [1:0][15:0]  set_fy;
  logic [1:0][15:0]  set_cx;
  logic [1:0][15:0]  set_cy;
  logic [1:0][15:0]  set_fb;
  logic [1:0][15:0]  set_near;
  logic [1:0]        set_in_use;

  ccu_prim_in u_prim_in (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .reg_rst_n           (reg_rst_sync_n),
    .test_enable         (scan_en),
    .s_prim_tdata        (s_prim_tdata),
    .s_prim_tuser        (s_prim_tuser),
    .s_prim_tlast        (s_prim_tlast),
    .s_prim_tvalid       (s_prim_tvalid),
    .s_prim_tready       (s_prim_tready),
    .cnt_prims_discarded (cnt_prims_discarded),
    .cam_fx              (cam_fx),
    .cam_fy              (cam_fy),
    .cam_cx              (cam_cx),
    .cam_cy              (cam_cy),
    .cam_fb              (cam_fb),
    .cam_near            (cam_near),
    .cam_committed       (cam_committed),
    .commit_pending      (commit_pending),
    .alloc_valid         (alloc_valid),
    .alloc_id            (alloc_id),
    .alloc_nocamera      (alloc_nocamera),
    .alloc_ready         (alloc_ready),
    .alloc_slot          (alloc_slot),
    .sph_valid           (sph_valid),
    .sph_ready           (sph_ready),
    .sph_x               (sph_x),
    .sph_y               (sph_y),
    .sph_z               (sph_z),
    .sph_r               (sph_r),
    .sph_prim            (sph_prim),
    .sph_index           (sph_index),
    .sph_set             (sph_set),
    .set_fx              (set_fx),
    .set_fy              (set_fy),
    .set_cx              (set_cx),
    .set_cy              (set_cy),
    .set_fb              (set_fb),
    .set_near            (set_near),
    .set_in_use          (set_in_use)
  );

  logic        proj_valid;
  logic        proj_ready;
  logic [1:0]  proj_prim;
  logic [2:0]  proj_index;
  logic        proj_blocked;
  logic [2:0]  proj_level;
  logic [7:0]  proj_x0;
  logic [7:0]  proj_x1;
  logic [6:0]  proj_y0;
  logic [6:0]  proj_y1;
  logic [7:0]  proj_threshold;

  ccu_projection u_proj (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .sph_valid      (sph_valid),
    .sph_ready      (sph_ready),
    .sph_x          (sph_x),
    .sph_y          (sph_y),
    .sph_z          (sph_z),
    .sph_r          (sph_r),
    .sph_prim       (sph_prim),
    .sph_index      (sph_index),
    .sph_set        (sph_set),
    .set_fx         (set_fx),
    .set_fy         (set_fy),
    .set_cx         (set_cx),
    .set_cy         (set_cy),
    .set_fb         (set_fb),
    .set_near       (set_near),
    .set_in_use     (set_in_use),
    .proj_valid     (proj_valid),
    .proj_ready     (proj_ready),
    .proj_prim      (proj_prim),
    .proj_index     (proj_index),
    .proj_blocked   (proj_blocked),
    .proj_level     (proj_level),
    .proj_x0        (proj_x0),
    .proj_x1        (proj_x1),
    .proj_y0        (proj_y0),
    .proj_y1        (proj_y1),
    .proj_threshold (proj_threshold)
  );

  // --------------------------------------------------------------------------
  // Descent engine
  // --------------------------------------------------------------------------

  logic        bind_valid;
  logic [1:0]  bind_slot;
  logic        bind_copy;
  logic [7:0]  bind_frame;
  logic        bind_noframe;
  logic        adm_done_valid;
  logic [1:0]  adm_done_slot;
  logic [2:0]  adm_done_index;
  logic        sel_done_valid;
  logic [1:0]  sel_done_slot;
  logic [2:0]  sel_done_index;
  logic        sel_done_blocked;
  logic [3:0]  prim_decided;

  ccu_descent u_descent (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .proj_valid       (proj_valid),
    .proj_ready       (proj_ready),
    .proj_prim        (proj_prim),
    .proj_index       (proj_index),
    .proj_blocked     (proj_blocked),
    .proj_level       (proj_level),
    .proj_x0          (proj_x0),
    .proj_x1          (proj_x1),
    .proj_y0          (proj_y0),
    .proj_y1          (proj_y1),
    .proj_threshold   (proj_threshold),
    .read_valid       (read_valid),
    .read_copy        (read_copy),
    .read_frame       (read_frame),
    .admit_partway    (admit_partway),
    .rd_en            (rd_en),
    .rd_copy          (rd_copy),
    .rd_level         (rd_level),
    .rd_addr_l0       (rd_addr_l0),
    .rd_addr_l1       (rd_addr_l1),
    .rd_addr_l23      (rd_addr_l23),
    .rd_row           (rd_row),
    .rd_data          (rd_data),
    .bind_valid       (bind_valid),
    .bind_slot        (bind_slot),
    .bind_copy        (bind_copy),
    .bind_frame       (bind_frame),
    .bind_noframe     (bind_noframe),
    .adm_done_valid   (adm_done_valid),
    .adm_done_slot    (adm_done_slot),
    .adm_done_index   (adm_done_index),
    .sel_done_valid   (sel_done_valid),
    .sel_done_slot    (sel_done_slot),
    .sel_done_index   (sel_done_index),
    .sel_done_blocked (sel_done_blocked),
    .prim_decided     (prim_decided)
  );

  // --------------------------------------------------------------------------
  // Verdict unit
  // --------------------------------------------------------------------------

  ccu_verdict u_verdict (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .alloc_valid      (alloc_valid),
    .alloc_id         (alloc_id),
    .alloc_nocamera   (alloc_nocamera),
    .alloc_ready      (alloc_ready),
    .alloc_slot       (alloc_slot),
    .bind_valid       (bind_valid),
    .bind_slot        (bind_slot),
    .bind_copy        (bind_copy),
    .bind_frame       (bind_frame),
    .bind_noframe     (bind_noframe),
    .adm_done_valid   (adm_done_valid),
    .adm_done_slot    (adm_done_slot),
    .adm_done_index   (adm_done_index),
    .sel_done_valid   (sel_done_valid),
    .sel_done_slot    (sel_done_slot),
    .sel_done_index   (sel_done_index),
    .sel_done_blocked (sel_done_blocked),
    .prim_decided     (prim_decided),
    .copy_bound       (copy_bound),
    .m_verdict_tdata  (m_verdict_tdata),
    .m_verdict_tvalid (m_verdict_tvalid),
    .m_verdict_tready (m_verdict_tready),
    .cnt_verdicts     (cnt_verdicts)
  );

endmodule
