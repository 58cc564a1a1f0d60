.. ==========================================================================
.. closure.rst   Closure of the frozen design after AR-5, AR-6 and scan
.. ==========================================================================

==================================
Run record: closure of the design
==================================

1 What changed
==============

The design of the first sign-off pass (commit c28405d) changed in five ways
before this run. The outline became fixed numbers in the floorplan script
(256.608 x 160.380 um). A camera-committed bit answers primitives that find
no committed camera with a no-camera verdict (review case AR-5), and the
specification states the clock-running rule of the resets (AR-6). The eight
scan chains were balanced to 1,413 and 1,414 flops with one lockup latch
(run record Balanced scan chains). Hold repair was kept off the input port
nets, and the hold margin at global route rose from 10 to 15 ps. The bench
gained the directed runs of run record Directed runs for the mutants.

The first rebuild with the new RTL and chains read +14.8 ps of setup at SS
in the flow's own timer. Its five worst paths all ran from
``m_verdict_tready`` to the verdict word, and each carried a 58 ps hold
delay cell between the port and its port buffer, because hold repair had
put the delay that ``word_valid`` needed at the root of the port net::

    0.0  470.0  739.4 v input external delay
    0.7   15.1    1.4  740.8 v m_verdict_tready (in)
    1.0   27.6   58.2  799.0 v hold5098/Y (HB2xp67_ASAP7_75t_R)
    3.0   20.4   30.9  829.9 v input2967/Y (BUFx4f_ASAP7_75t_L)

With the input port nets held during hold repair the delay goes on the
branch behind the port buffer that needs it, and the flow read +20.5 ps.
Hold at FF then fell to +4.0 ps on ``s_axil_wdata[12]``, because detailed
routing took up to 6 ps from the figures at global route, and a hold margin
of 15 ps there gave +25.3 ps of setup and +8.2 ps of hold in the flow.

2 What ran
==========

``make views`` and ``make release-views`` rebuilt every stage on commit
56726ac with 4 threads (8 for routing), and ``signoff run
signoff/ccu.toml --record`` then ran on that layout in a clean checkout of
the commit, in 22 minutes. It ended::

    PASS  faults       7 of 7 items passed, 124 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ccu: 30 passed; not applicable: frozen, antenna, levels, record

The project's clock, SLVT, scan, four-state and layout checks passed on the
same layout. The clean rebuild of the release is recorded in run record
Release 1.0.

3 Worst paths
=============

The following table gives the ten worst setup endpoints at SS in the
functional mode, from the sign-off's timing of the extracted layout.

========  =============================================  ===================================================
Slack ps  Endpoint                                       From
========  =============================================  ===================================================
31.3      ``u_verdict.word_data[5]``                     ``m_verdict_tready``
31.6      ``u_proj.u_edge_u_low.product[19]``            ``u_proj.u_tag_pipe.g_stage[3].data[5]``
33.7      ``u_verdict.word_data[7]``                     ``m_verdict_tready``
34.5      ``u_proj.u_edge_u_low.scaled[27]``             ``u_proj.u_edge_u_low.recip[1]``
35.7      ``u_proj.u_edge_u_low.scaled[25]``             ``u_proj.u_edge_u_low.recip[1]``
36.9      ``u_verdict.word_data[28]``                    ``m_verdict_tready``
37.1      ``u_proj.threshold_product[23]``               ``u_proj.u_far_reciprocal.quotient[1]``
37.6      ``u_verdict.word_data[1]``                     ``m_verdict_tready``
37.7      ``u_proj.threshold_product[22]``               ``u_proj.u_far_reciprocal.quotient[1]``
38.6      ``u_prim_in.ready_open``                       ``s_prim_tuser[3]``
========  =============================================  ===================================================

The worst path of each other view is given in the following table.

=================  ========  =============================================  ==================================
View               Slack ps  Endpoint                                       From
=================  ========  =============================================  ==================================
shift, SS, setup   4,680.2   ``u_descent.g_stack[29].window_q[10]`` SI      ``scan_lockup_7``
func, FF, hold     6.8       ``u_sram_c1_l0b0_lo`` ``wd_in[14]``            ``u_builder.tile_max[1166]``
func, FF, hold,    9.4       ``u_regs.stage_fb[12]``                        ``s_axil_wdata[12]``
flops only
shift, FF, hold    6.8       ``u_sram_c1_l0b0_lo`` ``wd_in[14]``            ``u_builder.tile_max[1166]``
func, SS, hold     26.2      ``u_regs.stage_fb[12]``                        ``s_axil_wdata[12]``
=================  ========  =============================================  ==================================

