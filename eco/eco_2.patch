--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=core_reset,zero_midframe",
       "+test=camera_reset,reg_reset",
       "+test=power_up,resets +seed=2 +verilator+rand+reset+2",
-      "+test=registers,zero_invalid_regs"
+      "+test=registers,zero_invalid_regs,responses,reset_edges,core_reads"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/ccu_model.py
+++ b/model/ccu_model.py
@@ -462,7 +462,7 @@
 # Identifier and invalid pixel register
 # ----------------------------------------------------------------------------
 
-ID_VALUE = 0x0CC00002
+ID_VALUE = 0x0CC00003
 
 
 @dataclass
@@ -490,3 +490,71 @@
     def sample(self) -> tuple:
         """What the builder takes at a start of frame and holds for the frame."""
         return self.code, self.zero_invalid
+
+
+# ----------------------------------------------------------------------------
+# Register map and responses
+# ----------------------------------------------------------------------------
+
+OKAY = 0b00
+SLVERR = 0b10
+
+STATUS_WORD = 0x2C
+COMMIT_WORD = 0x28
+CAMERA_WORDS = {0x10: "fx", 0x14: "fy", 0x18: "cx", 0x1C: "cy", 0x20: "fb", 0x24: "near"}
+COUNTER_WORDS = frozenset(range(0x30, 0x44, 4))
+MAPPED_WORDS = frozenset([0x00, 0x04, *range(0x10, 0x44, 4)])
+
+
+def register_response(address: int) -> int:
+    """Response to a read or write of a byte address, bits 1:0 ignored."""
+    return OKAY if (address & 0xFC) in MAPPED_WORDS else SLVERR
+
+
+@dataclass
+class RegisterFile:
+    """The register map as the AXI4-Lite port sees it.
+
+    STATUS bits 1:0 and 15:8 and the counters come from the core, and are
+    given in core_words by address.
+    """
+    camera: CameraRegisters = field(default_factory=CameraRegisters)
+    invalid: InvalidRegister = field(default_factory=InvalidRegister)
+    core_words: dict = field(default_factory=lambda: {STATUS_WORD: 0x2})
+
+    def write(self, address: int, data: int, strobe: int = 0xF) -> int:
+        word = address & 0xFC
+        if word == 0x04:
+            self.invalid.write(data, strobe)
+        elif word in CAMERA_WORDS:
+            name = CAMERA_WORDS[word]
+            value = getattr(self.camera.staging, name)
+            if strobe & 0x1:
+                value = value & 0xFF00 | data & 0x00FF
+            if strobe & 0x2:
+                value = value & 0x00FF | data & 0xFF00
+            self.camera.write(**{name: value})
+        elif word == COMMIT_WORD and strobe & 0x1 and data & 1:
+            self.camera.commit()
+        return register_response(address)
+
+    def read(self, address: int) -> tuple:
+        """Read data and response."""
+        word = address & 0xFC
+        if word == 0x00:
+            value = ID_VALUE
+        elif word == 0x04:
+            value = self.invalid.read()
+        elif word in CAMERA_WORDS:
+            value = getattr(self.camera.staging, CAMERA_WORDS[word])
+        elif word == STATUS_WORD:
+            value = self.core_words.get(word, 0) & 0xFF03 | self.camera.status_camera_bit()
+        elif word in COUNTER_WORDS:
+            value = self.core_words.get(word, 0) & 0xFFFF
+        else:
+            value = 0
+        return value, register_response(address)
+
+    def register_reset(self) -> None:
+        self.camera.register_reset()
+        self.invalid.register_reset()
--- a/rtl/ccu_regs.sv
+++ b/rtl/ccu_regs.sv
@@ -65,7 +65,7 @@
   localparam logic [5:0] WORD_PRIMS_DISCARDED = 6'h0F;
   localparam logic [5:0] WORD_VERDICTS        = 6'h10;
 
-  localparam logic [31:0] BLOCK_ID     = 32'h0CC0_0002;
+  localparam logic [31:0] BLOCK_ID     = 32'h0CC0_0003;
   localparam logic [7:0]  RESET_INVALID = 8'h00;
   localparam logic        RESET_ZERO_INVALID = 1'b0;
   localparam logic [15:0] RESET_FX     = 16'h2800;
@@ -75,6 +75,16 @@
   localparam logic [15:0] RESET_FB     = 16'h0400;
   localparam logic [15:0] RESET_NEAR   = 16'h0040;
 
+  // A word that the register map does not decode is answered with SLVERR
+  // (release 1.5). The mapped words are ID, INVALID and FX to VERDICTS.
+  localparam logic [1:0] RESP_OKAY   = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
+  function automatic logic unmapped_word(input logic [5:0] word);
+    unmapped_word = !(word == WORD_ID || word == WORD_INVALID
+                      || (word >= WORD_FX && word <= WORD_VERDICTS));
+  endfunction
+
   // --------------------------------------------------------------------------
   // Write channel
   // --------------------------------------------------------------------------
@@ -107,7 +117,18 @@
   assign s_axil_awready = write_ready & rst_n;
   assign s_axil_wready  = write_ready & rst_n;
   assign s_axil_bvalid  = write_response & rst_n;
-  assign s_axil_bresp   = 2'b00;
+
+  // Error bit of the write response, taken with the transfer's address and
+  // held until the next write is taken. The flop has no reset, so the
+  // response reads OKAY while no response is valid.
+  logic write_error;
+
+  always_ff @(posedge clk) begin
+    if (write_fire)
+      write_error <= unmapped_word(write_word);
+  end
+
+  assign s_axil_bresp = (write_error & s_axil_bvalid) ? RESP_SLVERR : RESP_OKAY;
 
   // --------------------------------------------------------------------------
   // Staging set, invalid code and zero-invalid bit
@@ -257,14 +278,19 @@
     endcase
   end
 
+  // Error bit of the read response, taken with the read data
+  logic read_error;
+
   always_ff @(posedge clk) begin
-    if (read_fire)
-      read_data <= read_value;
+    if (read_fire) begin
+      read_data  <= read_value;
+      read_error <= unmapped_word(s_axil_araddr[7:2]);
+    end
   end
 
   assign s_axil_arready = read_ready & rst_n;
   assign s_axil_rvalid  = read_response & rst_n;
   assign s_axil_rdata   = read_data;
-  assign s_axil_rresp   = 2'b00;
+  assign s_axil_rresp   = (read_error & s_axil_rvalid) ? RESP_SLVERR : RESP_OKAY;
 
 endmodule
