.. ==========================================================================
.. release_1_3.rst   Layout, sign-off and release runs of release 1.3
.. ==========================================================================

===========================
Run record: release 1.3
===========================

1 What ran
==========

Release 1.3 is the 1.2 GHz grade ``ccu_1200`` of release 1.2 (CCU change
notice release 1.3). The grade's constraints were written first, and
release 1.2's own layout was timed under them to find the failing classes
of paths (section 2). Four closure runs followed, each to the clock tree
stage with placement estimates, one for sizing alone and one for each class
of RTL change (section 3). The three RTL changes were then joined in
``grade/speed_grade.patch``, and ``make grade-handoff`` built the layout in
``build/grade`` at four threads a stage and eight for routing. Its first
whole sign-off passed every check but ``record``, which had no rows yet, and
``signoff run signoff/ccu_1200.toml --record`` on the same layout then
wrote the rows of ``runs/signoff.csv`` (the record run, ``SIGNOFF PASS ccu_1200: 31 passed; not applicable: antenna, levels, record``).
The DRC check ran once more with ``--seed 2``, and the project's own checks
ran on the same layout. A clean ``make signoff`` of all four releases and
the release run followed (section 10).

2 Paths at 0.833 ns
===================

``make grade-paths-before`` timed release 1.2's layout after its clock tree
(``build/gated/ccu/4_cts.def``) under ``constraints/ccu_1200_func.sdc``,
with placement estimates. Its failing setup endpoints at SS are given by
class in the following table, from ``scripts/path_classes.py``.

===========================  =========  ========  ===========================================================
Class                        Endpoints  Worst ps  Worst path
===========================  =========  ========  ===========================================================
primitive ports              10         -42.6     ``s_prim_tuser[11]`` to ``u_prim_in.ready_open``
verdict ports                34         -57.3     ``m_verdict_tready`` to ``u_verdict.word_data[17]``
disparity ports              1          -10.7     ``s_disp_tuser`` to ``u_builder.frame_open``
AXI4-Lite ports              0          met
projection                   206        -69.3     ``u_proj.u_edge_v_high.normal[0]`` to ``scaled[28]``
descent issue stage          3          -5.0      ``u_descent.issue_window[3]`` to ``child_y1[0]``
SRAM read                    0          met
descent read stage           0          met
descent compare stage        4          -39.4     ``u_descent.compare_threshold[11]`` to ``select_has_rest``
descent select stage         17         -57.2     ``u_descent.stack_read[4]`` to ``top_last``
descent admission and slots  3          -5.0      ``u_descent.top_valid`` to ``slot_count[95]``
gate enables                 0          met
SRAM inputs                  0          met
reg_clk                      0          met
scan ports                   1          -3.5      ``scan_in[5]`` to ``u_builder.frame_code[0]``
reset pins                   0          met
other units                  23         -33.5     ``u_builder.half_max[10]`` to ``tile_max[1272]``
===========================  =========  ========  ===========================================================

302 endpoints failed in all. The netlist was synthesized and repaired for
0.937 ns, so the table shows where the logic is deep, not what a layout at
0.833 ns reaches.

3 Closure runs
==============

3.1 Sizing alone
----------------

The first run took release 1.2's RTL unchanged through the grade's flow,
with synthesis and every repair step at 0.833 ns. It attacked every class
by sizing alone. After the clock tree no endpoint failed, with +0.7 ps at
``s_prim_tuser[4]`` to ``ready_open``. Routed and extracted, the sign-off's
timing check (``--only parasitics,slack,clocks,electrical``) passed with
the following figures::

    figures: period_ns=0.833 setup_slack_ns=0.007845 hold_slack_ns=0.006578

That is 7.8 ps of setup at SS and 6.6 ps of hold at FF, with 14.1 % SLVT.
A port path and the projection sat at the limit, so the RTL changes of the
next three runs were made to give the layout margin, in the order of CCU
architecture, section 12.

3.2 Port slices
---------------

The second run attacked the three port classes with the register slices
of the change notice, section 3.1, on release 1.2's RTL otherwise. The
following table gives the worst slack of each port group after the clock
tree, against the first run's layout.

