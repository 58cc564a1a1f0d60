.. ==========================================================================
.. interface.rst   Ports, registers and behaviour seen from outside the ccu
.. ==========================================================================

===========================
CCU interface specification
===========================

1 Ports
=======

The block ``ccu`` has the following ports. Every AXI4-Stream and AXI4-Lite
interface follows the AMBA rules for valid and ready, and a transfer happens
at a rising edge with both high.

=====================  ===  =====  =========  =================================
Port                   Dir  Width  Clock      Function
=====================  ===  =====  =========  =================================
core_clk               in   1                 Core clock, 0.937 ns
core_rst_n             in   1      core_clk   Core reset, active low
reg_clk                in   1                 Register clock, 1.874 ns
reg_rst_n              in   1      reg_clk    Register reset, active low
s_disp_tdata           in   64     core_clk   Eight pixels, leftmost in [7:0]
s_disp_tuser           in   1      core_clk   Start of frame (first beat)
s_disp_tlast           in   1      core_clk   End of line
s_disp_tvalid          in   1      core_clk
s_disp_tready          out  1      core_clk
s_prim_tdata           in   128    core_clk   Two spheres a beat
s_prim_tuser           in   16     core_clk   Primitive ID
s_prim_tlast           in   1      core_clk   Fourth beat
s_prim_tvalid          in   1      core_clk
s_prim_tready          out  1      core_clk
m_verdict_tdata        out  32     core_clk   Verdict word
m_verdict_tvalid       out  1      core_clk
m_verdict_tready       in   1      core_clk
s_axil_awaddr          in   8      reg_clk
s_axil_awvalid         in   1      reg_clk
s_axil_awready         out  1      reg_clk
s_axil_wdata           in   32     reg_clk
s_axil_wstrb           in   4      reg_clk
s_axil_wvalid          in   1      reg_clk
s_axil_wready          out  1      reg_clk
s_axil_bresp           out  2      reg_clk    Write response (section 6.1)
s_axil_bvalid          out  1      reg_clk
s_axil_bready          in   1      reg_clk
s_axil_araddr          in   8      reg_clk
s_axil_arvalid         in   1      reg_clk
s_axil_arready         out  1      reg_clk
s_axil_rdata           out  32     reg_clk
s_axil_rresp           out  2      reg_clk    Read response (section 6.1)
s_axil_rvalid          out  1      reg_clk
s_axil_rready          in   1      reg_clk
scan_en                in   1                 Scan shift enable, 0 in function
scan_in                in   8                 Scan chain inputs
scan_out               out  8                 Scan chain outputs (0 in the RTL)
=====================  ===  =====  =========  =================================

Release 1.3 is the 1.2 GHz grade ``ccu_1200`` with the same ports. Its
``core_clk`` has a period of 0.833 ns and its ``reg_clk`` 1.666 ns.
Release 1.4 is the compact derivative ``ccu_compact``, with release 1.2's
ports, clocks, function, registers and latencies. Release 1.5 is release
1.4 with the responses of section 6.1 and ID 0x0CC00003. Wherever this
specification gives a difference of release 1.3, releases 1.4 and 1.5
behave as release 1.2.

2 Disparity input
=================

A frame is 800 lines of 160 beats. A beat holds eight 8-bit pixels of one
line, the leftmost in bits 7:0. ``s_disp_tuser`` marks the first beat of a
frame and ``s_disp_tlast`` the 160th beat of every line. A pixel equal to the
INVALID register counts as 255. With ZERO_INVALID (INVALID bit 8) at 1, a
pixel equal to 0 counts as 255 as well, for stereo engines that mark an
unmatched pixel with disparity 0. INVALID, bit 8 included, is sampled at the
edge at which the builder takes the first beat of a frame (in release 1.3 one
cycle after the port accepts it) and holds for that frame. A write taken at
an earlier edge applies to that frame, and one taken at that edge or later
to the next. With ZERO_INVALID at 0 the block behaves exactly as release
1.0. Release 1.0 has no bit 8: it reads 0 and a write to it is ignored.

- A frame is complete at the ``s_disp_tlast`` of its 800th line. It is then
  counted in FRAMES_DONE and given the next frame number (1 for the first
  complete frame after a core reset).
