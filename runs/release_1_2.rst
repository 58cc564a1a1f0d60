.. ==========================================================================
.. release_1_2.rst   Layout, sign-off and release runs of release 1.2
.. ==========================================================================

===========================
Run record: release 1.2
===========================

1 What ran
==========

Release 1.2 gates each pyramid macro clock by its chip enable (CCU change
notice release 1.2). ``make gated-finish`` built a new layout of the
patched sources with release 1.0's stages in ``build/gated``, at four
threads for every stage and eight for routing. Three runs of the layout
failed on the way, and each fix went into the next run (section 2). The
layout of commit e53c5bc then gave ``SIGNOFF PASS`` in ``signoff run
signoff/ccu_gated.toml --record`` (the record run), whose figures stand in
``runs/signoff.csv`` and ``runs/reports/release_1_2_record.txt``. The DRC
check ran twice more on that layout with ``--seed 2`` and ``--seed 3``, and
the project's own checks ran on it. A clean ``make signoff`` of all three
releases and the release run followed (section 8). The project's own
equivalence proof of the routed netlist against the patched RTL (``make
gated-equiv``) ended EQUIVALENT, with ``scan_en`` held at 0.

2 Failed runs and their fixes
=============================

The first floorplan of the patched netlist placed the pins elsewhere. The
pin placer's result moves with the netlist, and 332 lines of the PINS
section differed from release 1.0's floorplan, which would have changed the
LEF abstract. ``flow/floorplan.tcl`` now takes every pin shape from
release 1.0's floorplan where ``PIN_DEF`` is set (``copy_pins``), and the
next floorplan gave 368 pins equal to release 1.0's.

The first clock tree stage stopped in ``insert_buffer``, which refused to
put a leaf buffer on the core_clk net in front of ``u_clock_gate_c0_l1b0``,
because the gates had been set dont_touch as they were moved. The next run
set them dont_touch only after every leaf was inserted. That later step
found each gate through the macro clock nets, which by then were driven by
the gates' buffers, so it found no gate and held none. It was removed after
the release with the layout unchanged (section 10). The gates keep the
``ICGx1`` of synthesis because every ``ICG`` cell is barred from repair in
the clock tree and routing stages.

The first routed layout had two slew misses, where hold repair on global
routes had put its weakest delay cell in front of the write data pins of
two macros in different columns::

    hold5839/Y                            320.00  412.86  -92.86 (VIOLATED)
    hold5856/Y                            320.00  383.32  -63.32 (VIOLATED)

The macro clock pins of release 1.2 sit later than release 1.0's (section
4), so the write data nets needed more hold delay than before.
``flow/route.tcl`` now repairs slew and capacitance once more, and hold
after it, only when hold repair leaves such a miss. In release 1.2 it
found two slew misses, and release 1.0, which has none there, rebuilt with
hand-off files equal to the sums of run record Release 1.0. The following
table gives the routing stage's own figures on extracted wires before and
after the fix.

==================================  ===============  ===============
Figure (routing stage report)       First layout     With the fix
==================================  ===============  ===============
Setup at SS, core_clk               +23.2 ps         +24.9 ps
Hold at FF, core_clk                +5.6 ps          +12.3 ps
Slew misses                         2                0
Router violations                   0                0
==================================  ===============  ===============

The first picture of the layout marked 42 cells instead of 28, because the
list of gate cells also matched the names of the nets that ``insert_buffer``
writes beside its buffers. ``make gated-pictures`` now takes only component
lines of the DEF and fails unless it finds the 14 gates and 14 buffers.

3 Global and detailed routing
=============================

Global routing ended with 51 tracks of overflow on 51 gcell edges, and no
edge short of tracks, against 23 for release 1.0. The detailed router
cleared 4,216 violations of its first pass in five passes and ended with 0.
On global routes the stage gave setup +18.2 ps at SS and hold +15.0 ps at
FF. The sign-off's routing check found no marker, open or short.

4 Clock trees
=============

Figure 1 shows the routed layout with the 14 gates and their 14 buffers in
black, each at the clock pins of its macros in the channel of its pair.

.. figure:: ../doc/images/ccu_gated.png
   :width: 100%

   Figure 1. Routed layout of release 1.2 (final DEF a0b7d1d9...) with its
   standard cells by unit and the macro clock gates and their buffers in
   black, drawn by ``make gated-pictures``.

``make gated-check-clock`` and ``gated-check-clock-ff`` trace each macro
clock pin back through its buffers to its gate. Each gate drives a
``BUFx6f`` of its own (``sram_clock_gated_N``), behind which the tree
builder put one ``BUFx12f`` for each macro. The following lines are from
``make gated-check-clock``::

    clock: core_clk at SS insertion 253.0 to 289.7 ps, mean 268.6 ps, over 11093 pins (22 macros), latest u_mem.g_copy[1].g_level4[2].row_q[61]$_DFF_P_/CLK, limit 350 ps: PASS
    clock: core_clk at SS macro clock pins 262.9 to 277.7 ps, mean 271.4 ps, registers alone mean 268.6 ps
    clock: reg_clk at SS insertion 265.0 to 270.7 ps, mean 268.3 ps, over 240 pins (0 macros), latest u_regs.cam_cx[3]$_SDFF_PP0_/CLK, limit 350 ps: PASS
    clock: 14 macro clock gates, 22 macros behind them and 0 without, 14 gates expected: PASS
    clock: mean insertion of core_clk less reg_clk 0.3 ps, limit 30 ps: PASS
    clock: worst clock pin slew 50.4 ps at u_prim_in.g_entry[1].g_beat[0].beat_data[30]$_DFF_P_/CLK, limit 60 ps: PASS

