.. ==========================================================================
.. release_1_3.rst   Change notice of release 1.3, the 1.2 GHz grade
.. ==========================================================================

====================================================================
CCU change notice: release 1.3, a 1.2 GHz speed grade
====================================================================

1 Grade
=======

Release 1.3 is the speed grade ``ccu_1200`` of release 1.2, for a fabric on
LPDDR5X-9600, whose core clock is an eighth of the data rate. ``core_clk``
runs at 1.2 GHz (0.833 ns) and ``reg_clk`` at 600 MHz (1.666 ns), divided
by two outside the block. Scan shift stays at 100 MHz. The function is
release 1.2's, with ECO 1 and the 14 macro clock gates, and the registers,
ID 0x0CC00002, pins, outline and LEF abstract are unchanged. The block
therefore ships in two grades, ``ccu`` (releases 1.0 to 1.2) and
``ccu_1200``.

Every other figure of the specification stands: 28 ps of setup and 8 ps of
hold uncertainty, the outside budgets of 375 ps on disparity, 470 ps on
primitives and verdicts and 840 ps on AXI4-Lite, insertion of at most 350
ps at SS, SLVT on at most 25 % of the cells, 2 % of static drop per rail,
signals up to M7, 8 cycles a primitive, a one-cycle SRAM read and a
four-cycle descent step. The grade's limits are the locked
``signoff/ccu_1200.limits.toml``, and ``signoff/ccu_1200.toml`` adds the
goal of at most 85 mW on the workload run (CCU design review, case SG-3).

The RTL changes are one patch, ``grade/speed_grade.patch``, which ``make
grade-src`` applies after ``eco/eco_1.patch`` and
``gated/clock_gating.patch`` to a copy of the sources in
``build/grade/src``. The committed RTL, testbench, model and both earlier
patches stay as released, and releases 1.0 to 1.2 build as before.

2 Paths at 0.833 ns
===================

Release 1.2's layout after its clock tree, timed under the grade's
constraints with placement estimates (``make grade-paths-before``), had 302
failing setup endpoints at SS. The following table gives them by class.

===========================  =========  ========  =================================================
Class                        Endpoints  Worst     Worst path
===========================  =========  ========  =================================================
Primitive ports              10         -42.6 ps  ``s_prim_tuser[11]`` to ``u_prim_in.ready_open``
Verdict ports                34         -57.3 ps  ``m_verdict_tready`` to ``u_verdict.word_data[17]``
Disparity ports              1          -10.7 ps  ``s_disp_tuser`` to ``u_builder.frame_open``
AXI4-Lite ports              0          met
Projection                   206        -69.3 ps  ``u_edge_v_high.normal[0]`` to ``scaled[28]``
Descent issue stage          3          -5.0 ps   ``issue_window[3]`` to ``child_y1[0]``
SRAM read                    0          met
Descent read stage           0          met
Descent compare stage        4          -39.4 ps  ``compare_threshold[11]`` to ``select_has_rest``
Descent select stage         17         -57.2 ps  ``stack_read[4]`` to ``top_last``
Descent admission and slots  3          -5.0 ps   ``top_valid`` to ``slot_count[95]``
Gate enables                 0          met
reg_clk                      0          met
Scan ports                   1          -3.5 ps   ``scan_in[5]`` to ``u_builder.frame_code[0]``
Other units                  23         -33.5 ps  ``u_builder.half_max[10]`` to ``tile_max[1272]``
===========================  =========  ========  =================================================

That netlist was synthesized and repaired for 0.937 ns. Synthesized and
laid out again under the grade's constraints, release 1.2's RTL met at SS
by sizing alone, with 7.8 ps of setup and 6.6 ps of hold slack in the
sign-off's timing check (run record Release 1.3, section 2). That margin is
too small to carry a layout to hand-off, so every class of the table was
fixed at its cause, in the order of CCU architecture, section 12.

3 RTL changes
=============

3.1 Port slices
---------------

