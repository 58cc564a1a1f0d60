.. ==========================================================================
.. release_1_2.rst   Change notice of release 1.2, gated macro clocks
.. ==========================================================================

====================================================================
CCU change notice: release 1.2, SRAM clocks gated by chip enable
====================================================================

1 Change
========

Release 1.2 gates the clock of each pyramid macro by the chip enable that
the macro samples at that edge. A macro clock pin therefore rises only at
the edges at which the macro is accessed, and at every edge while
``scan_en`` is 1. The function, the ports, the registers and every cycle
count are those of release 1.1 (CCU change notice ECO 1). ID still reads
0x0CC00002, because software sees no difference between the two releases.

The 22 macros have 14 chip enables, one for each logical bank and copy:
base banks 0 to 3, level-1 banks 0 and 1, and the shared level-2/3 macro,
in each copy. The lo and hi macros of a base bank share their enable, and
so share their gate. The gates of the following table are instances in
the pyramid memory wrapper ``u_mem``, one in each copy k (0 or 1).

================  ===========================  ================================  ======================
Logical bank      Gates                        Macros behind the gate of copy k  Enable
================  ===========================  ================================  ======================
Base bank 0       ``u_clock_gate_c0_l0b0``,    ``u_sram_ck_l0b0_lo`` and         ``base_enable[k][0]``
                  ``u_clock_gate_c1_l0b0``     ``u_sram_ck_l0b0_hi``
Base bank 1       ``u_clock_gate_c0_l0b1``,    ``u_sram_ck_l0b1_lo`` and         ``base_enable[k][1]``
                  ``u_clock_gate_c1_l0b1``     ``u_sram_ck_l0b1_hi``
Base bank 2       ``u_clock_gate_c0_l0b2``,    ``u_sram_ck_l0b2_lo`` and         ``base_enable[k][2]``
                  ``u_clock_gate_c1_l0b2``     ``u_sram_ck_l0b2_hi``
Base bank 3       ``u_clock_gate_c0_l0b3``,    ``u_sram_ck_l0b3_lo`` and         ``base_enable[k][3]``
                  ``u_clock_gate_c1_l0b3``     ``u_sram_ck_l0b3_hi``
Level-1 bank 0    ``u_clock_gate_c0_l1b0``,    ``u_sram_ck_l1b0``                ``l1_enable[k][0]``
                  ``u_clock_gate_c1_l1b0``
Level-1 bank 1    ``u_clock_gate_c0_l1b1``,    ``u_sram_ck_l1b1``                ``l1_enable[k][1]``
                  ``u_clock_gate_c1_l1b1``
Levels 2 and 3    ``u_clock_gate_c0_l23``,     ``u_sram_ck_l23``                 ``l23_enable[k]``
                  ``u_clock_gate_c1_l23``
================  ===========================  ================================  ======================

Each gate is an instance of the project's clock gate wrapper
``ccu_clock_gate``, which holds the kit's latch-based ``ICGx1``. Its enable
is the chip enable and its test enable is ``scan_en``. The SRAM wrapper
``ccu_sram_256x64`` takes the gated clock in place of ``clk``, and its
chip enable, write enable, address and data are unchanged.

The change is one patch, ``gated/clock_gating.patch``, to the pyramid
memory wrapper. ``make gated-src`` applies it after ``eco/eco_1.patch`` to a
copy of the sources in ``build/gated/src``, and the committed RTL of
release 1.0 stays as it is. The bench of release 1.1 runs on the patched
copy unchanged.

2 Place of the gates
====================

The pyramid memory wrapper forms each chip enable in the port select of
its bank and copy, from the builder's write request and the descent
engine's read request. Each gate stands beside that port select and takes
the same signal. One gate for each chip enable gives 14 gates. A gate in
the SRAM wrapper would give 22 gates, two on one enable for each base bank,
each with its own latch and its own sink on the tree.

The enable is the combinational chip enable of the cycle. The gate's latch
must hold it before the gate's clock pin rises, which at SS is 72 to 78 ps
ahead of its macro clock pins in the layout (section 3). A path into a gate
enable therefore has that much less time than the same path into the
macro's own enable pin. Section 6 gives the margin.

3 Clock tree
============

