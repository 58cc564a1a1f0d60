.. ==========================================================================
.. place_first.rst   First floorplan and placement of the full netlist
.. ==========================================================================

==================================
Run record: first placement
==================================

1 What ran
==========

The floorplan, power grid, scan swap and placement stages ran on the full
netlist with the functional constraints at SS, the router on 8 threads. The
netlist was synthesized three times during the work. The figures below are
from the last one (35,860 cells, 10,527 registers) unless a section says
otherwise. Each stage took seconds, as the following table gives.

==========  ========  ========
Stage       Wall s    Peak MB
==========  ========  ========
floorplan      11.2       238
pdn             1.1       250
scan_swap       0.8       230
place          21.5       711
==========  ========  ========

The layout check passed on the placed DEF, and refused each of five seeded
faults (a flipped macro, a cell in a halo, a broken chain, a channel without
taps and a macro off the track grid). The channel-tap
check of the floorplan stage was seen to stop the stage on a floorplan with
the taps of one channel row removed.

2 Floorplan
===========

The outline follows from the netlist's 5,737 um2 of cells and 15,449 um2 of
macros at 54 % of a 1.6:1 core, as the following table gives.

=========================  =====================
Figure                     Value
=========================  =====================
Core                       250.560 x 156.600 um
Die                        254.880 x 159.300 um
Utilization at floorplan   53.99 %
Channel between a pair     11.984 um
Macro halo                 1.0 um
Utilization after place    57.3 %
=========================  =====================

Every channel row holds a tap, placed by the tap step as a row end. The
placer put most of the builder's cells (4,663 of 6,593) into the channels of
the macro array, next to the write ports, and only 871 into the builder
strip west of the array, which stays sparse. A trial with the builder's
cells held to the west strip by a region met timing as well (8.3 ps against
9.2 ps) but raised the VSS drop estimate to 2.23 %, so the placement is
left free.

3 Power grid
============

With the platform's strap pitches (M5 at 5.4 um, M7 at 10.8 um) the drop
estimate after placement missed the 2 % limit. The estimate uses the
default activity, with 3 mW for each macro from its view (66 mW of 113 mW).

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 3.01e-02 V
   Percentage drop  : 4.78 %

The worst points lay in the dense projection logic of the east strip, at
the M1 rails. Denser M5 straps shortened the rail runs between vias, and
denser M7 straps eased the step down from M8, as the following table gives.

=======================  ========  ========  ===========
Straps                   VDD %     VSS %     Setup ps
=======================  ========  ========  ===========
M5 5.4, M7 10.8           4.78      6.07       50.7
M5 2.7, M7 10.8           2.71      2.33       52.2
M5 2.7, M7 5.4            2.26      2.27       48.0
M5 1.8, M7 5.4            1.60      1.61       41.2
=======================  ========  ========  ===========

These trials ran on the second netlist. The last row was kept, and global
routing of its placement at the platform's capacity adjustment overflowed
on 3 edges, against 4 before. On the last netlist the same grid reads
between 1.55 % and 1.95 % on VDD and 1.61 % to 1.76 % on VSS, as the
placement varies.

4 Timing after placement
========================

Placement is timing-driven and routability-driven. Without the routability
mode the first netlist missed by 35.7 ps (TNS 290.9 ps), and with it met by
50.7 ps.

The last netlist came from synthesis 154 ps short, in the level-1
reduction of the pyramid builder. Global placement left it 300 ps short,
and repair_design with detailed placement brought that back only to a miss
of 167.5 ps (TNS 1,158.6 ps):

.. code-block:: text

  -167.5  u_builder.tile_max[1273]  ->  u_builder.u_level1.row_data[634]
  -166.5  u_builder.tile_max[1273]  ->  u_builder.u_level1.row_data[632]

A setup repair after repair_design was then added to the stage. Aimed at
zero slack it reached 84.3 ps on one floorplan and missed by 5.5 ps on one
with three more rows, since legalization takes some of the gain back, so it
aims at 20 ps. It resized 8,350 cells (5,828 of them to another threshold
flavour), swapped pins on 34 and rebuilt 128 cones of logic, which the
equivalence check has to prove. Slower annealing in detailed placement
(effort 4) gained only 5 ps in 42 s. The following table gives the result,
with ideal clocks and wires estimated from placement.

=========================  ===========  ===========
Figure                     Before       After
=========================  ===========  ===========
Worst setup slack          -167.5 ps    43.6 ps
Total negative slack       -1,158.6 ps  0
SLVT share of cells        6.5 %        1.5 %
Standard cells             37,702       37,652
=========================  ===========  ===========

The worst path now enters on the disparity port, and the next ones run
through the compare and child select of the descent engine and the
reciprocal of the projection pipeline:

.. code-block:: text

   43.6  s_disp_tuser                       ->  u_builder.frame_abort
   64.0  u_descent.compare_threshold[17]    ->  u_descent.select_child[9]
   73.4  u_descent.compare_threshold[17]    ->  u_descent.select_has_rest
   73.6  u_proj.u_near_reciprocal.seed[2]   ->  u_proj.u_near_reciprocal.residual[10]

No slew, capacitance or fanout limit is broken. The SRAM has a typical view
only, so these figures are estimates.

5 Congestion
============

A trial global route of the placed design (M2 to M7, adjustment 0.25)
overflowed 11 tracks on 11 edges, all within the raw capacity, with 16 % of
the resources used and M6 the busiest layer at 25 %. The tightest spot is
at the pin edge of the east macro of pair 1 in the top row. On the second netlist
the tightest spot was at the pin edge of the east macro of pair 1, and with
an adjustment of 0.5 the overflow rose to 3,800 tracks, almost all on M6.

6 Scan chains
=============

The following table gives the chains, stitched by location after global
placement. The reg_clk flops fill one chain of their own.

=======  =========  ======
Chains   Clock      Flops
=======  =========  ======
0 to 6   core_clk   1,469 or 1,470
7        reg_clk    236
=======  =========  ======

The reg_clk domain has 236 flops against 10,523 in all, so its chain cannot
come within 10 % of the others while it holds only reg_clk flops. The layout
check holds chains of one clock to within 10 % of each other. Shift time is
set by the longest chain, so the short chain costs no test time.

7 Early sign-off
================

The early sign-off run on the placed DEF passed in 90 s. It judged the tap
rule on all 37,652 placed cells, and the lock, constraint and exception
checks in both modes:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 7 s
   PASS  exceptions   3 of 3 items passed, 88 s
   PASS  constrained  19 of 19 items passed, 88 s
   PASS  sdc          21 of 21 items passed, 89 s

8 Not checked
=============

The clock tree, hold, routing and the whole sign-off run were not part of
this record. The drop figures use default activity, not the workload's.
