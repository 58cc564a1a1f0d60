.. ==========================================================================
.. synth_first.rst   First full synthesis of the ccu block
.. ==========================================================================

===========================
Run record: first synthesis
===========================

1 What ran
==========

``make synth`` mapped the full RTL (every unit of the top, with the
32-entry descent queue) onto the ASAP7 SS LVT cells, with
``fakeram_256x64`` as the only macro and the functional constraints. The
kit was the run-time copy without the withdrawn macro. Registers were kept
by name and polarity, and flops without a scan twin were barred. The run
took 11 s of CPU on 8 threads.

The netlist check found 22 ``fakeram_256x64`` instances and no withdrawn
shape. ``make equiv`` proved the netlist equal to the RTL (exit 0, both
clocks, both resets named, the 22 macros compared at their pins), and the
early sign-off run on the netlist passed its lock, sdc, constrained and
exceptions checks.

The first proof attempts named no reset and ended without an answer
(exit 2), because no register of the netlist could be paired with the RTL
from an arbitrary start. With ``core_rst_n`` and ``reg_rst_n`` named the
proof takes about 10 s.

2 Cells by unit
===============

The following table gives the cells, registers and area of each unit, as
``build/synth/units.rpt`` counts them. The area of the memory unit includes
the 22 macros (15,135 um2).

=============  =======  =========  =========
Unit           Cells    Registers  Area um2
=============  =======  =========  =========
u_proj          10,745      1,161    1,442.3
u_descent        7,865      2,782    1,374.7
u_builder        6,623      2,824    1,061.1
u_mem            6,218      1,993   16,214.3
u_prim_in        2,955      1,481      606.5
u_verdict        1,002        235      135.8
u_regs             898        236      126.0
u_frame            149         31       20.0
reset, top          25          4        2.7
Total           36,480     10,747   20,983.4
=============  =======  =========  =========

The block holds 36,480 cells against the 50,000 of the plan, and the logic
covers 5,848 um2 beside the macros. The queue depth therefore has room to
grow within its accepted range, and the outline is to be taken from the
synthesis that follows that choice.

3 Worst paths at SS
===================

Synthesis times the design with ideal clocks and wires estimated by
fan-out. Its estimate of the layout (clock tree, wires and port buffers)
meets the 937 ps clock with 7 ps to spare. Its own timing report, with the
wire estimate but no repair, has 50 failing endpoints or more, 32 of them in
the verdict unit and 18 in the projection pipeline. The worst path enters at
``m_verdict_tready`` after its 470 ps outside budget and fans out to the
verdict word:

.. code-block:: text

   Endpoint u_verdict/word_data[0]$_DFFE_PP_/D, slack -158.0056
   Startpoint m_verdict_tready, rising edge of core_clk
     470.0000   470.0000   input delay and latency
     ...
      80.7158   721.7349 v  33  u_verdict/_1372_/A -> Y (AND3x2_ASAP7_75t_L)
     214.2446   935.9794 ^  75  u_verdict/_1373_/A -> Y (INVx2_ASAP7_75t_L)
     ...
               1049.8967   arrival at u_verdict/word_data[0]$_DFFE_PP_/D
                891.8912   required
               -158.0056   slack (violated)

The worst register path is the 16x16 product of the low vertical edge in the
projection pipeline, at -98.7 ps. The ready input should reach only a
register or a skid buffer in the verdict unit, and the edge product wants a
second stage or a split over two cycles, before layout.

4 Not checked
=============

Hold, slew and capacitance were not judged here, and nets over the kit's
slew limit are left to buffering in the layout. Every timing figure of the
read stage rests on the macro's typical-only view and is an estimate.

The placed netlist of this synthesis, with 10,743 scan flops swapped in and
the chains stitched, was also proved equal to the RTL with ``scan_en`` held
at 0 and ``scan_out`` removed from both sides, in under a minute. An earlier
attempt on a placed netlist that came from an older RTL found no answer in
32 minutes and was stopped, so the proof must always pair a netlist with the
RTL that it was synthesized from.

5 Queue depth and the second synthesis
======================================

The first count left the block 13,500 cells short of the plan's 50,000, and
the descent queue depth is the sizing parameter with 24 to 48 entries
accepted. The admission bound of the specification needs 16 at least. The
depth was set to 48, the end of the range nearest 50,000, and the block
synthesized again, as the following table gives.

=============  ==========  ==========
Unit           Depth 32    Depth 48
=============  ==========  ==========
u_descent           7,865       9,040
Total              36,480      37,643
Registers          10,747      11,421
Area um2         20,983.4    21,244.7
=============  ==========  ==========

The block stays below the plan's estimate. Each queue entry holds a window
and a 24-bit mask of children not yet issued (43 bits), where the plan had
counted a 64-bit hot mask and a cursor (89 bits), and the projection,
builder and read path came out smaller than their estimates. No logic was
added to close the gap. The outline is taken from the depth-48 netlist.
