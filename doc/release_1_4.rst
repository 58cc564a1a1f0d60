.. ==========================================================================
.. release_1_4.rst   Change notice of release 1.4, the compact derivative
.. ==========================================================================

======================================================================
CCU change notice: release 1.4, a compact derivative with spare cells
======================================================================

1 Derivative
============

Release 1.4 is ``ccu_compact``, release 1.2's block laid out for a smaller
SoC whose floorplan gives it a slot of at most 34,980 um2, 85 % of the
released die, at 1.6:1. The function, ports, registers, ID 0x0CC00002,
clocks (core 0.937 ns, reg 1.874 ns, shift 10 ns), port budgets and every
cycle count are release 1.2's. The sources are release 1.2's patched copy
(``make gated-src``) and its synthesized netlist, the constraints are
release 1.0's SDC files unchanged, and the locked bench runs on it unchanged.
The limits are the locked ``signoff/ccu_compact.limits.toml`` (release
1.0's with the die area goal at 34,980 um2), and ``signoff/ccu_compact.toml``
adds the goal of at most 85 mW on the workload run. The block now ships in
two grades and two outlines.

2 Outline and area
==================

The die is 236.304 x 147.690 um, 34,900 um2, against release 1.0's 256.608 x
160.380 um and 41,155 um2, a saving of 6,255 um2 or 15.2 %. Its core of
231.984 x 144.990 um holds 537 rows at 1.6:1 with release 1.0's margins,
and the utilization at the floorplan is 64.02 % (CCU specification, section
8.3, derives both). Requirement 6's 54 % stays the outline of releases 1.0
to 1.3.

The macro array keeps its four pairs, three rows, orientations and 12 um
channels. The area comes out of the strips: the west strip is 15.12 um, the
east strip 31.9 um, the north strip 10.1 um and the south strip 6.7 um. The
descent queue's flops and read multiplexer move from the north strip to the
east pair's free bottom place, and the register file keeps its region under
the clock pins, reshaped to the lower north strip. ``compact/layout.tcl``
sets the die and the queue region, and the floorplan and placement scripts
compute the macro places, pins, grid and regions from it. Releases 1.0 to
1.3 build as before.

3 Abstract
==========

The LEF abstract is new (``views/1_4/ccu.lef``). Every port keeps its name,
its edge, its layer and its order along the edge. Its position is release
1.2's scaled to the new edge length and snapped to the layer's next free
track, no closer to the pin before it than in release 1.2. The following
table gives the pins by edge.

=======  =====  =====  ==========================  ==========================
Edge     Pins   Layer  Release 1.2 span, um        Release 1.4 span, um
=======  =====  =====  ==========================  ==========================
West     68     M4     y 81.996 to 114.636         y 75.516 to 105.612
East     181    M4     y 76.620 to 127.212         y 70.572 to 117.180
North    102    M5     x 2.028 to 254.508          x 1.884 to 234.396
South    17     M5     x 2.028 to 254.508          x 1.884 to 234.396
=======  =====  =====  ==========================  ==========================

The clock and reset pins stay at the north centre: ``core_clk`` at x
119.196 um, ``reg_rst_n``, ``reg_clk`` and ``core_rst_n`` at 123.420 to
123.612 um, within 6 um of the die's centre line at 118.152 um. Supply pins
are the M8 and M9 straps of release 1.0's grid, on the new die.

4 Spare cells
=============

The layout carries 42 clusters of spare cells (630 cells, 1.3 % of the
47,283 routed cells), placed by a stage of their own after global placement
and before the clock tree (CCU specification, section 10.5). The following
table gives them by region.

=================================  ========  ===========================
Region                             Clusters  Unit around most of them
=================================  ========  ===========================
West strip                         4         pyramid builder
Channels 0 to 3                    15        memory wrapper, descent
East strip                         7         projection, primitive input
North strip                        5         builder, projection
Register file region (reg_clk)     2         register file
South strip                        5         memory wrapper, descent
East pair's bottom place           4         descent queue
=================================  ========  ===========================

Each cluster holds two each of INV, BUF, NAND2 and NOR2, one each of AND2,
OR2, XOR2, AOI22 and OAI22, a tie-low cell and one scan flop. The gate
inputs are tied low and their outputs open, and the gates and tie cells
(``spare_*``) are kept from optimization. The 42 spare flops are leaf sinks
of the clock trees (40 on ``core_clk``, 2 on ``reg_clk``) and members of the
scan chains, which now hold 1,418 or 1,419 flops. No cell is more than 19.8
um from a spare of each kind.

5 Timing, clock and power
=========================

The derivative meets release 1.2's figures on the new layout, as the
following table gives. The figures come from the sign-off of release 1.4's
layout (run record release 1.4, section 8) and the project's own checks.

==============================  ========================  ========================
Figure                          Release 1.2               Release 1.4
==============================  ========================  ========================
Setup at SS, both modes         +39.0 ps                  +51.2 ps
Hold at FF, both modes          +8.3 ps                   +7.4 ps
Insertion at SS, core_clk       253.0 to 289.7 ps         252.5 to 321.2 ps
Insertion at SS, reg_clk        265.0 to 270.7 ps         270.4 to 278.4 ps
Macro clock pins at SS          262.9 to 277.7 ps         259.4 to 276.5 ps
Power, workload run             74.9 mW                   75.5 mW
SLVT share                      5.9 %                     8.6 %
Static drop                     0.20 %                    0.19 %
==============================  ========================  ========================

The clock trees are built as in release 1.2, with one change on this layout
alone: the tree builder may clone the units' clock gates, because each
descent queue entry's gate drives 43 flops spread over the queue's region,
and without clones those branches reached 356 ps at SS. The 14 macro clock
gates are not cloned. Power stays near release 1.2's, because the clones,
the spare flops and the branches to the queue add 0.44 mW of clock power,
and the routed wire length rose by 16 % on the smaller die. Hold at the macro data pins and
power rest on the macro's typical-only views and are estimates.

6 Integration
=============

Integration takes the new LEF and GDS with the slot's floorplan, and the
Liberty at SS and FF, netlist, SPEF and SDC by mode from
``build/compact/handoff``, whose LEF and Liberty are committed under
``views/1_4``. The SDC files are release 1.0's. The Liberty arcs stay within
the port budgets that release 1.2's do, but they are the new layout's and
replace release 1.2's for this block. CCU integration notes, section 14
gives which SoC takes which abstract.
