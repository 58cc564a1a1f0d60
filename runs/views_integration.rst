.. ==========================================================================
.. views_integration.rst   Hand-off views read as integration reads them
.. ==========================================================================

=====================================================
Run record: hand-off views and their integration read
=====================================================

1 What ran
==========

``make handoff`` ran on the current build, whose stages were all up to date
with this branch, and gathered the views into ``build/handoff``. ``make
check-views`` then read the LEF and the Liberty of each corner in openroad,
one corner a session, around a wrapper netlist that instantiates ``ccu`` as a
cell. The wrapper takes the clocks, uncertainty, derates and scan enable case
of the functional constraints, the BUFx4 driver and 10 fF load, and the port
budgets of the specification (375, 470 and 840 ps, and 470 ps on the scan
ports). The flat routed block was timed by the router's timer in the same
way, with the hand-off SPEF of the corner and the functional constraints, so
that the slacks compare with those of the sign-off's functional mode.

Each side was timed twice. First the budgets count from the mean clock
arrival, as the specification states them. Then they count from the clock
edge at the block's clock pin, which gives both sides one reference, so that
what differs is the timing model alone.

2 Port slack
============

The following table gives the worst slack in ps of each port group in the
functional mode. Diff is the views' slack less the flat block's, and At port
is the same difference with the budgets counted from the clock pin.

=========  ======  =====  ========  =======  =====  =======  ========  =======  =====  =======
Group      Port    Check  SS views  SS flat   Diff  At port  FF views  FF flat   Diff  At port
=========  ======  =====  ========  =======  =====  =======  ========  =======  =====  =======
Disparity  input   setup     155.0    135.8  +19.2     +1.2     325.7    316.3   +9.4     +1.5
Disparity  input   hold       62.2     36.2  +26.0     -0.7      28.9     15.2  +13.7     -0.7
Disparity  output  setup     149.5    134.2  +15.3     -2.7     330.1    322.3   +7.8     -2.5
Disparity  output  hold      169.3    158.7  +10.6     +1.4      92.1     91.4   +0.7     +1.7
Primitive  input   setup      35.6     15.9  +19.7     +1.7     219.6    209.7   +9.9     +2.0
Primitive  input   hold       65.7     40.9  +24.8     -2.0      27.8     15.6  +12.2     -2.3
Primitive  output  setup     108.6     82.4  +26.2     -0.5     261.8    247.8  +14.0     -0.4
Primitive  output  hold       96.6     95.3   +1.3     +1.8      45.0     39.2   +5.8     +2.0
Verdict    input   setup      74.6     55.2  +19.4     +1.4     236.1    226.4   +9.7     +1.8
Verdict    input   hold       67.7     42.8  +24.9     -1.8      31.7     19.5  +12.2     -2.3
Verdict    output  setup     147.3    131.5  +15.8     -2.2     271.6    268.9   +2.7     -2.7
Verdict    output  hold       70.9     69.7   +1.2     +1.7      31.3     25.6   +5.7     +2.0
AXI4-Lite  input   setup     434.7    414.5  +20.2     -0.2     723.2    712.7  +10.5     -0.2
AXI4-Lite  input   hold       49.8     30.9  +18.9     -0.1      22.9     12.1  +10.8     +0.4
AXI4-Lite  output  setup     593.9    596.4   -2.5     -0.6     793.2    794.4   -1.2     -0.1
AXI4-Lite  output  hold      137.6    137.8   -0.2     +0.1      68.3     69.1   -0.8     -0.1
Scan       input   setup     190.4    171.3  +19.1     +1.2     317.1    307.6   +9.5     +1.7
Scan       input   hold       57.7     32.5  +25.2     -1.5      29.1     16.6  +12.5     -2.0
Scan       output  setup     153.7    138.3  +15.4     -2.7     272.6    277.0   -4.4     -2.4
Scan       output  hold      132.2    121.6  +10.6     +1.4      76.9     83.3   -6.4     +2.0
=========  ======  =====  ========  =======  =====  =======  ========  =======  =====  =======

Every group meets its budget on both sides, at both corners. The check passes
when the At port differences stay within 5 ps. A copy of the SS Liberty with
the late arc of ``m_verdict_tvalid`` moved 10 ps later failed it::

    FAIL ss verdict output setup: -12.7 ps from the flat block at the port
    check_views: FAIL for /tmp/cv/arc, tolerance 5 ps at the port

3 Differences
=============

At the clock pin the views agree with the flat block to within 2.7 ps in
every group, so the Liberty itself is sound. The small rest, with inputs a
little better and outputs a little worse in the views, was not traced
further.

The larger differences come from the reference of the budgets. The flat
block counts them from one register near the mean arrival, which the
constraints pick on the extracted wires, at its late arrival where that is
pessimistic and its early one otherwise. The views carry only the earliest
and latest register of each tree, so the wrapper counts from the midpoint of
the two, after the port driver, with no OCV. The following table gives
these references in ps.