=====================  ========  ========
Port group             Run 1     Run 2
=====================  ========  ========
Primitive inputs       +0.7      +102.0
``s_prim_tready``      +80.3     +72.4
``m_verdict_tready``   +18.7     +55.0
Verdict outputs        +100.0    +88.9
Disparity inputs       +55.3     +113.7
``s_disp_tready``      +55.1     +126.7
=====================  ========  ========

The endpoints of the ports within 150 ps of failing fell from 1,074 to 193
on the primitive port, 56 to 38 on the verdict port and 36 to 1 on the
disparity port. A first disparity slice, a plain two-entry skid buffer,
failed the released bench's rule that ``s_disp_tready`` stays high within a
frame, because it took the next frame's first beats while the builder
drained. The slice now takes a beat only when the builder takes it in the
next cycle. Its assertion that no beat waits in the slice failed once, on a
start of frame with ``tlast`` set, which was then counted as closing the
frame.

3.3 Projection stages
---------------------

The third run attacked the projection class by cutting its products into
half products (change notice, section 3.2). The projection's worst slack
after the clock tree rose from +9.6 ps to +25.0 ps, the whole layout's from
+0.7 ps to +14.1 ps, and the SLVT cells fell from 5,156 to 3,074. Its clock
tree stage first stopped in the scan reorder step::

    scan_reorder: chain 3 branches or stops after 562 flops

Placement had left nine inverting buffers between ``u_builder.tile_max[1273]``
and the next scan input, and the step followed eight. It now follows 16
(commit ea0869a), after which release 1.0's hand-off equalled its sums,
release 1.1's ECO DEF its record (cdfc7f74...) and release 1.2's final DEF
its record (a0b7d1d9...).

3.4 Descent loop
----------------

The fourth run attacked the descent classes (change notice, section 3.3).
The following table gives the worst slack of each stage after the clock
tree in the first run's layout and in the three versions of the change.
Version 1 held the stack head copy, the child search per level and the slot
release from flops, version 2 added the candidate addresses summed in the
compare stage, and version 3 the next child per source and the counts
stepped ahead.

===========================  =======  ======  ======  ======
Class                        Run 1    v1      v2      v3
===========================  =======  ======  ======  ======
descent issue stage          +104.4   +107.9  +90.5   +94.0
descent read stage           +118.3   +60.6   +69.0   +60.3
descent compare stage        +10.7    +55.3   +13.6   +62.9
descent select stage         +33.3    +37.3   +16.4   +55.1
descent admission and slots  +112.1   +50.2   +48.1   +52.9
===========================  =======  ======  ======  ======

Version 2 moved the select stage's worst path to ``select_fire`` in front of
an adder that synthesis shared among the issue sources, which version 3
removed. The read stage's logic did not change, and its figure moved with
about 45 ps of clock skew between launch and capture. The module was run
beside release 1.2's for 32 million cycles with every output compared in
every cycle, and matched (section 11 gives the proof that did not end).

3.5 The release layout
----------------------

The shortest latency from the last beat of a primitive that clears at first
look to its verdict at the port was measured in the workload run with the
bench's trace: 29 cycles on release 1.2's RTL, 31 with the slices alone and
34 on release 1.3's (32, 34 and 37 for such primitives back to back in a
stream).

The three changes joined in one patch passed the released bench unchanged
(16 of 16 items, ``bench_clear_primitive_cycles=8``,
``bench_descent_step_cycles=4``, queue peak 16) and were laid out as the
release layout. Global routing ended with 35 tracks of overflow (release
1.2: 51) and detailed routing with 0 violations.

4 Before and after
==================

The following table gives the figures of the sign-off's timing and power
checks on release 1.2's RTL laid out at 0.833 ns (run 1) and on the release
layout (the record run).

