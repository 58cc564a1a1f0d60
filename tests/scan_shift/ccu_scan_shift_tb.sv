// ============================================================================
// ccu_scan_shift_tb.sv   Shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module ccu_scan_shift_tb;

  localparam int      CHAINS       = 8;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int      EXTRA_BITS   = 200;

  // --------------------------------------------------------------------------
  // Shift clock on both clock ports
  // --------------------------------------------------------------------------

  logic shift_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // --------------------------------------------------------------------------
  // Design, with every functional input held
  // --------------------------------------------------------------------------

  logic [7:0]  scan_in  = '0;
  logic [7:0]  scan_out;

  ccu dut (
    .core_clk         (shift_clk),
    .core_rst_n       (1'b1),
    .reg_clk          (shift_clk),
    .reg_rst_n        (1'b1),
    .s_disp_tdata     (64'd0),
    .s_disp_tuser     (1'b0),
    .s_disp_tlast     (1'b0),
    .s_disp_tvalid    (1'b0),
    .s_disp_tready    (),
    .s_prim_tdata     (128'd0),
    .s_prim_tuser     (16'd0),
    .s_prim_tlast     (1'b0),
    .s_prim_tvalid    (1'b0),
    .s_prim_tready    (),
    .m_verdict_tdata  (),
    .m_verdict_tvalid (),
    .m_verdict_tready (1'b0),
    .s_axil_awaddr    (8'd0),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (),
    .s_axil_wdata     (32'd0),
    .s_axil_wstrb     (4'd0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (),
    .s_axil_bresp     (),
    .s_axil_bvalid    (),
    .s_axil_bready    (1'b0),
    .s_axil_araddr    (8'd0),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (),
    .s_axil_rdata     (),
    .s_axil_rresp     (),
    .s_axil_rvalid    (),
    .s_axil_rready    (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths and inversions traced from the netlist
  // --------------------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]) ||
          length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length or inversion given for chain %0d", chain);
        $fatal(1, "missing plusargs");
      end
      cycles = length[chain] + EXTRA_BITS > cycles ? length[chain] + EXTRA_BITS : cycles;
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Bit t enters at rising edge t and leaves after rising edge t + length - 1,
  // so the output seen in the low phase after edge e is bit e - length + 1.
  logic [CHAINS-1:0] sent [];
  int                mismatches [CHAINS];
  int                compared   [CHAINS];

  initial begin
    #1;
    sent = new[cycles];
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      sent[edge_index] = CHAINS'($urandom);
      scan_in = sent[edge_index];
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = edge_index - length[chain] + 1;
        if (first >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[first][chain] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], sent[first][chain] ^ invert[chain]);
          end
        end
      end
    end

    report();
    $finish;
  end

  task automatic report();
    int    failed;
    string lengths;
    failed  = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_BITS)
        failed++;
      lengths = {lengths, $sformatf("%s%0d", chain == 0 ? "" : " ", length[chain])};
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains of %s flops, %0d shift cycles", CHAINS, lengths, cycles);
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, lengths %s", failed, CHAINS, lengths);
      $error("scan shift mismatch");
    end
  endtask

endmodule