The primitive, verdict and disparity streams each get a two-entry register
slice, the new module ``ccu_skid_buffer``. A port's data and valid go into
the slice's free entry through its load select alone, and its ready leaves
a flop. The only logic between a port and its flop is then the port buffer,
and for ``m_verdict_tready`` the select of the slice's output register.
Each ready and valid output stays gated after its flop by its domain's
synchronizer output, and ``s_prim_tready`` by both, so the reset rules of
CCU specification, section 4.1 hold unchanged (CCU design review, case
SG-1). The slices were called for by ``s_prim_tuser[11]`` to
``ready_open`` (-42.6 ps), ``m_verdict_tready`` to ``word_data[17]`` (-57.3
ps) and ``s_disp_tuser`` to ``frame_open`` (-10.7 ps).

The primitive slice sits in ``ccu_prim_in``. The committed camera set and
its committed bit ride in the slice with each beat, so a primitive keeps the
sample of the edge at which the port took its first beat. The verdict slice
sits behind the word register in ``ccu_verdict``, and VERDICTS counts a
word one cycle after its port handshake. The disparity slice sits in
``ccu_pyramid_builder`` and takes a beat only when the builder will take it
in the next cycle, because the port must keep ``s_disp_tready`` high within
a frame while the builder drains after the last line.

3.2 Projection
--------------

The projection has 13 stages in place of 10. Every product that missed is
split into two half products in one stage and summed in the next: the four
edge products of the focal length, the four scaled magnitudes, the residual
and Newton step of both reciprocals and the threshold product. The camera
values are registered a stage before their first use, the sphere's depth is
registered on entry, and the threshold clamp has a stage of its own. Output
values and their order are release 1.2's. The cuts were called for by
``u_edge_v_high.normal[0]`` to ``scaled[28]`` (-69.3 ps) and the 205 other
projection endpoints of section 2.

3.3 Descent loop
----------------

The loop keeps its four stages, because a fifth would break the four-cycle
step, and every output of ``ccu_descent`` is that of release 1.2 in every
cycle. The select stage keeps a copy of the stack entry next to pop beside
the stack, forms the next child, next window and last flag of each source
of the top entry in parallel, and only chooses among them. The compare stage
searches the children of each level side by side and sums the 24 candidate
child addresses, so the select stage only chooses one. The lowest free
sphere slot is found from flops, and the counts of the select and top slots
are stepped ahead of the late fire and pop signals. The changes were called
for by ``stack_read[4]`` to ``top_last`` (-57.2 ps), ``compare_threshold[11]``
to ``select_has_rest`` (-39.4 ps), ``select_base_l3[4]`` to
``issue_address[10]`` (-38.8 ps) and ``select_valid`` to ``sel_done_slot[0]``
(-31.5 ps). The masks were not rotated into bank order (CCU design review,
case SG-2), because the compare stage met without it.

3.4 Sizing
----------

Everything else, the builder's maximum tree and the scan port among them,
was left to synthesis at 0.833 ns and to the repair steps of the flow, which
use SLVT only where sizing leaves a miss. The SLVT share by unit is given in
section 6.

4 Latencies
===========

The following table gives the latencies that change, in core cycles. The
throughput of 8 cycles a primitive and the four-cycle descent step are
unchanged, as the released testbench measures, and so is the one-cycle SRAM
read, which the pyramid memory's own testbench measures at the memory's
ports (``make check-sram-latency``).

=====================================================  ============  ============
Path                                                   Release 1.2   Release 1.3
=====================================================  ============  ============
Primitive port to the primitive buffer                 0             1
Verdict word register to the verdict port              0             1
Disparity port to the builder                          0             1
Projection, sphere in to rectangle out                 10            13
Last beat of a primitive to its verdict, clear         29            34
=====================================================  ============  ============

The last row is defined in CCU interface specification, section 9. A
verdict slot comes round every 32 cycles at 8 cycles a primitive. In release
1.3 a slot is held 31 cycles from its allocation to the word's hand
over to the verdict slice, so four primitives in flight cover the longer
round trip exactly, with no cycle to spare (CCU specification, section 2.5).

5 Constraints
=============

