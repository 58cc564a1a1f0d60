.. ==========================================================================
.. design_review.rst   Failing cases of the architecture and their fixes
.. ==========================================================================

======================
CCU design review
======================

1 Result
========

The architecture was reviewed before any design work, from the requirements
and the architecture alone. Each fault was shown with a concrete case worked
through the plan, and the architecture was then fixed. The cases are grouped
as ordinary operation (OP), limits, errors and mode changes (LM), budgets
(BU), further cases found in the architecture text (AR), changes that the
implementation makes to it (DP), release 1.2's clock gating of the
macros (CG), release 1.3's speed grade (SG), release 1.4's compact
derivative (CD), release 1.5's ECO 2 (EC) and the review of release 1.5's
register specification before the ECO was designed (SR). A change to the
architecture is reviewed the same way.

The following table gives each case, its severity, the fix and the testbench
run (``+test=NAME``) or flow run that covers it, with its result on the
RTL of the depth-48 netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 34 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - A primitive bound to the older frame is still descending when the
       newer frame becomes the read copy. Its deeper windows read the new
       copy, where the obstacle has moved, and the sphere clears although both
       frames block it.
     - high
     - Every sphere slot, queue entry and window in flight carries the copy
       bit of its primitive, which drives the copy select of its read. Only
       the write copy drives the port selects.
     - copy_switch (passes)
   * - OP-2
     - With no primitives for longer than a frame, a complete frame waits for
       a primitive boundary and the next frame is written over it in the same
       copy. Primitives then see a mixed pyramid, and the builder and descent
       meet on one single-port macro.
     - high
     - A complete frame becomes the read copy in the first cycle in which no
       primitive is partway through admission. Without a free write copy,
       ``s_disp_tready`` is low.
     - frames, copy_switch (pass)
   * - OP-3
     - A frame of 801 lines shows its fault only after it was made readable
       and used.
     - medium
     - A frame is complete at the ``s_disp_tlast`` of its 800th line. Later
       beats up to the next start of frame are dropped and counted, and the
       frame stays readable.
     - frames (passes)
   * - LM-1
     - With fb = 70 px m and z + r = 0.27 m the threshold is 259, which no
       8-bit entry reaches, so a sphere 0.24 m from a wall clears.
     - high
     - The threshold saturates at 255, a named divergence that only lowers
       it.
     - limits (passes), model test of LM-1
   * - LM-2
     - A negative radius inverts the rectangle and the sphere clears. A near
       limit of 0 with a sphere at z - r = 0 divides by zero.
     - high
     - The sphere is blocked before any division when r is negative or z - r
       is at most the larger of the near limit and one LSB.
     - limits (passes), model test of LM-1
   * - LM-3
     - A ready output held high completes an AXI4-Lite write at the edge at
       which the reset takes effect, and the write is lost. After a core reset
       in mid-primitive, the remaining beats are framed with the next
       primitive's, and each later primitive mixes two IDs.
     - high
     - Ready and valid are gated by the synchronizer output. A group of beats
       that is not four beats of one ID is discarded and counted, and framing
       restarts after its ``s_prim_tlast``. The effect of each reset is
       specified.
     - core_reset, reg_reset, resets, framing (pass)
   * - LM-4
     - Two register writes a few cycles apart give one sphere the new fx and
       the old cx, and its rectangle misses an obstacle.
     - high
     - Staged constants take effect by a commit. The core holds two active
       sets, loads at primitive boundaries, and every primitive carries the
       index of its set.
     - commit (passes)
   * - LM-5
     - With ``m_verdict_tready`` low for 10 ms, undecided primitives hold both
       copies and the builder stalls the stereo engine for longer than a
       frame.
     - medium
     - A primitive releases its copy once decided, and its word waits in the
       verdict queue with its frame number.
     - backpressure (passes)
   * - BU-1
     - A macro clock pin (25 fF) loads a leaf like about 54 flops. Two macros
       added to an existing leaf put it near 382 ps and past the 227 ps slew
       of the macro's table.
     - high
     - The 22 macro clock pins are core_clk sinks from the start, with a leaf
       for each macro row in each channel.
     - clock tree insertion report: 22 macro pins on 11 leaves, core_clk
       245 to 284 ps at SS (first routed run)
   * - BU-2
     - A one-cycle core pulse launched on an odd core edge is never sampled by
       reg_clk, so half the dropped frames go uncounted while timing passes.
     - high
     - Events are counted in the core domain and read as levels, and a
       reg_clk strobe is taken by the core on exactly one core edge.
     - registers, commit (pass)
   * - BU-3
     - An entry of about 89 bits costs about 48 um2, so 24 to 48 entries move
       utilization from 53.1% to 55.9% if the outline is fixed first.
     - medium, accepted in part
     - The outline is taken from the synthesis that follows the choice of
       depth. The depth stays the size parameter.
     - first and second synthesis cell counts (run record of the first
       synthesis)
   * - BU-4
     - The array centre lies in a 1 um gap between column pairs where no
       buffer fits, and the reg_clk trunk would run 160 um down and back for
       sinks near its pin.
     - low
     - The core_clk trunk ends at the top of the channels. The reg_clk tree
       stays in the north strip, delayed only to balance.
     - clock tree insertion report: reg_clk 272 to 284 ps, mean spread
       19 ps against core_clk (first routed run)
   * - BU-5
     - The depth left open by BU-3 could be set below the queue's worst case
       (16 entries), so a push can find the queue full, or set from the
       estimate, so the block misses its cell count.
     - medium
     - The depth starts at 32. After the first synthesis it is set within 24
       to 48 to come nearest 50,000 cells, and never below 16.
     - depth 48 chosen from the first synthesis (36,480 cells at 32,
       37,643 at 48); placement timing met
   * - AR-1
     - The builder is given the copy that holds a complete frame not yet
       switched to reading, because that copy is neither read nor bound. The
       next start of frame overwrites the waiting frame, and a switch in
       mid-write exposes a half-written pyramid.
     - high
     - A READY copy is never free for writing, and ``s_disp_tready`` stays
       low on the start-of-frame beat until the switch.
     - frames, copy_switch (pass)
   * - AR-2
     - A commit read from the staging registers mixes with staging writes made
       after it, and a core reset loses a commit that the core had not yet
       loaded.
     - high
     - A commit copies the staging set into a committed set at one reg_clk
       edge. The core loads only that set, at a primitive boundary and after
       every core reset.
     - commit, core_reset (pass)
   * - AR-3
     - An asynchronous reset assertion reaches live ready and valid logic
       between clock edges, so a partner can see ready fall within a cycle
       and a transfer is neither clearly taken nor refused.
     - high
     - Both edges of each reset are synchronized, and ready and valid are
       gated by the clocked synchronizer output only. The added latency is
       counted in the minimum reset length.
     - resets, core_reset, reg_reset (pass)
   * - AR-4
     - Spheres are admitted before the framing of their primitive is known. A
       verdict is sent for a primitive that is later discarded, and a
       primitive stalled after its first beat holds admission partway, so the
       frame switch does not come.
     - high
     - A primitive is buffered until its fourth beat passes the framing
       checks.
     - framing, copy_switch (pass)
   * - AR-5
     - A register reset alone returns the committed camera set to its reset
       values while the core runs. With fx = fy = 800 px and fb = 80
       committed and reg_rst_n pulsed for four reg_clk cycles, a sphere at
       x = 1.0, y = 0, z = 2.0, r = 0.1 m projects to tile columns 114 to
       126 in place of 122 to 137, a pole at columns 127 to 137 of disparity
       60 is never tested, and the sphere is reported clear. The same holds
       from power-up before the first COMMIT.
     - high
     - A camera-committed bit beside the committed set is cleared by the
       register reset and set by COMMIT. A primitive sampled without it is
       blocked at sphere 0 with the no-camera flag, verdict bit 21, and the
       bit reads as STATUS bit 2.
     - camera_reset, power_up, core_reset (pass)
   * - AR-6
     - With synchronous assertion a reset needs its clock. For the first
       edges after power-up the synchronizers, and m_verdict_tvalid and
       s_prim_tready behind them, are unknown, and a pulse given while a
       clock is stopped never reaches its domain.
     - medium
     - The synchronous assertion stays, because it answers AR-3. Each clock
       must run for the minimum reset length with its pin low, the ports are
       undefined until the second edge of their own clock with the pin low,
       and partners keep valid and ready low until then (CCU interface
       specification, section 7).
     - power_up, from a random start with the synchronizer flops loaded
       with 1 before the pins fall (pass)
   * - DP-1
     - Levels 6 to 8 are stored in flops, but no window ever starts above
       level 5, because the level-5 window covers the whole image.
     - low
     - Levels 6 to 8 are not stored.
     - verdicts (passes)
   * - DP-2
     - The compare masks with the parent's hot entries, which costs a mask in
       every queue entry and window in flight and never removes a hit, because
       a hot child entry inside the rectangle implies a hot parent in the same
       copy.
     - low
     - The compare masks with the rectangle only.
     - verdicts, workload (pass)
   * - DP-3
     - Eight chains of similar length cannot also keep the reg_clk flops on
       chains of their own, because the block has 237 reg_clk flops against
       11,068 core_clk flops. With chain 7 for the reg_clk flops alone,
       every pattern shifts about 1,580 cycles where 1,414 would do.
     - low
     - The eight chains are cut from one order and differ by one flop at
       most (1,413 or 1,414). Chain 7 shifts its reg_clk flops first, then
       passes to 1,177 core_clk flops through one lockup latch clocked from
       reg_clk and open while it is low.
     - scan shift simulation, layout check of chain balance and lockup
       latches with its seeded faults, shift timing through the latch at SS
       and FF (pass)
   * - DP-4
     - A queue entry with a 64-bit hot mask and a cursor (about 89 bits) is
       larger than the enumeration needs.
     - low
     - An entry holds the window and a 24-bit mask of children not yet
       issued (43 bits). The children and their order are unchanged.
     - workload, verdicts (pass); queue assertions in the RTL
   * - BU-6
     - Back-to-back primitives that clear at first look with spheres starting
       at level 5 each reserve B(5) = 16 queue entries from admission until
       their slots free, so a 48-entry queue admits three at a time and a
       primitive takes 20 cycles (14 at level 4, 9.3 at level 3) against 8.
     - high
     - Admission reserves no queue space. A root is issued only onto an
       empty queue, and the queue is then proved to hold at most 16 entries
       whatever the spheres in flight (CCU specification, section 7.2).
     - workload (fails above 8 cycles at any start level; passes)
   * - CG-1
     - A gate whose enable is tied high, or takes the other copy's read as
       an extra term, passes edges while its macro's chip enable is low.
       The macro makes no access, every verdict and cycle count stays that
       of release 1.1, and the bench of release 1.1 passes. Only the power
       moves, and the sign-off's mutant draw replaces a mutant that changes
       no output, so nothing checks the one change of the release.
     - high
     - The gating is checked apart from the bench. For each of the 14 gates
       the macro clock must rise in exactly the cycles in which its chip
       enable is high in the functional mode, and at every edge while
       ``scan_en`` is 1, and the edges of each gate are printed.
     - ``make check-gating`` on the RTL and ``check-gating-netlist`` on the
       routed netlist (pass). ``make test-gating`` refuses a gate tied open
       (``c1_l1b0``, 256,358 edges with the chip enable low) and a gate with
       the other copy's read as an extra term (``c0_l23``, 60 edges). The
       same two faults are the ``[[fault]]`` entries of
       ``signoff/ccu_gated.toml``, both refused in the sign-off record run
       of release 1.2. From release 1.3 the check runs a stream of four
       frames under primitive traffic, with both copy assignments, each
       copy read while the other is written, verdict back-pressure and a
       core reset of minimum length in mid-frame, and fails when a case is
       not reached. It refuses a third fault, a gate that also opens while
       the other copy is written (``c1_l0b2``, 558 edges), which the first
       stimulus passed. It passes on the RTL and routed netlist of releases
       1.2 and 1.3.
   * - CG-2
     - The clock tree script makes the 22 macro clock pins sinks, with a
       leaf for each macro pair. Behind gates those pins sit on 14 gated
       nets, so the script finds no macro pin on core_clk, or puts a gate
       after each leaf as a stage that the tree must balance against every
       flop. A gate in the SRAM wrapper gives 22 gates, two on one enable for
       each base bank.
     - medium
     - 14 gates in the pyramid memory wrapper, one for each logical bank and
       copy. ``flow/cts.tcl`` hangs each gate under the leaf that fed its
       macros, where it drives them through a buffer of its own, and
       ``scripts/report_clock.tcl`` traces each macro clock pin back to its
       gate. The target stays 300 ps under the 350 ps cap.
     - ``make gated-check-clock`` and ``gated-check-clock-ff`` (pass): 14
       gates with all 22 macros behind them, core_clk 253.0 to 289.7 ps at
       SS with the macro pins at 262.9 to 277.7 ps, and 139.5 to 166.3 ps at
       FF with the macro pins at 147.7 to 162.7 ps, reg_clk 265.0 to 270.7
       ps at SS and 150.7 to 156.7 ps at FF. Release 1.0 rebuilt with the
       changed scripts equals the sums of its run record (``make
       check-release-sums``, pass).
   * - SG-1
     - A register slice drives each ready and valid output from a flop that
       takes the synchronized reset. The flop falls one edge after the
       synchronizer output, so a handshake completes on the edge at which
       the port must already be closed. A beat taken then is lost although
       the fabric counts it sent, and a verdict leaves although the core
       reset drops primitives without verdicts.
     - high
     - Every ready and valid output of a slice is gated after its flop by
       its domain's synchronizer output, and ``s_prim_tready`` by both
       (``rtl/ccu_skid_buffer.sv`` of the grade's patch). The reset rules of
       CCU specification, section 4.1 are unchanged, since the assertion
       is synchronous through two flops.
     - ``make check-port-reset`` on release 1.3's RTL (pass, 49 resets of
       minimum length a run, core, register and both, among them all four
       primitive and verdict handshake signals high as the pin falls, no
       handshake from the edge after the synchronizer output falls until
       the domain leaves reset). ``make test-port-reset`` refuses a slice
       whose ready is not gated (PORT RESET FAIL, 144 primitive handshakes
       in reset), and the same fault is a ``[[fault]]`` entry of
       ``signoff/ccu_1200.toml``.
   * - SG-2
     - A base window takes its rows from all four base banks, whose channels
       are up to 139 um apart, so a row rotation beside each bank is a 4:1
       choice across the array, and the descent loop's stages miss 0.833 ns.
     - low
     - The loop keeps its four stages and every cycle count. The select
       stage keeps a copy of the stack head, forms the next child for each
       source and only chooses among them, and takes the 24 candidate child
       addresses summed in the compare stage. The compare stage searches the
       children of each level side by side. Slot release and counts are
       formed from flops. The masks were not rotated into bank order,
       because the compare stage met without it.
     - Worst setup path of each stage at SS on the routed layout of release
       1.3 (``make grade-paths``): issue +82.1 ps, read +72.5 ps, compare
       +57.6 ps, select +33.8 ps. The module equals release 1.2's cycle for
       cycle in a co-simulation of 32 million cycles; the sequential
       equivalence proof of the module did not finish. The released bench
       measures the four-cycle step.
   * - SG-3
     - The grade's locked limits hold no power goal, so a layout of 90 mW
       would pass.
     - low
     - ``signoff/ccu_1200.toml`` has the goal ``power_mw`` at most 85.
     - The goals check of the grade's sign-off (pass, 77.9 mW in the record
       run of release 1.3).
   * - SG-4
     - The port slices and projection stages add about 490 flops and their
       selects on release 1.0's outline, so the layout cannot start at 54 %
       utilization.
     - low
     - The outline is fixed and the utilization measured and recorded.
       ``scripts/check_layout.py --utilization measure`` reports it.
     - ``make grade-check-layout`` (pass): 56.05 % at the floorplan, 61 %
       after routing, on 256.608 x 160.380 um.
   * - CD-1
     - With the east strip at about 40 um on the compact die, the west strip
       is about 7 um and its row pieces fall under the 14 um that the
       floorplan keeps beside a macro, so the builder's cells lose the strip
       next to the disparity pins.
     - high
     - The west strip takes 30 % of the spare width but at least 15.1 um,
       so that its row pieces keep 14 um in whole sites. The east strip
       takes the rest (about 32 um).
     - ``make compact-study``: at 14.98 um the floorplan dropped 486 row
       pieces and the west strip held 219 um2 of rows. At 15.12 um it holds
       2,058 um2 of rows and 3,507 cells (696 um2, 34 %), 3,108 of them the
       builder's. Global-route overflow 11 against release 1.2's 23, map in
       run record release 1.4.
   * - CD-2
     - A spare flop kept from optimization stops the clock tree builder.
     - medium
     - Only spare gates and tie cells are kept (``spare_*``). Spare flops
       are left free.
     - Clock tree stage of release 1.4 (pass). All 42 spare flops are leaf
       sinks (``make compact-check-spares``: 40 on core_clk and 2 on
       reg_clk behind tree leaves). Insertion 252.5 to 321.2 ps at SS on
       ``core_clk`` (``make compact-check-clock``).
   * - CD-3
     - One reg_clk spare flop cannot take a two-bit register field, and 30
       clusters do not cover the four channels and thin strips at a 20 um
       pitch.
     - medium
     - Two clusters in the register file region have reg_clk flops on
       chain 7's reg_clk part ahead of its lockup latch, and the cluster
       count follows from a 20 um pitch in each region.
     - ``make compact-check-spares`` (pass): 42 clusters of 15 cells,
       largest distance to each kind 18.9 to 19.8 um (limit 22 um), 2
       reg_clk flops. ``make compact-check-scan`` (pass) with the spare
       flops on their chains (1,418 and 1,419 flops, chain 7 240 reg_clk
       and 1,178 core_clk).
   * - CD-4
     - Pins copied from release 1.2 lie outside the compact die, and pins
       placed anew take the placer's order, so the frozen pin order fails.
     - medium
     - Each pin takes release 1.2's position scaled along its edge to the
       new edge length, snapped to its layer's next free track at no less
       than the source's closest spacing, clock pins within 6 um of the
       north centre.
     - The sign-off's frozen check of ``ccu_compact`` against release 1.2's
       final DEF, with ports and pin order kept (pass).
   * - CD-5
     - The layout check holds utilization to 54 +- 1 % on any outline but
       release 1.0's, which the compact die cannot meet.
     - high
     - Releases 1.0 to 1.3 keep 54 % and release 1.0's die. The derivative's
       die is set by its slot, and the layout check takes it (``--die``)
       with the utilization measured.
     - ``make compact-check-layout`` (pass): die 236.304 x 147.690 um,
       1.6000:1, 34,900 um2, 64.02 % at the floorplan. The check on release
       1.2's layout with release 1.0's die and the 54 % target passes
       unchanged (54.13 %).
       The clean ``make signoff`` of 89df95d ran the layout checks of
       releases 1.1 to 1.4 and release 1.0's own through its faults check
       (all pass).
   * - EC-1
     - The first ECO 2 (ZERO_INVALID from reset) changed no verdict of any
       frame, since INVALID resets to 0 and the builder already counts a
       zero pixel as 255, so masks would be cut for no change of function.
     - high
     - ECO 2's function is replaced: release 1.5 answers an access to an
       unmapped register word with SLVERR and reads ID 0x0CC00003 (CCU
       interface specification, section 6.1), and the changed specification
       was reviewed before the ECO was designed (cases SR-1 to SR-7).
     - ``+test=responses`` (pass in the record run of ``ccu_eco2``, run record
       ECO 2, section 12).
   * - EC-2
     - An ungated ID term ORed at read data bit 0's flop input changes RDATA
       while RVALID is high, when the next address offered is 0x00.
     - medium
     - The term is gated by ``read_fire``, and the error flops take the same
       held form (``eco/eco_2_changes.tsv``: ``r_id_fire``,
       ``r_data0_next``, ``r_next``, ``w_next``).
     - The sign-off's equivalence of the ECO netlist against the synthesis
       of the patched RTL (pass in the record run of ``ccu_eco2``). The
       ``responses`` test holds a read of INVALID with RREADY low while a
       read of 0x00 is offered, and an unmapped read while 0x00 is offered,
       with RDATA and RRESP checked stable (pass in the record run; the hand
       mutant ``m6`` of ``make eco2-hand-mutants``, which loads the read error
       flop in every cycle, is caught by the register run).
   * - EC-3
     - The bench's port rules fail any response but OKAY, the unmapped case
       expects OKAY and every ID check expects 0x0CC00002, so values edited
       alone would lose the cases that the release is about.
     - medium
     - The patch replaces the OKAY rule with the expected response of each
       transfer, extends the stability rule to RRESP and BRESP, keeps the
       unmapped case with SLVERR expected and lists every edit in CCU
       change notice ECO 2, section 6.
     - The patched bench (12 runs pass in the record run of ``ccu_eco2``) and
       the sign-off's mutants on the patched
       copy (96.7 % and 95 %, the survivors those of release 1.4; the draw put
       none into the ECO's lines, so ``make eco2-hand-mutants`` judges six
       mutants of the decode and error flops: 6 of 6 caught).
   * - EC-4
     - The hand-off left out the kit set-up script and the macro map.
     - low
     - ``make eco2-handoff`` copies ``flow/setup_kit.sh`` and
       ``doc/macro_map.rst`` with the views, and the manifest lists them.
     - ``build/eco2/handoff`` holds 11 files with the manifest; the release
       run of ``ccu_eco2`` (``SIGNOFF PASS ccu_eco2: 32 passed; not applicable:
       antenna, levels``, release true, nothing not run).
   * - SR-1
     - The error flops have no reset, so a response that merely holds its
       flop is unknown from power-up until the first transfer of its
       channel. The four-state check reads both response ports every
       ``reg_clk`` cycle, and the text said a response is not defined while
       its valid is 0.
     - high
     - Bit 1 of each response is ANDed with its valid, so a response is 0
       (OKAY) while its valid is 0 (CCU interface specification, section
       6.1; two NOR2 spares on the inverted valids in the ECO).
     - ``make eco2-check-four-state`` passes; the fault
       ``response_ungated`` of ``signoff/ccu_eco2.toml`` (the gate removed)
       makes it fail with 68 unknown response cycles. The bench checks both
       responses in every register cycle, OKAY while their valid is low
       (``+test=registers,...,core_reads``, pass in the record run); on the
       same ungated variant the register run fails with ``BRESP not OKAY while
       BVALID is low``.
   * - SR-2
     - Which transfers a register reset drops, and what a master must do
       across it, could not be decided: a handshake at the entry edge, an
       address held valid across the reset, a response waiting at the entry
       edge.
     - medium
     - CCU interface specification, section 7 gives the boundary edge, the
       master's and monitor's reset with ``reg_rst_n`` and the answer to an
       address held across the reset.
     - ``+test=reset_edges``: a write taken at the entry edge gets no response
       and changes no register, a read offered before the entry edge and held
       across the reset is answered once by its own address, and SLVERR
       responses waiting at the entry edge are dropped, with the pin falling in
       either phase of ``reg_clk`` (pass in the record run of ``ccu_eco2``).
   * - SR-3
     - The interface specification did not say what releases 1.4 and 1.5
       are outside section 6.1 (slices, latencies, clocks).
     - medium
     - Section 1 says both have release 1.2's ports, clocks, function and
       latencies, and section 9 lists them with release 1.2's latencies.
     - The patched bench runs release 1.2's latency and timing expectations
       unchanged on release 1.5 (pass in the record run: 8 cycles a clear
       primitive and 4 a descent step, and the workload test checks the 29 core
       cycles from a clear primitive's last beat to its verdict).
   * - SR-4
     - The block decodes eight address bits, so in a larger SoC window an
       address above 0xFF aliases onto a mapped word and is answered OKAY.
     - medium
     - CCU interface specification, section 6.1 and CCU change notice ECO
       2, section 5 require a 256-byte window or an interconnect that
       answers above it.
     - Not testable at the block's ports, which have eight bits. Left to
       the SoC's address-map check.
   * - SR-5
     - When the first transfer after a register reset can be taken was not
       given, and the integration notes gave the next edge, which is wrong
       for the register port.
     - medium
     - CCU interface specification, section 6 gives when a transfer is
       taken and the second edge after reset; the integration notes,
       section 7 give the register port's second edge.
     - ``+test=reset_edges``: ready is low in the first cycle after a register
       reset and high in the second, and the handshake is taken at the second
       edge, for mapped and unmapped words (pass in the record run).
   * - SR-6
     - A write with no strobe was listed among the OKAY accesses without
       saying "to a mapped word".
     - low
     - Section 6.1 says mapped words answer OKAY with any strobes, none
       included, and unmapped words SLVERR with any strobes.
     - ``+test=responses``: writes with no strobe and with partial strobes to
       0x08, 0xFC and 0x0B answer SLVERR, to 0x10, 0x28, 0x04 and 0x41 OKAY,
       and FX, STATUS, INVALID and VERDICTS are checked after them (pass in the
       record run).
   * - SR-7
     - "A core reset does not touch the responses" was true only of the
       response code, since reads of STATUS and the counters change, within
       one ``reg_clk`` cycle of the reset in either order.
     - low
     - Section 6.1 gives the response codes unchanged and the read data
       before or after the reset within that cycle.
     - ``+test=core_reads``: back-to-back reads of DONE, STATUS and 0x44 with
       the core reset falling at four offsets; every read more than two core
       cycles from the entry edge gives the value before or after as the model
       holds it, and the response codes do not change; VERDICTS read at and one
       cycle after its handshake edge (pass in the record run).
