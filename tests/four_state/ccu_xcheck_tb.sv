// ============================================================================
// ccu_xcheck_tb.sv   Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module ccu_xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  localparam realtime CORE_PERIOD = 0.937;
  localparam int      RESET_CYCLES = 4;
  localparam int      CHECK_CYCLES = 400;

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // The register clock is divided from the core clock outside the block
  always @(posedge core_clk) reg_clk <= ~reg_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic [63:0]  s_disp_tdata;
  logic         s_disp_tuser;
  logic         s_disp_tlast;
  logic         s_disp_tvalid;
  logic         s_disp_tready;
  logic [127:0] s_prim_tdata;
  logic [15:0]  s_prim_tuser;
  logic         s_prim_tlast;
  logic         s_prim_tvalid;
  logic         s_prim_tready;
  logic [31:0]  m_verdict_tdata;
  logic         m_verdict_tvalid;
  logic         m_verdict_tready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ccu dut (.*);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  bit      core_checking = 1'b0;
  bit      reg_checking  = 1'b0;
  int      misses        = 0;
  int      core_checks   = 0;
  int      reg_checks    = 0;
  int      verdicts      = 0;
  int      responses     = 0;

  task automatic miss(input string what, input logic [31:0] value);
    misses++;
    if (misses <= 20)
      $display("%t  unknown %s = %h", $realtime, what, value);
  endtask

  // Outputs are sampled between rising edges, where they have settled
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(s_disp_tready))
        miss("s_disp_tready", s_disp_tready);
      if ($isunknown(s_prim_tready))
        miss("s_prim_tready", s_prim_tready);
      if ($isunknown(m_verdict_tvalid))
        miss("m_verdict_tvalid", m_verdict_tvalid);
      if (m_verdict_tvalid === 1'b1 && $isunknown(m_verdict_tdata))
        miss("m_verdict_tdata", m_verdict_tdata);
    end
  end

  always @(posedge core_clk)
    if (core_checking && m_verdict_tvalid === 1'b1 && m_verdict_tready === 1'b1)
      verdicts++;

  always @(posedge reg_clk)
    if (reg_checking && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)
      responses++;

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_checks++;
      if ($isunknown(s_axil_awready))
        miss("s_axil_awready", s_axil_awready);
      if ($isunknown(s_axil_wready))
        miss("s_axil_wready", s_axil_wready);
      if ($isunknown(s_axil_bvalid))
        miss("s_axil_bvalid", s_axil_bvalid);
      if ($isunknown(s_axil_bresp))
        miss("s_axil_bresp", s_axil_bresp);
      if ($isunknown(s_axil_arready))
        miss("s_axil_arready", s_axil_arready);
      if ($isunknown(s_axil_rvalid))
        miss("s_axil_rvalid", s_axil_rvalid);
      if ($isunknown(s_axil_rresp))
        miss("s_axil_rresp", s_axil_rresp);
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))
        miss("s_axil_rdata", s_axil_rdata);
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  // Each wait is bounded, so an unknown ready ends in a miss and not a hang
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    s_axil_awaddr  <= address;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= 4'hf;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge reg_clk);
      if (s_axil_awready === 1'b1)
        break;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_bready  <= 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge reg_clk);
      if (s_axil_bvalid === 1'b1)
        break;
    end
    s_axil_bready <= 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address);
    @(posedge reg_clk);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge reg_clk);
      if (s_axil_arready === 1'b1)
        break;
    end
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge reg_clk);
      if (s_axil_rvalid === 1'b1)
        break;
    end
    s_axil_rready <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  task automatic disparity_beat(input logic first, input logic last);
    s_disp_tdata  <= {8{8'h20}};
    s_disp_tuser  <= first;
    s_disp_tlast  <= last;
    s_disp_tvalid <= 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge core_clk);
      if (s_disp_tready === 1'b1)
        break;
    end
    s_disp_tvalid <= 1'b0;
  endtask

  // A sphere 4 m ahead with a radius of 0.25 m, in 8.8 fixed point
  localparam logic [63:0] SPHERE = {16'h0040, 16'h0400, 16'h0000, 16'h0000};

  task automatic send_primitive(input logic [15:0] id, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      s_prim_tdata  <= {SPHERE, SPHERE};
      s_prim_tuser  <= id;
      s_prim_tlast  <= beat == beats - 1;
      s_prim_tvalid <= 1'b1;
      for (int cycle = 0; cycle < 64; cycle++) begin
        @(posedge core_clk);
        if (s_prim_tready === 1'b1)
          break;
      end
    end
    s_prim_tvalid <= 1'b0;
    s_prim_tlast  <= 1'b0;
  endtask

  // The verdict port stalls for a while, then takes every word
  initial begin
    m_verdict_tready = 1'b0;
    wait (core_checking);
    repeat (120) @(posedge core_clk);
    forever begin
      @(posedge core_clk);
      m_verdict_tready <= ~m_verdict_tready | ($urandom_range(3) != 0);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Every input is known from the start, and every register starts unknown.
  initial begin
    $timeformat(-9, 3, " ns", 10);
    core_rst_n     = 1'b0;
    reg_rst_n      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_disp_tdata   = '0;
    s_disp_tuser   = 1'b0;
    s_disp_tlast   = 1'b0;
    s_disp_tvalid  = 1'b0;
    s_prim_tdata   = '0;
    s_prim_tuser   = '0;
    s_prim_tlast   = 1'b0;
    s_prim_tvalid  = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;

    // Each reset at its minimum length, and each port checked from its release
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        core_rst_n    = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #(CORE_PERIOD / 4);
        reg_rst_n    = 1'b1;
        reg_checking = 1'b1;
      end
    join

    // Idle
    repeat (60) @(posedge core_clk);

    fork
      begin
        register_read(8'h00);
        register_write(8'h10, 32'h0000_2400);
        register_write(8'h28, 32'h0000_0001);
        register_read(8'h2c);
        register_read(8'h10);
        register_read(8'h7c);
      end
      begin
        @(posedge core_clk);
        disparity_beat(1'b0, 1'b0);
        disparity_beat(1'b1, 1'b0);
        repeat (20) disparity_beat(1'b0, 1'b0);
      end
      begin
        @(posedge core_clk);
        send_primitive(16'h0a01, 4);
        send_primitive(16'h0a02, 2);
        send_primitive(16'h0a03, 4);
        send_primitive(16'h0a04, 4);
      end
    join

    while (core_checks < CHECK_CYCLES)
      @(posedge core_clk);
    core_checking = 1'b0;
    reg_checking  = 1'b0;

    if (misses == 0)
      $display("FOUR-STATE PASS: no unknown control output in %0d core and %0d register cycles after reset (%0d verdicts, %0d reads)",
               core_checks, reg_checks, verdicts, responses);
    else begin
      $display("FOUR-STATE FAIL: %0d unknown control outputs in %0d core and %0d register cycles after reset",
               misses, core_checks, reg_checks);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CORE_PERIOD * (CHECK_CYCLES + 2000));
    $display("FOUR-STATE FAIL: watchdog expired");
    $error("watchdog");
    $finish;
  end

endmodule
