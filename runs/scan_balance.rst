.. ==========================================================================
.. scan_balance.rst   Balanced scan chains with a lockup latch
.. ==========================================================================

=========================================
Run record: balanced chains and lockup
=========================================

1 What ran
==========

Chain 7 held the 236 reg_clk flops alone, and chains 0 to 6 held 1,580 or
1,581 core_clk flops each, so every pattern shifted 1,581 cycles. The flow
now cuts eight chains of 1,412 or 1,413 flops from one order, and chain 7
passes from its reg_clk flops to its core_clk flops through the lockup latch
``scan_lockup_7`` (CCU specification, section 11). The layout was rebuilt
from the unchanged floorplan to the views on 4 threads, in about 3 minutes,
and again after a comment change in the shift constraints, with identical
timing reports. The build before the change is the one of commit 6a6d8d9,
whose stages had the same inputs up to the scan swap.

The following checks ran on the rebuilt layout.

=====================================================  ===============================
Check                                                  Result
=====================================================  ===============================
``make check-layout`` (placed DEF)                     passed, chains 1,412 to 1,413
``make test-layout``                                   9 seeded faults refused
``make check-scan SCAN_NETLIST=build/ccu/6_final.v``   passed, 1,613 shift cycles
``make check-scan`` (placed netlist)                   passed
``make check-clock``                                   passed
``make equiv`` (placed netlist)                        equivalent
sign-off ``structure`` and ``crossings``               passed
``scripts/report_lockup.tcl`` at SS and FF             passed
=====================================================  ===============================

2 Chains
========

The layout check reads the chains off the placed DEF::

    PASS  scan chains    0:core_clk:1412, 1:core_clk:1412, 2:core_clk:1412,
    3:core_clk:1413, 4:core_clk:1412, 5:core_clk:1412, 6:core_clk:1412,
    7:reg_clk>core_clk:1413; faults: []

The latch joins ``u_regs.cam_fb[11]`` to ``u_descent.g_stack[8].window_q[17]``,
which lie 34 um apart, and is placed beside the reg_clk flop. It shares that
flop's gated reg_clk leaf. The reorder after the clock tree left 1,107 pairs
of neighbours on different leaves, against 1,066 before the change.

The new seeded faults are refused for the reasons that follow::

    unlocked_crossing refused: scan chains: ['chain 7 changes from reg_clk to
    core_clk at u_descent.g_stack[8].window_q[17]$_DFF_P_ with 0 lockup latches']
    high_lockup refused: scan chains: ['chain 7 lockup scan_lockup_7 is open
    while its clock is high']
    unbalanced_chains refused: scan chains: ['chains of 1392 to 1432 flops, 2
    apart at most']
    synchronizer_on_chain refused: scan chains: ['chain 2 ends on a
    synchronizer', 'chain 2 holds a synchronizer']

The shift simulation was seen to fail on two copies of the routed netlist.
With the latch output cut, the trace stops (``chain 7: after 236 flops, net
scan_lockup_7_cut reaches nothing``). With the latch clock tied to 1, the
trace passes and the simulation finds every compared bit of chain 7 wrong
(``SCAN SHIFT FAIL: 1 of 8 chains wrong``).

3 Timing through the latch
==========================

``scripts/report_lockup.tcl`` loads one corner, the shift constraints and
the routed SPEF. The timer passes no clock edge through a clock gate whose
SE is held at 1, so the script lifts the case on ``scan_en``, as the SE slew
check of the finish stage does. Its figures for the setup latch path matched
the view of the shift mode (4,719.7 against 4,720.2 ps). The worst slacks
through the latch are given in the following table.

===================  ===========  ==========  ===========  ==========
Path                 SS setup ps  SS hold ps  FF setup ps  FF hold ps
===================  ===========  ==========  ===========  ==========
into D (reg_clk)         4,903.1        62.3      4,928.0        27.1
from Q (core_clk)        4,719.7     5,119.7      4,858.6     5,035.5
===================  ===========  ==========  ===========  ==========

The hold check into D is the one that binds, and it is that of an ordinary
reg_clk link. With the functional constraints the path from Q has 35.5 ps of
hold at FF, after hold repair put one delay cell (``hold5217``) on it,
because there the latch opens on the same edge at which core_clk captures.

4 Before and after
==================

The views of ``make views`` before and after the change are compared in the
following table. The worst functional setup path is a primitive port input
both times.

===============================  ============  ==========
Figure                           Before        After
===============================  ============  ==========
Longest chain                    1,581         1,413
Setup, func, SS                  +21.1 ps      +24.9 ps
Hold, func, FF                   +8.0 ps       +8.3 ps
Hold, func, SS                   +25.1 ps      +24.1 ps
Setup, shift, SS                 +7,554.1 ps   +4,720.2 ps
Hold, shift, FF                  +8.0 ps       +8.3 ps
Hold delay cells                 2,521         2,427
Cell area after routing          23,090 um2    23,077 um2
Global route overflow, final     37            47
Router DRC count                 0             0
===============================  ============  ==========

The shift setup figure now comes from the half-period path out of the latch.
The sign-off command's own timing (18.7 ps of setup at the last whole run)
was not run on this layout, nor were the other sign-off checks.