- A line whose ``s_disp_tlast`` is not on its 160th beat aborts the frame at
  the first beat that breaks the rule, an ``s_disp_tlast`` before the 160th
  beat or a 160th beat without one. The beats after it, up to the next
  ``s_disp_tuser``, are outside a frame.
- A beat with ``s_disp_tuser`` aborts the frame in progress, also on the last
  beat of its 800th line, and starts a new one. An aborted frame is counted
  in FRAMES_DROPPED and never becomes readable.
- A beat without ``s_disp_tuser`` outside a frame (after a complete or aborted
  frame, or after a core reset) is dropped and counted in BEATS_DROPPED. A
  complete frame stays readable.
- ``s_disp_tready`` is high within a frame. Outside a frame it is high while
  a pyramid copy is free for writing and the last tile row of the previous
  frame has been written, and low during a core reset. It comes from
  registers and never depends on the current beat. When no undecided
  primitive is bound to a copy from the last beat of a complete frame on, as
  while the verdict port is stalled, ready is low for at most 16 cycles after
  that beat.

In release 1.3 a register slice stands between the port and the builder,
and the builder takes each beat one cycle after the port accepts it. The
port accepts a beat only when the builder will take it in the next cycle,
so ready stays high within a frame and the rules above hold with the
following differences:

- Outside a frame, ``s_disp_tready`` rises one cycle after a pyramid copy
  becomes free for writing, where release 1.2 raised it in the same cycle.
  It is low in the cycle after a beat that completes a frame or breaks its
  line framing, even while a copy is free, except after a beat with both
  ``s_disp_tuser`` and ``s_disp_tlast`` outside a frame, which takes no copy.
  After a core reset, and once the last tile row of a frame has been
  written, it rises in the same cycle as the builder's own ready, as in
  release 1.2.
- The frame events (FRAMES_DONE, the frame number and the switch of the read
  copy) come one cycle later after the port beat than in release 1.2, so
  ready is low for at most 17 cycles after the last beat of a complete frame
  in the case above.

3 Pyramid copies
================

The pyramid is held in two copies. A copy is free for writing when it is not
the read copy, holds no complete frame that is waiting to become the read
copy, and no undecided primitive is bound to it. A complete frame becomes the
read copy in the first cycle in which no primitive is partway through
admission (sphere 0 admitted and sphere 7 not yet). A primitive binds to the
read copy when its sphere 0 is admitted and keeps it until it is decided, so
every sphere of a primitive is tested against one frame.

4 Primitive input and verdicts
==============================

A primitive is four beats. Beat k holds sphere 2k in bits 63:0 and sphere
2k+1 in bits 127:64. Each sphere is x [15:0], y [31:16], z [47:32] and r
[63:48], two's complement with 8 fraction bits, in metres, camera
coordinates with z forward. ``s_prim_tlast`` marks the fourth beat and
``s_prim_tuser`` carries the same ID on all four.

Beats are gathered up to each ``s_prim_tlast``. A group of exactly four beats
with one ID is accepted. Any other group (fewer beats, more beats, or a
changed ID) is discarded without a verdict and counted in PRIMS_DISCARDED, and
framing restarts with the beat after its ``s_prim_tlast``.

``s_prim_tready`` is low during a core reset, during a register reset, and
while the primitive buffer is full. In release 1.3 a two-beat register slice
stands in front of the buffer, so ``s_prim_tready`` falls up to two beats
after the buffer fills, and those beats wait in the slice until the buffer
has room.

Every accepted primitive gets one verdict word, in the order of acceptance:

=======  ===========================================================
Bits     Field
=======  ===========================================================
15:0     primitive ID
16       blocked
19:17    index of the first blocked sphere (0 when clear)
20       no-frame: blocked because no complete frame was readable
21       no-camera: blocked because no camera set was committed since
         the last register reset
23:22    0
31:24    low 8 bits of the number of the frame used (0 with no-frame)
=======  ===========================================================

The block holds up to four accepted primitives between the buffer and the
verdict port. In release 1.3 up to two decided words can also wait in a
register slice at the verdict port, and their primitives no longer hold a
place among the four. A decided primitive releases its copy, so
back-pressure on ``m_verdict_tready`` never stops the disparity input.

