.. ==========================================================================
.. route_first.rst   First clock tree, routing and final views
.. ==========================================================================

======================================
Run record: first clock tree and route
======================================

1 What ran
==========

The clock tree, routing and final stages ran on the placed database of the
full netlist (10,311 register and macro clock pins), the first two on 8
threads. The views stage then ran six sessions of one corner each (func,
shift and the timing model at SS and FF). Sign-off ran its slack, clocks,
electrical, placement, grid, macros, routing and antenna checks on the final
DEF, and drc and lvs on the streamed GDS. Each stage took under a minute, as the following table gives.

==========  ========  ========
Stage       Wall s    Peak MB
==========  ========  ========
cts            22.8      1391
route          21.5      1971
finish         45.7       718
views         3 to 8       710
==========  ========  ========

2 Clock trees
=============

The 22 macros got 11 leaf buffers, one for each pair facing a channel. The
tree builder delayed the register tree by up to 111 ps on its own, so the
balance loop at its root added no stage. The tree figures at SS are given in
the following table, from the builder and from the clock report on the
extracted final layout (late arrivals, derates included).

==================================  ===============  ===============
Figure                              core_clk         reg_clk
==================================  ===============  ===============
Tree buffers                        869              44
Buffer levels                       5 to 7           10 to 11
Builder latency, ps                 248.7 to 272.6   275.8 to 277.1
Builder skew, ps                    23.9             1.3
Insertion, extracted, ps            245.1 to 284.0   271.6 to 283.6
Mean insertion, extracted, ps       263.2            282.4
==================================  ===============  ===============

The mean insertions differ by 19.2 ps, within the report's 30 ps. Sign-off's
clocks check passed all 16 items, with 31.5 ps of clock skew, 11.6 ps of
port skew and a worst clock pin slew at typical of 34.6 ps.

3 Slew aim
==========

The first tree was aimed at 60 ps of slew at SS. On the extracted layout one
register clock pin reached 60.6 ps, and the clock report failed::

    clock: worst clock pin slew 60.6 ps at u_builder.frame_open$_SDFFE_PP0P_/CLK, limit 60 ps: FAIL

The aim was lowered to 50 ps. The two trees were built from the same placed
database, with the results in the following table.

===============================  ==========  ==========
Figure at SS, extracted          Aim 60 ps   Aim 50 ps
===============================  ==========  ==========
Worst clock pin slew, ps         60.6        51.2
core_clk latest insertion, ps    283.4       284.0
core_clk mean insertion, ps      262.6       263.2
Mean of core_clk less reg_clk    -5.0        -19.2
Tree buffers, both clocks        800         913
Setup slack, ps (router)         26.4        18.7
Hold slack at FF, ps (router)    7.7         8.0
===============================  ==========  ==========

The lower aim cost 113 buffers and no insertion. The commit that lowered
the aim gave 11 ps of insertion saved, but that comparison had two different
placements behind it.

4 Timing and routing
====================

Repair after the tree and on global routes kept 10 ps of hold margin at both
corners. The worst slacks in the router's own timing after extraction are
given in the following table, with sign-off's beside them.

==============  ==============  ==============  ==============
Mode, corner    Setup, router   Hold, router    Sign-off
==============  ==============  ==============  ==============
func, SS        18.5 ps         11.1 ps         setup 34.0 ps
func, FF        85.2 ps         8.0 ps          hold 6.8 ps
shift, SS       5831.5 ps       11.1 ps
shift, FF       5898.2 ps       8.0 ps
==============  ==============  ==============  ==============

Sign-off's slack check passed all 36 items. Global routing ended with 19
tracks of overflow on 18 gcell edges (13 on M6), and detailed routing
cleared every violation in 11 passes. Sign-off's routing check passed with no
marker, open or short, on 386,740 um of signal wire.

Hold repair added 7,239 buffers, mostly HB1xp67. Of these, 5,829 lie on
paths into scan inputs, where each chain link joins neighbouring flops with
almost no wire. SLVT stands at 6.8 % of 46,152 cells, against 3.9 % after
placement.

5 Failed or unchecked
=====================

- Sign-off's electrical check failed on 47 ports that meet logic without a
  buffer (``core_rst_n``, ``reg_rst_n``, ``m_verdict_tready`` and others).
  Port buffers belong in placement.
- DRC and LVS passed. The DRC deck ran on 84 of the die's 416 windows, and
  the macros were taken as black boxes.
- Power, static drop, equivalence and the rest of sign-off were not run on
  this layout.
- The timing model and LEF abstract were written but not read at a top.