In releases 1.0 and 1.1 each of the 11 macro pairs has a leaf of its own, a
``BUFx6f`` placed between the two clock pins across the channel (CCU
specification, section 10.4). Release 1.2 keeps these leaves, and the clock
pin of each gate is a sink of the leaf that fed its macros. In the top and
middle rows a pair holds the lo and hi macros of one base bank and copy, so
each of these 8 leaves drives one gate with two macros. In the bottom row a
pair holds both copies of one level-1 bank or of the level-2/3 macro, so
each of these 3 leaves feeds two gates of one macro each.

Each gate drives its macro or macros through a ``BUFx6f`` of its own
(``sram_clock_gated_0`` to ``sram_clock_gated_13``), and the tree builder
puts one ``BUFx12f`` before each macro clock pin behind it, as it did
behind the leaf in release 1.0. The gate alone cannot meet the 60 ps clock
pin slew limit at SS. From the kit's Liberty at SS, with 50 ps at its clock
input, the rise transition of ``ICGx1`` at 46 fF (about two macro clock
pins) is about 530 ps, and even the strongest gate of the kit
(``ICGx8DC``) gives about 70 ps at that load. The gate and its buffer are
placed at the middle of their macros' clock pins (``flow/cts.tcl``,
section Macro leaves). The gates keep the ``ICGx1`` of synthesis, because
every ``ICG`` cell is barred from repair in the clock tree and routing
stages.

Figure 1 shows the routed layout of release 1.2 with the 14 gates and
their 14 buffers in black. In the top and middle rows a gate stands in the
middle of its channel at the height of the clock pins, near the top edge of
the macros. In the bottom row the two gates of a pair stand at the two
sides of the channel, each beside the clock pin of its own macro.

.. figure:: images/ccu_gated.png
   :width: 100%

   Figure 1. Standard cells of the routed layout of release 1.2 by unit,
   with the macro clock gates and their buffers in black. Fill and tap
   cells are not drawn. ``make gated-pictures`` draws it from the routed
   DEF.

The tree builder balances the macro pins behind gate and buffer against
the flops, so the gate's delay is taken back earlier in the trunk. The gate
clock pins are reached at 188 to 205 ps at SS, where release 1.0's macro
pins are reached at 252 to 273 ps. The gate delay is 19.5 to 21.7 ps at SS
and 10.5 to 11.5 ps at FF. The following lines are from ``make
gated-check-clock`` on the layout of release 1.2::

    clock: core_clk at SS insertion 253.0 to 289.7 ps, mean 268.6 ps, over 11093 pins (22 macros), latest u_mem.g_copy[1].g_level4[2].row_q[61]$_DFF_P_/CLK, limit 350 ps: PASS
    clock: core_clk at SS macro clock pins 262.9 to 277.7 ps, mean 271.4 ps, registers alone mean 268.6 ps
    clock: reg_clk at SS insertion 265.0 to 270.7 ps, mean 268.3 ps, over 240 pins (0 macros), latest u_regs.cam_cx[3]$_SDFF_PP0_/CLK, limit 350 ps: PASS
    clock: gate u_mem.u_clock_gate_c0_l0b0.u_icg at SS: clock pin 197.1 ps, gate delay 19.7 ps, macro clock pins u_mem.u_sram_c0_l0b0_hi.u_macro 273.4, u_mem.u_sram_c0_l0b0_lo.u_macro 273.5
    clock: 14 macro clock gates, 22 macros behind them and 0 without, 14 gates expected: PASS
    clock: mean insertion of core_clk less reg_clk 0.3 ps, limit 30 ps: PASS
    clock: worst clock pin slew 50.4 ps at u_prim_in.g_entry[1].g_beat[0].beat_data[30]$_DFF_P_/CLK, limit 60 ps: PASS

The following table compares the insertion of both releases at SS and FF.
Release 1.2's figures are from ``make gated-check-clock`` and ``make
gated-check-clock-ff``. Release 1.0's are from the same script
(``scripts/report_clock.tcl``, the script of ``make check-clock`` and
``check-clock-ff``) on release 1.0 as rebuilt in ``build/ccu``, whose clock
trees release 1.1 kept.

