.. ==========================================================================
.. integration.rst   Notes for placing the ccu in the vision SoC
.. ==========================================================================

======================
CCU integration notes
======================

1 Block
=======

The ``ccu`` is one flat ASAP7 hard block of 256.608 x 160.380 um with 22
``fakeram_256x64`` macros. It has 37,305 standard cells after synthesis and
44,508 after routing, taps and fill not counted, against a plan of about
50,000 (CCU specification, section 8.2). It abuts the stereo engine on its
west edge, takes primitives from and returns verdicts to the vision fabric
on its east edge, and is configured over AXI4-Lite from the north. Its
function, clocks and budgets are given in CCU specification, and its ports
and registers in CCU interface specification. Every figure below comes from
the closure layout of release 1.0, which the README names with its sign-off
run. Release 1.1 (ECO 1) keeps the pins, outline and LEF abstract of release
1.0 byte for byte and changes the Liberty figures, netlist, SPEF and GDS;
CCU change notice ECO 1 gives its figures. Release 1.2 gates the macro
clocks and keeps the same abstract (section 12), and so does release 1.3,
the 1.2 GHz grade (section 13).

2 Hand-off views
================

The block is handed over as the views of the following table, all written
by ``make handoff`` from the routed database that the sign-off judges.

==========================  ============================================
View                        Content
==========================  ============================================
``ccu.gds``                 merged layout of the block
``ccu.lef``                 abstract with pins, blockages to M7 and the
                            M8 and M9 supply pins
``ccu_ss.lib``              timing model at SS, 0.63 V, 100 C
``ccu_ff.lib``              timing model at FF, for hold
``ccu.v``                   gate-level Verilog of the routed block
``ccu_ss.spef``             parasitics at the slow RC corner
``ccu_ff.spef``             parasitics at the fast RC corner
``ccu_func.sdc``            constraints of the functional mode
``ccu_shift.sdc``           constraints of the scan shift mode
``setup_kit.sh``            kit set-up without the withdrawn 256x128
``macro_map.rst``           bank, content and place of every macro
``manifest.txt``            commit, sign-off verdict and SHA-256 of each
==========================  ============================================

The LEF and the two Liberty files are also committed under ``views/``, and
the sign-off checks that they equal a rebuild. Each Liberty file was written
in a session with its own corner alone, from the functional constraints
without a driving cell, so no port driver is counted into its arcs. The
Liberty's arcs are at nominal delay, so the SoC applies its own 5% cell
and wire derates to them, and it must time the block with propagated
clocks, because with ideal clocks the timer takes the block's tree out of
its checks.

3 Pins and supplies
===================

The pins are placed by interface as the following table gives.

==========  =============================================  =====
Edge        Pins                                           Layer
==========  =============================================  =====
West        ``s_disp_*``                                   M4
East        ``s_prim_*``, ``m_verdict_*``                  M4
North       ``s_axil_*``, and at the centre ``core_clk``,  M5
            ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
South       ``scan_en``, ``scan_in``, ``scan_out``         M5
==========  =============================================  =====

Signals inside the block route on M2 to M7, and the LEF blocks M1 to M7
over the whole block. M8 and M9 are free for the SoC above the straps. The
block's VDD and VSS pins are its straps on those two layers, 1.6 um wide at
a pitch of 10.8 um for each net, M8 horizontal and M9 vertical, starting
with VSS. The SoC grid connects to them from above.

4 Clocks
========

``core_clk`` (0.937 ns) and ``reg_clk`` (1.874 ns) must come from one source,
with every reg_clk rising edge on a core_clk rising edge, because the paths
between them are timed as synchronous paths and carry no synchronizer. The
AXI4-Lite port is timed on reg_clk, so the register bus master must run on
reg_clk or on a clock of the same phase.

The SoC balances the stereo engine's and the fabric port's clocks to the
insertion of the following table, from the clock pin to the register and
macro clock pins of the routed block, with the late derate.

==========  ======  ================  =========
Clock       Corner  Insertion         Mean
==========  ======  ================  =========
core_clk    SS      252 to 283 ps     262 ps
reg_clk     SS      269 to 281 ps     275 ps
core_clk    FF      143 to 163 ps     152 ps
reg_clk     FF      154 to 160 ps     157 ps
==========  ======  ================  =========

The limit is 350 ps at SS on both clocks. ``make check-clock`` and ``make
check-clock-ff`` print these figures.

5 Port budgets
==============

