// ============================================================================
// ccu_regs.sv   AXI4-Lite register file and camera sets
// ============================================================================

module ccu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [15:0] cam_fx,
  output logic [15:0] cam_fy,
  output logic [15:0] cam_cx,
  output logic [15:0] cam_cy,
  output logic [15:0] cam_fb,
  output logic [15:0] cam_near,
  output logic        cam_committed,
  output logic [7:0]  invalid_code,

  input  logic        frame_valid,
  input  logic [7:0]  read_frame,
  input  logic        commit_pending,
  input  logic [15:0] cnt_frames_done,
  input  logic [15:0] cnt_frames_dropped,
  input  logic [15:0] cnt_beats_dropped,
  input  logic [15:0] cnt_prims_discarded,
  input  logic [15:0] cnt_verdicts
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0] WORD_ID              = 6'h00;
  localparam logic [5:0] WORD_INVALID         = 6'h01;
  localparam logic [5:0] WORD_FX              = 6'h04;
  localparam logic [5:0] WORD_FY              = 6'h05;
  localparam logic [5:0] WORD_CX              = 6'h06;
  localparam logic [5:0] WORD_CY              = 6'h07;
  localparam logic [5:0] WORD_FB              = 6'h08;
  localparam logic [5:0] WORD_NEAR            = 6'h09;
  localparam logic [5:0] WORD_COMMIT          = 6'h0A;
  localparam logic [5:0] WORD_STATUS          = 6'h0B;
  localparam logic [5:0] WORD_FRAMES_DONE     = 6'h0C;
  localparam logic [5:0] WORD_FRAMES_DROPPED  = 6'h0D;
  localparam logic [5:0] WORD_BEATS_DROPPED   = 6'h0E;
  localparam logic [5:0] WORD_PRIMS_DISCARDED = 6'h0F;
  localparam logic [5:0] WORD_VERDICTS        = 6'h10;

  localparam logic [31:0] BLOCK_ID     = 32'h0CC0_0001;
  localparam logic [7:0]  RESET_INVALID = 8'h00;
  localparam logic [15:0] RESET_FX     = 16'h2800;
  localparam logic [15:0] RESET_FY     = 16'h2800;
  localparam logic [15:0] RESET_CX     = 16'h2800;
  localparam logic [15:0] RESET_CY     = 16'h1900;
  localparam logic [15:0] RESET_FB     = 16'h0400;
  localparam logic [15:0] RESET_NEAR   = 16'h0040;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // Address and data are taken together. The ready pulse is registered, so no
  // input-to-output path crosses the port budget.
  logic       write_ready;
  logic       write_response;
  logic       write_fire;
  logic [5:0] write_word;

  assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign write_word = s_axil_awaddr[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready
                     & (~write_response | s_axil_bready);

      if (write_fire)
        write_response <= 1'b1;
      else if (s_axil_bready)
        write_response <= 1'b0;
    end
  end

  assign s_axil_awready = write_ready & rst_n;
  assign s_axil_wready  = write_ready & rst_n;
  assign s_axil_bvalid  = write_response & rst_n;
  assign s_axil_bresp   = 2'b00;

  // --------------------------------------------------------------------------
  // Staging set and invalid code
  // --------------------------------------------------------------------------

  logic [15:0] stage_fx;
  logic [15:0] stage_fy;
  logic [15:0] stage_cx;
  logic [15:0] stage_cy;
  logic [15:0] stage_fb;
  logic [15:0] stage_near;

  logic        stage_write;
  logic        stage_clk;

  assign stage_write = write_fire & (write_word == WORD_INVALID
                                     || (write_word >= WORD_FX && write_word <= WORD_NEAR));

  ccu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  function automatic logic [15:0] merge_half(input logic [15:0] old_value,
                                              input logic [15:0] data,
                                              input logic [1:0]  strobe);
    merge_half[7:0]  = strobe[0] ? data[7:0]  : old_value[7:0];
    merge_half[15:8] = strobe[1] ? data[15:8] : old_value[15:8];
  endfunction

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      invalid_code <= RESET_INVALID;
      stage_fx     <= RESET_FX;
      stage_fy     <= RESET_FY;
      stage_cx     <= RESET_CX;
      stage_cy     <= RESET_CY;
      stage_fb     <= RESET_FB;
      stage_near   <= RESET_NEAR;
    end else if (write_fire) begin
      if (write_word == WORD_INVALID && s_axil_wstrb[0])
        invalid_code <= s_axil_wdata[7:0];
      if (write_word == WORD_FX)
        stage_fx <= merge_half(stage_fx, s_axil_wdata[15:0], s_axil_wstrb[1:0]);
      if (write_word == WORD_FY)
        stage_fy <= merge_half(stage_fy, s_axil_wdata[15:0], s_axil_wstrb[1:0]);
      if (write_word == WORD_CX)
        stage_cx <= merge_half(stage_cx, s_axil_wdata[15:0], s_axil_wstrb[1:0]);
      if (write_word == WORD_CY)
        stage_cy <= merge_half(stage_cy, s_axil_wdata[15:0], s_axil_wstrb[1:0]);
      if (write_word == WORD_FB)
        stage_fb <= merge_half(stage_fb, s_axil_wdata[15:0], s_axil_wstrb[1:0]);
      if (write_word == WORD_NEAR)
        stage_near <= merge_half(stage_near, s_axil_wdata[15:0], s_axil_wstrb[1:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Committed set
  // --------------------------------------------------------------------------

  logic commit_write;
  logic commit_clk;

  assign commit_write = write_fire & (write_word == WORD_COMMIT)
                        & s_axil_wstrb[0] & s_axil_wdata[0];

  ccu_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  // The reset values were never committed, so cam_committed falls with them
  // and rises only at the edge that copies a staging set.
  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      cam_fx        <= RESET_FX;
      cam_fy        <= RESET_FY;
      cam_cx        <= RESET_CX;
      cam_cy        <= RESET_CY;
      cam_fb        <= RESET_FB;
      cam_near      <= RESET_NEAR;
      cam_committed <= 1'b0;
    end else begin
      cam_fx        <= stage_fx;
      cam_fy        <= stage_fy;
      cam_cx        <= stage_cx;
      cam_cy        <= stage_cy;
      cam_fb        <= stage_fb;
      cam_near      <= stage_near;
      cam_committed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_ready;
  logic        read_response;
  logic        read_fire;
  logic [31:0] read_value;
  logic [31:0] read_data;

  assign read_fire = read_ready & s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready    <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid & ~read_ready & (~read_response | s_axil_rready);

      if (read_fire)
        read_response <= 1'b1;
      else if (s_axil_rready)
        read_response <= 1'b0;
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    case (s_axil_araddr[7:2])
      WORD_ID:              read_value = BLOCK_ID;
      WORD_INVALID:         read_value[7:0]  = invalid_code;
      WORD_FX:              read_value[15:0] = stage_fx;
      WORD_FY:              read_value[15:0] = stage_fy;
      WORD_CX:              read_value[15:0] = stage_cx;
      WORD_CY:              read_value[15:0] = stage_cy;
      WORD_FB:              read_value[15:0] = stage_fb;
      WORD_NEAR:            read_value[15:0] = stage_near;
      WORD_STATUS:          read_value[15:0] = {read_frame, 5'b0, cam_committed, commit_pending, frame_valid};
      WORD_FRAMES_DONE:     read_value[15:0] = cnt_frames_done;
      WORD_FRAMES_DROPPED:  read_value[15:0] = cnt_frames_dropped;
      WORD_BEATS_DROPPED:   read_value[15:0] = cnt_beats_dropped;
      WORD_PRIMS_DISCARDED: read_value[15:0] = cnt_prims_discarded;
      WORD_VERDICTS:        read_value[15:0] = cnt_verdicts;
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_fire)
      read_data <= read_value;
  end

  assign s_axil_arready = read_ready & rst_n;
  assign s_axil_rvalid  = read_response & rst_n;
  assign s_axil_rdata   = read_data;
  assign s_axil_rresp   = 2'b00;

endmodule
