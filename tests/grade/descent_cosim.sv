// ============================================================================
// descent_cosim.sv   Descent engine of release 1.3 against release 1.2
// ============================================================================

`timescale 1ns/1ps

module descent_cosim;

  localparam int DETAIL_LINES = 10;

  // ==========================================================================
  // Inputs shared by both engines
  // ==========================================================================

  logic clk;
  logic rst_n;
  logic test_enable;

  logic             proj_valid;
  logic [1:0]       proj_prim;
  logic [2:0]       proj_index;
  logic             proj_blocked;
  logic [2:0]       proj_level;
  logic [7:0]       proj_x0;
  logic [7:0]       proj_x1;
  logic [6:0]       proj_y0;
  logic [6:0]       proj_y1;
  logic [7:0]       proj_threshold;
  logic             read_valid;
  logic             read_copy;
  logic [7:0]       read_frame;
  logic [511:0]     rd_data;
  logic [3:0]       prim_decided;

  // ==========================================================================
  // Outputs of each engine
  // ==========================================================================

  typedef struct packed {
    logic             proj_ready;
    logic             admit_partway;
    logic             rd_en;
    logic             rd_copy;
    logic [2:0]       rd_level;
    logic [3:0][7:0]  rd_addr_l0;
    logic [1:0][7:0]  rd_addr_l1;
    logic [7:0]       rd_addr_l23;
    logic [2:0]       rd_row;
    logic             bind_valid;
    logic [1:0]       bind_slot;
    logic             bind_copy;
    logic [7:0]       bind_frame;
    logic             bind_noframe;
    logic             adm_done_valid;
    logic [1:0]       adm_done_slot;
    logic [2:0]       adm_done_index;
    logic             sel_done_valid;
    logic [1:0]       sel_done_slot;
    logic [2:0]       sel_done_index;
    logic             sel_done_blocked;
  } outputs_t;

  outputs_t base_out;
  outputs_t grade_out;

  ccu_descent_base u_base (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .proj_valid       (proj_valid),
    .proj_ready       (base_out.proj_ready),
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
    .admit_partway    (base_out.admit_partway),
    .rd_en            (base_out.rd_en),
    .rd_copy          (base_out.rd_copy),
    .rd_level         (base_out.rd_level),
    .rd_addr_l0       (base_out.rd_addr_l0),
    .rd_addr_l1       (base_out.rd_addr_l1),
    .rd_addr_l23      (base_out.rd_addr_l23),
    .rd_row           (base_out.rd_row),
    .rd_data          (rd_data),
    .bind_valid       (base_out.bind_valid),
    .bind_slot        (base_out.bind_slot),
    .bind_copy        (base_out.bind_copy),
    .bind_frame       (base_out.bind_frame),
    .bind_noframe     (base_out.bind_noframe),
    .adm_done_valid   (base_out.adm_done_valid),
    .adm_done_slot    (base_out.adm_done_slot),
    .adm_done_index   (base_out.adm_done_index),
    .sel_done_valid   (base_out.sel_done_valid),
    .sel_done_slot    (base_out.sel_done_slot),
    .sel_done_index   (base_out.sel_done_index),
    .sel_done_blocked (base_out.sel_done_blocked),
    .prim_decided     (prim_decided)
  );

  ccu_descent u_grade (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .proj_valid       (proj_valid),
    .proj_ready       (grade_out.proj_ready),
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
    .admit_partway    (grade_out.admit_partway),
    .rd_en            (grade_out.rd_en),
    .rd_copy          (grade_out.rd_copy),
    .rd_level         (grade_out.rd_level),
    .rd_addr_l0       (grade_out.rd_addr_l0),
    .rd_addr_l1       (grade_out.rd_addr_l1),
    .rd_addr_l23      (grade_out.rd_addr_l23),
    .rd_row           (grade_out.rd_row),
    .rd_data          (rd_data),
    .bind_valid       (grade_out.bind_valid),
    .bind_slot        (grade_out.bind_slot),
    .bind_copy        (grade_out.bind_copy),
    .bind_frame       (grade_out.bind_frame),
    .bind_noframe     (grade_out.bind_noframe),
    .adm_done_valid   (grade_out.adm_done_valid),
    .adm_done_slot    (grade_out.adm_done_slot),
    .adm_done_index   (grade_out.adm_done_index),
    .sel_done_valid   (grade_out.sel_done_valid),
    .sel_done_slot    (grade_out.sel_done_slot),
    .sel_done_index   (grade_out.sel_done_index),
    .sel_done_blocked (grade_out.sel_done_blocked),
    .prim_decided     (prim_decided)
  );

  // ==========================================================================
  // Random inputs
  // ==========================================================================

  int unsigned valid_percent;
  int unsigned hot_percent;
  int unsigned decide_percent;
  int unsigned reset_per_million;

  function automatic logic chance(input int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic drive_inputs();
    logic [7:0] x_a;
    logic [7:0] x_b;
    logic [6:0] y_a;
    logic [6:0] y_b;

    // Resets in mid-run
    if (($urandom % 1000000) < reset_per_million) begin
      rst_n = 1'b0;
    end else if (!rst_n && chance(30)) begin
      rst_n = 1'b1;
    end

    // Projected spheres, a few with crossed or out-of-range corners
    x_a            = 8'($urandom % 170);
    x_b            = 8'($urandom % 170);
    y_a            = 7'($urandom % 110);
    y_b            = 7'($urandom % 110);
    proj_valid     = chance(valid_percent);
    proj_prim      = 2'($urandom);
    proj_index     = 3'($urandom);
    proj_blocked   = chance(10);
    proj_level     = chance(2) ? 3'($urandom) : 3'($urandom % 6);
    proj_x0        = (x_a <= x_b || chance(3)) ? x_a : x_b;
    proj_x1        = (x_a <= x_b || chance(3)) ? x_b : x_a;
    proj_y0        = (y_a <= y_b || chance(3)) ? y_a : y_b;
    proj_y1        = (y_a <= y_b || chance(3)) ? y_b : y_a;
    proj_threshold = chance(5) ? 8'd0 : 8'($urandom);

    // Frame binding
    read_valid = chance(90);
    read_copy  = chance(50);
    read_frame = 8'($urandom);

    // Pyramid words, mostly saturated or empty
    for (int b = 0; b < 64; b++) begin
      if (chance(20)) begin
        rd_data[8*b +: 8] = 8'($urandom);
      end else begin
        rd_data[8*b +: 8] = chance(hot_percent) ? 8'hff : 8'h00;
      end
    end

    // Primitives decided by the verdict unit
    for (int p = 0; p < 4; p++) begin
      if (chance(decide_percent)) begin
        prim_decided[p] = !prim_decided[p];
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int unsigned cycles;
  int unsigned mismatches;
  int unsigned issue_cycles;
  int unsigned admit_cycles;
  int unsigned push_cycles;
  int unsigned pop_cycles;
  int unsigned deep_cycles;
  int unsigned block_cycles;
  int unsigned done_cycles;
  int unsigned hold_cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))           cycles = 200000;
    if (!$value$plusargs("valid=%d", valid_percent))     valid_percent = 50;
    if (!$value$plusargs("hot=%d", hot_percent))         hot_percent = 10;
    if (!$value$plusargs("decide=%d", decide_percent))   decide_percent = 1;
    if (!$value$plusargs("reset=%d", reset_per_million)) reset_per_million = 200;

    // test_enable stays low. With it high every stack entry's clock gate is
    // open, and release 1.3's copy of the stack head does not follow the
    // entries, so the two engines differ by design in that case.
    clk          = 1'b0;
    rst_n        = 1'b0;
    test_enable  = 1'b0;
    prim_decided = '0;
    drive_inputs();
    rst_n = 1'b0;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      #1 clk = 1'b1;
      #1;

      // Compare
      if (base_out !== grade_out) begin
        mismatches++;
        if (mismatches <= DETAIL_LINES) begin
          $display("cycle %0d: release 1.2 %h, release 1.3 %h", cycle, base_out, grade_out);
        end
      end

      // Activity of release 1.2
      if (base_out.rd_en)                                                        issue_cycles++;
      if (u_base.admit)                                                          admit_cycles++;
      if (u_base.push)                                                           push_cycles++;
      if (u_base.top_pop && u_base.stack_count != 0)                             pop_cycles++;
      if (u_base.stack_count >= 8)                                               deep_cycles++;
      if (u_base.block_report)                                                   block_cycles++;
      if (base_out.sel_done_valid)                                               done_cycles++;
      if (u_base.select_valid && u_base.select_base_hot && !u_base.block_report) hold_cycles++;

      // Next inputs, with reset held over the first cycles
      #1 clk = 1'b0;
      drive_inputs();
      if (cycle < 3) begin
        rst_n = 1'b0;
      end
      #1;
    end

    $display("descent: %0d cycles, issues %0d, admits %0d, pushes %0d, pops %0d, deep %0d, blocks %0d, done %0d, holds %0d",
             cycles, issue_cycles, admit_cycles, push_cycles, pop_cycles, deep_cycles, block_cycles,
             done_cycles, hold_cycles);
    if (mismatches != 0) begin
      $fatal(1, "DESCENT FAIL: %0d of %0d cycles differ", mismatches, cycles);
    end
    $display("DESCENT PASS: %0d cycles equal", cycles);
    $finish;
  end

endmodule