============================  ===============  ===============  ===============  ===============
Figure, ps                    1.0 at SS        1.2 at SS        1.0 at FF        1.2 at FF
============================  ===============  ===============  ===============  ===============
Gate clock pins               none             187.9 to 204.8   none             106.7 to 121.8
Gate delay                    none             19.5 to 21.7     none             10.5 to 11.5
Macro clock pins              251.7 to 273.3   262.9 to 277.7   145.6 to 156.5   147.7 to 162.7
Macro clock pins, mean        262.0            271.4            150.9            155.4
core_clk registers, mean      262.2            268.6            151.5            152.0
core_clk, all pins            251.7 to 282.7   253.0 to 289.7   142.7 to 163.1   139.5 to 166.3
reg_clk                       268.7 to 280.7   265.0 to 270.7   153.9 to 159.8   150.7 to 156.7
Mean core_clk less reg_clk    -12.8            +0.3             -5.0             -1.6
Worst clock pin slew          52.3             50.4             31.8             30.1
============================  ===============  ===============  ===============  ===============

Both clocks stay under the specification's 350 ps at SS, and the latest
pin at 289.7 ps is a flop. The macro clock pins sit 9.4 ps later at SS and
4.5 ps later at FF than in release 1.0, measured by their means, and 2.8 ps
and 3.4 ps after the register mean of their own layout.

4 Layout
========

Release 1.2 is a new layout of the patched sources. ``gated/gated.mk`` runs
release 1.0's stages from synthesis to the hand-off views in
``build/gated``, with release 1.0's floorplan script, macro places, power
grid and outline. The pin placer's result moves with the netlist, so the
floorplan takes every pin shape from release 1.0's floorplan
(``build/ccu/1_floorplan.def``, the ``copy_pins`` step of
``flow/floorplan.tcl``). Its log gives 368 pins copied and 54.13 %
utilization at the floorplan, against 54.06 % for release 1.0. Placement,
scan stitching, the clock tree, timing repair and routing are made anew
from synthesis, so no cell place of release 1.1 is kept.

The LEF abstract written from this layout equals release 1.0's byte for
byte (``make gated-check-abstract`` compares it with ``views/ccu.lef``), so
integration keeps the abstract and takes the new Liberty, netlist, SPEF and
GDS. The ``[frozen]`` table of ``signoff/ccu_gated.toml`` holds ports, pin
shapes, pin order and outline to release 1.1's routed layout.

The route stage has one step more. In the new layout hold repair added
2,905 hold buffers and left two slew misses, where its ``HB1`` delay cells
drove the write data pins of two macros above the 320 ps slew limit.
``flow/route.tcl`` therefore repairs slew and capacitance once more, and
hold after it, but only when such a miss is left after hold repair. In
release 1.2 this resized 42 cells, added 2 buffers and then 332 hold
buffers (``build/gated/ccu/route.log``). Release 1.0 has
no such miss, so the step does not run there. Release 1.0 rebuilt with the
changed floorplan, clock tree and route scripts gives hand-off files equal
to the SHA-256 sums of run record Release 1.0 (``make
check-release-sums``).

5 Power
=======

The following table gives the power of the workload run in both releases.
Release 1.1's figures are from its sign-off record run, and release 1.2's
from the sign-off record run of release 1.2 (``signoff run
signoff/ccu_gated.toml --record``). All of them rest on the macro's
typical-only views and are estimates.

=====================  ============  ============
Power, mW              Release 1.1   Release 1.2
=====================  ============  ============
Total                  138.6         74.9
Macros                 132.0         68.95
Clock trees            2.8           2.2
Sequential             3.6           3.6
Combinational          0.18          0.15
Leakage, all cells     2.9           2.9
=====================  ============  ============

Leakage is part of each of the other rows, so the total is the sum of the
macro, clock tree, sequential and combinational rows. The macro figure has
three parts, as the following table gives. The 3 mW for each macro is the
specification's active figure, which the sign-off adds to the Liberty's
power.

====================================================  ============  ============
Macro power, mW                                       Release 1.1   Release 1.2
====================================================  ============  ============
Internal power at the 22 macro clock pins             63.2          0.12
Macro leakage                                         2.8           2.84
Specification's 3 mW for each macro                   66.0          66.0
Total                                                 132.0         68.95
====================================================  ============  ============

Release 1.2's split is taken from the power of each instance in the same
sign-off run. In release 1.1 each macro is charged 2.87 mW at every edge.
No macro's chip enable is high for more than 0.4 % of the workload run, so
with the gates the clock pins of all 22 macros draw 0.12 mW together. The
busiest macros, the base banks of copy 0, are charged 9.9 uW each, or
0.34 % of an ungated clock pin. The 14 gates draw 5.6 uW together. The
clock trees draw 0.6 mW less than in release 1.1, as the buffers and wires
behind the gates switch only in enabled cycles.