Every budget is the time taken outside the block, for inputs and outputs
alike, counted from the mean clock arrival at the block's registers. The
following table gives the outside budgets and the time that this leaves
inside the block after 28 ps of uncertainty.

===========================  ==========  ========  =======  ========
Interface                    Clock       Period    Outside  Inside
===========================  ==========  ========  =======  ========
Disparity                    core_clk    937 ps    375 ps   534 ps
Primitives and verdicts      core_clk    937 ps    470 ps   439 ps
AXI4-Lite                    reg_clk     1874 ps   840 ps   1006 ps
===========================  ==========  ========  =======  ========

The disparity budget assumes the stereo engine abuts the west edge. The
primitive and verdict budget assumes a fabric port across the cluster. The
port environment is a BUFx4 driver and a 10 fF load. The views read in a
wrapper with these budgets agree with the flat block to within 3 ps at the
ports (run record Hand-off views and their integration read).

6 Power and IR drop
===================

The static IR drop limit is 2% of 0.63 V, 12.6 mV on each rail, with every
macro counted at 3 mW. The block's own drop, from its M8 and M9 pins, is
given in the README's table. The SoC
grid's drop to those pins adds to it, so the SoC keeps its own grid within
the rest of the 2%. The block's figure, and its power, rest on the macro's
typical-only views and are estimates.

7 Resets
========

Each reset may be asserted alone and in any order, and the two need no
sequencing against each other. Each is synchronized to its own clock inside
the block, with both edges synchronous, so its clock must run for at least
the minimum length of the following table while its pin is low, at
power-up as at any other reset. A pulse given while the clock is stopped is
lost.

============  ==========  =========================
Reset         Clock       Minimum low
============  ==========  =========================
core_rst_n    core_clk    4 cycles, 3.748 ns
reg_rst_n     reg_clk     4 cycles, 7.496 ns
============  ==========  =========================

From power-up, the ready and valid outputs of a domain are undefined until
the second rising edge of its clock with its pin low, so the partners keep
their own valid and ready low until then. A domain leaves reset at the
second rising edge of its clock after the pin rises. A stream port can then
accept a transfer at the next edge, and the register port at the second
edge, since its ready signals are registered. While a register reset lasts, ``s_prim_tready``
is low. After a core reset, verdicts carry no-frame until the next frame is
complete. After a register reset, and from power-up, verdicts carry
no-camera until software writes COMMIT, so the camera must be committed
again after every register reset. The effect of each reset is given in CCU
interface specification, section 7.

8 Scan
======

In shift mode both clock ports carry the 100 MHz shift clock, ``scan_en`` is
1 and both resets are held released. The block has eight chains from
``scan_in[k]`` to ``scan_out[k]``, seven of 1,413 flops and chain 7 of
1,414, so a pattern shifts in 1,414 cycles. Chain 7 shifts 237 reg_clk
flops, passes the lockup latch ``scan_lockup_7`` (DLLx1, clocked from
reg_clk and open while it is low) and goes on through 1,177 core_clk flops.
The other chains hold core_clk flops only. SDFHx1 has only an inverted
output, so a chain inverts its data when it passes an odd number of
inversions, as the scan shift check reports for each chain. The clock gates
take ``scan_en`` on their test enable. The four reset synchronizer flops are
not scanned, so they load 1 within two shift cycles while the resets are
released.

9 SRAM views
============

The kit holds no layout of ``fakeram_256x64``, only its abstract and a
typical-only timing view. The GDS therefore holds the macros as references
to be filled from the memory release. Every figure that passes through a
macro rests on that typical view, read at every corner with a derate of 10%
in place of 5%. These are estimates: the Liberty arcs through the read path,
hold at the macro pins, the power of the macros and the block's static
drop.

10 Kit set-up
=============

The SoC must build its ASAP7 kit with ``flow/setup_kit.sh``, or an
equivalent step, so that no view of ``fakeram_256x128`` is read. The script
takes the platform from ``PLATFORM_SOURCE``, or from the installed flow's
ASAP7 platform, and writes a linked copy without the withdrawn macro to
``KIT_DIR`` (``build/kit/asap7`` by default). It stops if a file of the copy
still names ``fakeram_256x128``, or if the ``fakeram_256x64`` views are
missing::

    KIT_DIR=$PWD/kit/asap7 flow/setup_kit.sh

11 Rebuilding the views
=======================

