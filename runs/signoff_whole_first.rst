.. ==========================================================================
.. signoff_whole_first.rst   First whole sign-off run on the routed block
.. ==========================================================================

==================================
Run record: first whole sign-off
==================================

1 What ran
==========

The whole sign-off command ran on the routed block of commit 4391467 (the
depth-48 netlist, port buffers, scan enable repair, scan reorder and the
register file region), with ``--record`` and 8 cores, in 26 minutes. The
layout came from ``make views`` on that commit. The function checks read the
working tree, which then held an unfinished edit of the workload run of the
testbench, so their results on that run do not count (section 3).

2 Results
=========

Every layout, timing, logic and deck check passed, as the following excerpt
of the report gives.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
         note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  lvs          7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed

The main figures are in the following table (the same ones stand in
runs/signoff.csv, written by the run).

==============================  ===============
Figure                          Value
==============================  ===============
Setup slack, func, SS           +32.8 ps
Hold slack, func, FF            +3.1 ps
Setup slack, func, FF           +218.9 ps
Clock arrival, core_clk, SS     249 ps (mean)
Clock skew                      37 ps
Port skew                       11.4 ps
Die                             257.04 x 160.65 um
Utilization after routing       57.9 %
Placed cells                    43,189
Router violations, DRC          0, 0
Mutants, all / control          86.7 % / 90 %
==============================  ===============

The thinnest hold path at FF ends at an SRAM write-data pin, whose timing
view is typical only, so that figure is an estimate.

3 Misses
========

The workload run failed in bench, coverage, gatesim, power and ir with
``BENCH FAIL level 0 sweep kept 130 of 250 spheres``, a line of the
unfinished workload edit that was in the working tree. The other eleven
runs passed on the RTL and, from three random starts and from all ones, on
the synthesized and the final netlist. Power and static drop were therefore
not measured in this run, and the goals had no figures. The next run is made
from a clean checkout of a commit, so that unfinished edits cannot reach it.
