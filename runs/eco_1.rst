.. ==========================================================================
.. eco_1.rst   Run record of ECO 1 on release 1.0's routed database
.. ==========================================================================

=========================
Run record: ECO 1
=========================

1 What ran
==========

ECO 1 adds ZERO_INVALID (doc/eco_1.rst). ``eco/eco_1.patch`` changes the
RTL (3 files), the model, its tests and the testbench of release 1.0, and
``make eco-src`` applies it to a copy in ``build/eco1/src``. The ECO stages
then run on release 1.0's routed database as ``make`` rebuilds it:

==================  =============================  ===========================================
Stage               Script                         Result
==================  =============================  ===========================================
eco-synth           synthesis of the patched copy  37,581 cells, 11,311 registers
eco-edit            ``eco/cone_copy.py``           23 changed endpoints on 21 cells, 2 new
                                                   flops, 309 cells copied, 210 nets of
                                                   release 1.0 reused at the cones' edge,
                                                   273 cells left without a load
eco-place           ``eco/eco_place.tcl``          edit, placement with every other cell
                                                   locked, clock leaves and scan links of
                                                   the new flops, repair of the new cells,
                                                   fill put back
eco-route           ``eco/eco_route.tcl``          guides for every net, detailed routing of
                                                   the 161 nets whose wires were taken out
eco-finish to       release 1.0's ``flow/``        DEF, GDS, SPEF, netlist, views and
eco-handoff         stages on ``build/eco1/ccu``   hand-off of release 1.1
==================  =============================  ===========================================

2 Finding the change
====================

``eco/cone_copy.py`` gives the same random values to the registers and ports
of the routed netlist of release 1.0 and of the new synthesized netlist, and
compares the values at every register, clock-gate and macro input. Where
they differ, the new cone is copied down to nets whose values equal a net of
release 1.0. The changed endpoints are ``half_max[15:0]`` (the pixel test and
the maxima behind it), ``read_data[0]``, ``read_data[1]`` (ID) and
``read_data[8]`` (INVALID bit 8), and the two new flops. Resynthesis alone
moved nothing else: the same comparison by structure, tried first, found
2,685 endpoints changed because synthesis had chosen other gates for
unchanged logic.

The first edit drew 4,096 vectors with even shares of ones. It missed
``half_max[15]``, whose new value differs only when a lane holds 0 (35 of
65,536 even vectors), and the sign-off's equivalence check refused that
layout (``1 of 11311 registers' next states differ from the synthesised
netlist: u_builder.half_max[15]``). The values now come in 65,536 vectors
drawn with seven shares of ones, so that bytes of zeros and of ones come up
often, and the edit finds all 23 endpoints. The comparison is not a proof:
the sign-off's equiv and rtl checks prove the edited netlist.

3 Cells and nets
================

The following table gives the cells by cause, from the ECO's record of cells
(``build/eco1/ccu/eco_cells.txt``) and the frozen check's figures.

==========================================  =====  =======  =======
Cause                                       Added  Removed  Resized
==========================================  =====  =======  =======
New logic: flops zero_invalid and           2      0        0
frame_zero (SDFHx1)
Copied fan-in cones                         308    0        0
Old cones left without a load               0      273      0
Timing repair (103 HB1xp67, 42 INVx1,       201    0        0
40 BUFx3, 9 BUFx2, 7 others)
Total, as the frozen check counts it        511    273      0
==========================================  =====  =======  =======

The frozen check also gives 0 cells moved and 1,050 nets rerouted, the
changed nets and the neighbours that the router moved. Of the 309 copied
cells, repair took one buffer out again, and it resized 284 of the new cells
(206 of them to SLVT), which the table counts as added, not resized. No cell
of release 1.0 was resized. 385 fill cells gave way to new cells and 812 new
fill cells (``ECO1_FILL_*``) closed the gaps. Together 784 cells were added
or removed, against the targets of 1,000 added and 1,000 removed or resized.

Two trials were changed before the run above. With only the cells of
release 1.0 held during repair, repair buffered old nets of the projection
pipeline that lay within its margin (21 cells east of x 180 um); now every
net of release 1.0 is held but for those that reach a new cell's data pins.
Repair ran without pin swaps, so the new logic keeps the form that synthesis
gave it.

4 Clock and scan
================

