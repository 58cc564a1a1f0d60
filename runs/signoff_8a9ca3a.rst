.. ==========================================================================
.. signoff_8a9ca3a.rst   Whole sign-off of the frozen RTL
.. ==========================================================================

======================================
Run record: sign-off of commit 8a9ca3a
======================================

1 What ran
==========

After the admission change, ``make views`` rebuilt every stage from
synthesis to the hand-off views on commit 8a9ca3a, and the whole sign-off
command ran with ``--record`` and 12 cores on a clean checkout of that
commit, in 16 minutes. It ended ``SIGNOFF PASS ccu: 28 passed``. The verdict
lines are kept in runs/reports/signoff_8a9ca3a.txt. The project's own checks
passed on the same layout.

2 Figures
=========

The following table gives the main figures against those of commit 0bd81d0.

===============================  ==================  ==================
Figure                           0bd81d0             8a9ca3a
===============================  ==================  ==================
Setup slack, func, SS            +32.8 ps            +18.7 ps
Hold slack, FF                   +3.1 ps             +7.2 ps
Clock arrival, SS (mean)         249 ps              264 ps
Clock skew, port skew            37, 11.4 ps         37, 15.0 ps
core_clk insertion, latest pin   298 ps              301 ps
reg_clk insertion, latest pin    273 ps              287 ps
Power, workload run              138.3 mW            138.4 mW
Static IR drop                   0.33 %              0.32 %
Die                              257.04 x 160.65 um  256.61 x 160.38 um
Utilization at floorplan         54.01 %             54.06 %
Placed cells                     43,189              43,342
SLVT share                       6.3 %               5.3 %
Mutants, all and control         86.7 %, 95 %        86.7 %, 95 %
DRC, router, LVS                 0, 0, pass          0, 0, pass
===============================  ==================  ==================

Hold into the SRAM pins and the power and drop of the macros rest on their
typical-only views and are estimates. The setup margin fell by 14 ps, within
the spread between placements seen in runs/signoff_first_fixes.rst.

3 Not run
=========

The layout of this run was rebuilt stage by stage in the working build
folder, each stage redone because its inputs changed. Section 4 gives the
clean rebuild that followed.

4 Clean rebuild
===============

``make signoff`` then ran in one piece from a clean clone of commit c28405d,
whose RTL, constraints and flow equal those of 8a9ca3a. It rebuilt every
stage and the hand-off views, gave ``SIGNOFF PASS ccu: 29 passed`` (the
record check now compared against runs/signoff.csv) and passed the six
project checks, with the same figures as the table above. Its verdict lines
are in runs/reports/make_signoff_clean.txt.
