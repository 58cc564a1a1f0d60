.. ==========================================================================
.. microarchitecture.rst   Units of the ccu and the signals between them
.. ==========================================================================

==========================
CCU microarchitecture
==========================

1 Units
=======

The top module ``ccu`` instantiates the units of the following table. Each
unit is one file ``rtl/NAME.sv`` holding one module, and shared constants are
in ``rtl/ccu_pkg.sv``. All units except ``ccu_regs`` run on ``core_clk``.

=========================  ============  ==================================================
Module                     Instance      Function
=========================  ============  ==================================================
ccu_reset_sync             u_core_rst,   Two-flop synchronizer of one reset, both edges
                           u_reg_rst
ccu_clock_gate             (in units)    ICGx1_ASAP7_75t_L, test enable on ``scan_en``
ccu_sram_256x64            (in u_mem)    Wrapper of one ``fakeram_256x64`` (``u_macro``)
ccu_regs                   u_regs        AXI4-Lite slave, staging and committed camera set
ccu_frame_ctrl             u_frame       Copy states, read copy, write copy, frame numbers
ccu_pyramid_builder        u_builder     Disparity input, tile maxima, levels 1 to 5
ccu_pyramid_mem            u_mem         22 macros, port and copy selects, data flop,
                                         level 4 and 5 flops
ccu_prim_in                u_prim_in     Primitive framing, two-primitive buffer, camera
                                         sets, sphere issue
ccu_projection             u_proj        Sphere to tile rectangle, threshold, start level
ccu_descent                u_descent     Admission, sphere slots, issue, compare, select,
                                         descent queue
ccu_verdict                u_verdict     Four primitive slots in order, verdict port
=========================  ============  ==================================================

Sub-modules of a unit are allowed (one per file, named ``ccu_UNIT_PART``).

2 Clocks and resets
===================

``core_clk`` is 0.937 ns. ``reg_clk`` is 1.874 ns, divided outside the block
from the same source, so every reg_clk rising edge coincides with a core_clk
rising edge. Paths between the two are ordinary synchronous paths and carry no
synchronizer.

Each reset pin passes through its own ``ccu_reset_sync``: two plain flops
clocked by the domain's clock, with the pin as data and no asynchronous clear.
Assertion and release are therefore both synchronous, and the domain is in
reset exactly while the synchronizer output ``rst_n`` is 0. A pin that falls
is seen at the second rising edge, and every register that has a reset takes
it synchronously (``if (!rst_n) ... else ...``). No flop in the design has an
asynchronous set or clear. Only control state is reset. Data registers
(payload, sphere fields, pyramid entries) have no reset.

Every ready and valid output port is the AND of its register and the domain's
``rst_n``, so no transfer completes on an edge at which the domain is in reset.
``s_prim_tready`` is also ANDed with the register domain's ``rst_n`` (read as a
synchronous signal), because the core accepts no primitive while the register
reset lasts.

Minimum reset pulse: core_rst_n low for 4 core_clk cycles, reg_rst_n low for 4
reg_clk cycles. With that, the synchronizer output is low for at least two edges.

3 Pyramid geometry
==================

Level L has entries of 8 bits. A base entry is the maximum of one 8x8-pixel
tile, with a pixel equal to the invalid code counted as 255. An entry at level
L+1 is the maximum of the 2x2 entries below it; entries outside the level
count as 0.

=====  ===========  ====================  ==============================================
Level  Cols x rows  Storage (one copy)    Window
=====  ===========  ====================  ==============================================
0      160 x 100    4 banks (row mod 4),  16 x 4: cols 16w..16w+15 (w 0..9),
                    each lo + hi macro    rows r..r+3 (r any)
1      80 x 50      2 banks (row mod 2)   8 x 2: cols 8w..8w+7 (w 0..9), rows j..j+1
2      40 x 25      shared macro 0..124   8 x 1: cols 8w..8w+7 (w 0..4), row k
3      20 x 13      shared macro 128..    8 x 1: cols 8w..8w+7 (w 0..2), row n
4      10 x 7       flops                 10 x 4: all cols, rows R..R+3 (R any)
5      5 x 4        flops                 5 x 4: the whole level
=====  ===========  ====================  ==============================================

Levels 6 to 8 are not stored, because the level-5 window covers the image.

Word addresses:

- level 0, bank ``row mod 4``: ``(row div 4)*10 + (col div 16)``, entry
  ``col mod 16`` in bits ``8e+7:8e`` of the 128-bit word; lo macro holds
  entries 0 to 7, hi macro 8 to 15.
- level 1, bank ``row mod 2``: ``(row div 2)*10 + (col div 8)``, entry
  ``col mod 8``.
- level 2: ``row*5 + (col div 8)``; level 3: ``128 + row*3 + (col div 8)``.