The saving is what the macro's Liberty model counts. That model charges
internal power at the clock pin on every rising edge, whatever the chip
enable. A real macro draws less clock power while its chip enable is low,
so the saving on silicon would be smaller. The macro's views are typical
only, so every figure in this section is an estimate. The goal of release
1.2 is ``power_mw`` at most 85 mW.

6 Timing
========

The following table gives the worst setup and hold slack of both releases.
Release 1.1's figures are from its sign-off record run, and release 1.2's
from the sign-off record run of release 1.2. Paths that touch a macro rest
on its typical-only views and are estimates.

=====================================  ===========================  ===========================
Figure                                 Release 1.1                  Release 1.2
=====================================  ===========================  ===========================
Setup at SS, worst path                +31.6 ps                     +39.0 ps
Hold at FF, worst path                 +6.4 ps (SRAM data pin,      +8.3 ps (SRAM address pin,
                                       estimate)                    estimate)
=====================================  ===========================  ===========================

The following table gives release 1.2's worst slack by mode and corner from
the same run.

=====  ======  ===========  ===========
Mode   Corner  Setup, ps    Hold, ps
=====  ======  ===========  ===========
func   SS      +39.0        +31.5
func   TT      +158.4       +19.9
func   FF      +219.5       +8.3
shift  SS      +4,755.4     +31.5
shift  TT      +4,832.1     +19.9
shift  FF      +4,873.4     +8.3
=====  ======  ===========  ===========

The layout is new, so placement and timing repair are rebuilt from
synthesis and the setup figure moves with a new placement. The worst setup
path runs from the ``m_verdict_tready`` port to the verdict word flops. The
macro clock pins sit about 10 ps later at SS and 5 ps later at FF than in
release 1.0 (section 3). That costs hold at the macro inputs and gives
setup to the address paths into the macros. Hold repair pads every path to
its margin in the new layout, so the worst hold slack ends 1.9 ps above
release 1.1's. It now ends at an address pin of ``u_sram_c0_l0b3_hi``, from
the descent engine's issue register.

``make gated-paths`` (``scripts/report_gate_paths.tcl``) gives the worst
paths into the 14 gate enable pins and into the 1,628 macro input pins, as
the following table gives.

===================  ============  ============  ==============================================
Pins                 Check         Slack         Worst path
===================  ============  ============  ==============================================
14 gate enables      setup at SS   +221.6 ps     ``u_descent.issue_window[18]`` to the gate
                                                 ``u_clock_gate_c0_l0b3``
1,628 macro inputs   setup at SS   +135.3 ps     ``u_builder.level2_pending`` to
                                                 ``u_sram_c1_l23``
14 gate enables      hold at FF    +137.1 ps     ``u_builder.wr_base_bank[0]`` to the gate
                                                 ``u_clock_gate_c1_l0b1``
1,628 macro inputs   hold at FF    +12.3 ps      ``u_descent.issue_address[54]`` to
                                                 ``u_sram_c0_l0b3_hi`` (estimate)
===================  ============  ============  ==============================================

The enable paths keep over 200 ps at SS, although they must arrive earlier
than the macro's own pins (section 2). The hold path into the macro inputs
is the one that the sign-off reports as worst. The sign-off times it 4.0 ps
tighter, with the delays of its data cells about 4 % lower, and the clock
arrival at the macro pin equal within 0.2 ps.

7 Gating check
==============

The bench of release 1.1 cannot see a gate that opens too often, because a
macro edge with the chip enable low makes no access and changes no output
(CCU design review, case CG-1). The gating is therefore checked apart from
the bench. ``tests/gating/ccu_gating_tb.sv`` drives two frames, a camera
commit and 12 primitives through the ports, then holds ``scan_en`` at 1 for
2,000 cycles. For each of the 14 gates the macro clock must rise in exactly
the cycles in which its chip enable is high in the functional mode, and at
every edge while ``scan_en`` is 1. The lo and hi macros of a gate must see
the same edges.

``make check-gating`` runs it on the patched RTL and ``make
check-gating-netlist`` on the routed netlist with the kit's cell models.
``make test-gating`` plants two faults in copies of the RTL, a gate tied
open (``c1_l1b0``) and a gate that takes the other copy's read as an extra
term (``c0_l23``), requires the check to refuse each, and then runs the
check on the clean RTL. Both faults are also ``[[fault]]`` entries of
``signoff/ccu_gated.toml``.

