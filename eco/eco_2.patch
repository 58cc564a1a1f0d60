--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=core_reset,zero_midframe",
       "+test=camera_reset,reg_reset",
       "+test=power_up,resets +seed=2 +verilator+rand+reset+2",
-      "+test=registers,zero_invalid_regs"
+      "+test=registers,zero_invalid_regs,responses"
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
@@ -261,7 +261,7 @@
   // Register model
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h0CC0_0002;
+  localparam logic [31:0] ID_VALUE = 32'h0CC0_0003;
 
   localparam logic [7:0] ADDR_ID        = 8'h00;
   localparam logic [7:0] ADDR_INVALID   = 8'h04;
@@ -279,6 +279,9 @@
   localparam logic [7:0] ADDR_DISCARDED = 8'h3C;
   localparam logic [7:0] ADDR_VERDICTS  = 8'h40;
 
+  localparam logic [1:0] RESP_OKAY   = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
   camera_t     staging;
   logic [7:0]  model_invalid      = 8'h00;
   bit          model_zero_invalid = 1'b0;
@@ -314,6 +317,23 @@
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
@@ -323,7 +343,7 @@
       ADDR_INVALID: value = invalid_value();
       ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_FB, ADDR_NEAR:
                     value = camera_field(address);
-      ADDR_COMMIT, ADDR_STATUS, ADDR_DONE, ADDR_DROPPED, ADDR_BEATS, ADDR_DISCARDED,
+      ADDR_STATUS, ADDR_DONE, ADDR_DROPPED, ADDR_BEATS, ADDR_DISCARDED,
       ADDR_VERDICTS: begin
                     value = 32'h0;
                     known = 1'b0;
@@ -832,8 +852,14 @@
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
@@ -844,8 +870,12 @@
   bit           b_fire           = 1'b0;
   bit           r_fire           = 1'b0;
   logic [31:0]  r_fire_data      = '0;
-  int           writes_pending   = 0;
+  logic [1:0]   r_fire_response  = '0;
+  logic [1:0]   b_fire_response  = '0;
+  longint       aw_fire_edge     = 0;
+  longint       ar_fire_edge     = 0;
   bit           bvalid_due       = 1'b0;
+  write_expect_t writes_pending [$];
   read_expect_t reads_pending [$];
 
   bit           bvalid_prev      = 1'b0;
@@ -853,12 +883,15 @@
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
@@ -886,8 +919,8 @@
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
@@ -901,46 +934,59 @@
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
+        ar_fire      = 1'b1;
+        ar_fire_edge = reg_edges;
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
+        aw_fire      = 1'b1;
+        aw_fire_edge = reg_edges;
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
 
@@ -949,6 +995,8 @@
     rvalid_prev = s_axil_rvalid === 1'b1 && !reg_in_reset;
     rready_prev = s_axil_rready;
     rdata_prev  = s_axil_rdata;
+    bresp_prev  = s_axil_bresp;
+    rresp_prev  = s_axil_rresp;
   end
 
   // ==========================================================================
@@ -2642,10 +2690,16 @@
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
@@ -3777,7 +3831,7 @@
     bit          done;
 
     watchdog_cycles = 100000;
-    expect_register(ADDR_ID, 32'h0CC0_0002, 32'hFFFF_FFFF, "ID of release 1.1");
+    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     expect_register(ADDR_INVALID, 32'h0, 32'hFFFF_FFFF, "INVALID at reset");
 
     // Every strobe pattern, each over the complement of its data, with bits
@@ -3818,7 +3872,7 @@
     pulse_resets(1'b0, 1'b1);
     wait_out_of_reset();
     expect_register(ADDR_INVALID, 32'h0, 32'hFFFF_FFFF, "INVALID after register reset");
-    expect_register(ADDR_ID, 32'h0CC0_0002, 32'hFFFF_FFFF, "ID after register reset");
+    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after register reset");
     reg_write(ADDR_INVALID, 32'h0000_015A);
     pulse_resets(1'b1, 1'b0);
     wait_out_of_reset();
@@ -3843,6 +3897,168 @@
   endtask
 
   // ==========================================================================
+  // Responses
+  // ==========================================================================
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
   // Power-up
   // ==========================================================================
 
@@ -4028,6 +4244,7 @@
       "zero_midframe":     test_zero_midframe();
       "zero_lanes":        test_zero_lanes();
       "zero_invalid_regs": test_zero_invalid_regs();
+      "responses":         test_responses();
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
 