The gates' clock pins are reached at 187.9 to 204.8 ps at SS and their
delay is 19.5 to 21.7 ps, so the tree takes the delay of gate and buffers
back in the trunk above the leaves. The macro clock pins end 9.4 ps later
than release 1.0's at SS and 4.5 ps later at FF, by their means. The
sign-off's clocks check gave 249.4 ps of insertion and 35.3 ps of skew.

5 Power
=======

The following table gives the power of the workload run before and after.
Release 1.1's figures are from its sign-off in the clean ``make signoff`` of
section 8 (equal to its record run's 138.6 mW), with the split of the macro
power summed from that run's instance table (``power/instances.tsv``), and
release 1.2's from its record run and instance table. Every figure rests on
the macro's typical-only views and is an estimate.

=========================================  ============  ============
Power, mW                                  Release 1.1   Release 1.2
=========================================  ============  ============
Total (power_mw)                           138.61        74.93
Macros (macro_power_mw)                    132.00        68.95
Internal power at the 22 macro clock pins  63.16         0.118
Macro leakage                              2.84          2.84
3 mW a macro, added by the sign-off        66.00         66.00
Clock trees (clock_power_mw)               2.81          2.22
Sequential (sequential_power_mw)           3.62          3.61
Combinational (combinational_power_mw)     0.175         0.148
Leakage, all cells (leakage_power_mw)      2.91          2.91
=========================================  ============  ============

The goal is 85 mW, and the record run gave::

    figures: ... power_mw=74.926 period_ns=0.937 setup_slack_ns=0.038954 hold_slack_ns=0.00833 ...
    PASS  goals        6 of 6 items passed, 0 s

The busiest macro clock pins are charged 9.9 uW each, against 2.87 mW at
every edge without the gate. The saving is what the macro's Liberty model
counts. A real macro draws less clock power while its chip enable is low,
so the saving on silicon would be smaller.

6 Timing
========

The following table gives the timing of the two releases from their
sign-off record runs, and the paths into the gates from ``make
gated-paths``.

========================================  ==============  ====================================
Figure                                    Release 1.1     Release 1.2
========================================  ==============  ====================================
Setup at SS, both modes                   +31.6 ps        +39.0 ps, m_verdict_tready to the
                                                          verdict word flops
Hold at FF, both modes (estimate)         +6.4 ps, SRAM   +8.3 ps, SRAM address pin of
                                          data pin        u_sram_c0_l0b3_hi
Setup at SS into the 14 gate enables      none            +221.6 ps, from
                                                          u_descent.issue_window[18]
Hold at FF into the 14 gate enables       none            +137.1 ps, from
                                                          u_builder.wr_base_bank[0]
Setup at SS into the 1,628 macro inputs   n/a             +135.3 ps
Hold at FF into the 1,628 macro inputs    n/a             +12.3 ps (the layout's own SPEF)
========================================  ==============  ====================================

The layout is new, so setup moves with a new placement and repair. The
later macro clock pins cost hold at the macro inputs and give setup to the
address paths, and hold repair made up the cost in the new layout.

7 DRC windows
=============

The sign-off's DRC reads 89 of the die's 442 windows in a run. The record
run, ``make gated-drc-seed`` (``--seed 2``) and ``make gated-drc-seed
DRC_SEED=3`` each passed with 0 violations judged. ``make
gated-drc-windows`` (``eco/drc_windows.py --each``) gives the windows that
hold each gate, as the following table gives.

=============  ==========================  ==================  ==================
Gate           Record run                  ``--seed 2``        ``--seed 3``
=============  ==========================  ==================  ==================
c0_l0b0        window28                    window23            none
c0_l0b1        window39                    window26            none
c0_l0b2        window25, window78          window58            window32, window77
c0_l0b3        window79                    none                window78
c0_l1b0        none                        none                none
c0_l1b1        window1                     window1             none
c0_l23         window34                    window35            none
c1_l0b0        none                        none                window44
c1_l0b1        none                        none                none
c1_l0b2        none                        none                window67
c1_l0b3        window37                    window39            none
c1_l1b0        none                        none                none
c1_l1b1        window1                     window1             none
c1_l23         window50                    window46            none
=============  ==========================  ==================  ==================

Eleven of the 14 gates, and 22 of the 28 gates and gate buffers, lie in a
window of at least one run. The gates of c0_l1b0, c1_l0b1 and c1_l1b0 lie
in no window that a run read.

8 Clean rebuild and release
===========================

Release 1.2 is commit 0a8c634. ``make signoff`` ran in one piece from a
fresh clone of that commit, with an empty build folder and the lock beside
the checkout, alone on the machine. It rebuilt release 1.0 and held its
hand-off to the sums of run record Release 1.0 (every file OK), rebuilt the
ECO of release 1.1, and built release 1.2 from its patched sources, each
with its own checks and its sign-off. It took 76.6 minutes and ended as
follows::

    SIGNOFF PASS ccu: 31 passed; not applicable: frozen, antenna, levels
    signoff: 8 passed, 0 failed
    SIGNOFF PASS ccu_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff-eco1: 9 passed, 0 failed
    SIGNOFF PASS ccu_gated: 32 passed; not applicable: antenna, levels
    signoff-gated: 12 passed, 0 failed
    signoff: release 1.0, ECO 1 and release 1.2, 0 of 3 failed

Release 1.2's final DEF equals the record run's (sha256 a0b7d1d9...), its
record check passed 18 of 18, and its power, slack, drop and mutant figures
equal the record run's. The own checks of ``signoff-gated`` gave the clock,
path and gating lines of sections 4 and 6 again, SLVT 5.9 % of 45,178
cells, a shift through eight chains of 1,413 and 1,414 flops, a clean
four-state run, the layout rules, the LEF equal to release 1.0's, and
``GATING PASS`` on the RTL and on the routed netlist.
``runs/reports/release_1_2.txt`` holds the lines of the run.

``signoff run signoff/ccu_gated.toml --release`` then ran in the same clone
on the same layout, with a results folder of its own, and gave::

    SIGNOFF PASS ccu_gated: 32 passed; not applicable: antenna, levels

It took 21.9 minutes, and its report gives ``release: true`` and nothing
that was not run. The commits after 0a8c634 add this record, the
README's release lines, the run table's row and the record of the
hand-made mutants of ECO 1, and the changes of section 10.

The manifest of ``build/gated/handoff`` names commit 0a8c634 with a clean
tree, the sign-off's verdict line and the source database, and gives these
sums::

    949e59d5cf97fd5f66e96bfe6beaab4c9fdfde79c8c71d373bed405e9b62d781  ccu.gds
    47cba5cac49bffeda4a8a22afede06dc8e02d162a6cda297c97a8ece48ba3c52  ccu.lef
    19024ec8f45ecdc691b83dddc58ff58bbc096d844fcd6c279ca247dba4fee0b2  ccu.v
    9dec09f978f2fe81b6e2f1420e410cfb1f4b1698a42f5a01682578ff242c296b  ccu_ff.lib
    6b15147f7142a0db9c6542bbaea01cd9a979bc35c7f275f23574f6cddc5c5eba  ccu_ff.spef
    4fe65ae41694f78bcea84f8f5ecec00a35624b2322ca023610c8c8d3a63bf9de  ccu_func.sdc
    45684944118c2e8391c8d5d5a8ead03a86c4f56c60da3a4db7b5191a435c4433  ccu_shift.sdc
    fc4af1df72668bf1799b0e72019f47a16c9e37d402e377594e69f6f566a9ce3e  ccu_ss.lib
    1d47aa32654999e1a5e154df721203b0c997b2edaaf65285e70e55b0bc630890  ccu_ss.spef
    6230b02c9aa59329e4cf95173dff79cfca00df1fcc278262e6079233247fe641  macro_map.rst
    912e1c66068e29975f378c06adae5b51594fc067271fd5681d5f5b7937bfa85a  setup_kit.sh

The LEF sum equals release 1.1's and release 1.0's.

9 Failed or unchecked
=====================

- The saving is the Liberty model's. A real macro's clock power with its
  chip enable low is not known here, and the macro views are typical only.
- Three gates lie in no DRC window of the three runs (section 7).
- Global routing left 51 tracks of overflow, which the detailed router
  cleared.
- The gating check is a logic simulation without delays, with 12
  primitives and two frames. It has no back-pressure, reset in mid-traffic
  or third frame, and copy 1 is never read while copy 0 is written, so an
  extra enable term that is true only in such a case would pass it.
- Release 1.2's mutant draw left the two survivors of release 1.0 (queue
  entries 15 and 30, above the proved bound of 16). CI runs release 1.2's
  lock, design and bench checks and the gating test, and leaves its
  mutants, coverage and layout to ``make signoff``.
- Every stage ran at one thread count only.

10 Changes after the release
============================

After commit 0a8c634 the gate step of ``flow/cts.tcl`` was made simpler.
Each leaf now groups its macros by gate once, and the step that was meant
to hold the gates, which held none, is gone. Release 1.2 rebuilt from the
clock tree stage gave the same final DEF (sha256 a0b7d1d9...), release 1.0
rebuilt from that stage gave hand-off files equal to the sums of its run
record, and release 1.1's ECO gave its recorded final DEF (cdfc7f74...). No
whole sign-off ran on that commit. Two more commits share code between
scripts that judge the layout: the clock report and the gate path report
take one trace from a macro clock pin to its gate (same lines printed), and
the scan shift and gating checks take one script for the kit cell models
(both pass on release 1.0 and 1.2, and the sign-off's faults checks of ccu
and ccu_gated pass).