The following table gives the edges of each gate in both runs. Both
checked 258,621 cycles, 2,000 of them with ``scan_en`` at 1, and both gave
``GATING PASS``. A gate's edges equal its enabled cycles in every row.

=============  ===========  ===========  ======  =====  ======
Gate           Edges, RTL   Edges, net   Writes  Reads  Shift
=============  ===========  ===========  ======  =====  ======
c0_l0b0 to b3  2,267        2,267        250     17     2,000
c0_l1b0, b1    2,263        2,263        250     13     2,000
c0_l23         2,224        2,225        164     60     2,000
c1_l0b0 to b3  2,267        2,267        250     17     2,000
c1_l1b0, b1    2,263        2,263        250     13     2,000
c1_l23         2,224        2,224        164     60     2,000
=============  ===========  ===========  ======  =====  ======

Writes and reads are counted from the end of reset to the ``scan_en``
stretch. The netlist run sees one more enabled cycle of ``c0_l23`` than the
RTL, outside that count, and its gate rose in that cycle as well. The
seeded faults were refused with the following lines of ``make
test-gating``::

    seeded faults: gate_tied_open refused: GATING FAIL: c1_l1b0 256358 edges with the chip enable low
    seeded faults: gate_other_copy refused: GATING FAIL: c0_l23 60 edges with the chip enable low

The RTL run took 2 s of simulation and the netlist run 30 s.

8 Integration
=============

The following table gives the views of release 1.2 against release 1.1.

=====================  ==============================================
View                   Release 1.2
=====================  ==============================================
``ccu.lef``            unchanged, equal to release 1.0's byte for byte
``ccu_ss.lib``         new, with the timing of the new layout
``ccu_ff.lib``         new
``ccu.v``              new, with the 14 gates and their buffers
``ccu_ss.spef``,       new
``ccu_ff.spef``
``ccu.gds``            new
``ccu_func.sdc``,      written anew, with the port delays referred to a
``ccu_shift.sdc``      register of the new layout
=====================  ==============================================

The hand-off folder is ``build/gated/handoff``, and ``make
gated-release-views`` copies its LEF and Liberty into ``views/1_2/``. The
Liberty keeps the pins of release 1.1. CCU integration notes, section 12
gives the clock figures and the shift mode of release 1.2.

9 Sign-off
==========

Release 1.2 is signed off with ``signoff/ccu_gated.toml``. It includes the
locked limits of ``signoff/ccu.limits.toml`` and judges the patched copy of
the sources and the layout in ``build/gated/ccu``. It adds the following
goals and checks:

- ``power_mw`` at most 85 mW on the workload run
- ``setup_slack_ns`` and ``hold_slack_ns`` not below 0
- ports, pin shapes, pin order and outline as in release 1.1's routed
  layout (``[frozen]``)
- the committed views of ``views/1_2/`` equal to a rebuild
- the two seeded gate faults refused by ``make check-gating``
  (``[[fault]]``)

``make signoff-gated`` runs the project's checks on this layout
(``gated-check-*``, ``gated-paths``, ``check-gating`` and
``check-gating-netlist``) and then the sign-off command.

10 Runs
=======

The figures of this notice come from the following runs on the layout in
``build/gated/ccu``: the sign-off record run of release 1.2 for power and
slack, ``make gated-check-clock``, ``make gated-check-clock-ff``, ``make
gated-paths``, ``make test-gating`` and ``make check-gating-netlist``, the
route and floorplan logs of the layout, and ``scripts/report_clock.tcl``
at SS and FF on release 1.0 in ``build/ccu``. The LEF was compared with
``cmp`` as ``make gated-check-abstract`` does, and release 1.0's hand-off
files with ``sha256sum -c`` against run record Release 1.0, as ``make
check-release-sums`` does. The checks ``gated-check-withdrawn``,
``gated-check-vt`` (SLVT 5.9 % of 45,178 cells), ``gated-check-four-state``,
``gated-check-scan`` (8 chains of 1,413 and 1,414 flops, chain 7 through
its lockup latch) and ``gated-check-layout`` passed on the same layout. Run
record Release 1.2 gives the clean ``make signoff`` and the release run.