5 Sphere test
=============

The camera model is u = cx + fx*X/Z, v = cy + fy*Y/Z and d = fb/Z. Pixel
column i covers u in [i, i+1), and row j covers v in [j, j+1).

A sphere is blocked without descent when r < 0, when z - r <= max(NEAR,
2^-8), or when its rectangle leaves the image. The rectangle bounds the
sphere's box:

- u_lo = cx + fx*(x-r)/Z, with Z = z-r if x-r < 0, else z+r
- u_hi = cx + fx*(x+r)/Z, with Z = z-r if x+r > 0, else z+r
- v_lo and v_hi alike with y, fy and cy

It leaves the image when u_lo < 0, u_hi >= 1280, v_lo < 0 or v_hi >= 800.
Its tiles are cols floor(u_lo/8) to floor(u_hi/8) and rows floor(v_lo/8) to
floor(v_hi/8). The threshold is t = fb/(z+r). A tile is in front of the sphere
when its maximum disparity d satisfies d >= t. The sphere is blocked when a
tile in its rectangle is in front of it, and clear otherwise.

The hardware computes with fixed-width arithmetic, and differs from the exact
model only in the direction that blocks more:

- D1, rectangle rounding: each hardware edge lies outside the exact one, by
  less than one tile.
- D2, threshold rounding: the hardware threshold T satisfies ceil(t) - 2 <= T
  <= ceil(t).
- D3, threshold saturation: T is at most 255, so invalid pixels block every
  sphere whose exact threshold is above 255.
- D4, near limit floor: a NEAR of 0 acts as 2^-8 m.

A primitive is blocked at index i when sphere i is blocked and spheres 0 to
i-1 are clear, and clear when all eight are clear. Before the first complete
frame, and after a core reset until a frame completes, every primitive is
blocked with no-frame set.

A primitive whose first beat is accepted while no COMMIT has been written
since the last register reset (or since power-up) is blocked with no-camera
set and index 0, whatever its spheres. Its no-frame bit and frame number
are given as for any other primitive. A core reset alone does not clear the
committed set or its no-camera state.

6 Registers
===========

The registers are 32 bits wide on ``reg_clk``, at byte addresses with bits 1:0
ignored. Writes honour ``s_axil_wstrb``. Unmapped addresses read 0 and ignore
writes. Section 6.1 gives the response of each access.

=======  ===============  ====  ===========  =====================================
Address  Name             Type  Reset        Function
=======  ===============  ====  ===========  =====================================
0x00     ID               RO    0x0CC00003   Block identifier of release 1.5
                                             (release 1.0: 0x0CC00001, releases
                                             1.1 to 1.4: 0x0CC00002)
0x04     INVALID          RW    0x000        [7:0] invalid pixel code, bit 8
                                             ZERO_INVALID (0 counts as 255)
0x10     FX               RW    0x2800       [15:0] fx, 4 fraction bits (640.0)
0x14     FY               RW    0x2800       [15:0] fy, 4 fraction bits
0x18     CX               RW    0x2800       [15:0] cx, 4 fraction bits
0x1C     CY               RW    0x1900       [15:0] cy, 4 fraction bits (400.0)
0x20     FB               RW    0x0400       [15:0] fb, 4 fraction bits (64.0)
0x24     NEAR             RW    0x0040       [15:0] near limit, 8 fraction bits
0x28     COMMIT           WO    0            bit 0: commit the staging set
0x2C     STATUS           RO    0x2          bit 0 frame readable, bit 1 commit
                                             pending, bit 2 camera committed,
                                             [15:8] read frame number
0x30     FRAMES_DONE      RO    0            [15:0] complete frames
0x34     FRAMES_DROPPED   RO    0            [15:0] aborted frames
0x38     BEATS_DROPPED    RO    0            [15:0] beats outside a frame
0x3C     PRIMS_DISCARDED  RO    0            [15:0] discarded primitives
0x40     VERDICTS         RO    0            [15:0] verdict words sent
=======  ===============  ====  ===========  =====================================

INVALID bits 7:0 are written under strobe bit 0 and bit 8 under strobe bit 1.
Bits 31:9 read 0. A register reset clears bit 8 with the rest of INVALID.