Each new flop takes the leaf net of the nearest flop of its own clock, and
goes into that flop's chain ahead of the nearest chain flop on the same
leaf:

=======================  ==============================  ==================================  =====
Flop                     Leaf net                        Ahead of                            Chain
=======================  ==============================  ==================================  =====
u_regs.zero_invalid      clknet_leaf_0_u_regs__0238_     u_regs.stage_fx[3]                  7
u_builder.frame_zero     clknet_leaf_56_core_clk         u_descent.compare_threshold[10]     3
=======================  ==============================  ==================================  =====

A first trial put ``frame_zero`` ahead of the nearest chain flop of any
leaf, 56 ps earlier in the tree, and its shift path missed hold by 9.7 ps
at SS on the routing stage's extraction. On one leaf the link keeps the
hold of the link it splits. The chains are 1,413 to 1,415 flops long, and
chain 7 still changes clock once, through its lockup latch.

5 Timing
========

The following table compares the sign-off figures of release 1.0 (its
record run) with those of ``signoff run signoff/ccu_eco1.toml --record`` on
the ECO layout, and the paths through the added cells from ``make
eco-paths``.

==================================  ================================  ================================
Figure                              Release 1.0                       Release 1.1
==================================  ================================  ================================
Setup at SS, func                   +31.3 ps (m_verdict_tready to     +31.6 ps (u_proj.u_edge_u_low
                                    u_verdict.word_data[5])           product[19])
Hold at FF, func and shift          +6.8 ps (tile_max[1166] to        +6.4 ps (same path)
                                    SRAM c1_l0b0_lo, estimate)
Hold at FF, reg_clk                 +9.4 ps (s_axil_wdata[12])        +11.0 ps (same path)
Setup at SS through added cells     none                              +70.3 ps
Hold at FF through added cells      none                              +25.2 ps
==================================  ================================  ================================