===========================  =============  =============
Figure                       Run 1          Release 1.3
===========================  =============  =============
Setup at SS, both modes      +7.8 ps        +27.5 ps
Hold at FF, both modes       +6.6 ps        +4.1 ps
SLVT share                   14.1 %         6.5 %
Cells, synthesized           39,198         42,183
Cells, routed                46,731         51,217
Power, workload run          not run        77.9 mW
===========================  =============  =============

5 Worst path of each class
==========================

``make grade-paths`` listed every setup endpoint at SS within 600 ps on
the routed layout with the flow's extraction. The following table gives
each class's worst path.

===========================  ========  ===============================================================================
Class                        Worst ps  Worst path
===========================  ========  ===============================================================================
primitive ports              48.3      s_prim_tdata[127] to u_prim_in.u_slice.entry_data[127]
verdict ports                42.5      m_verdict_tready to u_verdict.u_slice.ready
disparity ports              98.8      u_core_rst.sync_stage2 to s_disp_tready
AXI4-Lite ports              325.4     s_axil_araddr[2] to u_regs.read_data[14]
projection                   22.2      u_proj.u_far_reciprocal.seed[1] to u_proj.u_far_reciprocal.seed_product_low[16]
descent issue stage          82.1      u_descent.issue_window[4] to u_descent.level_y0[0]
SRAM read                    247.5     u_mem.u_sram_c1_l1b1.u_macro/clk to u_mem.rd_data[179]
descent read stage           72.5      u_descent.read_window[7] to u_descent.compare_row_ok[1]
descent compare stage        57.6      u_descent.select_window[4] to u_descent.select_shadowed
descent select stage         33.8      u_descent.select_window[4] to u_descent.sel_done_index[2]
descent admission and slots  49.5      u_descent.top_window[4] to u_descent.slot_count[4]
gate enables                 114.1     u_core_rst.sync_stage2 to u_proj.g_gate[1].u_gate.u_icg/ENA
SRAM inputs                  93.1      u_builder.level2_pending to u_mem.u_sram_c1_l23.u_macro/wd_in[11]
reg_clk                      131.0     u_frame.copy_state[3] to u_regs.read_data[11]
scan ports                   74.2      u_builder.tile_max[409] to scan_out[5]
reset pins                   528.0     core_rst_n to u_core_rst.sync_stage1
other units                  37.2      u_builder.beat_data[33] to u_builder.half_max[11]
other                        none
===========================  ========  ===============================================================================

The worst path of the whole layout is in the projection's far reciprocal,
where the seed times its half product. The sign-off's own extraction reads
that path at +27.5 ps, the flow's at +22.2 ps. The SRAM read, which the
worst path into each data flop hides behind the flop-held levels 4 and 5,
is listed from the macro clock pins.

6 Clock tree
============

The following lines come from ``make grade-check-clock`` and
``grade-check-clock-ff``::

    clock: core_clk at SS insertion 263.9 to 298.2 ps, mean 279.3 ps, over 12856 pins (22 macros)
    clock: core_clk at SS macro clock pins 263.9 to 282.4 ps, mean 272.3 ps, registers alone mean 279.3 ps
    clock: reg_clk at SS insertion 281.0 to 287.9 ps, mean 284.5 ps, over 240 pins (0 macros)
    clock: 14 macro clock gates, 22 macros behind them and 0 without, 14 gates expected: PASS
    clock: mean insertion of core_clk less reg_clk -5.2 ps, limit 30 ps: PASS
    clock: core_clk at FF insertion 156.7 to 176.6 ps, mean 167.4 ps, over 12856 pins (22 macros)
    clock: reg_clk at FF insertion 160.4 to 164.9 ps, mean 163.2 ps, over 240 pins (0 macros)
    clock: mean insertion of core_clk less reg_clk 4.2 ps, limit 30 ps: PASS