FX to NEAR form the staging set. A write of 1 to COMMIT bit 0 copies the whole
staging set into the committed set at the edge that takes the write, so a
primitive whose first beat is accepted at that edge uses the set before it.
Each primitive uses the committed set as it stands in the cycle in which the
primitive's first beat is accepted, and all eight of its spheres use that
set. Later writes to
the staging set never reach a commit that was already made. STATUS bit 2 is
set by a write of 1 to COMMIT bit 0 and cleared by a register reset, and while it is 0
every primitive is answered with no-camera. STATUS bit 1 is
high while the set in use by the core differs from the committed set, and
after a core reset until the first primitive has loaded a set. The counters wrap at 16 bits and are cleared by a core reset.
In release 1.3 VERDICTS steps one core cycle after the handshake of its word
at the port, where release 1.2 stepped at the handshake edge.

The write channel accepts an address and data together, raises both ready
signals for one cycle, and returns BVALID the next cycle. A write whose
address and data are both valid at an edge, with no write response waiting
or with the waiting one taken at that edge, is taken at the next edge, at
which ``s_axil_awready`` and ``s_axil_wready`` are high together. A read is
taken in the same way under ``s_axil_arvalid`` and ``s_axil_arready``, and
RVALID rises in the cycle after it is taken. After a register reset the
first transfer is therefore taken at the second edge after the domain
leaves reset at the earliest. One write and one read may be outstanding. A read in the same cycle as a write to the same
address returns the value before the write.

6.1 Responses
-------------

The mapped words are those of the table above: 0x00, 0x04 and 0x10 to 0x40.
The unmapped words are 0x08, 0x0C and 0x44 to 0xFC. Bits 1:0 of an address
are ignored here as everywhere, so 0x0B is the word 0x08 and 0x41 the word
0x40. The block decodes address bits 7:2 only. Its window in the SoC must
be 256 bytes, or the interconnect must itself answer every address above
it, because an address above 0xFF reaches the block without its upper bits
and is answered as the word that its low eight bits name.