--- a/tb/ccu_tb.sv
+++ b/tb/ccu_tb.sv
@@ -145,6 +145,20 @@
     reg_sync_2 <= reg_sync_1;
   end
 
+  // Core edges at which the domains enter and leave reset
+  longint core_entry_cycle = 0;
+  longint reg_entry_cycle  = 0;
+  longint reg_exit_cycle   = 0;
+
+  always @(negedge core_sync_2)
+    core_entry_cycle = edge_index($realtime);
+
+  always @(negedge reg_sync_2)
+    reg_entry_cycle = edge_index($realtime);
+
+  always @(posedge reg_sync_2)
+    reg_exit_cycle = edge_index($realtime);
+
   // ==========================================================================
   // Scene and pixel source
   // ==========================================================================
@@ -261,7 +275,7 @@
   // Register model
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h0CC0_0002;
+  localparam logic [31:0] ID_VALUE = 32'h0CC0_0003;
 
   localparam logic [7:0] ADDR_ID        = 8'h00;
   localparam logic [7:0] ADDR_INVALID   = 8'h04;
@@ -279,6 +293,9 @@
   localparam logic [7:0] ADDR_DISCARDED = 8'h3C;
   localparam logic [7:0] ADDR_VERDICTS  = 8'h40;
 
+  localparam logic [1:0] RESP_OKAY   = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
   camera_t     staging;
   logic [7:0]  model_invalid      = 8'h00;
   bit          model_zero_invalid = 1'b0;
@@ -314,6 +331,23 @@
     endcase
   endfunction
 
+  // Every access to a word outside the register table is answered SLVERR
+  function automatic logic [1:0] register_response(input logic [7:0] address);
+    logic [7:0] word;
+    word = address & 8'hFC;
+    if (word == ADDR_ID || word == ADDR_INVALID || (word >= ADDR_FX && word <= ADDR_VERDICTS))
+      return RESP_OKAY;
+    return RESP_SLVERR;
+  endfunction
+
+  function automatic string response_name(input logic [1:0] response);
+    case (response)
+      RESP_OKAY:   return "OKAY";
+      RESP_SLVERR: return "SLVERR";
+      default:     return $sformatf("%b", response);
+    endcase
+  endfunction
+
   // Value of a read at its address handshake, and whether the model knows it
   function automatic void register_expect(input logic [7:0] address, output logic [31:0] value,
                                           output bit known);
@@ -323,7 +357,7 @@
       ADDR_INVALID: value = invalid_value();
       ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_FB, ADDR_NEAR:
                     value = camera_field(address);
-      ADDR_COMMIT, ADDR_STATUS, ADDR_DONE, ADDR_DROPPED, ADDR_BEATS, ADDR_DISCARDED,
+      ADDR_STATUS, ADDR_DONE, ADDR_DROPPED, ADDR_BEATS, ADDR_DISCARDED,
       ADDR_VERDICTS: begin
                     value = 32'h0;
                     known = 1'b0;
@@ -701,6 +735,7 @@
 
   bit           disp_fire         = 1'b0;
   bit           prim_fire         = 1'b0;
+  bit           prim_last_fire    = 1'b0;
   bit           verdict_fire      = 1'b0;
   int           verdicts_in_reg_reset = 0;
 
@@ -719,6 +754,7 @@
     reg_in_reset_core = !reg_sync_2;
     disp_fire         = 1'b0;
     prim_fire         = 1'b0;
+    prim_last_fire    = 1'b0;
     verdict_fire      = 1'b0;
     if (core_in_reset)
       core_judging = 1'b1;
@@ -806,7 +842,8 @@
                  core_cycle, $realtime, s_prim_tvalid, s_prim_tready, s_prim_tlast, s_prim_tuser,
                  m_verdict_tvalid, m_verdict_tready, m_verdict_tdata, expected.size());
       if (s_prim_tvalid && s_prim_tready) begin
-        prim_fire = 1'b1;
+        prim_fire      = 1'b1;
+        prim_last_fire = s_prim_tlast;
         primitive_beat(s_prim_tdata, s_prim_tuser, s_prim_tlast, core_cycle);
       end
 
@@ -832,8 +869,14 @@
     logic [7:0]  address;
     logic [31:0] value;
     bit          known;
+    logic [1:0]  response;
   } read_expect_t;
 
+  typedef struct {
+    logic [7:0]  address;
+    logic [1:0]  response;
+  } write_expect_t;
+
   longint       reg_edges        = 0;
   bit           reg_in_reset     = 1'b1;
   bit           reg_was_in_reset = 1'b1;
@@ -844,8 +887,14 @@
   bit           b_fire           = 1'b0;
   bit           r_fire           = 1'b0;
   logic [31:0]  r_fire_data      = '0;
-  int           writes_pending   = 0;
+  logic [1:0]   r_fire_response  = '0;
+  logic [1:0]   b_fire_response  = '0;
+  longint       aw_fire_edge     = 0;
+  longint       ar_fire_edge     = 0;
+  longint       aw_fire_cycle    = 0;
+  longint       ar_fire_cycle    = 0;
   bit           bvalid_due       = 1'b0;
+  write_expect_t writes_pending [$];
   read_expect_t reads_pending [$];
 
   bit           bvalid_prev      = 1'b0;
@@ -853,12 +902,15 @@
   bit           rvalid_prev      = 1'b0;
   bit           rready_prev      = 1'b0;
   logic [31:0]  rdata_prev       = '0;
+  logic [1:0]   bresp_prev       = '0;
+  logic [1:0]   rresp_prev       = '0;
 
   always @(posedge reg_clk) begin
-    logic [31:0]  value;
-    bit           known;
-    read_expect_t pending;
-    longint       cycle;
+    logic [31:0]   value;
+    bit            known;
+    read_expect_t  pending;
+    write_expect_t written;
+    longint        cycle;
 
     reg_edges++;
     cycle        = edge_index($realtime);
@@ -876,6 +928,21 @@
       if (reg_in_reset && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready ||
                            s_axil_rvalid))
         rule("AXI4-Lite ready or valid high in register reset");
