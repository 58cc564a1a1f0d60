.. ==========================================================================
.. signoff_whole_pass.rst   Whole sign-off run that passed
.. ==========================================================================

===============================
Run record: whole sign-off pass
===============================

1 What ran
==========

The whole sign-off command ran with ``--record`` and 10 cores on a clean
checkout of commit 0bd81d0, so that no unfinished edit could reach it. The
routed layout, GDS and views came from ``make views`` on commit 4391467,
whose RTL, constraints and flow scripts equal those of 0bd81d0. It took 19
minutes and ended ``SIGNOFF PASS ccu: 28 passed``. The report's verdict lines
are kept in runs/reports/signoff_0bd81d0.txt.

2 Figures
=========

The following table gives the main figures of the run.

===============================  ==================
Figure                           Value
===============================  ==================
Setup slack, func, SS            +32.8 ps
Hold slack, func and shift, FF   +3.1 ps (estimate)
Clock arrival, both clocks, SS   249 ps (mean)
Clock skew, port skew            37 ps, 11.4 ps
Power, workload run              138.3 mW (estimate)
Static IR drop                   0.33 % (2.28 mV)
Mutants, all and control         86.7 %, 95 %
Bench figures                    8 cycles, 4 cycles
DRC, router, LVS                 0, 0, pass
===============================  ==================

The hold figure ends at an SRAM write-data pin, and power and drop count the
macros at the specification's 3 mW from their typical-only views, so those
figures are estimates. The drop is the block's own, fed at its M9 pins; in
the SoC the 2 % limit is shared with the levels above.

3 What the run does not show
============================

The bench's FIGURE clear_primitive_cycles comes from a stream whose spheres
start at low levels. The workload run also times clear-at-first-look streams
at every start level and finds 8 cycles at levels 0 and 2 but 9.3, 14 and 20
at levels 3, 4 and 5, because admission reserves the queue bound B(S) of each
sphere from admission until its slot frees. That miss of requirement 1 is not
judged by the sign-off command, and stands in signoff/pending. Five mutants
survive (queue entries 13, 15 and 30, the admission bound, and one rounding
constant that stays inside divergence D1); the queue probe of the bench saw
at most 9 entries in use, so the first four may be out of reach of any legal
input.
