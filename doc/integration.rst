.. ==========================================================================
.. integration.rst   Notes for placing the ccu in the vision SoC
.. ==========================================================================

======================
CCU integration notes
======================

1 Block
=======

The ``ccu`` is one flat ASAP7 hard block of 37,390 standard cells after
synthesis and 43,342 after placement (planned at about 50,000), and 22
``fakeram_256x64`` macros. It abuts the stereo engine on its west edge,
takes primitives from and returns verdicts to the vision fabric on its east
edge, and is configured over AXI4-Lite from the north. Its function, clocks
and budgets are given in CCU specification, and its ports and registers in
CCU interface specification.

2 Hand-off views
================

The block is handed over as the views of the following table, all from one
run of the flow.

==========================  ============================================
View                        Content
==========================  ============================================
GDS                         merged layout of the block
LEF                         abstract with pins, blockages and the M8 and
                            M9 supply pins
Liberty, SS                 timing model at 0.63 V, 100 C
Liberty, FF                 timing model at 0.77 V, 0 C, for hold
Netlist                     gate-level Verilog of the routed block
SPEF                        extracted parasitics of the routed block
SDC                         one file a mode, ``func`` and ``shift``
``flow/setup_kit.sh``       kit set-up without the withdrawn 256x128
CCU macro map               bank, content and place of every macro
==========================  ============================================

The SoC must build its ASAP7 kit with ``flow/setup_kit.sh``, or an
equivalent step, so that no view of ``fakeram_256x128`` is read. The script
stops if such a view is left, or if the ``fakeram_256x64`` views are missing.
The kit holds no layout of ``fakeram_256x64``, only its abstract and a
typical-only timing view. The GDS therefore holds the macros as references to
be filled from the memory release, and every figure in the block's Liberty
that passes through a macro is an estimate.

3 Pins
======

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

Signals inside the block route on M2 to M7. M8 and M9 carry power, and the
block's VDD and VSS pins are its straps on those two layers.

4 Clocks
========

``core_clk`` (0.937 ns) and ``reg_clk`` (1.874 ns) must come from one source,
with every reg_clk rising edge on a core_clk rising edge, because the paths
between them are timed as synchronous paths and carry no synchronizer. The
AXI4-Lite port is timed on reg_clk, so the register bus master must run on
reg_clk or on a clock of the same phase.

The insertion delay of each tree is at most 350 ps at SS, counted to flop
and macro clock pins, with a target of 300 ps. The SoC balances the stereo
engine's and the fabric port's clocks to the block's measured insertion,
which is given with the hand-off. Until then the SoC may plan on the 350 ps
cap.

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
port environment is a BUFx4 driver and a 10 fF load.

6 Power and IR drop
===================

The static IR drop limit is 2% of 0.63 V, 12.6 mV on each rail, with every
macro counted at 3 mW. The block's figure is the drop from its own M8 and M9
pins. The SoC grid's drop to those pins adds to it, so the 2% is shared out
between the SoC level and the block. The block's measured drop is given with
the hand-off, and the SoC keeps its own grid within the remainder.

7 Resets
========

Each reset may be asserted alone, at any time and in any order, and the two
need no sequencing against each other. Each is synchronized to its own clock
inside the block. The minimum lengths are given in the following table, and
the effect of each in CCU interface specification, section 7.

============  ==========  =========================
Reset         Clock       Minimum low
============  ==========  =========================
core_rst_n    core_clk    4 cycles, 3.748 ns
reg_rst_n     reg_clk     4 cycles, 7.496 ns
============  ==========  =========================

A domain leaves reset at the second rising edge of its clock after the pin
rises, and it can accept a transfer at the next edge. While a register reset
lasts, ``s_prim_tready`` is low. After a core reset, verdicts carry no-frame
until the next frame is complete.

8 Scan
======

In shift mode both clock ports carry the 100 MHz shift clock, ``scan_en`` is
1 and both resets are held released. The block has eight chains from
``scan_in[k]`` to ``scan_out[k]``. Chain 7 holds the reg_clk flops only, and
chains 0 to 6 hold the core_clk flops. The clock gates take ``scan_en`` on
their test enable. The four reset synchronizer flops are not scanned, so they
load 1 within two shift cycles while the resets are released.

9 Status
========

No hand-off view is delivered yet. The views are released when they come
from one run that gives SIGNOFF PASS for the rebanked block with no withdrawn
macro in its netlist. Until then the block's Liberty, SPEF and insertion
figures are not available, and the figures in this document are the
specification's budgets, not measurements. If the block is handed over from
its best routed database instead, the README states that it is not signed
off, and the sign-off misses are listed in ``signoff/pending``.

10 Rebuilding the views
=======================

``make handoff`` writes every view into ``build/handoff`` from the routed
database that the sign-off judges, and ``make signoff`` runs it before the
sign-off command. The LEF and the two Liberty files are committed under
``views/`` and must equal a rebuild, which the sign-off checks. ``make
release-views`` copies the built ones there for the release commit.

The folder holds ``manifest.txt``, which gives the commit, whether the work
tree was clean, the sign-off verdict line of the run and the SHA-256 of the
routed DEF and database and of every file in the folder. ``make check-views``
times the LEF and Liberty in a wrapper against the flat block. The SoC must
time the block with propagated clocks, because with ideal clocks the timer
takes the block's clock tree out of its checks. It must also apply its cell
derates to the block's arcs, because the Liberty's output arcs are at
nominal delay.
