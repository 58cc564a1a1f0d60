.. ==========================================================================
.. signoff_first_fixes.rst   Port buffers, scan enable, scan order, region
.. ==========================================================================

==============================================
Run record: fixes after the first sign-off run
==============================================

1 What ran
==========

The first sign-off run on the routed layout failed two electrical items, and
its hold repair had added over 7,000 buffers. Five layouts were then built
from placement to GDS, each on 8 threads in about three minutes, with the
changes below taken in turn. Sign-off ran its timing and layout checks on
the last one. The runs are listed in the following table.

======  ==============================================================
Run     Change against the one before
======  ==============================================================
base    the flow before these changes, rebuilt from the same netlist
A       port buffers, scan enable repair margin, scan order by leaf
B       A with a register file region over the whole north strip
D       A with the case on scan_en lifted during repair
C       D with the region of B
E       D with a region sized for the register file, under the pins
F       E with every port buffer marked to stay
======  ==============================================================

2 Port buffers
==============

Sign-off reported 44 ports that meet logic with no buffer between::

    electrical: port_buffers  44 ports meet logic with no buffer or pad
    between: core_rst_n, m_verdict_tvalid, reg_rst_n, s_axil_araddr[2], ...

Placement now runs ``buffer_ports`` after the chains are stitched, so that
the scan outputs are buffered behind their final drivers. It passes over
``scan_en``, which the functional constraints hold at 0, so that port gets
its buffer from ``insert_buffer`` by name. Both commands place the buffer on
its pin, and legalization moves it into the nearest free row. Run A put 259
input and 80 output buffers in, at a median of 4.4 um from their pins and
at most 34 um (the scan inputs on the south edge). Clock ports are left
out, and the two constant response outputs have no buffer because they
never switch.

Sign-off on run E still found one port without a buffer::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_wdata[13]

Setup repair after placement had taken that buffer out. Every buffer on a
port net is now marked ``dont_touch`` as soon as it is placed. The chain
reorder releases the mark for the one move of a scan output's buffer input.

3 Scan enable slew
==================

Sign-off found SE pins over the 320 ps Liberty limit at SS in both modes::

    u_mem.g_copy[0].g_level4[4].row_q[13]$_DFF_P_/SE  0.320000  0.365503  -0.045503 (VIOLATED)
    load_slew11696/A                                  0.320000  0.365270  -0.045270 (VIOLATED)

Both modes hold ``scan_en`` constant, and the timer then gives the nets
behind it no real slew. On the base layout it read 229 ps at worst with the
case in force and 375 ps with it lifted, so repair never saw the misses.
Run A only added a slew margin, and its tree passed by chance. Run B then
failed the new check at the finish stage on clock gate enables::

    check_scan_enable: 11531 SE pins, worst u_mem.u_data_gate.u_icg/SE at 418.7 ps, 18 over the limit

The net there was a setup repair buffer (``rebuffer2``, BUFx2) driving 19
clock gate enables over 42 fF of wire. Repair at placement and on global
routes now lifts the case on ``scan_en``, buffers its port net too, keeps
15 % of the slew limit in hand, and reads the constraints again afterwards.

The check sources ``flow/check_scan_enable.tcl`` after extraction, lifts the
case in shift mode and fails if any SE pin is over its limit. On the base
layout it failed with 69 pins (sign-off counted 74), the worst at 375.4 ps.
On run E it passed with a worst SE slew of 209.2 ps.

4 Scan order and hold buffers
=============================

The first sign-off layout had 7,239 hold buffers, 5,829 of them on scan
input paths. Of the 9,048 hold cells on the base layout, 7,001 drive a path
into an SI pin. A typical one at FF joins two flops 0.1 ps of wire apart, whose clock
arrivals differ by 23 ps::

    135.8  u_builder.u_level1.row_data[385]$_DFF_P_/CLK  (launch)
    159.2  u_builder.u_level1.row_data[141]$_DFF_P_/CLK  (capture)
      8.0  clock uncertainty
      7.2  library hold time

The serpentine order follows placement bands, which cut across the leaves
of the clock tree, so 7,090 of about 13,000 chain links joined flops on
different leaves. A new step after the tree is built keeps each chain's
flops and ends, and stitches the flops of one leaf in a row, nearest first,
then moves to the nearest leaf. It follows repair buffers and inverter pairs
on the old links and removes those left without a load. Links across leaves
fell to about 900. The hold margin (10 ps at both repairs) was kept, since
the worst hold slack at FF after routing is still under 10 ps, and the two
corners stay loaded together because both clocks enter at ports and no
divider latency is mixed between them.

