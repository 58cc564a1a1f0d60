// ============================================================================
// ccu_pyramid_builder_level.sv   Row accumulator of one coarse level
// ============================================================================

module ccu_pyramid_builder_level #(
  parameter int LEVEL = 1,
  parameter int COLS  = 80
) (
  input  logic                  clk,
  input  logic                  test_enable,

  input  logic                  entry_valid,
  input  logic [7:0]            entry,
  input  logic [7:0]            col,
  input  logic [6:0]            row,

  output logic [COLS-1:0][7:0]  row_data
);

  // --------------------------------------------------------------------------
  // Maximum along the row
  // --------------------------------------------------------------------------

  logic [7:0] run_max;
  logic [7:0] span_max;
  logic       span_first;
  logic       span_last;

  assign span_first = (col[LEVEL-1:0] == '0);
  assign span_last  = (col[LEVEL-1:0] == '1);

  always_comb begin
    span_max = entry;
    if (!span_first && run_max > entry)
      span_max = run_max;
  end

  always_ff @(posedge clk) begin
    if (entry_valid)
      run_max <= span_max;
  end

  // --------------------------------------------------------------------------
  // Maximum down the rows
  // --------------------------------------------------------------------------

  // The accumulator is a ring of COLS entries that turns once per base row.
  // Its head holds the same column of the rows above, and the newest entries
  // sit at the top, where the write port takes them.
  logic       row_first;
  logic       shift;
  logic [7:0] new_entry;
  logic       row_clk;

  assign row_first = (row[LEVEL-1:0] == '0);
  assign shift     = entry_valid && span_last;

  always_comb begin
    new_entry = span_max;
    if (!row_first && row_data[0] > span_max)
      new_entry = row_data[0];
  end

  ccu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= {new_entry, row_data[COLS-1:1]};
  end

endmodule