4 Rectangle, start level and children
=====================================

A sphere's rectangle is in base tiles: cols ``x0..x1`` (0..159), rows
``y0..y1`` (0..99), inclusive. At level L it is cols ``x0>>L..x1>>L`` and rows
``y0>>L..y1>>L``. An entry is hot when it lies inside the rectangle at its
level and its value is at or above the sphere's threshold.

The start level is the lowest L whose window can hold the rectangle:

=====  ========================================  ========================
Level  Condition                                 Root window
=====  ========================================  ========================
0      x0>>4 == x1>>4 and y1-y0 <= 3             w = x0>>4, r = y0
1      x0>>4 == x1>>4 and (y1>>1)-(y0>>1) <= 1   w = x0>>4, j = y0>>1
2      x0>>5 == x1>>5 and y0>>2 == y1>>2         w = x0>>5, k = y0>>2
3      x0>>6 == x1>>6 and y0>>3 == y1>>3         w = x0>>6, n = y0>>3
4      (y1>>4)-(y0>>4) <= 3                      R = y0>>4
5      always                                    whole level
=====  ========================================  ========================

Children of a window are enumerated in the order given; each child stands for
a group of the window's entries, and is issued only if its group has a hot
entry.

=======  =======================================================  =======
Window   Children, in order                                       At most
=======  =======================================================  =======
1 (w,j)  level 0 (w, r=2j); group: all 16 entries                 1
2 (w,k)  level 1 (2w+h, j=2k), h = 0,1; group: entries 4h..4h+3   2
3 (w,n)  level 2 (2w+h, 2n+s), h = 0,1 then s = 0,1;              4
         group: entries 4h..4h+3
4 (R)    level 3 (g, 2(R+i)+s), i = 0..3, g = 0..2, s = 0,1;      24
         group: window row i, cols 4g..4g+3
5        level 4 (R=0) from level-5 rows 0,1, (R=4) from          2
         rows 2,3
=======  =======================================================  =======

A child whose rows lie wholly outside the rectangle at its level, or outside
its level, may be skipped. A hot entry at level 0 blocks the sphere. A sphere
with no window left queued or in flight, and none hot at level 0, is clear.

5 Descent queue bound
=====================

Issue takes, in order, the first child from select, the next child of the
top queue entry while that entry is live, and a root window. A root is issued
only in a cycle in which neither of the others issues and the queue holds no
entry below its top (``stack_count`` is 0). The top is then absent, or dead
and popped in the same cycle, so every root enters the loop with the queue
empty behind it.

Under this rule the queue never holds more than 16 entries, whatever the
start levels, the data and the order of deaths. The proof is given in CCU
specification, section 7. Admission therefore reserves no queue space and waits only
for a free sphere slot and a free place in the two-entry root buffer.

An assertion fails if the queue ever holds more than 16 entries, if a push
finds it full, or if a root leaves an entry behind it. ``DEPTH`` is a
parameter of ``ccu_descent`` (default 48, allowed 24 to 48, never below 16).

6 Signals between units
=======================

Widths are bits. Direction is from the unit named first.

6.1 ccu_regs to core (reg_clk registers, read by the core as levels)
--------------------------------------------------------------------

``cam_fx, cam_fy, cam_cx, cam_cy, cam_fb [15:0]``, ``cam_near [15:0]``: the
committed camera set. ``cam_committed``: a set was committed since the last
register reset. ``invalid_code [7:0]``. ``reg_rst_n``: the register
domain's synchronizer output. Core status read by ``ccu_regs``:
``frame_valid``, ``read_frame [7:0]``, ``commit_pending``, counters
``cnt_frames_done, cnt_frames_dropped, cnt_beats_dropped, cnt_prims_discarded,
cnt_verdicts [15:0]``.

6.2 ccu_pyramid_builder and ccu_frame_ctrl
------------------------------------------

- builder to frame_ctrl: ``frame_start`` (a start of frame is accepted),
  ``frame_done`` (800th line complete), ``frame_abort`` (short line or early
  start of frame).
- frame_ctrl to builder: ``write_ok`` (a write copy is held for the frame in
  progress), ``write_copy``. The builder holds ``s_disp_tready`` low on a beat
  with ``s_disp_tuser`` while no copy is free for writing.
- frame_ctrl to descent: ``read_valid``, ``read_copy``, ``read_frame [7:0]``.
- descent to frame_ctrl: ``admit_partway`` (a primitive has sphere 0 admitted
  and not yet sphere 7).
- verdict to frame_ctrl: ``copy_bound [1:0]`` (an undecided primitive is bound
  to the copy).

A copy is one of EMPTY, WRITING, READY (complete, not yet read) and READ. A
free copy for writing is one that is neither READ nor READY nor bound. A READY
copy becomes READ in the first cycle with ``admit_partway`` low, and the old
READ copy becomes EMPTY at that switch. A frame_abort returns the WRITING copy
to EMPTY. Frames are numbered from 1 after a core reset.

