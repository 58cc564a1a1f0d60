.. ==========================================================================
.. release_1_4.rst   Floorplan study, layout and sign-off of release 1.4
.. ==========================================================================

===========================
Run record: release 1.4
===========================

1 Floorplan study
=================

Release 1.4 lays out release 1.2's netlist (``build/gated/synth/ccu.v``) on
the compact die of 236.304 x 147.690 um (CCU specification, section 8.3).
``make compact-study`` takes release 1.2's placed layout and the compact one
to global routing with the routing stage's layers and adjustment, before
the clock tree, and times both at SS by path class with ideal clocks. The
following table gives the final study run (attempt 4 of section 2) against
release 1.2 at the same stage.

==================================  ======================  ======================
Quantity                            Release 1.2             Release 1.4
==================================  ======================  ======================
Die                                 256.608 x 160.380 um    236.304 x 147.690 um
Utilization at the floorplan        54.13 %                 64.02 %
West strip, rows / cells            3,051 um2 / 522 um2     2,058 um2 / 696 um2
North strip, rows / cells           3,100 um2 / 1,315 um2   1,691 um2 / 758 um2
East strip, rows / cells            7,342 um2 / 2,070 um2   4,537 um2 / 2,042 um2
South strip, rows / cells           2,071 um2 / 619 um2     1,122 um2 / 451 um2
Channels, rows / cells              4,653 um2 / 2,284 um2   4,668 um2 / 2,496 um2
Free place in the array             1,914 um2 / 358 um2     1,917 um2 / 746 um2
Global-route overflow (cells)       23                      11
Global-route wire length            480,269 um              531,848 um
Worst setup, placed, SS             +78.1 ps                +18.8 ps
Worst setup, global routes, SS      +74.4 ps                +38.9 ps
==================================  ======================  ======================