The grade's constraints are files of their own. ``ccu_1200_func.sdc`` is
release 1.0's functional file with the periods of 833 ps and 1,666 ps, and
``ccu_1200_shift.sdc`` reads release 1.0's shift file unchanged. The time
inside the block is derived in CCU specification, section 3. The grade adds
no timing exception.

6 Layout
========

The layout is new, with release 1.0's flow, floorplan, macro places, pins,
grid and outline, and release 1.2's clock tree with the 14 gates as leaf
sinks. Its LEF equals release 1.0's byte for byte. The outline is fixed, so
the utilization is measured (CCU design review, case SG-4): 56.05 % at the
floorplan against release 1.2's 54.56 %, and 61 % after routing. Synthesis
gave 42,205 cells and the routed layout holds 51,217 (release 1.2: 37,563
and 45,178). The scan reorder step now follows a scan connection through
up to 16 repeaters, because two of the grade's netlists had nine between a
builder flop and the next scan input.

The following table gives the SLVT share of each unit in the routed layout
(``make grade-check-vt``).

=================  ========  ======  =============
Unit               Cells     SLVT    Share of unit
=================  ========  ======  =============
u_proj             12,017    1,991   16.6 %
Clock, ports, top  9,473     644     6.8 %
u_descent          9,376     451     4.8 %
u_builder          7,111     106     1.5 %
u_mem              6,194     83      1.3 %
u_prim_in          4,687     22      0.5 %
u_verdict          1,303     13      1.0 %
u_regs             896       23      2.6 %
Others             160       11
All                51,217    3,344   6.5 %
=================  ========  ======  =============

The following table gives the clock insertion at both corners
(``make grade-check-clock`` and ``grade-check-clock-ff``).

==========  ======  ==================  ========  ==================
Clock       Corner  Insertion           Mean      Macro clock pins
==========  ======  ==================  ========  ==================
core_clk    SS      263.9 to 298.2 ps   279.3 ps  263.9 to 282.4 ps
reg_clk     SS      281.0 to 287.9 ps   284.5 ps
core_clk    FF      156.7 to 176.6 ps   167.4 ps  156.7 to 175.6 ps
reg_clk     FF      160.4 to 164.9 ps   163.2 ps
==========  ======  ==================  ========  ==================

7 Timing and power
==================

The following table gives the figures of the sign-off's record run of
release 1.3 against release 1.2's, whose period was 0.937 ns.

=============================  ==============  ==============
Figure                         Release 1.2     Release 1.3
=============================  ==============  ==============
Setup at SS, both modes        +39.0 ps        +27.5 ps
Hold at FF, both modes         +8.3 ps         +4.1 ps
Gate enables, setup at SS      +221.6 ps       +125.4 ps
Gate enables, hold at FF       +137.1 ps       +122.8 ps
Power, workload run            74.9 mW         77.9 mW
Static drop                    0.20 %          0.23 %
SLVT share                     5.9 %           6.5 %
=============================  ==============  ==============

The worst setup path runs in the projection's far reciprocal, from
``seed[1]`` to ``seed_product_low[16]``. The worst hold path ends at a
write data pin of macro ``u_sram_c1_l0b2_hi`` and rests on the macro's
typical-only view. The power splits into 68.97 mW for the macros, 3.11 mW
for the clock, 5.47 mW sequential, 0.30 mW combinational and 2.93 mW
leakage. The cells draw about 49 % more than in release 1.2, for the faster
clock, the slices and the added stages. The macros draw the same, and the
total stays under the goal of 85 mW.

8 Integration
=============

Integration keeps the abstract and takes the grade's Liberty at SS and FF,
netlist, SPEF, SDC by mode and GDS from ``build/grade/handoff``, whose LEF
and Liberty are committed under ``views/1_3``. The port latencies of
section 4 change what the fabric sees. A fabric that counts on a fixed
latency from a primitive to its verdict, or on ``s_prim_tready`` falling at
the beat that fills the primitive buffer, must allow for the slices. CCU
integration notes, section 13 gives the clocks and budgets, and CCU
interface specification, section 9 the port latencies.