Each worst path is limited as follows.

- ``m_verdict_tready`` to the verdict word: the 470 ps outside budget leaves
  439 ps after uncertainty, and the path needs a port buffer and eight gates
  of the verdict slot's load select (fan-out 19 on one select net), plus a
  32 ps hold delay cell (HB1xp67) that the branch shares with the path to
  ``word_valid``. The capture flop's clock arrives with the early derate,
  which the budget's mean-arrival reference does not get.
- The projection's edge multiplier (``product``) and reciprocal scaling
  (``scaled``): a chain of nine full adders in one stage, in LVT and
  RVT cells.
- The shift path out of the lockup latch has half a shift period by design,
  so its 4.7 ns is the latch's intent, not a margin to recover.
- Hold at FF ends at a macro data pin, whose hold figure rests on the
  macro's typical-only view, so the +6.8 ps is an estimate. The worst hold
  between flops is +9.4 ps, on an AXI4-Lite write data input that fans out
  to the six staging registers of one bit.

4 Clock trees
=============

The following table gives the insertion of both trees from the clock pins to
the register and macro clock pins, with the late derate, from ``make
check-clock`` and ``make check-clock-ff`` on this layout, and the port
register skew from the sign-off's clock checks.

==========  ======  ================  ======  ==================
Clock       Corner  Insertion         Mean    Port skew (limit)
==========  ======  ================  ======  ==================
core_clk    SS      251.7 to 282.7    262.2   6.3 ps (46.9 ps)
reg_clk     SS      268.7 to 280.7    275.1   3.5 ps (93.7 ps)
core_clk    FF      142.7 to 163.1    151.5   6.2 ps (46.9 ps)
reg_clk     FF      153.9 to 159.8    156.5   2.4 ps (93.7 ps)
==========  ======  ================  ======  ==================

The means differ by 12.8 ps at SS (limit 30 ps), and the worst clock pin
slew is 52.3 ps (limit 60 ps).

5 Before and after
==================

The following table compares the main figures with the first pass.

===============================  ==================  ==================
Figure                           c28405d             56726ac
===============================  ==================  ==================
Setup slack, func, SS            +18.7 ps            +31.3 ps
Hold slack, FF                   +7.2 ps             +6.8 ps (estimate)
Hold slack between flops, FF     not recorded        +9.4 ps
core_clk insertion, latest pin   301 ps              283 ps
reg_clk insertion, latest pin    287 ps              281 ps
Power, workload run              138.4 mW            138.6 mW
Static IR drop, VDD and VSS      0.32 %              0.32 %, 0.31 %
Die                              256.61 x 160.38 um  256.61 x 160.38 um
Cells, synthesized               37,390              37,305
Cells, routed                    43,342              44,508
SLVT share                       5.3 %               4.3 %
Scan chains, longest             1,581               1,414
Mutants, all and control         86.7 %, 95 %        96.7 %, 95 %
DRC, router, LVS                 0, 0, pass          0, 0, pass
===============================  ==================  ==================

Hold at FF fell by 0.4 ps and stays an estimate at the macro pin. The two
mutants that survive, the load of queue entry 15 and the clock gate of
entry 30, lie above the queue bound of 16, which no legal input passes
(CCU specification, section 7.3).

6 Next for more margin
======================

The hold delay on the ``m_verdict_tready`` branch could move to the D pin of
``word_valid`` alone, which would give the verdict word about 30 ps. The
projection's adder chains could take SLVT cells, of which the block uses
4.3 % against 25 % allowed. The AXI4-Lite write data inputs could get one
port buffer for each staging register, so that hold repair pads only the
late ones.

7 Not run
=========

The flow's routing ran on 8 threads and the other stages on 4, and the run
was not repeated at another thread count. Hold into the macro pins, power
and static drop rest on the macro's typical-only views.
