// ============================================================================
// ccu_verdict.sv   Primitive slots in order and verdict port
// ============================================================================

module ccu_verdict (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc_valid,
  input  logic [15:0] alloc_id,
  input  logic        alloc_nocamera,
  output logic        alloc_ready,
  output logic [1:0]  alloc_slot,

  input  logic        bind_valid,
  input  logic [1:0]  bind_slot,
  input  logic        bind_copy,
  input  logic [7:0]  bind_frame,
  input  logic        bind_noframe,
  input  logic        adm_done_valid,
  input  logic [1:0]  adm_done_slot,
  input  logic [2:0]  adm_done_index,
  input  logic        sel_done_valid,
  input  logic [1:0]  sel_done_slot,
  input  logic [2:0]  sel_done_index,
  input  logic        sel_done_blocked,

  output logic [3:0]  prim_decided,
  output logic [1:0]  copy_bound,

  output logic [31:0] m_verdict_tdata,
  output logic        m_verdict_tvalid,
  input  logic        m_verdict_tready,
  output logic [15:0] cnt_verdicts
);

  localparam int SLOTS = ccu_pkg::PRIM_SLOTS;

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]       slot_allocated;
  logic [SLOTS-1:0]       slot_bound;
  logic [SLOTS-1:0]       slot_noframe;
  logic [SLOTS-1:0]       slot_nocamera;
  logic [SLOTS-1:0]       slot_copy;
  logic [SLOTS-1:0][15:0] slot_id;
  logic [SLOTS-1:0][7:0]  slot_frame;
  logic [SLOTS-1:0][7:0]  slot_clear;
  logic [SLOTS-1:0][7:0]  slot_blocked;

  logic [1:0]             tail;
  logic [1:0]             head;
  logic                   alloc_fire;
  logic                   word_fire;

  assign alloc_ready = ~slot_allocated[tail];
  assign alloc_slot  = tail;
  assign alloc_fire  = alloc_valid & alloc_ready;

  // Results for a slot that is not allocated come from a primitive that has
  // already left, and are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_allocated <= '0;
      tail           <= 2'd0;
    end else begin
      if (word_fire)
        slot_allocated[head] <= 1'b0;

      if (alloc_fire) begin
        slot_allocated[tail] <= 1'b1;
        tail                 <= tail + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic alloc_here;
    logic bind_here;
    logic adm_here;
    logic sel_here;

    assign alloc_here = alloc_fire && tail == slot;
    assign bind_here  = bind_valid && bind_slot == slot && slot_allocated[slot];
    assign adm_here   = adm_done_valid && adm_done_slot == slot && slot_allocated[slot];
    assign sel_here   = sel_done_valid && sel_done_slot == slot && slot_allocated[slot];

    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_bound[slot] <= 1'b0;
      else if (alloc_here)
        slot_bound[slot] <= 1'b0;
      else if (bind_here)
        slot_bound[slot] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        slot_noframe[slot] <= 1'b0;
        slot_clear[slot]   <= '0;
        slot_blocked[slot] <= '0;
      end else begin
        if (bind_here)
          slot_noframe[slot] <= bind_noframe;
        if (adm_here)
          slot_blocked[slot][adm_done_index] <= 1'b1;
        if (sel_here && sel_done_blocked)
          slot_blocked[slot][sel_done_index] <= 1'b1;
        if (sel_here && !sel_done_blocked)
          slot_clear[slot][sel_done_index] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        slot_id[slot]       <= alloc_id;
        slot_nocamera[slot] <= alloc_nocamera;
      end
      if (bind_here) begin
        slot_copy[slot]  <= bind_copy;
        slot_frame[slot] <= bind_noframe ? 8'd0 : bind_frame;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // The first sphere that is not yet clear decides the primitive once it is
  // blocked. Later results cannot change that, so the decision is taken
  // straight from the masks.
  //
  // A primitive without a frame or a committed camera is blocked at sphere 0,
  // but only once bound, so that its word carries the frame of its bind.
  //
  // prim_decided stays high after the word has left and until the slot is
  // allocated again. Spheres of the primitive that are still on their way
  // through projection and descent are then dropped, and never report into
  // the next primitive that takes the slot.
  logic [SLOTS-1:0]      slot_decided;
  logic [SLOTS-1:0]      decided;
  logic [SLOTS-1:0]      word_ready;
  logic [1:0]            bound_copies;
  logic [SLOTS-1:0]      slot_result_blocked;
  logic [SLOTS-1:0][2:0] slot_result_index;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic       found;
      logic [2:0] first;

      found = 1'b0;
      first = 3'd0;
      for (int index = 7; index >= 0; index--) begin
        if (!slot_clear[slot][index]) begin
          found = 1'b1;
          first = 3'(index);
        end
      end

      if (slot_noframe[slot] || slot_nocamera[slot]) begin
        slot_decided[slot]        = 1'b1;
        slot_result_blocked[slot] = 1'b1;
        slot_result_index[slot]   = 3'd0;
      end else if (!found) begin
        slot_decided[slot]        = 1'b1;
        slot_result_blocked[slot] = 1'b0;
        slot_result_index[slot]   = 3'd0;
      end else begin
        slot_decided[slot]        = slot_blocked[slot][first];
        slot_result_blocked[slot] = 1'b1;
        slot_result_index[slot]   = first;
      end

      slot_decided[slot] = slot_decided[slot] & slot_bound[slot];
    end
  end

  always_comb begin
    bound_copies = 2'b00;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_allocated[slot] && slot_bound[slot] && !slot_noframe[slot] && !slot_decided[slot])
        bound_copies[slot_copy[slot]] = 1'b1;
    end
  end

  // Both status outputs leave from flops, one cycle after the masks, to keep
  // the decision logic off the paths into the descent engine and frame control.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided    <= '0;
      copy_bound <= 2'b00;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++)
        decided[slot] <= slot_decided[slot] & ~(alloc_fire && tail == 2'(slot));
      copy_bound <= bound_copies;
    end
  end

  assign prim_decided = decided;
  assign word_ready   = decided & slot_allocated;

  // --------------------------------------------------------------------------
  // Verdict port
  // --------------------------------------------------------------------------

  // The output register holds the word of the head slot, which stays
  // allocated until the word is taken.
  logic        word_valid;
  logic [31:0] word_data;
  logic [1:0]  next_slot;
  logic [31:0] head_word;
  logic [31:0] next_word;
  logic        load_word;

  function automatic logic [31:0] pack_word(input logic [1:0] slot);
    return {slot_frame[slot],
            2'b00,
            slot_nocamera[slot],
            slot_noframe[slot],
            slot_result_index[slot],
            slot_result_blocked[slot],
            slot_id[slot]};
  endfunction

  // Both candidate words are packed ahead, so m_verdict_tready only selects
  // between them at the end of its path.
  assign next_slot = head + 2'd1;
  assign head_word = pack_word(head);
  assign next_word = pack_word(next_slot);

  assign word_fire = word_valid & m_verdict_tready;
  assign load_word = word_fire ? word_ready[next_slot] : ~word_valid & word_ready[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= 2'd0;
      word_valid   <= 1'b0;
      cnt_verdicts <= 16'd0;
    end else begin
      if (word_fire) begin
        head         <= head + 2'd1;
        cnt_verdicts <= cnt_verdicts + 16'd1;
      end

      if (load_word)
        word_valid <= 1'b1;
      else if (word_fire)
        word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word)
      word_data <= word_fire ? next_word : head_word;
  end

  assign m_verdict_tdata  = word_data;
  assign m_verdict_tvalid = word_valid & rst_n;

endmodule