The gates' clock pins are reached at 187.7 to 205.5 ps at SS, and each gate
adds 19.8 to 22.4 ps. The worst paths into the gates' enables and the macro
pins (``make grade-paths-gates``) are::

    gate_paths: setup at SS to 14 gate enable pins: worst 125.4 ps, from u_builder.wr_active to u_mem.u_clock_gate_c1_l23.u_icg
    gate_paths: setup at SS to 1628 macro input pins: worst 93.1 ps, from u_builder.level2_pending to u_mem.u_sram_c1_l23.u_macro
    gate_paths: hold at FF to 14 gate enable pins: worst 122.8 ps, from u_builder.wr_l1_en to u_mem.u_clock_gate_c1_l1b0.u_icg
    gate_paths: hold at FF to 1628 macro input pins: worst 4.1 ps, from u_builder.tile_max[1233] to u_mem.u_sram_c1_l0b2_hi.u_macro

7 Power
=======

The following table gives the power of the workload run at TT from the
record run, against release 1.2's record run at 0.937 ns. The macros'
share rests on their typical-only views and is an estimate.

=====================  ============  ============
Category               Release 1.2   Release 1.3
=====================  ============  ============
Macros                 68.95 mW      68.97 mW
Clock                  2.22 mW       3.11 mW
Sequential             3.61 mW       5.47 mW
Combinational          0.15 mW       0.30 mW
Leakage                2.91 mW       2.93 mW
Total                  74.9 mW       77.9 mW
=====================  ============  ============

The cells draw 8.9 mW against 6.0 mW in release 1.2, or 49 % more. The
faster clock accounts for 12.5 %, and the rest comes from the 694 slice
flops, the 828 flops of the three projection stages, the 238 flops of the
refitted select stage and their clock pins. The macros draw the same, because their
accesses per primitive do not change and the workload takes the same
number of cycles. The total stays under the goal of 85 mW (CCU design
review, case SG-3). The static drop is 0.23 % of VDD (release 1.2: 0.20 %).

8 SLVT share by unit
====================

The following lines come from ``make grade-check-vt``::

    vt_share: unit u_proj       SLVT  16.6 % of  12017 cells (1991 SLVT, 3.9 % of all cells)
    vt_share: unit top          SLVT   6.8 % of   9473 cells (644 SLVT, 1.3 % of all cells)
    vt_share: unit u_descent    SLVT   4.8 % of   9376 cells (451 SLVT, 0.9 % of all cells)
    vt_share: unit u_builder    SLVT   1.5 % of   7111 cells (106 SLVT, 0.2 % of all cells)
    vt_share: unit u_mem        SLVT   1.3 % of   6194 cells (83 SLVT, 0.2 % of all cells)
    vt_share: unit u_regs       SLVT   2.6 % of    896 cells (23 SLVT, 0.0 % of all cells)
    vt_share: unit u_prim_in    SLVT   0.5 % of   4687 cells (22 SLVT, 0.0 % of all cells)
    vt_share: unit u_verdict    SLVT   1.0 % of   1303 cells (13 SLVT, 0.0 % of all cells)
    vt_share: PASS SLVT 6.5 % of 51217 cells (L 29952, R 17921, SL 3344), limit 25 %

The unit ``top`` holds the cells that the layout added outside the units:
the clock trees, port buffers and repair buffers.

9 Layout
========

.. image:: ../doc/images/ccu_1200.png

The picture (``make grade-pictures``) shows the routed layout with its
cells coloured by unit and the 14 clock gates and their buffers in black.
The units lie where release 1.2's lay. The utilization is 56.05 % at the
floorplan and 61 % after routing (``make grade-check-layout``).

The DRC check reads a sample of the die's windows. The following table
gives the windows that held each clock gate in the record run and in the
runs with ``--seed 2`` and ``--seed 3`` (``make grade-drc-windows
DRC_SEED="2 3"``). All three runs passed with no violation.

=========  ==========  ==========  ==========
Gate       Record      Seed 2      Seed 3
=========  ==========  ==========  ==========
c0_l0b0    70          18          none
c0_l0b1    28          7           none
c0_l0b2    31, 71      none        18, 71
c0_l0b3    47          none        60
c0_l1b0    none        none        45
c0_l1b1    2           2           none
c0_l23     20          17          none
c1_l0b0    none        none        25
c1_l0b1    none        none        none
c1_l0b2    none        none        67
c1_l0b3    3           3           2
c1_l1b0    none        none        none
c1_l1b1    2           2           none
c1_l23     53          47          none
=========  ==========  ==========  ==========