+
+      // Each response is OKAY while its valid is low, in reset too, and the
+      // code of the oldest transfer of its channel while it is high
+      if (s_axil_rvalid !== 1'b1) begin
+        if (s_axil_rresp !== RESP_OKAY)
+          rule("RRESP not OKAY while RVALID is low");
+      end else if (reads_pending.size() > 0 && s_axil_rresp !== reads_pending[0].response) begin
+        rule("RRESP not the code of its read while RVALID is high");
+      end
+      if (s_axil_bvalid !== 1'b1) begin
+        if (s_axil_bresp !== RESP_OKAY)
+          rule("BRESP not OKAY while BVALID is low");
+      end else if (writes_pending.size() > 0 && s_axil_bresp !== writes_pending[0].response) begin
+        rule("BRESP not the code of its write while BVALID is high");
+      end
     end
 
     if (reg_in_reset) begin
@@ -886,8 +953,8 @@
         committed_valid.push_back(1'b0);
       end
       registers_to_reset();
-      writes_pending = 0;
-      bvalid_due     = 1'b0;
+      writes_pending.delete();
+      bvalid_due = 1'b0;
       reads_pending.delete();
       reg_was_in_reset = 1'b1;
     end else if (reg_edges >= 4 && reg_judging) begin
@@ -901,46 +968,61 @@
         rule("BVALID dropped before its handshake");
       if (rvalid_prev && !rready_prev && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== rdata_prev))
         rule("RVALID or RDATA changed before the read handshake");
-      if (s_axil_bvalid && writes_pending == 0)
+      if (rvalid_prev && !rready_prev && s_axil_rresp !== rresp_prev)
+        rule("RRESP changed before the read handshake");
+      if (bvalid_prev && !bready_prev && s_axil_bresp !== bresp_prev)
+        rule("BRESP changed before the write handshake");
+      if (s_axil_bvalid && writes_pending.size() == 0)
         rule("BVALID with no write outstanding");
       if (s_axil_rvalid && reads_pending.size() == 0)
         rule("RVALID with no read outstanding");
-      if (s_axil_bresp !== 2'b00)
-        rule("BRESP not OKAY");
-      if (s_axil_rresp !== 2'b00)
-        rule("RRESP not OKAY");
 
       // A read in the same edge as a write sees the value before it
       if (s_axil_arvalid && s_axil_arready) begin
-        ar_fire = 1'b1;
+        ar_fire       = 1'b1;
+        ar_fire_edge  = reg_edges;
+        ar_fire_cycle = cycle;
         register_expect(s_axil_araddr, value, known);
-        pending.address = s_axil_araddr;
-        pending.value   = value;
-        pending.known   = known;
+        pending.address  = s_axil_araddr;
+        pending.value    = value;
+        pending.known    = known;
+        pending.response = register_response(s_axil_araddr);
         reads_pending.push_back(pending);
       end
 
       if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
         rule("write address and data not taken together");
       if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
-        aw_fire = 1'b1;
+        aw_fire       = 1'b1;
+        aw_fire_edge  = reg_edges;
+        aw_fire_cycle = cycle;
         register_write(s_axil_awaddr, s_axil_wdata, s_axil_wstrb, cycle);
-        writes_pending++;
+        written.address  = s_axil_awaddr;
+        written.response = register_response(s_axil_awaddr);
+        writes_pending.push_back(written);
         bvalid_due = 1'b1;
       end
 
-      if (s_axil_bvalid && s_axil_bready && writes_pending > 0) begin
-        b_fire = 1'b1;
-        writes_pending--;
+      if (s_axil_bvalid && s_axil_bready && writes_pending.size() > 0) begin
+        b_fire          = 1'b1;
+        b_fire_response = s_axil_bresp;
+        written         = writes_pending.pop_front();
+        if (s_axil_bresp !== written.response)
+          error($sformatf("write of %02h answered %s, expected %s", written.address,
+                          response_name(s_axil_bresp), response_name(written.response)));
       end
 
       if (s_axil_rvalid && s_axil_rready && reads_pending.size() > 0) begin
-        r_fire      = 1'b1;
-        r_fire_data = s_axil_rdata;
-        pending     = reads_pending.pop_front();
+        r_fire          = 1'b1;
+        r_fire_data     = s_axil_rdata;
+        r_fire_response = s_axil_rresp;
+        pending         = reads_pending.pop_front();
         if (pending.known && s_axil_rdata !== pending.value)
           error($sformatf("read of %02h gave %08h, expected %08h", pending.address, s_axil_rdata,
                           pending.value));
+        if (s_axil_rresp !== pending.response)
+          error($sformatf("read of %02h answered %s, expected %s", pending.address,
+                          response_name(s_axil_rresp), response_name(pending.response)));
       end
     end
 
@@ -949,6 +1031,8 @@
     rvalid_prev = s_axil_rvalid === 1'b1 && !reg_in_reset;
     rready_prev = s_axil_rready;
     rdata_prev  = s_axil_rdata;
+    bresp_prev  = s_axil_bresp;
+    rresp_prev  = s_axil_rresp;
   end
 
   // ==========================================================================
@@ -1626,11 +1710,17 @@
     end
   endtask
 
+  // Last beat of a primitive that clears at first look, with nothing ahead
+  // of it, to its verdict at the port (release 1.2's latency)
+  localparam int CLEAR_LATENCY = 29;
+
   task automatic test_workload();
     longint first_verdict;
     longint last_verdict;
+    longint first_last_beat;
     int     taken;
     int     count;
+    int     latency;
     real    per_prim;
 
     watchdog_cycles = 700000;
@@ -1653,12 +1743,15 @@
     verdict_ready_pct = 100;
     count = 64;
     taken = 0;
+    first_last_beat = 0;
     fork
       for (int k = 0; k < count; k++)
         send_prim(clear_prim(), 0);
       begin
         while (taken < count) begin
           @(negedge core_clk);
+          if (prim_last_fire && first_last_beat == 0)
+            first_last_beat = core_cycle;
           if (verdict_fire) begin
             if (taken == 0)
               first_verdict = core_cycle;
@@ -1671,6 +1764,11 @@
     per_prim = real'(last_verdict - first_verdict) / real'(count - 1);
     $display("FIGURE clear_primitive_cycles %0.2f", per_prim);
     verdict_ready_pct = 80;
+    latency = int'(first_verdict - first_last_beat);
+    $display("first clear primitive: verdict %0d cycles after its last beat", latency);
+    if (latency != CLEAR_LATENCY)
+      error($sformatf("first clear primitive answered %0d cycles after its last beat, expected %0d",
+                      latency, CLEAR_LATENCY));
 
     // Mixed traffic while the second frame streams
     send_random_prims(120);
@@ -2642,10 +2740,16 @@
     end
     for (int unmapped = 'h44; unmapped < 'h100; unmapped += 'h14) begin
       reg_write(8'(unmapped), 32'hFFFF_FFFF);
+      if (b_fire_response !== RESP_SLVERR)
+        error($sformatf("write of unmapped address %02h not answered SLVERR", unmapped));
       expect_register(8'(unmapped), 32'h0, 32'hFFFF_FFFF, "unmapped address");
+      if (r_fire_response !== RESP_SLVERR)
+        error($sformatf("read of unmapped address %02h not answered SLVERR", unmapped));
     end
     reg_write(ADDR_INVALID + 8'h08, 32'hFFFF_FFFF);
     expect_register(8'h0C, 32'h0, 32'hFFFF_FFFF, "unmapped address 0C");
+    if (r_fire_response !== RESP_SLVERR)
+      error("read of unmapped address 0C not answered SLVERR");
     expect_register(ADDR_INVALID, invalid_value(), 32'hFFFF_FFFF, "INVALID after unmapped write");
 
     // Write and read of one address together
@@ -3777,7 +3881,7 @@
     bit          done;
 
     watchdog_cycles = 100000;
-    expect_register(ADDR_ID, 32'h0CC0_0002, 32'hFFFF_FFFF, "ID of release 1.1");
+    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     expect_register(ADDR_INVALID, 32'h0, 32'hFFFF_FFFF, "INVALID at reset");
 
     // Every strobe pattern, each over the complement of its data, with bits
@@ -3818,7 +3922,7 @@
     pulse_resets(1'b0, 1'b1);
     wait_out_of_reset();
     expect_register(ADDR_INVALID, 32'h0, 32'hFFFF_FFFF, "INVALID after register reset");
-    expect_register(ADDR_ID, 32'h0CC0_0002, 32'hFFFF_FFFF, "ID after register reset");
+    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after register reset");
     reg_write(ADDR_INVALID, 32'h0000_015A);
     pulse_resets(1'b1, 1'b0);
     wait_out_of_reset();
@@ -3843,6 +3947,575 @@
   endtask
 
   // ==========================================================================
+  // Responses
+  // ==========================================================================
+
+  // Reads back to back with RREADY high, each address offered in the cycle
+  // after the handshake of the one before, so ARVALID is high at the edge of
+  // every response but the last. RVALID must be low for exactly one cycle
+  // between responses. Gives each read's data and handshake edge.
+  task automatic read_stream(input logic [7:0] addresses [$], output logic [31:0] values [$],
+                             output longint taken [$]);
+    int offered;
+    int answered;
+    int low_cycles;
+    int waited;
+
+    values.delete();
+    taken.delete();
+    reg_step();
+    s_axil_araddr  = addresses[0];
+    s_axil_arvalid = 1'b1;
+    s_axil_rready  = 1'b1;
+    offered    = 1;
+    answered   = 0;
+    low_cycles = 0;
+    waited     = 0;
+    while (answered < addresses.size() && waited < 8 * addresses.size()) begin
+      reg_step();
+      waited++;
+      if (ar_fire) begin
+        taken.push_back(ar_fire_cycle);
+        if (offered < addresses.size()) begin
+          s_axil_araddr = addresses[offered];
+          offered++;
+        end else begin
+          s_axil_arvalid = 1'b0;
+        end
+      end
+      if (r_fire) begin
+        values.push_back(r_fire_data);
+        if (answered > 0 && low_cycles != 1)
+          error($sformatf("RVALID low for %0d cycles between back-to-back reads", low_cycles));
+        answered++;
+        low_cycles = 0;
+      end
+      if (s_axil_rvalid !== 1'b1)
+        low_cycles++;
+    end
+    s_axil_arvalid = 1'b0;
+    s_axil_rready  = 1'b0;
+    if (answered < addresses.size())
+      error($sformatf("%0d of %0d back-to-back reads answered", answered, addresses.size()));
+  endtask
+
+  // A response waits with its ready low while the next transfer of its
+  // channel is offered and one of the other channel completes. The monitor
+  // checks that the waiting code and read data hold, and checks both codes.
+  task automatic held_response(input bit on_write, input logic [7:0] first,
+                               input logic [7:0] next, input logic [7:0] other);
+    logic [31:0] data;
+    bit          done;
+    int          answered;
+    int          waited;
+
+    reg_step();
+    if (on_write) begin
+      s_axil_awaddr  = first;
+      s_axil_wdata   = $urandom;
+      s_axil_wstrb   = 4'hF;
+      s_axil_awvalid = 1'b1;
+      s_axil_wvalid  = 1'b1;
+    end else begin
+      s_axil_araddr  = first;
+      s_axil_arvalid = 1'b1;
+    end
+    waited = 0;
+    do begin
+      reg_step();
+      waited++;
+    end while (!(on_write ? aw_fire : ar_fire) && waited < 64);
+    if (waited >= 64)
+      error($sformatf("transfer of %02h not accepted", first));
+
+    // The next transfer is offered at once and cannot be taken yet
+    if (on_write) begin
+      s_axil_awaddr = next;
+      s_axil_wdata  = $urandom;
+      axil_read(other, data, done);
+    end else begin
+      s_axil_araddr = next;
+      axil_write(other, $urandom, 4'hF, done);
+    end
+    if (!done)
+      error($sformatf("transfer of %02h beside a waiting response lost", other));
+    reg_step();
+    if ((on_write ? s_axil_bvalid : s_axil_rvalid) !== 1'b1)
+      error($sformatf("response to %02h not waiting for its ready", first));
+
+    // The waiting response is taken, then the next transfer and its response
+    s_axil_bready = on_write;
+    s_axil_rready = !on_write;
+    answered = 0;
+    waited   = 0;
+    do begin
+      reg_step();
+      waited++;
+      if (on_write ? b_fire : r_fire)
+        answered++;
+      if (on_write && aw_fire) begin
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid  = 1'b0;
+      end
+      if (!on_write && ar_fire)
+        s_axil_arvalid = 1'b0;
+    end while (answered < 2 && waited < 64);
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+    if (answered < 2)
+      error($sformatf("responses to %02h and %02h not both given", first, next));
+  endtask
+
+  task automatic test_responses();
+    logic [7:0]  writable   [$] = '{ADDR_INVALID, ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_FB,
+                                    ADDR_NEAR};
+    logic [7:0]  read_side  [$] = '{8'h04, 8'h08, 8'h40, 8'hFC, 8'h00, 8'h0E};
+    logic [7:0]  write_side [$] = '{8'h0C, 8'h10, 8'h44, 8'h24, 8'hBC, 8'h1B};
+    bit          held_write [$] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
+    logic [7:0]  held_first [$] = '{8'h04, 8'h08, 8'h00, 8'hFC, 8'h3C, 8'h0C, 8'h20, 8'h44, 8'h00};
+    logic [7:0]  held_next  [$] = '{8'h00, 8'h00, 8'h44, 8'h40, 8'h0D, 8'h14, 8'hA0, 8'h00, 8'h0B};
+    logic [7:0]  held_other [$] = '{8'h0C, 8'h24, 8'hFC, 8'h10, 8'h08, 8'h18, 8'h08, 8'h00, 8'h47};
+    logic [7:0]  strobe_address  [$] = '{8'h08, 8'hFC, 8'h10, 8'h10, 8'h28, 8'h04, 8'h0B, 8'h41};
+    logic [31:0] strobe_data     [$] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'h5A5A_5A5A,
+                                         32'h0000_0001, 32'h0000_01A5, 32'hFFFF_FFFF,
+                                         32'hFFFF_FFFF};
+    logic [3:0]  strobe_mask     [$] = '{4'h0, 4'h0, 4'h0, 4'hC, 4'h2, 4'h2, 4'h1, 4'h1};
+    logic [1:0]  strobe_response [$] = '{RESP_SLVERR, RESP_SLVERR, RESP_OKAY, RESP_OKAY, RESP_OKAY,
+                                         RESP_OKAY, RESP_SLVERR, RESP_OKAY};
+    logic [7:0]  stream     [$] = '{8'h00, 8'h44, 8'h04, 8'h08, 8'h40, 8'hFC, 8'h2C, 8'h0C, 8'h10};
+    logic [31:0] stream_data  [$];
+    longint      stream_taken [$];
+    logic [31:0] fx_before;
+    logic [31:0] verdicts_before;
+    int          answered   [2][4];
+    logic [7:0]  address;
+    logic [7:0]  dropped_write;
+    logic [7:0]  dropped_read;
+    logic [7:0]  after_write;
+    logic [7:0]  after_read;
+    logic [31:0] data;
+    logic [31:0] value;
+    bit          done_write;
+    bit          done_read;
+
+    watchdog_cycles = 100000;
+
+    // Strobes on mapped and unmapped words. None of these writes may commit,
+    // change FX or VERDICTS, or write INVALID beyond bit 8.
+    reg_write(ADDR_INVALID, 32'h0000_005A);
+    fx_before = camera_field(ADDR_FX);
+    expect_camera_bit(1'b0, "STATUS camera bit before the strobe writes");
+    reg_read(ADDR_VERDICTS, verdicts_before);
+    foreach (strobe_address[k]) begin
+      reg_write(strobe_address[k], strobe_data[k], strobe_mask[k]);
+      if (b_fire_response !== strobe_response[k])
+        error($sformatf("write of %02h under strobe %h answered %s, expected %s", strobe_address[k],
+                        strobe_mask[k], response_name(b_fire_response),
+                        response_name(strobe_response[k])));
+    end
+    expect_register(ADDR_FX, fx_before, 32'hFFFF_FFFF, "FX after writes of no held byte");
+    expect_camera_bit(1'b0, "STATUS camera bit after a COMMIT write without strobe 0");
+    expect_register(ADDR_INVALID, 32'h0000_015A, 32'hFFFF_FFFF, "INVALID after a write of bit 8");
+    expect_register(ADDR_VERDICTS, verdicts_before, 32'hFFFF_FFFF, "VERDICTS after a write to 41");
+
+    // Every word written and read at a random byte offset, with the writable
+    // registers read back after each word outside the map. Those hold random
+    // values, and the unmapped words get all ones and all zeros in turn.
+    foreach (writable[k])
+      reg_write(writable[k], $urandom);
+    for (int word = 0; word < 'h100; word += 4) begin
+      address = 8'(word + $urandom_range(3));
+      data    = word[2] ? 32'hFFFF_FFFF : 32'h0;
+      if (register_response(address) == RESP_OKAY)
+        data = $urandom;
+      reg_write(address, data);
+      answered[0][b_fire_response]++;
+      reg_read(address, value);
+      answered[1][r_fire_response]++;
+      if (register_response(address) == RESP_SLVERR)
+        foreach (writable[k])
+          reg_read(writable[k], value);
+    end
+    foreach (answered[n])
+      if (answered[n][RESP_OKAY] != 15 || answered[n][RESP_SLVERR] != 49)
+        error($sformatf("%s of the 64 words answered OKAY %0d and SLVERR %0d times, not 15 and 49",
+                        n ? "reads" : "writes", answered[n][RESP_OKAY], answered[n][RESP_SLVERR]));
+
+    // A read and a write of opposite classes taken at one edge
+    foreach (read_side[k]) begin
+      fork
+        reg_write(write_side[k], $urandom);
+        reg_read(read_side[k], value);
+      join
+      if (aw_fire_edge != ar_fire_edge)
+        error($sformatf("read of %02h and write of %02h not taken at one edge", read_side[k],
+                        write_side[k]));
+    end
+
+    // Responses held across transfers of the other class. INVALID reads
+    // 0x100, so that a read of ID offered behind it would show in bit 0.
+    reg_write(ADDR_INVALID, 32'h0000_0100);
+    foreach (held_first[k])
+      held_response(held_write[k], held_first[k], held_next[k], held_other[k]);
+
+    // Reads back to back over both classes
+    read_stream(stream, stream_data, stream_taken);
+
+    // Register reset alone in each cycle of a write and a read of one class,
+    // then a write and a read of the other class in the first cycle after it
+    for (int offset = 0; offset < 12; offset++) begin
+      dropped_write = offset[0] ? 8'h0C : 8'h18;
+      dropped_read  = offset[0] ? 8'h44 : 8'h00;
+      after_write   = offset[0] ? 8'h14 : 8'h08;
+      after_read    = offset[0] ? 8'h04 : 8'h0C;
+      fork
+        axil_write(dropped_write, 32'h0000_5A5A, 4'hF, done_write, 3);
+        axil_read(dropped_read, data, done_read);
+        begin
+          repeat (offset) @(negedge core_clk);
+          pulse_resets(1'b0, 1'b1);
+        end
+      join
+      while (!reg_sync_2)
+        @(negedge core_clk);
+      fork
+        reg_write(after_write, 32'h0000_3C3C);
+        reg_read(after_read, value);
+      join
+      if (b_fire_response !== register_response(after_write) ||
+          r_fire_response !== register_response(after_read))
+        error($sformatf("first transfers after a register reset answered %s and %s",
+                        response_name(b_fire_response), response_name(r_fire_response)));
+    end
+    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the responses");
+  endtask
+
+  // ==========================================================================
+  // Transfers at the edges of a register reset
+  // ==========================================================================
+
+  // Drops the register reset pin and returns at the core falling edge just
+  // before a reg_clk rising edge, so that the domain enters reset at the
+  // second reg_clk rising edge from there. With early set the pin falls one
+  // core cycle sooner, in the other phase of reg_clk. It rises again after
+  // the minimum length.
+  task automatic reg_pin_fall(input bit early);
+    reg_step();
+    @(negedge core_clk);
+    if (early)
+      reg_rst_n = 1'b0;
+    @(negedge core_clk);
+    reg_rst_n = 1'b0;
+    fork
+      begin
+        repeat (8) @(negedge core_clk);
+        reg_rst_n = 1'b1;
+      end
+    join_none
+  endtask
+
+  task automatic test_reset_edges();
+    logic [7:0]  entry_write [2] = '{ADDR_FX, 8'h44};
+    logic [31:0] data;
+    int          responses;
+    int          valid_cycles;
+    int          steps;
+    longint      taken_cycle;
+
+    watchdog_cycles = 100000;
+
+    for (int early = 0; early < 2; early++) begin
+      // A write taken at the entry edge gets no response and leaves FX at
+      // its reset value. Its valids are seen at the edge before, so ready
+      // rises for the entry edge.
+      foreach (entry_write[k]) begin
+        reg_pin_fall(early[0]);
+        s_axil_awaddr  = entry_write[k];
+        s_axil_wdata   = 32'h0000_3000;
+        s_axil_wstrb   = 4'hF;
+        s_axil_awvalid = 1'b1;
+        s_axil_wvalid  = 1'b1;
+        s_axil_bready  = 1'b1;
+        reg_step();
+        reg_step();
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid  = 1'b0;
+        if (!aw_fire || aw_fire_cycle != reg_entry_cycle)
+          error($sformatf("write of %02h not taken at the entry edge of a register reset",
+                          entry_write[k]));
+        valid_cycles = 0;
+        steps        = 0;
+        while (steps < 4) begin
+          if (s_axil_bvalid !== 1'b0)
+            valid_cycles++;
+          reg_step();
+          if (reg_sync_2)
+            steps++;
+        end
+        s_axil_bready = 1'b0;
+        if (valid_cycles != 0)
+          error($sformatf("BVALID high in %0d cycles after a write of %02h taken at the entry edge",
+                          valid_cycles, entry_write[k]));
+        expect_register(ADDR_FX, 32'h2800, 32'hFFFF_FFFF, "FX after a write taken at the entry edge");
+      end
+
+      // A read offered in the cycle before the entry edge and held across the
+      // reset is taken after it, once, and answered by its own address
+      reg_pin_fall(early[0]);
+      reg_step();
+      s_axil_araddr  = 8'h44;
+      s_axil_arvalid = 1'b1;
+      s_axil_rready  = 1'b1;
+      responses    = 0;
+      valid_cycles = 0;
+      steps        = 0;
+      taken_cycle  = 0;
+      while (steps < 8) begin
+        reg_step();
+        if (ar_fire) begin
+          s_axil_arvalid = 1'b0;
+          taken_cycle    = ar_fire_cycle;
+        end
+        if (r_fire) begin
+          responses++;
+          if (r_fire_response !== RESP_SLVERR || r_fire_data !== 32'h0)
+            error($sformatf("read of 44 held across a register reset answered %s with %08h",
+                            response_name(r_fire_response), r_fire_data));
+        end
+        if (s_axil_rvalid === 1'b1)
+          valid_cycles++;
+        if (reg_sync_2)
+          steps++;
+      end
+      s_axil_arvalid = 1'b0;
+      s_axil_rready  = 1'b0;
+      if (responses != 1 || valid_cycles != 1 || taken_cycle <= reg_exit_cycle)
+        error($sformatf("read of 44 held across a register reset: %0d responses in %0d cycles, taken %0d cycles after the domain left reset",
+                        responses, valid_cycles, taken_cycle - reg_exit_cycle));
+
+      // An unmapped read and an unmapped write wait for their ready at the
+      // entry edge. Both responses are dropped, and the next transfers get
+      // the codes of their own addresses.
+      reg_step();
+      s_axil_araddr  = 8'h08;
+      s_axil_arvalid = 1'b1;
+      s_axil_awaddr  = 8'hFC;
+      s_axil_wdata   = 32'hFFFF_FFFF;
+      s_axil_wstrb   = 4'hF;
+      s_axil_awvalid = 1'b1;
+      s_axil_wvalid  = 1'b1;
+      steps = 0;
+      while ((s_axil_arvalid || s_axil_awvalid) && steps < 16) begin
+        reg_step();
+        steps++;
+        if (ar_fire)
+          s_axil_arvalid = 1'b0;
+        if (aw_fire) begin
+          s_axil_awvalid = 1'b0;
+          s_axil_wvalid  = 1'b0;
+        end
+      end
+      reg_pin_fall(early[0]);
+      reg_step();
+      if (s_axil_rvalid !== 1'b1 || s_axil_bvalid !== 1'b1)
+        error("unmapped responses not waiting at the entry edge of a register reset");
+      reg_step();
+      s_axil_rready = 1'b1;
+      s_axil_bready = 1'b1;
+      valid_cycles = 0;
+      steps        = 0;
+      while (steps < 4) begin
+        if (s_axil_rvalid !== 1'b0 || s_axil_bvalid !== 1'b0)
+          valid_cycles++;
+        reg_step();
+        if (reg_sync_2)
+          steps++;
+      end
+      s_axil_rready = 1'b0;
+      s_axil_bready = 1'b0;
+      if (valid_cycles != 0)
+        error($sformatf("responses waiting at the entry edge shown in %0d cycles after it",
+                        valid_cycles));
+      fork
+        reg_read(ADDR_ID, data);
+        reg_write(ADDR_NEAR, 32'h0000_0050);
+      join
+      if (r_fire_response !== RESP_OKAY || b_fire_response !== RESP_OKAY)
+        error($sformatf("transfers after dropped SLVERR responses answered %s and %s",
+                        response_name(r_fire_response), response_name(b_fire_response)));
+    end
+
+    // Transfers offered in the first cycle after a register reset: ready in
+    // the next cycle, and the handshake at the second edge after the domain
+    // leaves reset
+    for (int k = 0; k < 2; k++) begin
+      pulse_resets(1'b0, 1'b1);
+      while (!reg_sync_2)
+        @(negedge core_clk);
+      s_axil_araddr  = k ? 8'h44 : ADDR_FX;
+      s_axil_awaddr  = k ? ADDR_FY : 8'h08;
+      s_axil_wdata   = 32'h0000_2A00;
+      s_axil_wstrb   = 4'hF;
+      s_axil_arvalid = 1'b1;
+      s_axil_awvalid = 1'b1;
+      s_axil_wvalid  = 1'b1;
+      s_axil_rready  = 1'b1;
+      s_axil_bready  = 1'b1;
+      @(negedge core_clk);
+      if ({s_axil_arready, s_axil_awready, s_axil_wready} !== 3'b000)
+        error("ready high in the first cycle after a register reset");
+      reg_step();
+      if ({s_axil_arready, s_axil_awready, s_axil_wready} !== 3'b111)
+        error("ready not high in the second cycle after a register reset");
+      reg_step();
+      s_axil_arvalid = 1'b0;
+      s_axil_awvalid = 1'b0;
+      s_axil_wvalid  = 1'b0;
+      if (!ar_fire || !aw_fire || ar_fire_cycle != reg_exit_cycle + 4 ||
+          aw_fire_cycle != reg_exit_cycle + 4)
+        error("first transfers after a register reset not taken at the second edge");
+      reg_step();
+      s_axil_rready = 1'b0;
+      s_axil_bready = 1'b0;
+      if (!r_fire || !b_fire)
+        error("first transfers after a register reset not answered in the next cycle");
+      else if (r_fire_response !== register_response(s_axil_araddr) ||
+               b_fire_response !== register_response(s_axil_awaddr))
+        error($sformatf("first read of %02h and write of %02h after a register reset answered %s and %s",
+                        s_axil_araddr, s_axil_awaddr, response_name(r_fire_response),
+                        response_name(b_fire_response)));
+    end
+  endtask
+
+  // ==========================================================================
+  // Register reads around a core reset
+  // ==========================================================================
+
+  // Counter or STATUS as the model holds it
+  function automatic logic [31:0] core_word(input logic [7:0] address);
+    case (address)
+      ADDR_DONE:   return 32'(16'(count_frames_done));
+      ADDR_STATUS: return {16'h0, 8'(newest_frame), 5'h0, camera_committed(), commit_pending(),
+                           newest_frame != 0};
+      default:     return 32'h0;
+    endcase
+  endfunction
+
+  task automatic test_core_reads();
+    logic [7:0]  watched [3] = '{ADDR_DONE, ADDR_STATUS, 8'h44};
+    logic [7:0]  addresses [$];
+    logic [31:0] values [$];
+    longint      taken [$];
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    bit          seen [3][9];
+    int          offset;
+    int          count;
+    longint      read_cycle;
+    longint      verdict_cycle;
+    logic [31:0] value;
+    bit          answered;
+
+    watchdog_cycles = 1000000;
+    commit_camera();
+
+    // Back-to-back reads of one word across a core reset alone. The pin
+    // falls at four successive core edges against the reads, so that over
+    // both phases of reg_clk each reg_clk edge from two cycles before the
+    // entry edge to two after it takes a read. A read within one reg_clk
+    // cycle of the entry edge may see either value.
+    foreach (watched[n])
+      for (int shift = 0; shift < 4; shift++) begin
+        if (watched[n] == ADDR_DONE) begin
+          fork send_frame(); join_none
+          wait_frame(1);
+          wait_disp_idle();
+          core_wait(FRAME_SLACK);
+        end else if (watched[n] == ADDR_STATUS) begin
+          send_prim(clear_prim(), 0);
+          drain();
+        end
+        old_value = core_word(watched[n]);
+        addresses.delete();
+        repeat (6)
+          addresses.push_back(watched[n]);
+
+        reg_step();
+        fork
+          read_stream(addresses, values, taken);
+          begin
+            repeat (7 + shift) @(negedge core_clk);
+            core_rst_n = 1'b0;
+            repeat (4) @(negedge core_clk);
+            core_rst_n = 1'b1;
+          end
+        join
+        wait_out_of_reset();
+        new_value = core_word(watched[n]);
+        if (watched[n] != 8'h44 && old_value == new_value)
+          error($sformatf("%02h reads %08h both before and after a core reset", watched[n], old_value));
+
+        foreach (values[k]) begin
+          offset = int'(taken[k] - core_entry_cycle);
+          if (offset >= -4 && offset <= 4)
+            seen[n][offset + 4] = 1'b1;
+          if ((offset < -2 && values[k] !== old_value) || (offset > 2 && values[k] !== new_value) ||
+              (values[k] !== old_value && values[k] !== new_value))
+            error($sformatf("read of %02h taken %0d core cycles from the core reset gave %08h, expected %08h before it and %08h after",
+                            watched[n], offset, values[k], old_value, new_value));
+        end
+      end
+    foreach (seen[n, k])
+      if (!seen[n][k])
+        error($sformatf("no read of %02h taken %0d core cycles from a core reset", watched[n], k - 4));
+
+    // VERDICTS steps at the edge of the verdict handshake, so a read taken at
+    // that edge returns the count before it and a read one core cycle later
+    // the count after it. The verdict waits for its ready, which rises for
+    // the read's own edge or the core edge before.
+    for (int ahead = 0; ahead < 2; ahead++) begin
+      verdict_ready_pct = 0;
+      send_prim(clear_prim(), 0);
+      while (m_verdict_tvalid !== 1'b1)
+        @(negedge core_clk);
+      count = count_verdicts;
+      reg_step();
+      s_axil_araddr  = ADDR_VERDICTS;
+      s_axil_arvalid = 1'b1;
+      s_axil_rready  = 1'b1;
+      @(posedge core_clk);
+      if (!ahead)
+        @(posedge core_clk);
+      verdict_ready_pct = 100;
+      answered      = 1'b0;
+      read_cycle    = 0;
+      verdict_cycle = 0;
+      while (!answered || verdict_cycle == 0) begin
+        @(negedge core_clk);
+        if (verdict_fire)
+          verdict_cycle = core_cycle;
+        if (ar_fire && s_axil_arvalid) begin
+          read_cycle     = ar_fire_cycle;
+          s_axil_arvalid = 1'b0;
+        end
+        if (r_fire && !answered) begin
+          value    = r_fire_data;
+          answered = 1'b1;
+        end
+      end
+      s_axil_rready     = 1'b0;
+      verdict_ready_pct = 80;
+      if (read_cycle - verdict_cycle != ahead)
+        error($sformatf("read of VERDICTS taken %0d core cycles after the verdict, not %0d",
+                        read_cycle - verdict_cycle, ahead));
+      else if (value !== 32'(count + ahead))
+        error($sformatf("VERDICTS read %0d core cycles after the verdict handshake gave %0d, expected %0d",
+                        ahead, value, count + ahead));
+    end
+    drain();
+  endtask
+
+  // ==========================================================================
   // Power-up
   // ==========================================================================
 
@@ -4028,6 +4701,9 @@
       "zero_midframe":     test_zero_midframe();
       "zero_lanes":        test_zero_lanes();
       "zero_invalid_regs": test_zero_invalid_regs();
+      "responses":         test_responses();
+      "reset_edges":       test_reset_edges();
+      "core_reads":        test_core_reads();
       default:             error($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -14,9 +14,10 @@
 sys.path.insert(0, str(ROOT / "tests"))
 
 from ccu_model import (  # noqa: E402
-    BLOCKED, ID_VALUE, NO_CAMERA, NO_FRAME, Camera, CameraRegisters, DIVERGENCES, InvalidRegister,
-    RECIP_MARGIN, TILE, build_pyramid, counted_pixel, primitive_verdict, project_exact,
-    project_fixed, reciprocal, sphere_blocked, start_level)
+    BLOCKED, ID_VALUE, NO_CAMERA, NO_FRAME, OKAY, SLVERR, Camera, CameraRegisters, DIVERGENCES,
+    InvalidRegister, RECIP_MARGIN, RegisterFile, TILE, build_pyramid, counted_pixel,
+    primitive_verdict, project_exact, project_fixed, reciprocal, register_response,
+    sphere_blocked, start_level)
 import sphere_cases  # noqa: E402
 
 RANDOM_CASES = 12000
@@ -308,7 +309,7 @@
 
 
 def test_invalid_register():
-    assert ID_VALUE == 0x0CC00002
+    assert ID_VALUE == 0x0CC00003
     register = InvalidRegister()
     assert register.read() == 0
 
@@ -354,6 +355,94 @@
 
 
 # ----------------------------------------------------------------------------
+# Register responses
+# ----------------------------------------------------------------------------
+
+MAPPED = [0x00, 0x04] + list(range(0x10, 0x44, 4))
+UNMAPPED = [0x08, 0x0C] + list(range(0x44, 0x100, 4))
+
+
+def loaded_registers():
+    """Every writable register away from its reset value."""
+    registers = RegisterFile()
+    registers.write(0x04, 0x15A)
+    for offset, address in enumerate(range(0x10, 0x28, 4)):
+        registers.write(address, 0x1357 + 0x1111 * offset)
+    return registers
+
+
+def register_contents(registers):
+    return (registers.invalid.read(), registers.camera.staging, registers.camera.committed,
+            registers.camera.camera_committed)
+
+
+def test_register_response_classes():
+    assert len(MAPPED) == 15 and len(UNMAPPED) == 49
+    for word in MAPPED:
+        for offset in range(4):
+            assert register_response(word + offset) == OKAY, hex(word + offset)
+    for word in UNMAPPED:
+        for offset in range(4):
+            assert register_response(word + offset) == SLVERR, hex(word + offset)
+    assert [register_response(address) for address in (0x08, 0x0C, 0x44, 0xFC)] == [SLVERR] * 4
+    assert [register_response(address) for address in (0x03, 0x07, 0x10, 0x43)] == [OKAY] * 4
+
+
+def test_unmapped_access_reads_zero_and_changes_nothing():
+    registers = loaded_registers()
+    before = register_contents(registers)
+    for word in UNMAPPED:
+        for data in (0xFFFFFFFF, 0x00000000, 0x00000001):
+            for strobe in (0x0, 0x1, 0x3, 0xF):
+                assert registers.write(word + strobe % 4, data, strobe) == SLVERR
+        assert registers.read(word) == (0, SLVERR)
+        assert register_contents(registers) == before, hex(word)
+
+
+def test_mapped_access_answers_okay():
+    registers = loaded_registers()
+    registers.core_words.update({0x2C: 0x0301, 0x30: 0x12, 0x40: 0x1FFFF})
+
+    # Reads, COMMIT reading 0 and the counters 16 bits wide
+    assert registers.read(0x00) == (0x0CC00003, OKAY)
+    assert registers.read(0x04) == (0x15A, OKAY)
+    assert registers.read(0x13) == (0x1357, OKAY)
+    assert registers.read(0x28) == (0, OKAY)
+    assert registers.read(0x2C) == (0x0301, OKAY)
+    assert registers.read(0x30) == (0x12, OKAY)
+    assert registers.read(0x40) == (0xFFFF, OKAY)
+
+    # Writes that the register ignores are still answered OKAY
+    before = register_contents(registers)
+    for address in [0x00] + list(range(0x2C, 0x44, 4)):
+        assert registers.write(address, 0xFFFFFFFF) == OKAY
+    assert registers.write(0x10, 0xFFFFFFFF, strobe=0x0) == OKAY
+    assert registers.write(0x28, 0xFFFFFFFE) == OKAY
+    assert registers.write(0x28, 0xFFFFFFFF, strobe=0xE) == OKAY
+    assert register_contents(registers) == before
+    assert registers.read(0x00) == (ID_VALUE, OKAY)
+
+    # A write of 1 to COMMIT takes the staging set
+    assert registers.write(0x28, 0x1) == OKAY
+    assert registers.camera.committed == registers.camera.staging
+    assert registers.read(0x2C) == (0x0305, OKAY)
+
+
+def test_register_write_strobes():
+    registers = RegisterFile()
+    assert registers.write(0x14, 0xABCD, strobe=0x1) == OKAY
+    assert registers.read(0x14) == (0x28CD, OKAY)
+    assert registers.write(0x14, 0x1234, strobe=0x2) == OKAY
+    assert registers.read(0x14) == (0x12CD, OKAY)
+    assert registers.write(0x14, 0xFFFF5678, strobe=0xC) == OKAY
+    assert registers.read(0x14) == (0x12CD, OKAY)
+
+    registers.register_reset()
+    assert registers.read(0x14) == (0x2800, OKAY)
+    assert registers.read(0x2C) == (0x2, OKAY)
+
+
+# ----------------------------------------------------------------------------
 # Reciprocal
 # ----------------------------------------------------------------------------
 