Every view is rebuilt from a clean checkout with ``make signoff``. It runs
synthesis, every layout stage, ``make handoff`` and the sign-off command,
and then completes ``build/handoff/manifest.txt`` with the command's last
line. The manifest gives the commit, whether the work tree was clean, the
sign-off verdict line of the run and the SHA-256 of the routed DEF and
database and of every file in the folder. ``make release-views`` copies the
built LEF and Liberty into ``views/``, and ``make check-views`` times them in
a wrapper against the flat block at SS and FF.

12 Release 1.2
==============

Release 1.2 gates the clock of each pyramid macro by its chip enable, with
14 clock gates in the block (CCU change notice release 1.2). The function,
ports, registers, reset rules and port budgets are those of release 1.1.
It is a new layout with the pins, outline and grid of release 1.0, and its
LEF abstract equals release 1.0's byte for byte. Integration keeps the
abstract and takes the following new views from ``build/gated/handoff``:

- ``ccu_ss.lib`` and ``ccu_ff.lib``, with the same pins and new timing
- ``ccu.v``, the netlist with the 14 gates
- ``ccu_ss.spef`` and ``ccu_ff.spef``
- ``ccu.gds``

In shift mode ``scan_en`` is 1, and ``scan_en`` is the test enable of every
macro clock gate, so every gate is open and every macro clock pin sees each
shift edge. In the functional mode a macro clock pin rises only at the
edges at which the macro is accessed.

The SoC balances its clocks to the insertion of the following table, from
``make gated-check-clock`` and ``make gated-check-clock-ff`` on the routed
layout of release 1.2. The macro clock pins are traced through their gates.

==========  ======  ==================  =========  ===================
Clock       Corner  Insertion           Mean       Macro clock pins
==========  ======  ==================  =========  ===================
core_clk    SS      253.0 to 289.7 ps   268.6 ps   262.9 to 277.7 ps
reg_clk     SS      265.0 to 270.7 ps   268.3 ps   none
core_clk    FF      139.5 to 166.3 ps   152.1 ps   147.7 to 162.7 ps
reg_clk     FF      150.7 to 156.7 ps   153.6 ps   none
==========  ======  ==================  =========  ===================

The means of the two clocks now lie within 0.3 ps at SS, against 12.8 ps in
release 1.0, so the SoC's balance of section 4 must be taken from this
table for release 1.2. The limit stays 350 ps at SS on both clocks.

The power of release 1.2 on the workload run is 74.9 mW against release
1.1's 138.6 mW, from the sign-off record runs of both releases. Both are
Liberty estimates. The macro's model charges its clock pin on every edge
whatever the chip enable, and its views are typical only, so the saving on
silicon would be smaller. The static drop still counts every macro at
3 mW.

13 Release 1.3
==============

Release 1.3 is the 1.2 GHz speed grade ``ccu_1200`` of release 1.2, for a
fabric on LPDDR5X-9600. The function, the registers (ID still reads
0x0CC00002), the reset rules and the outside port budgets in picoseconds
are those of release 1.2. It is a new layout with the pins, outline and
grid of release 1.0, and its LEF abstract equals release 1.0's byte for
byte. The following table gives its clocks.

==========  ========  =========  ==================================================
Clock       Period    Frequency  Source
==========  ========  =========  ==================================================
core_clk    0.833 ns  1.2 GHz    an eighth of the fabric's data rate
reg_clk     1.666 ns  600 MHz    core_clk's source divided by two outside the
                                 block, every rising edge on a core_clk rising edge
shift       10 ns     100 MHz    on both clock ports, as in release 1.0
==========  ========  =========  ==================================================

The rules of section 4 hold for the new periods. The minimum reset lengths
of section 7 stay four cycles of each clock, 3.332 ns for ``core_rst_n``
and 6.664 ns for ``reg_rst_n``. The shift mode is that of section 8, and
``make grade-check-scan`` gives the chain lengths of the grade's netlist,
which holds more flops. The outside budgets are unchanged, so the
time inside the block is shorter, as the following table gives after 28 ps
of uncertainty.

===========================  ==========  ========  =======  ========
Interface                    Clock       Period    Outside  Inside
===========================  ==========  ========  =======  ========
Disparity                    core_clk    833 ps    375 ps   430 ps
Primitives and verdicts      core_clk    833 ps    470 ps   335 ps
AXI4-Lite                    reg_clk     1666 ps   840 ps   798 ps
===========================  ==========  ========  =======  ========

The grade is built from ``constraints/ccu_1200_func.sdc`` and
``constraints/ccu_1200_shift.sdc``, and the shift file reads release 1.0's
shift constraints unchanged. Integration keeps the abstract and takes the
following views from ``build/grade/handoff``, whose LEF and two Liberty
files are also kept under ``views/1_3``:

- ``ccu_ss.lib`` and ``ccu_ff.lib``, with the same pins and new timing
- ``ccu.v``, the netlist with the port slices and the longer projection
- ``ccu_ss.spef`` and ``ccu_ff.spef``
- ``ccu_func.sdc`` and ``ccu_shift.sdc``, written from the grade's
  constraints
- ``ccu.gds``

The stream ports have a register slice each, and the projection has three
more stages, which changes the latencies of CCU interface specification,
section 9. A verdict comes 5 cycles later after the last beat of its
primitive (34 cycles against 29 in the workload run), ``s_prim_tready``
falls up to two beats after the primitive buffer fills, and the block takes and holds
those beats. Outside a frame ``s_disp_tready`` rises one cycle after a
pyramid copy becomes free. The throughput of 8 cycles a primitive is
unchanged. A fabric that counts on a fixed latency from a primitive to its
verdict, or on ``s_prim_tready`` falling at the beat that fills the buffer,
must allow for the slices.

The SoC balances its clocks to the insertion of the following table, from
``make grade-check-clock`` and ``make grade-check-clock-ff`` on the routed
layout of release 1.3. The macro clock pins are traced through their gates.

==========  ======  ==================  ==============  ===================
Clock       Corner  Insertion           Mean            Macro clock pins
==========  ======  ==================  ==============  ===================
core_clk    SS      263.9 to 298.2 ps   279.3 ps        263.9 to 282.4 ps
reg_clk     SS      281.0 to 287.9 ps   284.5 ps        none
core_clk    FF      156.7 to 176.6 ps   167.4 ps        156.7 to 175.6 ps
reg_clk     FF      160.4 to 164.9 ps   163.2 ps        none
==========  ======  ==================  ==============  ===================

The limit stays 350 ps at SS on both clocks. The routed layout has a worst
setup slack of +27.5 ps at SS and a worst hold slack of +4.1 ps at
FF. The power on the workload run is 77.9 mW against the goal of
85 mW, a Liberty estimate on the macro's typical-only views, as in release
1.2. The static drop still counts every macro at 3 mW.

14 Release 1.4 and the two abstracts
====================================

Release 1.4 is the compact derivative ``ccu_compact`` of release 1.2 for a
smaller SoC, with the same function, registers, clocks, resets, scan and
outside port budgets, on a die of 236.304 x 147.690 um. It carries spare
cells for a later change in the metal layers alone. The following table
gives which abstract each SoC takes.

===============================  ============================  =========================
SoC                              Abstract                      Releases
===============================  ============================  =========================
Slot of 256.608 x 160.380 um     ``views/ccu.lef`` (41,155     1.0, 1.1, 1.2 and 1.3,
                                 um2)                          one LEF for all four
Slot of at most 34,980 um2,      ``views/1_4/ccu.lef``         1.4 and 1.5, one LEF
1.6:1                            (34,900 um2)                  for both
===============================  ============================  =========================

The compact abstract keeps every port's name, layer, edge and order along
the edge, so the SoC's channel plan holds, but the pin positions move with
the edge length (CCU change notice release 1.4, section 3). The supply pins
are the M8 and M9 straps of the same grid pitch. A top that changes from
release 1.2 to release 1.4 takes the new LEF and GDS, and the Liberty,
netlist and SPEF of ``build/compact/handoff``. The SDC files of section 5
apply unchanged, and the clock trees meet the same insertion cap, so the
top's clock balance of section 4 holds within the figures of the change
notice.

15 Release 1.5 (ECO 2)
======================

Release 1.5 is release 1.4 with SLVERR on every read or write of an
unmapped register word and ID 0x0CC00003 (CCU interface specification,
section 6.1), made in the metal layers alone with release 1.4's spare
cells. Ports, pins, outline, LEF abstract, clock trees, scan chains and
SDC files are release 1.4's. A top that changes from release 1.4 to
release 1.5 keeps the abstract and takes the new GDS, netlist and SPEF,
and the Liberty views of ``views/1_5``, from ``build/eco2/handoff``. The
SoC's bus monitor can log unmapped accesses from this release on. The
block decodes address bits 7:2 only, so its window on the register bus
must be 256 bytes, or the interconnect must answer every address above it
itself. The master and any monitor of the register port must be reset
with ``reg_rst_n``, since a register reset drops transfers without a
response (CCU interface specification, section 7). CCU change notice ECO
2 gives the mask set and the figures.