5 Register file region
======================

Left free, the placer put 893 of the 894 register file cells east of the
array (median at x = 221 um), beside the projection pipeline. Run B fenced
them into the whole north strip above the macros. The placer then kept all
other logic out of the strip, and the core tree reached 303.5 ps at its
latest pin, over the 300 ps aim, with 1,200 more hold buffers than run D.
Run E uses a box sized for the register file at half density (120.1 to
137.0 um by 142.4 to 159.3 um), centred under the clock pins, and leaves the
rest of the strip open. The clock report on the extracted layouts gives the
figures in the following table.

==================================  ==========  ==========  ==========  ==========
Figure at SS, extracted             D           C           E           F
==================================  ==========  ==========  ==========  ==========
Register file cells in the strip    62          894         893         893
core_clk insertion, ps              252 to 285  260 to 304  254 to 291  254 to 298
reg_clk insertion, ps               253 to 264  278 to 285  267 to 271  266 to 273
Mean of core_clk less reg_clk, ps   3.4         -2.9        0.9         0.7
Worst clock pin slew, ps            51.9        49.1        51.1        50.6
==================================  ==========  ==========  ==========  ==========

The region was kept because run E met setup and hold with more slack than
run D, with less overflow and fewer hold buffers. Run F, which only fixes
the port buffers, came out 3 ps worse than D on setup and hold in the
router's figures, as the placement moved. It still passes sign-off's slack
check, so the region stays, but the gain from it is within the spread
between placements.

6 Results
=========

The router's own figures after extraction are compared in the following
table (setup at SS, hold at FF, overflow as the global router's total).

=====================  ======  ======  ======  ======  ======  ======  ======
Figure                 base    A       B       D       C       E       F
=====================  ======  ======  ======  ======  ======  ======  ======
Setup slack, ps        18.7    16.2    37.3    26.2    33.1    30.3    23.0
Hold slack, ps         7.9     8.8     6.2     7.4     3.6     9.1     4.6
Global route overflow  72      42      99      52      62      22      25
DRC markers            0       0       0       0       0       0       0
Cell area, um2         23,518  23,105  23,146  23,089  23,205  23,066  23,111
Hold cells             9,048   2,403   2,618   2,169   3,372   1,808   2,106
Hold cells on SI       7,001   983     1,410   908     1,517   779     802
SE slew check          fail    pass    fail    pass    pass    pass    pass
=====================  ======  ======  ======  ======  ======  ======  ======

Sign-off ran its timing and layout checks on runs C and E and its timing
checks on run F, with the results in the following table (worst of both
modes, slew at SS).

=========================  ===========  ===========  ===========
Sign-off figure            C            E            F
=========================  ===========  ===========  ===========
Setup slack at SS, ps      39.9         35.2         32.8
Hold slack at FF, ps       1.3          5.8          3.1
Worst slew, ps             283.5        270.7        274.0
Port buffers               pass         1 missing    pass
Electrical items passed    13 of 13     12 of 13     13 of 13
Slack items passed         36 of 36     36 of 36     36 of 36
=========================  ===========  ===========  ===========

The clocks, routing, grid, power and drop checks passed on C and E, and
were not run on F. On C and F the worst hold path ends on the write data
of a macro (``u_sram_c1_l0b2_hi`` on C), whose view is typical only.

7 Failed or unchecked
=====================

- Sign-off's function, equivalence, DRC and LVS checks were not run on any
  of these layouts, nor its layout checks on run F.
- The scan shift simulation passed on the routed netlists of runs E and F,
  with all eight chains shifting 200 bits and no mismatch.
- The placed netlists of runs E and F, with the port buffers, were proven
  equal to the RTL with ``scan_en`` held at 0. The proof of a routed netlist
  did not run, because the proof reads only the synthesis libraries and refused the
  RVT cells that repair put in after the tree (``remap3474``, NOR2x1 in RVT).
  The reordered chains are covered only by the shift simulation.
- Hold into the macro write data pins is thin at sign-off (1.3 ps on run C,
  3.1 ps on run F) and rests on a typical-only model.
- The layout at ``build/ccu`` was not rebuilt, so the hand-off views still
  come from the base flow until ``make finish`` runs again.