The worst endpoint of each class at placement follows, from
``build/compact/study/*/paths_place.txt``. No class fails on either layout.
The descent select stage is the one that lost, because its read of the
queue now crosses from the east pair's bottom place to the stack head.

===========================  ===========  ===========
Class                        Release 1.2  Release 1.4
===========================  ===========  ===========
primitive ports              +88.3        +94.8
verdict ports                +84.6        +104.5
disparity ports              +123.1       +130.3
AXI4-Lite ports              +598.2       +558.1
projection                   +80.7        +82.9
descent issue stage          +185.5       +200.5
SRAM read                    +316.8       +338.1
descent read stage           +206.0       +159.1
descent compare stage        +119.4       +92.5
descent select stage         +78.6        +19.2
descent admission and slots  +156.2       +207.8
gate enables                 +295.5       +251.2
SRAM inputs                  +298.3       +256.4
reg_clk                      +466.6       +421.5
scan ports                   +122.9       +156.9
===========================  ===========  ===========

The congestion map of the final study is ``doc/images/ccu_compact_study.png``
and release 1.2's ``doc/images/ccu_gated_study.png``. The 11 congested
global-route cells lie at macro corners, with at most 3 tracks over on M2,
M4 and M6.

.. image:: ../doc/images/ccu_compact_study.png

2 Attempts
==========

Attempt 1 placed the netlist with the outline's first west strip, 30 % of
the spare width, 14.98 um after the track snap. Its row pieces beside the
halo came to 259 sites (13.99 um), under the 14 um that the floorplan keeps,
so 486 row pieces were dropped and the west strip held 219 um2 of rows. The
builder's cells went to the north strip (2,091) and channel 0, and placed
setup fell to +5.5 ps. The west strip was then set to at least 15.1 um (CCU
design review, case CD-1), which gave 2,058 um2 of rows, 3 dropped pieces
and +30.1 ps placed.

Attempt 2 held the descent queue's 2,021 flops in the east pair's free
bottom place. Global routing then overflowed in 106 cells (4 tracks at
worst), 105 of them horizontal, in a column at x 200 to 210 um and y 0 to
40 um along the region's east edge. 1,660 of the nets named in the report
were the descent engine's: the flops sat in the region and their read
multiplexer outside it, so every entry's output crossed the edge. The select
class was +30.0 ps at placement.

Attempt 3 added the gates whose every load is a queue cell, up to four
levels back from the flops. Only 65 gates joined, because each entry's data
input is a shared write bus behind the entry's clock gate, and overflow rose
to 596 cells with the select class at -83.2 ps. The rule was dropped.

Attempt 4 added instead the gates of which at least half the inputs come
from queue cells, up to six levels on from the flops, which is the read
multiplexer (803 gates). Overflow fell to 11 cells, the global-route slack
to +38.9 ps, and the select class held at +19.2 ps. This is the release
placement.

The clock tree of attempt 4, without spare cells and routed in
``build/compact/nospares``, reached 264.5 to 347.0 ps of insertion at SS
on ``core_clk``, with the latest flops in the queue. With the spare cells
in, it reached 356.4 ps and failed the 350 ps cap, and ``reg_clk``, balanced
to a core tree that the queue pulled late, came out 43.3 ps apart from it.
Each queue entry's clock gate drives its 43 flops over the whole queue
region (entry 13 spans 33 x 42 um), and the tree builder put four buffer
levels behind it. Four settings of the tree builder were tried at the tree
stage on the same placement, each against that cause, with the latest
arrival after the tree (estimate, with derates): as released 358.5 ps, sink
clusters of 40 within 50 um 362.8 ps, 60 um between buffers 408.1 ps, a
skew bound of 15 ps 404.5 ps, and clones of the clock gates with ICG cells
allowed to the builder 327.5 ps. Cloning alone, with ICG cells barred,
changed nothing. The compact settings (``compact/layout.tcl``) take the
clones. Releases 1.0 to 1.3 build their trees as before.

3 The release layout
====================

``make compact-finish`` built the release layout in ``build/compact/ccu``
at four threads a stage and eight for routing, with the spare stage between
placement and the tree. The stage placed 42 clusters of 15 cells (630
cells), and the tree builder cloned 126 clock gates of the units. The 14
macro clock gates were not cloned. Global routing after the tree and repair
ended with 83 cells of overflow (3 tracks at worst), against release 1.2's
51 at the same stage, and detailed routing ended with 0 violations in both.

4 Before and after
==================

The following table gives release 1.4 against release 1.2. Release 1.2's
figures are those of its record run. Release 1.4's come from the release
run of section 8 and the project's checks on the same layout.

==============================  ========================  ========================
Quantity                        Release 1.2               Release 1.4
==============================  ========================  ========================
Die                             41,155 um2                34,900 um2 (-15.2 %)
Utilization at the floorplan    54.13 %                   64.02 %
Routed density (cell area)      23,228 um2, 58 %          23,402 um2, 70 %
Wire length, routed             420,218 um                488,424 um
Global-route overflow           51 cells                  83 cells
Setup at SS                     +39.0 ps                  +51.2 ps
Hold at FF                      +8.3 ps                   +7.4 ps
Insertion at SS, core_clk       253.0 to 289.7 ps         252.5 to 321.2 ps
Insertion at SS, reg_clk        265.0 to 270.7 ps         270.4 to 278.4 ps
Macro clock pins at SS          262.9 to 277.7 ps         259.4 to 276.5 ps
Power, workload run             74.9 mW                   75.5 mW
Power by category               macros 68.95, clock       macros 68.95, clock
                                2.22, sequential 3.61,    2.66, sequential 3.67,
                                logic 0.148, leakage      logic 0.19, leakage
                                2.91 mW                   2.93 mW
SLVT share                      5.9 %                     8.6 % (4,044 of 47,283)
Static drop                     0.20 %                    0.19 %
Cells, routed                   45,178                    47,283
==============================  ========================  ========================

Wire length rose by 16 % on the smaller die. The east strip lost 38 % of
its rows, so the projection pipeline also takes rows in the north strip and
the channels (1,244 and 2,523 of its 10,595 cells at placement), and the
queue's write bus now crosses to the bottom of the east pair. Power did not
fall with the die: clock power rose from 2.22 to 2.66 mW with the 126
cloned clock gates, the 42 spare flops and the longer branches to the
queue, and sequential power by 0.06 mW.

5 Worst path of each class
==========================

``make compact-paths-gates`` reports the paths into the gates and macro
pins on the routed layout:

.. code-block:: text

   gate_paths: setup at SS to 14 gate enable pins: worst 187.3 ps
   gate_paths: setup at SS to 1628 macro input pins: worst 175.2 ps
   gate_paths: hold at FF to 14 gate enable pins: worst 105.6 ps
   gate_paths: hold at FF to 1628 macro input pins: worst 14.5 ps

``make compact-paths`` lists every setup endpoint within 600 ps at SS on
the routed layouts of releases 1.2 and 1.4 with their SPEF, and the
following table gives the worst of each class. The timer there applies no
OCV derate, so its worst figures lie above the sign-off's.

===========================  ===========  ===========
Class                        Release 1.2  Release 1.4
===========================  ===========  ===========
primitive ports              +62.3        +77.3
verdict ports                +31.6        +72.7
disparity ports              +34.4        +113.5
AXI4-Lite ports              +397.2       +465.6
projection                   +33.3        +44.2
descent issue stage          +112.4       +138.8
SRAM read                    +218.9       +276.6
descent read stage           +102.2       +97.4
descent compare stage        +87.2        +103.8
descent select stage         +42.9        +99.5
descent admission and slots  +112.4       +131.2
gate enables                 +185.0       +178.5
SRAM inputs                  +135.3       +175.2
reg_clk                      +206.6       +154.8
scan ports                   +183.0       +140.9
other units                  +57.2        +112.9
===========================  ===========  ===========

The select stage, the thinnest class at placement, ended at +99.5 ps on
the routed layout. Hold at FF (+7.4 ps) rests on the macro's typical-only
view where it ends at a macro pin, as in release 1.2.

6 Spare cells
=============

``make compact-check-spares`` on the routed layout gave:

.. code-block:: text

   PASS  count          42 clusters, 630 cells: tie 42, inv 84, buf 84, nand2 84,
                        nor2 84, and2 42, or2 42, xor2 42, aoi22 42, oai22 42, flop 42
   PASS  units          u_descent 12, u_proj 10, u_mem 9, u_builder 9, u_regs 2
   PASS  distance       largest distance to each kind in um, at most 22.0: inv 19.0,
                        buf 19.1, nand2 19.2, nor2 18.9, and2 19.1, or2 19.5, xor2 19.2,
                        aoi22 19.3, oai22 19.1, flop 19.8, tie 19.1
   PASS  tie and open   546 gates with inputs tied low and outputs open, flop D tied
   PASS  flop clocks    40 on core_clk and 2 on reg_clk, behind clock tree leaves
   check_spares: passed

The clusters by region are 4 in the west strip, 4, 4, 4 and 3 in channels 0
to 3, 7 in the east strip, 5 in the north strip, 2 in the register file
region, 5 in the south strip and 4 in the east pair's bottom place. ``make
test-spares`` removes channel 2's clusters (refused on distance, 47.7 um),
the register file's (refused on flop clocks), every spare (refused on
count) and cuts the DEF short (refused on input), and passes the clean
layout. The chains hold 1,418 or 1,419 flops, and chain 7 holds 240
``reg_clk`` flops, the two spares among them, ahead of its lockup latch and
1,178 ``core_clk`` flops after it. ``make compact-check-scan`` shifted every
chain with 0 mismatches.

The following picture shows the routed layout with the spare cells in
black (``make compact-pictures``). The dashed box at the bottom of the
east pair is the descent queue's region, drawn like the register file's.

.. image:: ../doc/images/ccu_compact.png

7 DRC windows
=============

The sign-off's DRC reads a share of the die's windows in a run. The record
run and the release run read the default seed's windows, and ``make
compact-drc-seed DRC_SEED="2 3 4 5"`` read four further seeds, each with its
own ``--out``, six runs in all. Every run found 0 violations. The following
table gives the windows (w) that hold each macro clock gate, from ``make
compact-drc-windows``.

=======  ============  =======  ========  ========  ======
Gate     Default       Seed 2   Seed 3    Seed 4    Seed 5
=======  ============  =======  ========  ========  ======
c0_l0b0  none          none     none      w61, w64  none
c0_l0b1  w43           w40      none      none      none
c0_l0b2  w30           w29      none      w29       w28
c0_l0b3  none          none     w10       none      none
c0_l1b0  w46, w49      w44      none      none      none
c0_l1b1  w5            w7       w11       w2        w5
c0_l23   w12, w6       w8       none      w11, w3   w8
c1_l0b0  none          none     none      none      w30
c1_l0b1  none          w5       w9        none      none
c1_l0b2  w8            w2       w6        w6        none
c1_l0b3  w9            w3       w7        w7        none
c1_l1b0  none          none     none      none      none
c1_l1b1  w5, w54, w57  w58, w7  w11, w62  w2, w57   w5
c1_l23   w12, w6       w8       none      w11, w3   w8
=======  ============  =======  ========  ========  ======

13 of the 14 gates lie in a window of at least one run. ``c1_l1b0`` lies in
none of the six, as in releases 1.2 and 1.3, and the limit of six runs was
reached.

8 Release run and rebuilds
==========================

The first ``signoff run signoff/ccu_compact.toml --release`` on the layout
of commit 5d495cf passed 31 checks and failed ``record`` alone, because
``runs/signoff.csv`` had no row of ``ccu_compact`` yet::

    SIGNOFF FAIL ccu_compact (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Its figures are those of section 4: setup +51.2 ps at SS and hold +7.4 ps at
FF in both modes, 75.5 mW, 0.19 % drop, DRC 0 violations, LVS and the
frozen ports and pin order passed, mutants 96.7 % and 95 %. A first
``--record`` run was stopped after its gate simulation compile was killed
for memory while CI ran beside it. The second, alone on the machine, wrote
the rows of ``runs/signoff.csv`` (commit 1d3287a)::

    SIGNOFF PASS ccu_compact: 31 passed; not applicable: antenna, levels, record

``signoff run signoff/ccu_compact.toml --release`` then passed on the same
layout, with ``release: true`` and nothing not run, in 25 minutes::

    SIGNOFF PASS ccu_compact: 32 passed; not applicable: antenna, levels

Releases 1.0, 1.2 and 1.3 were rebuilt from an empty layout folder with the
flow scripts of this release (``build/rebuild``), and each final DEF equals
the released one byte for byte.

The first clean ``make signoff``, in a fresh clone of commit b9f88e6 with
the lock beside the checkout, failed release 1.0's sign-off on its faults
check and release 1.1's layout check: b9f88e6 moved the routing layers
from ``flow/kit.tcl`` to ``flow/settings.tcl``, and the layout check's
layer rule still read them from ``kit.tcl``. In the same run release 1.0's
hand-off equalled its sums and release 1.1's final DEF its record. The run
was stopped during release 1.2, the rule's default was changed (89df95d),
and the 53 own-check targets of the five releases (the spare test and
release 1.4's lock check among them) passed on the working build before
the clean run started again::

    FAIL  layers         signals up to M7; faults: ['signal_layers not set in flow/kit.tcl', 'clock_layers not set in flow/kit.tcl']

``make signoff`` then ran in a fresh clone of commit 89df95d with the lock
beside the checkout and an empty build folder, alone on the machine, in
157.1 minutes (``runs/reports/release_1_4.txt``)::

    SIGNOFF PASS ccu: 31 passed; not applicable: frozen, antenna, levels
    signoff: 8 passed, 0 failed
    SIGNOFF PASS ccu_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff-eco1: 9 passed, 0 failed
    SIGNOFF PASS ccu_gated: 32 passed; not applicable: antenna, levels
    signoff-gated: 12 passed, 0 failed
    SIGNOFF PASS ccu_1200: 32 passed; not applicable: antenna, levels
    signoff-grade: 14 passed, 0 failed
    SIGNOFF PASS ccu_compact: 32 passed; not applicable: antenna, levels
    signoff-compact: 13 passed, 0 failed
    signoff: releases 1.0, 1.1, 1.2, 1.3 and 1.4, 0 of 5 failed

Release 1.0's hand-off files equalled the sums of its run record, and the
final DEFs of releases 1.1 (cdfc7f74...), 1.2 (a0b7d1d9...) and 1.3
(a9939777...) their records, which shows them unchanged by the shared
release targets, the one seeded-fault runner and the shared flow files of
this release. Release 1.4's final DEF is 58b979d6...; its GDS and netlist
equal those of the layout of 5d495cf that the record and release runs
above read, and the run's figures are theirs (setup +51.2 ps, hold +7.4
ps, 75.48 mW, 34,900 um2, 4.8842e5 um of wire). The hand-off manifest names
commit 89df95d, a clean tree and the verdict line.

``signoff run signoff/ccu_compact.toml --release`` then ran in the same
clone on the clean run's build and gave ``SIGNOFF PASS ccu_compact: 32
passed; not applicable: antenna, levels``, with ``release: true`` and
nothing not run, in 22.8 minutes.

9 What failed or went unchecked
===============================

- The macro clock gate ``c1_l1b0`` lies in no DRC window of the six runs.
- Global routing went to detailed routing with 83 cells of overflow after
  the tree and repair, against release 1.2's 51, because the study's 11
  cells before the tree rose with the tree's and repair's cells. Detailed
  routing cleared both.
- The descent select class has the least margin of the classes at
  placement (+19.2 ps, against release 1.2's +78.6 ps).
- The clock gates of the units are cloned by the tree builder on this
  layout alone. The equivalence checks of the sign-off pass with the
  clones.
- Power, macro-pin hold and drop rest on the macro's typical-only views, as
  in release 1.2.
- The first clean ``make signoff`` (of b9f88e6) failed on the layout
  check's stale settings file, as section 8 gives; the second (of
  89df95d) passed.
- The record run and the first release run read the working build's
  layout of 5d495cf, not the clean run's; the two are equal in GDS and
  netlist.