Twelve of the 14 gates lie in a window of at least one run, and 23 of the
28 gates and buffers. The gates ``c1_l0b1`` and ``c1_l1b0`` lie in none.

10 Clean run and release run
============================

``make signoff`` ran in a fresh clone of commit 8a8b49d with the lock
beside the checkout and an empty build folder, and took 131.4 minutes, the
first 20 of them beside a CI run in another clone. The following lines are
its verdicts (``runs/reports/release_1_3.txt``)::

    SIGNOFF PASS ccu: 31 passed; not applicable: frozen, antenna, levels
    signoff: 8 passed, 0 failed
    SIGNOFF PASS ccu_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff-eco1: 9 passed, 0 failed
    SIGNOFF PASS ccu_gated: 32 passed; not applicable: antenna, levels
    signoff-gated: 12 passed, 0 failed
    SIGNOFF PASS ccu_1200: 32 passed; not applicable: antenna, levels
    signoff-grade: 14 passed, 0 failed
    signoff: releases 1.0, 1.1, 1.2 and 1.3, 0 of 4 failed

Release 1.0's hand-off files equalled the sums of its run record, release
1.1's final DEF its record (cdfc7f74...), release 1.2's its record
(a0b7d1d9...) and release 1.3's the record run's (a9939777...), and the
record check of ``ccu_1200`` passed against the rows of the record run. The
hand-off manifest names the commit, a clean tree and the verdict line. The
run covers the scripts that commits 8a1bd3d to e26bb12 changed after
release 1.2.

``signoff run signoff/ccu_1200.toml --release`` then ran in the same clone
and gave ``SIGNOFF PASS ccu_1200: 32 passed; not applicable: antenna,
levels``, with ``release: true`` and nothing not run, in 26.1 minutes. It
noted that the grade's patched ``design.json`` still names release 1.0's
``ccu_func.sdc`` as the flow's constraints, which its modes do not list.

CI (``.ci/run`` with an empty HOME and a cleared environment, in a fresh
clone of 8a8b49d) ended ``ci: 18 passed, 0 failed`` in 19.7 minutes beside
the clean run. Its three lanes took 12.1, 19.7 and 12.0 minutes; the
longest holds the benches and mutants of releases 1.1 and 1.2.

11 What failed or went unchecked
================================

- The slot loop of four primitives is exactly 32 cycles long at 8 cycles a
  primitive, with no cycle to spare (CCU specification, section 2.5). The
  31-cycle hold comes from a probe copy of the RTL with a display in the
  verdict unit, run once on the workload.
- Hold at FF is +4.1 ps, at the write data pin of a macro. It rests on the
  macro's typical-only view and is an estimate.
- The descent module's sequential equivalence with release 1.2's was not
  proved: two runs of the proof engine, of 540 s and 1,659 s, ended
  INCONCLUSIVE. The claim rests on the side-by-side simulation (32 million
  cycles, and ``make check-grade-compare`` in every sign-off), with
  ``scan_en`` held at 0. With ``scan_en`` high and functional clocks the two
  modules differ by design, because the stack head copy does not follow the
  stack entries, which reload in that case.
- The mutant draw of the record run left one survivor of release 1.0
  (stack entry 30's clock gate, above the proved bound of 16) and two in the
  grade's new logic, which the released bench does not catch and ``make
  check-grade-compare`` does (section 3 of the README).
- The comparison with release 1.2 leaves out ``set_in_use``, which is held
  three cycles longer in release 1.3, and counts an unknown value in the
  same bit of both releases as equal.
- The disparity slice never holds more than one beat, so its second entry
  serves only to keep one slice module for all three streams.
- The power and drop rest on the macros' typical-only views, and the power
  on a run without cell delays.
- The gating check's testbench clock stays at 0.937 ns. The check runs
  without delays, so the period does not change what it counts.
- Two of the 14 gates lie in no DRC window of the three DRC runs.
- One thread count only, four a stage and eight for routing.
