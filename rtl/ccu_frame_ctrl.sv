// ============================================================================
// ccu_frame_ctrl.sv   Pyramid copy states and frame numbers
// ============================================================================

module ccu_frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       frame_start,
  input  logic       frame_done,
  input  logic       frame_abort,
  output logic       write_ok,
  output logic       write_copy,

  input  logic       admit_partway,
  input  logic [1:0] copy_bound,
  output logic       read_valid,
  output logic       read_copy,
  output logic [7:0] read_frame
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    WRITING = 2'd1,
    READY   = 2'd2,
    READ    = 2'd3
  } copy_state_t;

  copy_state_t [1:0] copy_state;
  copy_state_t [1:0] state_next;
  logic        [1:0] left_read;
  logic        [1:0] free_now;
  logic        [1:0] free_next;
  logic              switching;
  logic              write_copy_next;
  logic        [7:0] frame_count;
  logic [1:0]  [7:0] copy_frame;

  // --------------------------------------------------------------------------
  // Write copy handshake
  // --------------------------------------------------------------------------

  // A start of frame accepted by the builder while write_ok is high is
  // reported by frame_start one cycle later, and the copy is taken at the end
  // of that cycle. A free copy stays free until then, because only
  // frame_start moves a copy out of EMPTY and binds go to the READ copy alone.
  // A copy that left READ in the last cycle is not offered, because a bind
  // made in its last READ cycle reaches copy_bound one cycle late.
  always_comb begin
    for (int c = 0; c < 2; c++)
      free_now[c] = (copy_state[c] == EMPTY) && !left_read[c] && !copy_bound[c];
  end

  assign write_ok = |free_now;

  // --------------------------------------------------------------------------
  // Next copy states
  // --------------------------------------------------------------------------

  assign switching = !admit_partway && ((copy_state[0] == READY) || (copy_state[1] == READY));

  always_comb begin
    state_next      = copy_state;
    write_copy_next = write_copy;

    // Newest complete frame becomes the read copy
    if (switching) begin
      for (int c = 0; c < 2; c++) begin
        if (copy_state[c] == READY)
          state_next[c] = READ;
        else if (copy_state[c] == READ)
          state_next[c] = EMPTY;
      end
    end

    // End of the frame in the write copy
    if (frame_done) begin
      state_next[write_copy] = READY;
      if (state_next[!write_copy] == READY)
        state_next[!write_copy] = EMPTY;
    end

    if (frame_abort)
      state_next[write_copy] = EMPTY;

    // New write copy, the aborted one first
    for (int c = 0; c < 2; c++)
      free_next[c] = (state_next[c] == EMPTY) && (copy_state[c] != READ) && !left_read[c] && !copy_bound[c];

    if (frame_start) begin
      if (!free_next[write_copy])
        write_copy_next = !write_copy;
      state_next[write_copy_next] = WRITING;
    end
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_state <= {EMPTY, EMPTY};
      left_read  <= 2'b00;
      write_copy <= 1'b0;
    end else begin
      copy_state <= state_next;
      write_copy <= write_copy_next;
      for (int c = 0; c < 2; c++)
        left_read[c] <= (copy_state[c] == READ) && (state_next[c] != READ);
    end
  end

  // --------------------------------------------------------------------------
  // Frame numbers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 8'd0;
      copy_frame  <= '0;
    end else if (frame_done) begin
      frame_count             <= frame_count + 8'd1;
      copy_frame[write_copy]  <= frame_count + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read copy
  // --------------------------------------------------------------------------

  assign read_valid = (copy_state[0] == READ) || (copy_state[1] == READ);
  assign read_copy  = (copy_state[1] == READ);
  assign read_frame = copy_frame[read_copy];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_start && !free_next[write_copy_next]))
        else $error("frame_ctrl: start of frame with no free copy");
      assert (!(frame_done && copy_state[write_copy] != WRITING))
        else $error("frame_ctrl: frame end without a write copy");
      assert (!(frame_abort && copy_state[write_copy] != WRITING))
        else $error("frame_ctrl: abort without a write copy");
      assert (!(copy_state[0] == READ && copy_state[1] == READ))
        else $error("frame_ctrl: two read copies");
    end
  end
`endif

endmodule