The verdict port path of release 1.0 reads +31.9 ps on the ECO layout and
the projection path +31.6 ps in both; the ECO touched neither. The hold path
into the SRAM data pin lies beside the new cells in channel 0 and lost
0.4 ps as wires near it were routed again. Both stay within the 3 ps that
the goals allow. The worst setup path through the new cells runs through
the copied pixel test and maxima::

    Startpoint: u_builder.frame_code[6]$_DFFE_PP_
    Endpoint: u_builder.half_max[12]$_DFFE_PP_
     256.7  256.7   clock network delay (propagated)
      65.4  322.1 ^ u_builder.frame_code[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      41.5  407.7 v u_builder._4369_/Y (XNOR2x2_ASAP7_75t_L)
      20.0  427.7 v eco1_u_builder._4373_/Y (AND4x1_ASAP7_75t_SL)
      ...   (19 more stages, 17 of them new cells)
      24.1 1052.2 ^ eco1_u_builder._4528_/Y (INVx4_ASAP7_75t_SL)
            1124.6   data required time
              70.3   slack (MET)

Before repair the new cells missed by 520 ps on global routes: the copied
cones came from synthesis in LVT at their smallest sizes and the cells were
spread by legalization, up to 25.8 um. Repair sized and buffered them with
every cell and net of release 1.0 held, and aimed at 30 ps.

6 Checks on the ECO layout
==========================

The project's own checks ran on the ECO layout in ``make signoff``
(``signoff-eco1``) and passed, as these lines of the clean rebuild show::

    PASS build/eco1/ccu/6_final.v: 22 fakeram_256x64 instances, no fakeram_256x128
    clock: core_clk at SS insertion 251.8 to 282.8 ps, mean 262.3 ps, ... limit 350 ps: PASS
    clock: reg_clk at SS insertion 269.0 to 281.6 ps, mean 275.6 ps, ... limit 350 ps: PASS
    clock: mean insertion of core_clk less reg_clk -13.2 ps, limit 30 ps: PASS
    clock: core_clk at FF insertion 142.9 to 163.1 ps, mean 151.5 ps, ... limit 350 ps: PASS
    vt_share: PASS SLVT 5.0 % of 44746 cells (L 19988, R 22501, SL 2257), limit 25 %
    FOUR-STATE PASS: no unknown control output in 400 core and 198 register cycles after reset (3 verdicts, 4 reads)
    SCAN SHIFT PASS: 8 chains of 1413 1413 1413 1414 1413 1413 1413 1415 flops, 1615 shift cycles
    PASS  scan chains    0:core_clk:1413, ... 3:core_clk:1414, ... 7:reg_clk>core_clk:1415; faults: []
    check_layout: passed

The layout check's chain rule first stopped at hold delay cells and at a
clock inverter on ``scan_in[4]``, on the routed layout of release 1.0 as on
the ECO's, because it had only been run on the placed layout; it now
follows them. ``make eco-frozen`` holds the committed frozen table to the
ECO's record: it failed once when the table listed the removed cells in
another order after a rebuild, and the table is now sorted.
``make check-release-sums`` failed on a sums file with one sum changed.

A second mutant draw (``signoff run signoff/ccu_eco1.toml --only mutants
--seed 2``) scored 80 % over all modules (24 of 30, under the bar of 85 %)
and 90 % in control logic. Its survivors lie in logic that both releases
share, and the draw put no mutant into the changed lines either:

- ``u_mem.read_valid_q`` stuck at 1, ``up_s3`` of ``u_proj.u_edge_u_low``
  stuck at 1, a constant bit of ``pair_span`` in ``u_proj.level``, and a
  constant bit of ``wr_l4_row == r`` in ``u_mem.g_copy[1].g_level4[6].load``:
  the bench does not see these effects at its ports
- the clock gate of queue entry 34 and ``window_q`` of entry 24: above the
  proved queue bound of 16, so no legal input reaches them
- control: ``~load_needed`` in ``u_prim_in.set_ready``, and
  ``entry_valid`` in ``u_builder.u_level5.shift``

Release 1.1 adds four bench tests to the patch that catch the four
reachable survivors; the same draw then gave 86.7 % and 100 % (run record
Second mutant draw on 1.1).

7 DRC windows
=============

The sign-off's DRC reads 89 of the die's 442 windows in a run. ``make
eco-drc-seed`` read the ECO layout once more with ``--seed 2`` (results in
``build/signoff/eco1_drc_seed2``), and passed: 0 violations judged, with
127,341 markers in the 15 rules that stock blocks break too. ``eco/drc_windows.py``
counts the added cells whose origin lies in the windows of each run:

===========================  =======  =====================
Run                          Windows  Added cells inside
===========================  =======  =====================
Record run, default seed     89       146 of 511
``--seed 2``                 89       419 of 511
Both                         137      506 of 511
===========================  =======  =====================

Five added cells lie in windows that neither run read.

8 Picture
=========

The routed layout of release 1.1 with the 511 added cells in black over
the units (``make eco-pictures``). The copied cones lie in the west strip
beside the disparity input and in channel 0, where the old cones were, and
the register file's cells under the clock pins.

.. image:: ../doc/images/ccu_eco1.png

9 Failed or unchecked
=====================

- The edit finds changed endpoints by random values, not by proof. Its
  first run missed ``half_max[15]`` and the sign-off's equivalence check
  caught it (section 2). The 185 unchanged endpoints with few toggles in
  65,536 vectors rest on the equiv and rtl checks, which passed.
- The mutant draw of the sign-off put no mutant into the changed lines. A
  second draw (``--seed 2``) is recorded in section 6. The two survivors are
  those of release 1.0 (queue entries 15 and 30), above the proved queue
  bound of 16.
- Neither mutant draw put a mutant into the changed lines. Five hand-made
  mutants of those lines (bit 8 never written, written under strobe bit 0,
  sampled every cycle, zero counted without the bit, read-back left out)
  were started against the runs that should catch them, but their
  compilations ran out of time beside two sign-off runs and none was
  judged.
- Hold at the SRAM pins, power and static drop rest on the macro's
  typical-only views, as in release 1.0.
- Five added cells lie in DRC windows that neither run read.
- The ECO ran at one thread count (4 for placement, 8 for routing) only.
- Besides the sign-off's equiv and rtl checks, the project's own proof (``make
  equiv`` with ``EQUIV_NETLIST=build/eco1/ccu/6_final.v``,
  ``SYNTH_DIR=build/eco1/synth`` and the patched RTL) found the routed ECO
  netlist equivalent to the patched RTL, with ``scan_en`` held at 0 and from
  a reset. It ran by hand on the layout of section 5, not in ``make
  signoff``.
