// ============================================================================
// ccu_pyramid_mem.sv   Pyramid copies, port selects and read data flop
// ============================================================================

module ccu_pyramid_mem
  import ccu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             wr_active,
  input  logic             wr_copy,
  input  logic             wr_base_en,
  input  logic [1:0]       wr_base_bank,
  input  logic [7:0]       wr_base_addr,
  input  logic [127:0]     wr_base_data,
  input  logic             wr_l1_en,
  input  logic             wr_l1_bank,
  input  logic [7:0]       wr_l1_addr,
  input  logic [63:0]      wr_l1_data,
  input  logic             wr_l23_en,
  input  logic [7:0]       wr_l23_addr,
  input  logic [63:0]      wr_l23_data,
  input  logic             wr_l4_en,
  input  logic [2:0]       wr_l4_row,
  input  logic [79:0]      wr_l4_data,
  input  logic             wr_l5_en,
  input  logic [1:0]       wr_l5_row,
  input  logic [39:0]      wr_l5_data,

  input  logic             rd_en,
  input  logic             rd_copy,
  input  logic [2:0]       rd_level,
  input  logic [3:0][7:0]  rd_addr_l0,
  input  logic [1:0][7:0]  rd_addr_l1,
  input  logic [7:0]       rd_addr_l23,
  input  logic [2:0]       rd_row,
  output logic [511:0]     rd_data
);

  // --------------------------------------------------------------------------
  // Port selects
  // --------------------------------------------------------------------------

  logic [1:0]             write_select;
  logic [1:0]             read_select;
  logic [1:0][3:0]        base_enable;
  logic [1:0][3:0]        base_write;
  logic [1:0][3:0][7:0]   base_address;
  logic [1:0][1:0]        l1_enable;
  logic [1:0][1:0]        l1_write;
  logic [1:0][1:0][7:0]   l1_address;
  logic [1:0]             l23_enable;
  logic [1:0]             l23_write;
  logic [1:0][7:0]        l23_address;

  // The builder owns a copy while it writes, so a read of that copy is
  // suppressed here as well as by the frame control.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      write_select[c] = wr_active && (wr_copy == c[0]);
      read_select[c]  = rd_en && (rd_copy == c[0]) && !write_select[c];

      for (int b = 0; b < 4; b++) begin
        base_write[c][b]   = write_select[c] && wr_base_en && (wr_base_bank == b[1:0]);
        base_enable[c][b]  = base_write[c][b] || (read_select[c] && (rd_level == 3'd0));
        base_address[c][b] = write_select[c] ? wr_base_addr : rd_addr_l0[b];
      end

      for (int b = 0; b < 2; b++) begin
        l1_write[c][b]   = write_select[c] && wr_l1_en && (wr_l1_bank == b[0]);
        l1_enable[c][b]  = l1_write[c][b] || (read_select[c] && (rd_level == 3'd1));
        l1_address[c][b] = write_select[c] ? wr_l1_addr : rd_addr_l1[b];
      end

      l23_write[c]   = write_select[c] && wr_l23_en;
      l23_enable[c]  = l23_write[c] || (read_select[c] && ((rd_level == 3'd2) || (rd_level == 3'd3)));
      l23_address[c] = write_select[c] ? wr_l23_addr : rd_addr_l23;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [1:0][3:0][63:0]  base_lo_data;
  logic [1:0][3:0][63:0]  base_hi_data;
  logic [1:0][1:0][63:0]  l1_data;
  logic [1:0][63:0]       l23_data;

  // Copy 0 macros
  ccu_sram_256x64 u_sram_c0_l0b0_lo (
    .clk          (clk),
    .enable       (base_enable[0][0]),
    .write_enable (base_write[0][0]),
    .address      (base_address[0][0]),
    .write_data   (wr_base_data[63:0]),
    .read_data    (base_lo_data[0][0])
  );

  ccu_sram_256x64 u_sram_c0_l0b0_hi (
    .clk          (clk),
    .enable       (base_enable[0][0]),
    .write_enable (base_write[0][0]),
    .address      (base_address[0][0]),
    .write_data   (wr_base_data[127:64]),
    .read_data    (base_hi_data[0][0])
  );

  ccu_sram_256x64 u_sram_c0_l0b1_lo (
    .clk          (clk),
    .enable       (base_enable[0][1]),
    .write_enable (base_write[0][1]),
    .address      (base_address[0][1]),
    .write_data   (wr_base_data[63:0]),
    .read_data    (base_lo_data[0][1])
  );

  ccu_sram_256x64 u_sram_c0_l0b1_hi (
    .clk          (clk),
    .enable       (base_enable[0][1]),
    .write_enable (base_write[0][1]),
    .address      (base_address[0][1]),
    .write_data   (wr_base_data[127:64]),
    .read_data    (base_hi_data[0][1])
  );

  ccu_sram_256x64 u_sram_c0_l0b2_lo (
    .clk          (clk),
    .enable       (base_enable[0][2]),
    .write_enable (base_write[0][2]),
    .address      (base_address[0][2]),
    .write_data   (wr_base_data[63:0]),
    .read_data    (base_lo_data[0][2])
  );

  ccu_sram_256x64 u_sram_c0_l0b2_hi (
    .clk          (clk),
    .enable       (base_enable[0][2]),
    .write_enable (base_write[0][2]),
    .address      (base_address[0][2]),
    .write_data   (wr_base_data[127:64]),
    .read_data    (base_hi_data[0][2])
  );

  ccu_sram_256x64 u_sram_c0_l0b3_lo (
    .clk          (clk),
    .enable       (base_enable[0][3]),
    .write_enable (base_write[0][3]),
    .address      (base_address[0][3]),
    .write_data   (wr_base_data[63:0]),
    .read_data    (base_lo_data[0][3])
  );

  ccu_sram_256x64 u_sram_c0_l0b3_hi (
    .clk          (clk),
    .enable       (base_enable[0][3]),
    .write_enable (base_write[0][3]),
    .address      (base_address[0][3]),
    .write_data   (wr_base_data[127:64]),
    .read_data    (base_hi_data[0][3])
  );

  ccu_sram_256x64 u_sram_c0_l1b0 (
    .clk          (clk),
    .enable       (l1_enable[0][0]),
    .write_enable (l1_write[0][0]),
    .address      (l1_address[0][0]),
    .write_data   (wr_l1_data),
    .read_data    (l1_data[0][0])
  );

  ccu_sram_256x64 u_sram_c0_l1b1 (
    .clk          (clk),
    .enable       (l1_enable[0][1]),
    .write_enable (l1_write[0][1]),
    .address      (l1_address[0][1]),
    .write_data   (wr_l1_data),
    .read_data    (l1_data[0][1])
  );

  ccu_sram_256x64 u_sram_c0_l23 (
    .clk          (clk),
    .enable       (l23_enable[0]),
    .write_enable (l23_write[0]),
    .address      (l23_address[0]),
    .write_data   (wr_l23_data),
    .read_data    (l23_data[0])
  );

  // Copy 1 macros
  ccu_sram_256x64 u_sram_c1_l0b0_lo (
    .clk          (clk),
    .enable       (base_enable[1][0]),
    .write_enable (base_write[1][0]),
    .address      (base_address[1][0]),
    .write_data   (wr_base_data[63:0]),
    .read_data    (base_lo_data[1][0])
  );

  ccu_sram_256x64 u_sram_c1_l0b0_hi (
    .clk          (clk),
    .enable       (base_enable[1][0]),
    .write_enable (base_write[1][0]),
    .address      (base_address[1][0]),
    .write_data   (wr_base_data[127:64]),
    .read_data    (base_hi_data[1][0])
  );

  ccu_sram_256x64 u_sram_c1_l0b1_lo (
    .clk          (clk),
    .enable       (base_enable[1][1]),
    .write_enable (base_write[1][1]),
    .address      (base_address[1][1]),
    .write_data   (wr_base_data[63:0]),
    .read_data    (base_lo_data[1][1])
  );

  ccu_sram_256x64 u_sram_c1_l0b1_hi (
    .clk          (clk),
    .enable       (base_enable[1][1]),
    .write_enable (base_write[1][1]),
    .address      (base_address[1][1]),
    .write_data   (wr_base_data[127:64]),
    .read_data    (base_hi_data[1][1])
  );

  ccu_sram_256x64 u_sram_c1_l0b2_lo (
    .clk          (clk),
    .enable       (base_enable[1][2]),
    .write_enable (base_write[1][2]),
    .address      (base_address[1][2]),
    .write_data   (wr_base_data[63:0]),
    .read_data    (base_lo_data[1][2])
  );

  ccu_sram_256x64 u_sram_c1_l0b2_hi (
    .clk          (clk),
    .enable       (base_enable[1][2]),
    .write_enable (base_write[1][2]),
    .address      (base_address[1][2]),
    .write_data   (wr_base_data[127:64]),
    .read_data    (base_hi_data[1][2])
  );

  ccu_sram_256x64 u_sram_c1_l0b3_lo (
    .clk          (clk),
    .enable       (base_enable[1][3]),
    .write_enable (base_write[1][3]),
    .address      (base_address[1][3]),
    .write_data   (wr_base_data[63:0]),
    .read_data    (base_lo_data[1][3])
  );

  ccu_sram_256x64 u_sram_c1_l0b3_hi (
    .clk          (clk),
    .enable       (base_enable[1][3]),
    .write_enable (base_write[1][3]),
    .address      (base_address[1][3]),
    .write_data   (wr_base_data[127:64]),
    .read_data    (base_hi_data[1][3])
  );

  ccu_sram_256x64 u_sram_c1_l1b0 (
    .clk          (clk),
    .enable       (l1_enable[1][0]),
    .write_enable (l1_write[1][0]),
    .address      (l1_address[1][0]),
    .write_data   (wr_l1_data),
    .read_data    (l1_data[1][0])
  );

  ccu_sram_256x64 u_sram_c1_l1b1 (
    .clk          (clk),
    .enable       (l1_enable[1][1]),
    .write_enable (l1_write[1][1]),
    .address      (l1_address[1][1]),
    .write_data   (wr_l1_data),
    .read_data    (l1_data[1][1])
  );

  ccu_sram_256x64 u_sram_c1_l23 (
    .clk          (clk),
    .enable       (l23_enable[1]),
    .write_enable (l23_write[1]),
    .address      (l23_address[1]),
    .write_data   (wr_l23_data),
    .read_data    (l23_data[1])
  );

  // --------------------------------------------------------------------------
  // Levels 4 and 5 in flops
  // --------------------------------------------------------------------------

  logic [1:0][L4_ROWS-1:0][79:0]  level4;
  logic [1:0][L5_ROWS-1:0][39:0]  level5;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar r = 0; r < L4_ROWS; r++) begin : g_level4
      logic        load;
      logic        gated_clk;
      logic [79:0] row_q;

      assign load = wr_l4_en && (wr_copy == c[0]) && (wr_l4_row == r[2:0]);

      ccu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        row_q <= wr_l4_data;
      end

      assign level4[c][r] = row_q;
    end

    for (genvar r = 0; r < L5_ROWS; r++) begin : g_level5
      logic        load;
      logic        gated_clk;
      logic [39:0] row_q;

      assign load = wr_l5_en && (wr_copy == c[0]) && (wr_l5_row == r[1:0]);

      ccu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        row_q <= wr_l5_data;
      end

      assign level5[c][r] = row_q;
    end
  end

  // --------------------------------------------------------------------------
  // Read stage selects
  // --------------------------------------------------------------------------

  // One-hot sources by copy and level, and one-hot level-4 rows per window
  // row, so that the read stage after the macro is a flat AND-OR.
  logic                       read_valid_q;
  logic [1:0][5:0]            source_q;
  logic [3:0][L4_ROWS-1:0]    level4_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      source_q     <= '0;
      level4_row_q <= '0;
    end else begin
      read_valid_q <= rd_en;
      for (int c = 0; c < 2; c++) begin
        for (int l = 0; l < 6; l++) begin
          source_q[c][l] <= rd_en && (rd_copy == c[0]) && (rd_level == l[2:0]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        for (int r = 0; r < L4_ROWS; r++) begin
          level4_row_q[i][r] <= ({1'b0, rd_row} + 4'(i)) == 4'(r);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane assembly
  // --------------------------------------------------------------------------

  logic [3:0][15:0][7:0]  lane;

  always_comb begin
    lane = '0;
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < 16; e++) begin
          if (e < 8) begin
            lane[b][e] |= {8{source_q[c][0]}} & base_lo_data[c][b][8*e +: 8];
          end else begin
            lane[b][e] |= {8{source_q[c][0]}} & base_hi_data[c][b][8*(e-8) +: 8];
          end

          if ((b < 2) && (e < 8)) begin
            lane[b][e] |= {8{source_q[c][1]}} & l1_data[c][b%2][8*e +: 8];
          end

          if ((b == 0) && (e < 8)) begin
            lane[b][e] |= {8{source_q[c][2] || source_q[c][3]}} & l23_data[c][8*e +: 8];
          end

          if (e < L4_COLS) begin
            for (int r = 0; r < L4_ROWS; r++) begin
              lane[b][e] |= {8{source_q[c][4] && level4_row_q[b][r]}} & level4[c][r][8*(e%L4_COLS) +: 8];
            end
          end

          if (e < L5_COLS) begin
            lane[b][e] |= {8{source_q[c][5]}} & level5[c][b][8*(e%L5_COLS) +: 8];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data flop
  // --------------------------------------------------------------------------

  logic data_clk;

  ccu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= lane;
  end

endmodule