==========  ======  ===============  ===============
Clock       Corner  Views, midpoint  Flat, early/late
==========  ======  ===============  ===============
core_clk    SS      262.4            235.7 / 280.3
reg_clk     SS      264.8            246.0 / 285.3
core_clk    FF      151.6            137.1 / 159.5
reg_clk     FF      152.9            142.5 / 163.5
==========  ======  ===============  ===============

Input data is launched at the flat reference's late arrival for setup and at
its early arrival for hold, so the views read better by late less midpoint
(17.9 ps on core_clk at SS) and by midpoint less early (26.7 ps) plus the
At port difference. Every input row matches this to 0.2 ps.

Output data is captured at the flat reference, and the flat timer also
credits the clock tree that the reference register shares with the
launching register (CRPR), which the views cannot give. The views then read
better by midpoint less early less CRPR for setup, and by late less midpoint
less CRPR for hold. The following lines from the flat session at SS give the
credit on each group's worst output path, for setup (max) and hold (min)::

    CRPR ss disparity max crpr=8.7 slack=134.2 start=u_frame.copy_state[2]$_SDFF_PP0_
    CRPR ss disparity min crpr=-8.7 slack=158.7 start=u_builder.frame_open$_SDFFE_PP0P_
    CRPR ss primitive max crpr=0.0 slack=82.4 start=u_reg_rst.sync_stage2$_DFF_P_
    CRPR ss primitive min crpr=-18.4 slack=95.3 start=u_prim_in.ready_open$_DFF_P_
    CRPR ss verdict max crpr=8.7 slack=131.5 start=u_core_rst.sync_stage2$_DFF_P_
    CRPR ss verdict min crpr=-18.4 slack=69.7 start=u_verdict.word_data[23]$_DFFE_PP_
    CRPR ss axil max crpr=20.8 slack=596.4 start=u_reg_rst.sync_stage2$_DFF_P_
    CRPR ss axil min crpr=-20.8 slack=137.8 start=u_regs.read_data[14]$_DFFE_PP_
    CRPR ss scan max crpr=8.7 slack=138.3 start=u_builder.tile_max[670]$_DFF_P_
    CRPR ss scan min crpr=-8.7 slack=121.6 start=u_builder.tile_max[344]$_DFF_P_

With these the output rows also match to 0.1 ps, for example the verdict
hold at SS: 17.9 less 18.4 plus 1.7 gives the table's +1.2. The worst
primitive output path starts on a reg_clk register, so it shares no tree
with the core_clk reference and gets no credit, which is why its setup
differs by the full 26.2 ps. The same holds at FF with the FF figures.

The SoC should therefore take the specification's budgets at the block's
ports, not the wrapper's slack, as the block's margin. Read through the
views, the inputs show up to 26 ps more hold slack at SS than the block was
signed off with.

The sign-off's own timer picks its reference register on its own
extraction, so its port slacks differ again by a few ps. The last whole
sign-off of this layout gave 18.7 ps on the primitive inputs at SS, against
15.9 ps here.

4 Reading the views
===================

Two settings were needed before the wrapper matched the flat block. With
ideal clocks the timer takes the model's clock tree delay back out of its
checks, and a trial session read 274.7 ps of setup slack on
``s_disp_tdata[61]`` against 519.6 ps with the clocks propagated, at the
clock pin. Without the functional constraints' 5% derates the output arcs
came out 5% fast (421.7 against 442.8 ps from ``core_clk`` to
``m_verdict_tdata[27]`` at SS), while the input checks moved by only the
1.3 ps of the derated port driver. The numbers show that the Liberty's
output arcs are at nominal delay and that its setup and hold tables already
hold the derates. The SoC must therefore propagate its clocks into
the block and apply its cell derates to the block's arcs.

The Liberty files are written from constraints without ``set_driving_cell``.
A scratch model written from the full functional constraints, driver
included, was equal to the hand-off one byte for byte, so this writer counts
no driver into the clock port's arcs. A model of the FF corner written with
both corners loaded differed from the hand-off one in the minimum period of
both clocks, which took the SS value, and by about 4 ps in the setup tables
of four ``s_prim_tuser`` inputs. It gave the same worst slack in every port
group.

5 Hand-off findings
===================

The abstract blocked M8 and M9 over the whole die, over its own VDD and VSS
pins. Those two layers hold only the supply straps, so they now leave the
blockages. ``scripts/check_lef.py`` passes the abstract and refuses each fault
seeded in ``tests/cases/bad_abstract.lef`` (``make test-lef``).