6.3 ccu_pyramid_builder to ccu_pyramid_mem (write port)
-------------------------------------------------------

``wr_copy``; ``wr_base_en, wr_base_bank [1:0], wr_base_addr [7:0],
wr_base_data [127:0]``; ``wr_l1_en, wr_l1_bank, wr_l1_addr [7:0],
wr_l1_data [63:0]``; ``wr_l23_en, wr_l23_addr [7:0], wr_l23_data [63:0]``
(one level-2 or level-3 word a cycle); ``wr_l4_en, wr_l4_row [2:0],
wr_l4_data [79:0]`` (one level-4 row of 10 entries); ``wr_l5_en, wr_l5_row
[1:0], wr_l5_data [39:0]``. Entry e of a word or row is bits ``8e+7:8e``.

6.4 ccu_descent to ccu_pyramid_mem (read port)
----------------------------------------------

From the issue register, valid in the cycle of the macro access (t):
``rd_en``, ``rd_copy``, ``rd_level [2:0]``, ``rd_addr_l0 [3:0][7:0]`` (by
bank), ``rd_addr_l1 [1:0][7:0]``, ``rd_addr_l23 [7:0]``, ``rd_row [2:0]``
(level-4 window row R).

Back, from the data flop at the end of t+1: ``rd_data [511:0]``, 64 lanes of 8
bits. Level 0: lane 16b+e is bank b entry e. Level 1: lane 16b+e, e < 8, is
bank b entry e. Levels 2 and 3: lanes 0..7. Level 4: lane 16i+c is row R+i,
col c (0 beyond row 6). Level 5: lane 16i+c is row i, col c. Other lanes 0.

The port select of copy c gives its macros to the builder when ``wr_copy ==
c`` and the builder is writing; frame_ctrl guarantees that descent never reads
that copy then.

6.5 ccu_prim_in to ccu_verdict and ccu_projection
-------------------------------------------------

- ``alloc_valid, alloc_id [15:0], alloc_nocamera``, ``alloc_ready``,
  ``alloc_slot [1:0]`` (the verdict unit's tail slot).
- spheres: ``sph_valid``, ``sph_ready`` (from projection), ``sph_x, sph_y,
  sph_z, sph_r [15:0]`` (signed, 8 fraction bits), ``sph_prim [1:0]``,
  ``sph_index [2:0]``, ``sph_set`` (camera set index).
- camera sets to projection: ``set_fx, set_fy, set_cx, set_cy, set_fb,
  set_near [1:0][15:0]``; projection returns ``set_in_use [1:0]``.

6.6 ccu_projection to ccu_descent
---------------------------------

``proj_valid``, ``proj_ready``, ``proj_prim [1:0]``, ``proj_index [2:0]``,
``proj_blocked`` (negative radius, too near, or off the image),
``proj_level [2:0]``, ``proj_x0, proj_x1 [7:0]``, ``proj_y0, proj_y1 [6:0]``,
``proj_threshold [7:0]``. Rectangle and level are don't-care when blocked.

6.7 ccu_descent and ccu_verdict
-------------------------------

- descent to verdict: ``bind_valid, bind_slot [1:0], bind_copy, bind_frame
  [7:0], bind_noframe`` at the admission of sphere 0 of a primitive;
  ``adm_done_valid, adm_done_slot [1:0], adm_done_index [2:0]`` (sphere
  blocked at admission); ``sel_done_valid, sel_done_slot [1:0], sel_done_index
  [2:0], sel_done_blocked`` (sphere decided by the loop).
- verdict to descent: ``prim_decided [3:0]``. Spheres of a decided primitive
  are dropped at admission, and their windows may be dropped.

6.8 Camera constants
--------------------

Formats: fx, fy, cx, cy, fb unsigned with 4 fraction bits (pixels, or
pixel-metres for fb); near unsigned with 8 fraction bits (metres).
``ccu_prim_in`` holds two active sets. The committed set is sampled with a
primitive's first beat and kept with it in the buffer. When the primitive
issues sphere 0, that sample is loaded into the other active set if it
differs from the current one, once ``set_in_use`` is 0 for the other set.
After a core reset the first primitive always loads.

``cam_committed`` is cleared by the register reset and set by the commit
edge in the same gated register as the set. It is sampled into the buffer
entry with the set at the first beat, but it stays out of the active sets
and of the compares behind ``commit_pending``. It leaves with the ID as
``alloc_nocamera`` and is held in the verdict slot. A slot with
``slot_nocamera`` is decided blocked at index 0 once bound, like a no-frame
slot, and its spheres still pass through projection and descent until
``prim_decided`` drops them.