In releases 1.0 to 1.4 every read and every write is answered OKAY (2'b00).

Release 1.5 answers a read or a write of an unmapped word with SLVERR
(2'b10). The read returns 0 in ``s_axil_rdata``. A write to an unmapped
word changes no register, whatever its data and strobes, none included.
Every access to a mapped word is answered OKAY, also where the register
ignores it or part of it. This covers the read of the write-only COMMIT,
which returns 0, the writes of the read-only ID, STATUS and counters, which
change nothing, and writes to a mapped word with no strobe bit set or with
strobes only on bytes that the register does not hold.

Each response is decided by the address of its own transfer, whatever the
other channel does in the same cycle. A read of a mapped word and a write
of an unmapped one taken at the same edge are answered OKAY and SLVERR, and
the reverse. Bit 1 of ``s_axil_rresp`` is 1 only while ``s_axil_rvalid`` is
high with the response to a read of an unmapped word, and bit 1 of
``s_axil_bresp`` likewise with ``s_axil_bvalid``. While its valid is 0 a
response is 0 (OKAY). Bit 0 of both responses is tied to 0, so the block
never answers EXOKAY or DECERR. ``s_axil_rresp`` and ``s_axil_rdata`` hold
while ``s_axil_rvalid`` is high, up to the edge at which ``s_axil_rready``
takes the response, and ``s_axil_bresp`` likewise with ``s_axil_bvalid`` and
``s_axil_bready``. An address presented meanwhile for the next transfer
changes neither.

The first transfer taken after a register reset gets the code of its own
address (section 7 gives which transfers a register reset drops). A core
reset alone changes no response code and no register of the register file.
Reads of STATUS and of the counters show the core's state, which section 7
gives for a core reset. A read taken within one ``reg_clk`` cycle of the
edge at which the core domain enters reset may return the value before the
reset or after it, and a later read returns the value after it.

7 Resets
========

Each reset pin is synchronized to its own clock, so a domain enters reset at
the second rising edge after its pin falls and leaves it at the second rising
edge after the pin rises (the third, when the pin changes within the setup
window of an edge). The minimum pulse is four cycles of the domain's
clock. While a domain is in reset its ready and valid outputs are 0.

Both edges of a reset are synchronous, so a reset takes effect only while
its clock runs. Each clock must run for at least the minimum pulse with its
reset pin low, at power-up as at any other reset, and a pulse given while
the clock is stopped is lost. From power-up, the ready and valid outputs of
a domain are undefined until the second rising edge of its clock with its
reset pin low, and are 0 from then until the domain leaves reset.
``s_prim_tready`` also stays 0 while the register domain is in reset
(section 4). The partners must keep their own valid and ready signals low
until that edge.

============  ==================================================================
Reset         Effect
============  ==================================================================
core_rst_n    The pyramid is emptied (no frame readable, no-frame verdicts until
              a frame completes), primitives in the buffer and in flight are
              dropped without verdicts, a frame in progress is dropped without
              a count, counters are cleared, primitive framing restarts. The
              registers keep their values, and the committed set is loaded
              before the next primitive.
reg_rst_n     The registers and the committed set return to their reset values,
              STATUS bit 2 is cleared, so primitives whose first beat is
              accepted from then until the next COMMIT are answered with
              no-camera, and reads and writes without a response
              are dropped as given below. The core accepts no primitive while it lasts, and goes
              on with frames and with primitives already accepted.
============  ==================================================================

A read or write is taken at the edge of its handshake. One that is taken at
or before the edge at which the register domain enters reset, and whose
response has not been taken by that edge, gets no response, and a write
among them leaves the registers at their reset values. A response taken at
that edge is complete. ``reg_rst_n`` is the reset of the AXI4-Lite
interface, so the master and any monitor of this port must be reset with
it. They drop every transaction that has no response, and the master keeps
``s_axil_awvalid``, ``s_axil_wvalid`` and ``s_axil_arvalid`` low from the
edge at which the domain enters reset until it leaves it. An address that
a master nevertheless holds valid across the reset is taken after the
domain leaves reset and answered by its own address.

In release 1.3 the ready and valid outputs of the port slices are gated
after their flops by the synchronizer outputs, as in earlier releases, so
the rules of this section hold unchanged. A core reset clears the three
slices, and beats and words in them are dropped like primitives in flight.
Beats that the primitive slice accepted before a register reset wait in it
while the reset lasts and pass to the buffer afterwards. Each keeps the
camera sample of the edge at which the port accepted it, so the no-camera
rule above applies as in release 1.2.

8 Scan
======

In shift mode both clock ports carry the 100 MHz shift clock, ``scan_en`` is
1 and both resets are held released. The flops form eight chains from
``scan_in[k]`` to ``scan_out[k]``, whose lengths differ by two flops at most
(1,413 to 1,415 in release 1.1, CCU specification, section 11.1). The reset synchronizers are not scanned.
A bit that chain k takes from ``scan_in[k]`` at a rising edge appears at
``scan_out[k]`` after the next L - 1 rising edges, where L is the length of
the chain. It is complemented when L is odd, because every scan flop has an
inverted output only.

9 Port latency
==============

Release 1.3 adds a register slice at each stream port and three stages to
the projection pipeline, and keeps the throughput of 8 cycles a primitive
(CCU specification, section 2.5). A port latency is counted in core cycles
from the edge at which the port accepts a beat to the edge at which the unit
acts on it, and for verdicts from the edge at which the word register loads
to the first edge at which the word is shown at the port. The following
table gives the latencies of the two grades.

==============================================  ============  ===========
Path                                            Release 1.2   Release 1.3
==============================================  ============  ===========
Primitive port to the primitive framing         0             1
Verdict word register to the verdict port       0             1
Disparity port to the builder                   0             1
Projection pipeline                             10            13
Last primitive beat to its verdict at the port  29            34
==============================================  ============  ===========

The last row is the latency of a primitive that clears at first look with
nothing ahead of it and ``m_verdict_tready`` high. Back to back in a stream,
where the primitives ahead hold the engine, the same primitives took 32 cycles in
release 1.2 and 37 in release 1.3. Releases 1.0, 1.1, 1.4 and 1.5 have
the latencies of release 1.2. A partner must not count on a fixed latency from
a primitive to its verdict, only on the order of the words.