The first SPEF extraction of the hand-off, from the database alone, cut the
wires into 848,126 pieces against 617,883 in the final stage, and moved port
paths by up to 9 ps (``s_disp_tdata[61]`` at the clock pin, 510.4 against
519.4 ps of setup slack). With the corner's Liberty loaded, the SS file is
equal to the final stage's. The FF file differs only in the numbering of the
coupling nodes of one net. ASAP7 has one set of extraction rules, which the
sign-off takes for both the maximum and the minimum RC corner.

Two rebuilds from the clock tree stage in folders of their own, with every
stage on 4 threads, gave the same hand-off files as each other and as the
build, whose routing and clock tree had run on 8 threads. Only the GDS
differed, in its date fields (``strmcmp`` found the geometry equal). The GDS
is now written without timestamps, and after that every file was equal byte
for byte.

``signoff run --only rebuilt`` passed the three committed views against the
built ones. On a scratch copy with one pin moved in the LEF and one period
figure 2% off in the SS Liberty it failed both::

    fail views/ccu.lef: differs from build/handoff/ccu.lef
    fail views/ccu_ss.lib: 1 entries differ from build/handoff/ccu_ss.lib:
      ccu/core_clk/timing/rise_constraint/values (917.0 against 898.97485)

6 Not checked
=============

The wrapper was timed in the functional mode only. The shift mode's views
were not read. The flat block was timed by the router's timer. Its SPEF was
not compared net by net with the sign-off's own extraction, which comes from
another tool. The repeat of routing was run on 4 threads only, so a rebuild
on the route stage's 8 threads was not repeated. All figures that pass
through a macro rest on its typical-only view and are estimates.

7 Closure layout
================

Sections 2 to 5 were run on the layout before the no-camera change, the
balanced scan chains and the hold repair behind the port buffers. ``make
check-views`` ran again on the closure layout, from the ``build/handoff``
folder of its ``make handoff``, and passed. The following table gives its
port slacks in ps, in the columns of section 2.

=========  ======  =====  ========  =======  =====  =======  ========  =======  =====  =======
Group      Port    Check  SS views  SS flat   Diff  At port  FF views  FF flat   Diff  At port
=========  ======  =====  ========  =======  =====  =======  ========  =======  =====  =======
Disparity  input   setup     133.0    117.3  +15.7     +0.0     324.0    315.1   +8.9     -0.1
Disparity  input   hold       68.7     42.6  +26.1     -0.4      31.9     19.5  +12.4     -0.4
Disparity  output  setup      86.9     80.2   +6.7     -1.1     302.4    301.1   +1.3     -0.8
Disparity  output  hold      150.9    141.7   +9.2     +0.2      72.7     66.4   +6.3     +0.2
Primitive  input   setup      50.7     34.6  +16.1     +0.4     239.6    230.3   +9.3     +0.3
Primitive  input   hold       78.0     51.6  +26.4     -0.2      29.4     16.9  +12.5     -0.2
Primitive  output  setup     178.5    152.6  +25.9     -0.7     297.1    284.5  +12.6     -0.1
Primitive  output  hold      108.0    110.6   -2.6     +0.5      56.4     57.5   -1.1     +0.4
Verdict    input   setup      43.8     27.7  +16.1     +0.4     234.5    225.2   +9.3     +0.3
Verdict    input   hold       80.5     54.4  +26.1     -0.5      33.9     21.7  +12.2     -0.5
Verdict    output  setup     185.4    166.6  +18.8     -1.2     306.2    297.1   +9.1     -0.6
Verdict    output  hold       75.5     78.1   -2.6     +0.5      39.1     40.4   -1.3     +0.3
AXI4-Lite  input   setup     395.4    366.2  +29.2     -1.1     703.8    689.7  +14.1     -1.1
AXI4-Lite  input   hold       35.4     25.7   +9.7     +0.4      13.2      9.1   +4.1     +0.4
AXI4-Lite  output  setup     536.0    546.3  -10.3     -0.6     769.8    776.7   -6.9     -0.3
AXI4-Lite  output  hold      140.7    129.4  +11.3     +0.1      70.9     67.5   +3.4     +0.0
Scan       input   setup     193.9    178.3  +15.6     +0.0     293.7    284.9   +8.8     -0.2
Scan       input   hold       67.1     40.4  +26.7     +0.1      28.6     15.8  +12.8     +0.1
Scan       output  setup     128.4    109.3  +19.1     -0.9     272.1    263.0   +9.1     -0.6
Scan       output  hold      145.1    151.5   -6.4     +0.4      85.4     79.2   +6.2     +0.2
=========  ======  =====  ========  =======  =====  =======  ========  =======  =====  =======

At the clock pin the views again agree with the flat block to within 1.2 ps
in every group. The differences with the budgets counted from the mean
arrival have the causes of section 3, with the closure layout's references
(core_clk at SS: views 247.5 ps, flat 220.9 and 263.2 ps early and late).
