.. ==========================================================================
.. specification.rst   Function, clocking, budgets and floorplan of the ccu
.. ==========================================================================

======================
CCU specification
======================

1 Design
========

The clearance checker ``ccu`` tests the flight planner's candidate velocity
primitives against the latest disparity frame of the stereo engine. A pyramid
builder reduces each 1280x800 frame into a maximum pyramid held in two copies,
a projection pipeline turns each swept-volume sphere into a tile rectangle and
a disparity threshold, a descent engine tests one 64-entry window of the
pyramid per cycle against that threshold, and a verdict unit returns one word
per primitive in arrival order. The block is one flat ASAP7 partition of
37,305 standard cells after synthesis (planned at about 50,000, section 8.2)
and 22 single-port ``fakeram_256x64`` macros,
clocked at 1.067 GHz. The withdrawn ``fakeram_256x128`` must not appear in
a netlist. The ports and registers are specified in CCU interface
specification, and the units and the signals between them in CCU
microarchitecture.

2 Function
==========

2.1 Pyramid
-----------

Each disparity beat carries eight pixels of one line, which is one row segment
of one 8x8 tile. The builder takes the maximum of the beat, with a pixel equal
to the INVALID code counted as 255 (and, from release 1.1, a pixel equal to 0
when ZERO_INVALID is set), and accumulates the 160 tile maxima of a
tile row over eight lines. A finished tile row is written as ten 16-entry base
words, and each level above is the maximum of 2x2 entries of the level below,
up to level 5. A frame is 128,000 beats, or 120 us at one beat a cycle, so the
builder keeps pace with the stereo engine's 120 frames/s with a wide margin.
The frame rules and the copy states are given in CCU interface specification,
sections 2 and 3.

2.2 Projection
--------------

The projection pipeline accepts one sphere a cycle. It blocks a sphere without
descent when its radius is negative, when it is too near, or when its
rectangle leaves the image, and otherwise produces the rectangle in base
tiles, the threshold and the start level. Each point at which the fixed-width
arithmetic parts from the exact camera model is named (D1 to D4 in CCU
interface specification, section 5), in the manner of Fixed-width dataflow
fabric, Divergence. Each divergence may only widen the rectangle or lower the
threshold, so rounding can turn a clear sphere into a blocked one but not
the reverse. The projection is checked against an exact-arithmetic model that
reports each divergence by name.

The pipeline has 10 stages in releases 1.0 to 1.2 and 13 in release 1.3.
For the 0.833 ns period every wide product is split into two halves summed
a stage later, the camera values are registered one stage ahead of their
use, and the threshold clamp has a stage of its own. The values and the
order of the results are the same in both.

2.3 Descent
-----------

Each sphere starts with one window at the lowest level whose single window
holds its rectangle. A tested window marks as hot each entry that lies inside
the rectangle and is at or above the threshold. A hot base entry blocks the
sphere. Otherwise the children of the hot groups are tested in turn, the first
directly from the select stage and the rest from the descent queue. A sphere
with nothing left queued or in flight is clear. The windows, start levels and
children are given in CCU microarchitecture, sections 3 and 4.

2.4 Verdicts
------------

The verdict unit holds four primitives in order. A primitive is decided as
soon as its lowest blocked sphere is known and all lower spheres are clear, or
when all eight are clear. It then releases its pyramid copy, and its word
waits for the verdict port with the number of the frame it used.

Two cases are decided whatever the spheres. A primitive is blocked at sphere 0
with the no-frame bit when no frame was readable at the admission of its
sphere 0, and with the no-camera bit when no camera set had been committed
since the last register reset at the acceptance of its first beat. Both
are decided at the admission of sphere 0, so a no-camera word carries the
no-frame bit and the frame number as any other word. The bits of the word
are given in CCU interface specification, section 4.

2.5 Throughput
--------------

The following table gives the throughput and latency figures that the
testbenches measure. The SRAM read is measured at the pyramid memory's own
ports, the other two at the block's ports.

====================================  ==========  ==================================
Figure                                Limit       Condition
====================================  ==========  ==================================
Cycles per primitive                  8           back-to-back primitives that all
                                                  clear at first look
SRAM read                             1 cycle     macro address edge to data flop,
                                                  copy select included
Descent step                          4 cycles    window address to its first
                                                  child's address at the macro pins,
                                                  without contention
====================================  ==========  ==================================

The limits hold in both grades. A primitive that clears at first look needs
eight window tests, and the descent loop takes one window a cycle, so 8
cycles a primitive is the rate of the engine. The other resources on the
way must not set a lower rate.

The verdict unit has four primitive slots. A slot is taken when a primitive
starts to issue its spheres and freed when the word register hands the
word on, so at 8 cycles a primitive each slot must come round within 4 x 8
= 32 cycles. In release 1.2 a slot was held 26 to 28 cycles, which left
about four cycles spare. The three projection stages of release 1.3 lie
inside this loop. In the workload run of release 1.3 a slot of
back-to-back primitives that clear at first look was held 31 cycles (the
most common hold, 132 times) and was taken again at the earliest 32 cycles
after its last allocation, so four primitives in flight cover the loop
exactly, with no spare cycle. Any further cycle between the issue of a
primitive's spheres and the hand-over of its word would set the rate at
(32 + k)/4 cycles a primitive for k added cycles, and would need a fifth
slot.

The port slices of release 1.3 lie outside this loop. The primitive slice
is ahead of the primitive buffer and so ahead of slot allocation, and the
buffer's second entry hides the slice's cycle, because the port needs only
four beats in every eight cycles. The verdict slice takes the word after
the word register has handed it over. The 16 sphere slots are held from
admission to a sphere's last window, and the queue bound of 16 entries
(section 7.2) rests on the four-stage loop and on the root rule of section
7.1, under which admission reserves no queue space. None of these depends
on the projection's depth or on the slices. The testbench measures 8.00
cycles a primitive, a 4-cycle descent step and a queue peak of 16 entries
on release 1.3.

3 Clocks and modes
==================

The block has two functional clocks and one test clock, as the following
table gives. ``reg_clk`` is divided outside the block from the same source as
``core_clk``, so every reg_clk rising edge coincides with a core_clk rising
edge and the paths between the two are timed as ordinary synchronous paths.
The AXI4-Lite port is timed on reg_clk at the boundary.

==========  ===========  ==========  ======================================
Clock       Period       Frequency   Use
==========  ===========  ==========  ======================================
core_clk    0.937 ns     1.067 GHz   all units except the register file,
                                     and all macros
reg_clk     1.874 ns     533 MHz     register file and AXI4-Lite port
shift       10 ns        100 MHz     scan shift, on both clock ports
==========  ===========  ==========  ======================================

The modes are ``func``, in which both clocks run at their periods, and
``shift``, in which both clock ports carry the shift clock, ``scan_en`` is 1
and both resets are held released.

The timing conditions are given in the following table.

===================================  ==========================================
Condition                            Value
===================================  ==========================================
Setup corner                         SS, 0.63 V, 100 C
Hold corners                         SS, and FF at 0.77 V, 0 C
On-chip variation                    5% on cells and wires
Macro variation                      10%, because its view is typical only
Clock uncertainty                    28 ps setup, 8 ps hold
Insertion delay, core_clk, reg_clk   350 ps at most at SS, 300 ps target
===================================  ==========================================

Insertion delay is counted to flop and macro clock pins alike, and the two
trees are balanced against each other. The 50 ps between the target and the
cap is kept for the balance with the stereo engine and the fabric ports.

The block ships in two speed grades with the same function, pins and
abstract. Release 1.3 is the 1.2 GHz grade ``ccu_1200``, whose core clock is
an eighth of the LPDDR5X-9600 data rate. The following table gives the
clocks of each grade.

=========  ===================  ==================  =====================
Grade      core_clk             reg_clk             Constraints
=========  ===================  ==================  =====================
ccu        0.937 ns, 1.067 GHz  1.874 ns, 533 MHz   ``ccu_func.sdc``
ccu_1200   0.833 ns, 1.2 GHz    1.666 ns, 600 MHz   ``ccu_1200_func.sdc``
=========  ===================  ==================  =====================

Every other condition of the table above holds in both grades. The outside
budgets of the ports are wire and neighbour delays, so they stay the same in
picoseconds and the time left inside the block falls by the whole 104 ps (208
ps on reg_clk). The following table gives that time in each grade, the period
less the outside budget and the 28 ps setup uncertainty, before on-chip
variation and the flops' own delays. The shift mode is the same in both
grades, so ``ccu_1200_shift.sdc`` reads release 1.0's shift constraints.

=========================================  ========  ========  =========
Path class                                 Outside   ccu       ccu_1200
=========================================  ========  ========  =========
Register to register, core_clk             0         909 ps    805 ps
Primitive and verdict ports, core_clk      470 ps    439 ps    335 ps
Disparity ports, core_clk                  375 ps    534 ps    430 ps
AXI4-Lite ports, reg_clk                   840 ps    1,006 ps  798 ps
SRAM read, after 240 ps of macro delay     0         669 ps    565 ps
=========================================  ========  ========  =========

In releases 1.0 and 1.1 every macro clock pin is a sink of the core_clk
tree. Release 1.2 gates the macro clocks by their chip enables, with one
clock gate for each logical bank and copy, or 14 gates for the 22 macros.
The lo and hi macros of a base bank share their chip enable and so their
gate. The gates are instances of the clock gate wrapper in the pyramid
memory wrapper, beside the port select that forms the chip enable, and the
following rules hold:

- In the functional mode a macro clock pin rises exactly at the edges at
  which the macro samples its chip enable high.
- ``scan_en`` is the test enable of every gate, so in the shift mode every
  macro clock pin rises at every shift edge.
- The enable is the combinational chip enable of the cycle, and it must be
  stable at the gate's latch before the gate's clock pin rises, about 75 ps
  ahead of the macro clock pin at SS.
- Insertion delay is counted through the gates to the macro clock pins, and
  the same target and cap apply.

The function, the ports, the registers and every cycle count of release 1.2
are those of release 1.1. The gating is checked apart from the testbench,
because a macro edge with the chip enable low changes no output (CCU design
review, case CG-1, and CCU change notice release 1.2, section 7).

4 Resets
========

4.1 Synchronizers
-----------------

Each reset pin passes through a two-flop synchronizer of its own clock, with
the pin as data and no asynchronous clear, so both the assertion and the
release are synchronous. Every ready and valid output is gated by the clocked
synchronizer output only, so the outputs change only after a clock edge. A
transfer at an edge at which the synchronizer output is still high is an
ordinary complete transfer, and none completes while it is low. A falling
reset can therefore never complete a handshake. The effect of each reset
alone is given in CCU interface specification, section 7.

In release 1.3 the ports' ready and valid outputs leave the flops of the
port slices, and each is still gated after its flop by the synchronizer
output of its domain (``s_prim_tready`` by both), so the rules of this
section hold unchanged (CCU design review, case SG-1). The slices take the
synchronized reset with the other registers.

The minimum reset length is the time from the fall of the pin to the first
edge at which all registers of the domain have taken their reset, as the
following table gives.

=====  ===============================================================
Edge   Event
=====  ===============================================================
1      margin, because an asynchronous pin may miss the first edge
2      first synchronizer stage samples the pin low
3      second stage, the synchronizer output falls, ready and valid
       fall
4      the registers with a reset take it
=====  ===============================================================

The minimum is therefore four cycles of the domain's own clock, as the
following table gives.

============  ==========  ==========  ===========
Reset         Clock       Cycles      Length
============  ==========  ==========  ===========
core_rst_n    core_clk    4           3.748 ns
reg_rst_n     reg_clk     4           7.496 ns
============  ==========  ==========  ===========

The minimum register reset spans eight core cycles. In release 1.3 the same
four cycles are 3.332 ns for ``core_rst_n`` and 6.664 ns for ``reg_rst_n``.

The release passes the same two stages, so a domain leaves reset at the
second rising edge after its pin rises. Each reset may come alone, in any
order and at any point of a transfer.

4.2 Clocks during reset
-----------------------

A synchronous assertion takes effect only at edges of its own clock. For
the first edges after power-up the synchronizer flops hold unknown values,
and so do the ready and valid outputs gated by them, among them
``m_verdict_tvalid`` and ``s_prim_tready``. A pulse given while the clock
of its domain is stopped never reaches the domain. The assertion is kept
synchronous all the same, because an asynchronous one would reach live
ready and valid logic between edges and let a partner see ready fall within
a cycle (CCU design review, case AR-3). The system must therefore keep the
following rules, at power-up as at any other reset (CCU design review, case
AR-6):

- Each clock runs for at least the minimum reset length of section 4.1
  with its reset pin low.
- The ready and valid outputs of a domain are undefined until the second
  rising edge of its own clock with its reset pin low, and are 0 from that
  edge until the domain leaves reset.
- The partners keep their own valid and ready signals low until that edge.

The outputs of each domain are given in the following table.

=========  ================================================================
Domain     Ready and valid outputs
=========  ================================================================
core_clk   ``s_disp_tready``, ``s_prim_tready``, ``m_verdict_tvalid``
reg_clk    ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
           ``s_axil_arready``, ``s_axil_rvalid``
=========  ================================================================

Note that ``s_prim_tready`` is also gated by the register domain's
synchronizer. It is 0 while the core domain is in reset, and after the core
leaves reset it is defined only once the register domain's synchronizer has
been clocked with its pin low.

4.3 Committed camera set
------------------------

The camera constants cross from the register domain as a committed set. A
commit copies the whole staging set into the committed set at one reg_clk
edge. The core loads only the committed set, at a primitive boundary and
after each core reset, so later staging writes cannot reach a sphere and a
commit survives a core reset. Core events are counted in the core domain and
read by the register file as levels, because a pulse of one core cycle can
fall between reg_clk edges.

The register reset returns the committed set to its reset values, which
software never committed. A camera-committed bit therefore stands beside the
set in the register domain and is read as STATUS bit 2. The register reset
clears it, and a COMMIT write of 1 sets it at the edge that copies the set.
It reaches the core as the other committed fields do and is sampled with a
primitive's first beat. A primitive whose sample is 0 is answered with
no-camera (section 2.4), so no primitive is judged with a set that was not
committed since the last register reset. A core reset alone does not clear
the bit.

5 Pyramid memory
================

5.1 Rebank
----------

The architecture placed each base bank in one 256x128 macro, one 16-entry word
of 128 bits per address. That shape is withdrawn, and the kit set-up script
``flow/setup_kit.sh`` removes its views. Each base word is now split over two
``fakeram_256x64`` macros at one address, with entries 0 to 7 in the lo macro
and 8 to 15 in the hi macro. Both halves share the address, enable and write
enable, so the word address and the window are unchanged. The macro count is
derived in the following table.

=====================  ===============  ============
Storage                Macros per copy  Both copies
=====================  ===============  ============
Level 0, 4 banks       8 (lo and hi)    16
Level 1, 2 banks       2                4
Levels 2 and 3         1                2
Total                  11               22
=====================  ===============  ============

The 22 macros are the specification's limit, so no further macro can be
added. The logical bank of each macro instance, its content and its place in
the array are given in CCU macro map.

5.2 Level sizes
---------------

The word counts of each level in one copy follow from the word formats of CCU
microarchitecture, section 3, as the following table gives.

=====  =========  ===============  =============  ===================  =========
Level  Entries    Entries a word   Words a row    Words a bank         Addresses
=====  =========  ===============  =============  ===================  =========
0      160 x 100  16 (lo and hi)   10             25 rows x 10 = 250   0..249
1      80 x 50    8                10             25 rows x 10 = 250   0..249
2      40 x 25    8                5              25 rows x 5 = 125    0..124
3      20 x 13    8                3              13 rows x 3 = 39     128..166
=====  =========  ===============  =============  ===================  =========

Every macro has 256 words. Levels 2 and 3 together use 164 words of their
shared macro. Level 4 (70 entries) and level 5 (20 entries) are flops, 720
bits a copy and 1,440 in all. Levels 6 to 8 (3x2, 2x1 and 1x1) are not
stored, because the level-5 window covers the whole image and no window ever
starts above level 5.

5.3 Access
----------

The builder's write copy drives the port selects, and each copy has its own
address, enable and write enable. A copy is free for writing only when it is
not the read copy, holds no complete frame waiting to become the read copy,
and has no undecided primitive bound to it. Descent therefore does not read a
copy that the builder writes, and no macro is asked for two accesses in one
cycle. Every sphere slot, queue entry and window in flight carries the copy
bit of its primitive, and that bit drives the copy select of its read.

6 Descent loop timing
=====================

6.1 Stages
----------

A different window may enter the loop every cycle, and the four stages are
given in the following table.

=====  =========  ========================================================  ==============
Cycle  Stage      Work                                                      Register
=====  =========  ========================================================  ==============
t      issue      the issue register drives the bank addresses of the       macro address
                  read copy through the port selects
t+1    read       the macro words pass the copy select                      data flop
t+2    compare    each lane is compared with the threshold, the hit bits    hit flop
                  are rotated into window row order and masked with the
                  rectangle
t+3    select     the first child is found and its bank addresses formed,   issue register
                  the rest is pushed to the queue, the next issue chosen
=====  =========  ========================================================  ==============

The SRAM read is one cycle from the macro address edge at the end of t to the
data flop at the end of t+1. The first child's addresses reach the macro pins
in cycle t+4, so a descent step is exactly four cycles. Issue takes, in
order, the first child from select, the next child of the newest queue entry,
and the root window of a new sphere once the queue is empty (section 7.1).

The compare does not mask with the parent's hot entries. An entry is the
maximum of the 2x2 entries below it, and the bounds of the rectangle at a
level are those below it shifted right by one bit, so a hot child entry always
has a hot parent entry in the same copy. The mask would therefore remove no
hit.

6.2 Read stage
--------------

The read stage runs from the macro clock pin to the data flop. The following
table gives its budget at SS in each grade. The macro figures rest on its
typical-only view and are estimates.

=================================================  =======  ========
Item, ps                                           ccu      ccu_1200
=================================================  =======  ========
Period                                             937      833
Setup uncertainty                                  -28      -28
Clock variation, 5% of 300 ps at launch and        -30      -30
capture
Macro clock-to-output, 218 typical plus 10%        -240     -240
(estimate)
Left for copy select, wire and data flop setup     639      535
=================================================  =======  ========

The macro's 10% stands in place of the 5% variation, because its view is
typical only. The 639 ps allows about 609 ps of logic and wire before the 5%
derate, and the 535 ps of release 1.3 about 510 ps, which still keeps over
500 ps for the copy select and the channel wire. The copy select and the
data flops stand in the bank's channel for this reason.

6.3 Issue and select stages
---------------------------

The issue register drives the addresses across the array to the macro pins.
The budget is 937 ps less 28 ps uncertainty, 30 ps clock variation and 50 ps
macro setup (estimate), or 829 ps, which allows about 790 ps of logic and
wire before the 5% derate. At 833 ps in release 1.3 it is 725 ps, or about
690 ps of logic and wire.

The select stage is the critical one. It runs from the hit flop through the
priority search over the child groups, the child address, the queue push and
the issue choice to the issue register. It must fit 937 ps less 28 ps
uncertainty and 30 ps clock variation, or 879 ps, which allows about 837 ps
of flop, logic, wire and setup delay before the 5% derate. In release 1.3 it
must fit 775 ps, or about 738 ps before the derate. The placed timing
decides whether it holds.

6.4 Stages at 0.833 ns
----------------------

Release 1.3 keeps the four stages and every cycle count of the loop,
because a fifth stage would break the four-cycle descent step, and fits
each stage to 0.833 ns by its logic. The select stage keeps a copy of the
queue entry below the top in flops, so a pop loads the top from that copy
and not through the read of the whole queue. It forms the next child of
each issue source in parallel, so the issue choice only picks one. The compare stage runs the child search of each level side by
side and picks by the level at the end, and it sums the candidate child
word addresses, of which the select stage chooses one by the one-hot child.
The lowest free sphere slot is found from flops alone, and the slot counts are
stepped by every amount ahead of the late fire and pop signals, which then
only choose a step. CCU design review, case SG-2, proposed that the masks
be rotated into bank order at issue and the hit bits rotated at the hit
flops. That was not needed, because the compare stage met with +62.9 ps
after the clock tree in the grade's placed layout (placement parasitics, an
estimate).

7 Descent queue
===============

7.1 Root issue
--------------

A root window is issued only when select and the top queue entry issue
nothing and the queue is empty from the next cycle, either because it is
empty already or because its only entry is dead and leaves in that cycle
(CCU microarchitecture, section 5). Admission reserves no queue space, so
spheres that clear at their root window enter the loop at one per cycle at
every start level. Note that a live entry always has priority over a root,
so this rule delays a root only while dead entries drain, at one a cycle.

7.2 Occupancy bound
-------------------

The bound rests on the following facts of the loop.

- The loop holds at most four windows. A window decided for issue in cycle
  t is at select in cycle t+4 and leaves the loop there.
- Only a live window at select pushes, at most one entry, and only when it
  has two or more children. The entry takes the window's level, and every
  child of a window or entry is one level below it.
- Windows at levels 0 and 1 have at most one child, so they never push.
- Entries leave only from the top.

A phase starts in a cycle t0 in which the queue holds h entries and every
window in the loop is at level m or below. It ends at the first issue that
is neither a child from select nor a child of an entry above the h-th, and
at the first child or pop of an entry at or below the h-th. Let H(m) be the
most entries that a phase can hold above the h-th.

Every window issued during a phase is at level m-1 or below, because its
parent is a window that was in the loop at t0, a window issued during the
phase, or an entry pushed by one of these, and by induction on time all of
them are at level m or below.

The four windows in the loop at t0 reach select in cycles t0 to t0+3, so
they push at most four entries (the first round). From cycle t0+4 every
window in the loop was issued during the phase and is at level m-1 or below.

Take any cycle t of the phase. Up to t0+3 the phase holds at most the four
first-round entries. From t0+4 on, let j be the number of first-round entries
still queued (at most four). Because entries leave only from the top, they
sit directly above the h-th entry. Let t1 be the last cycle up to t, and not
before t0+4, in which the queue held h+j entries or fewer. From t1 to t no
entry at or below the (h+j)-th gives a child or pops, and after the issue of
cycle t1 every window in the loop is at level m-1 or below. A phase of level
m-1 therefore starts after t1, so the queue holds at most h + j + H(m-1)
entries in cycle t, and H(m) <= 4 + H(m-1).

A phase with m of 1 pushes nothing, because its windows and all their
children are at level 1 or 0, so H(1) = 0 and H(m) <= 4(m-1). The highest
level is 5, so H(5) <= 16.

The queue is empty after reset. By the rule of section 7.1 it is also empty
in the cycle after every root issue. Such a cycle starts a phase with h of 0
and m of 5, and the phase runs until the next root issue, which again leaves
the queue empty. The queue therefore never holds more than 16 entries. The
bound is reached when four level-5 roots enter in consecutive cycles and
every window on the way down has two or more children, which leaves four
entries at each of levels 5, 4, 3 and 2.

Note that the count at one level is not bounded by four. A level-3 entry can
be followed by three level-4 windows that were already in flight, and once
their pushes and descendants above them have left, the children of the last
level-4 entry can push four more level-3 entries. That gives five level-3
entries, and the queue holds 4 + 8 = 12, within H(4) of 12.

7.3 Depth
---------

The depth is the main size parameter, chosen within 24 to 48 after the first
synthesis as the depth whose cell count comes nearest 50,000, and never below
16, the bound of section 7.2. The first synthesis gave 36,480 cells at 32
entries, so the depth is 48 (37,643 cells). An entry holds the window and a
24-bit mask of children not yet issued, 43 bits in all, so the accepted range
moves the cell area by about 500 um2. The outline is taken from the depth-48
netlist.

By section 7.2 no legal input ever writes an entry above the sixteenth, so
entries 17 to 48 (indices 16 to 47) hold no state that a test can observe,
and a fault in them shows at no port. The depth still stays 48 for two
reasons. It is the size that the plan sets within the accepted 24 to 48, and
it leaves a margin of three times the bound over a proof that was done by
hand. The assertion ``queue_in_bound`` in the descent engine guards that
proof in every simulation, and fails the run if the queue ever holds more
than 16 entries.

8 Area and outline
==================

8.1 Outline
-----------

The outline is derived once, from the netlist synthesized at RTL freeze, and
is fixed from then on. Its cells and the 22 macros (22 x 16.72 x 42.0 um)
fill the specification's 54% of a 1.6:1 core, as the following table gives.
The core height is a whole number of 0.270 um rows and the width a multiple
of four 0.054 um sites. Margins of five rows at the bottom and top, and 1.6
times that at the sides, keep the die at the core's aspect.

========================================  ===================
Quantity                                  Value
========================================  ===================
Cells of the frozen netlist               6,056.3 um2
Macros                                    15,449.3 um2
Cells plus macros                         21,505.6 um2
Core area at 54%                          39,825 um2
Core, 1.6:1 (584 rows)                    252.288 x 157.680 um
Margins, x and y                          2.160 and 1.350 um
Die                                       256.608 x 160.380 um
Die area                                  41,154.8 um2
Utilization at the floorplan              54.06%
========================================  ===================

The floorplan script sets these numbers, and the layout check holds the
placed design to exactly this die and core. A later change of the RTL, or
an ECO, moves the utilization at the floorplan and not the outline. The
earlier plan of about 262 x 163 um rested on 7,000 um2 of cells at the
50,000-cell estimate.

8.2 Planned and measured size
-----------------------------

The plan estimated about 50,000 standard cells. The netlist at RTL freeze
had 37,390 cells after synthesis, and the routed block of the same run
43,342, which adds the clock trees, port buffers and timing repair, taps and
fill not counted. The design of the closure run, with the camera-committed
bit, has 37,305 and 44,508 (run record Closure of the design). No logic was
added to reach the estimate. The following table compares the plan's
estimate by unit with the first synthesis (32-entry queue, run record First
synthesis).

==================================  ========  ===========
Unit                                Plan      Synthesis
==================================  ========  ===========
Pyramid builder and flop levels     11,000    6,623
Read path and pyramid memory        7,000     6,218
Projection pipeline                 12,000    10,745
Descent engine, 32 entries          14,000    7,865
Primitive input, verdicts, others   6,000     5,029
Total                               50,000    36,480
==================================  ========  ===========

The estimate did not foresee three things. The flop levels 6 to 8 are not
stored, because no window starts above level 5 (section 5.2), and the builder's maximum trees map onto few cells. A descent queue entry
holds the window and a mask of children not yet issued, 43 bits, with no
per-entry compare logic, so 32 entries took about half the planned cells.
The projection's divider is a reciprocal table with one Newton step rather
than a long division. The depth was then set to 48, the end of the accepted
range nearest 50,000 (section 7.3).

8.3 Compact outline
-------------------

Release 1.4 (``ccu_compact``) is the same function on the die of a smaller
SoC slot, at most 34,980 um2 and 1.6:1. Its die is derived as release 1.0's,
with the same margins, a core of 1.6:1 in whole rows and sites, and the
largest whole number of rows whose die fits the slot. A core of n rows is
0.432n x 0.270n um, so the die is 0.11664 (n + 10)^2 um2, and n = 537 is the
largest count within 34,980 um2. The utilization then follows from the die,
as the following table gives. Releases 1.0 to 1.3 keep section 8.1's outline
and its 54%.

========================================  ===================
Quantity                                  Value
========================================  ===================
Cells of release 1.2's netlist            6,083.2 um2
Macros                                    15,449.3 um2
Core, 1.6:1 (537 rows)                    231.984 x 144.990 um
Margins, x and y                          2.160 and 1.350 um
Die                                       236.304 x 147.690 um
Die area                                  34,899.7 um2
Utilization at the floorplan              64.02%
========================================  ===================

The macro array keeps its pairs, rows, orientations and channels, so the
area comes out of the strips around it. The west strip is 15.12 um, the
least that keeps 14 um of whole sites beside the macro halo, and the east
strip takes the other 31.9 um. The north and south strips are 10.1 and
6.7 um. The spare cells of section 10.5 come on top of the table's cells.

9 Power and threshold voltage
=============================

The static IR drop limit is 2% on each rail, or 12.6 mV at 0.63 V, measured
from the block's supply pins. Each macro is counted at 3 mW, 66 mW for the
22 macros, or about 105 mA at 0.63 V before any standard cell. In the SoC the
drop of the grid above the block adds to the block's own, so the 2% is shared
between the levels (CCU integration notes, section 6).

The power of the workload run rests on the macro's typical-only views and
is an estimate. The macro's Liberty charges its internal power at the clock
pin on every rising edge, 2.87 mW for each macro, whatever the chip enable,
and no macro's chip enable is high for more than 0.4 % of the run. In
releases 1.0 and 1.1 the 22 macro clock pins therefore take 63.2 mW of
the 138.6 mW of the sign-off record run. Release 1.2 gates the macro
clocks by their chip enables (section 3) and draws 74.9 mW in the sign-off
record run of release 1.2, against its goal of 85 mW (CCU change notice
release 1.2, section 5). The saving is what the Liberty model counts. A
real macro draws less clock power while its chip enable is low, so the
saving on silicon would be smaller. The IR drop limit still counts every
macro at 3 mW in every release.

SLVT cells are at most 25% of the cells, for the battery leakage budget. LVT
cells are free. Flops, clock buffers and clock gates are LVT, and SLVT is
used only where timing repair needs it.

10 Floorplan
============

10.1 Macro array
----------------

The macros form one array of four column pairs and three rows, about 185 x
128 um, west of the core centre. A pair is two macros around a 12 um channel.
Every signal pin of the macro lies on one edge, and the west macro of a pair
is mirrored so that both pin edges face the channel. All 3,058 signal pins of
the 22 macros therefore open onto the four channels. Pair p holds base bank
p, copy 0 in the top row and copy 1 in the middle row, lo on the west and hi
on the east. The bottom row holds level-1 bank 0, level-1 bank 1 and the
shared level-2/3 macro in pairs 0 to 2, copy 0 on the west, and pair 3's
bottom place is left to logic.

10.2 Placement by unit
----------------------

The standard cells are placed for wire length and timing. The only placement
region is the register file's box under the clock pins (x 119.7 to 136.9 um,
y 142.3 to 159.0 um). Figure 1 shows the routed layout of release 1.0
(commit 24796a5, rebuilt equal) with its standard cells coloured by unit. The
projection pipeline, the primitive input and the verdict unit fill the east
strip beside the primitive and verdict pins. The pyramid builder and the descent engine are drawn
into the channels, where the macro pins are. The builder's remaining cells
lie in the west strip, the south strip and the free place at the bottom of
pair 3, and most of the descent engine's remaining cells lie in the north
strip above the array.

.. figure:: images/ccu_units.png
   :width: 100%

   Figure 1. Standard cells of the routed layout of release 1.0 (commit
   24796a5, rebuilt equal) by unit, with the floorplan regions of the tables
   below. Fill and tap cells are not drawn. ``make pictures`` draws it from
   the routed DEF.

The regions follow from the macro placement that the floorplan script makes.
The array's bounding box divides the core into a west and an east strip over
the full core height, and a north and a south strip over the array's width.
A channel is the gap between the two macros of a pair, over the rows that the
pair holds, so channel 3 starts above the bottom row. The free place in
the array is the bottom of pair 3. A cell counts in the region that holds its
centre. The density is the area of the placed cells, without fill and taps,
over the area of the rows. The following table gives the regions of the
routed layout.

.. begin generated table: regions

.. Generated by scripts/unit_placement.py from 6_final.def (make unit-table)

=============  =====================================  =========  ======  ==============  =======
Region         Bounds, um                             Rows, um2   Cells  Cell area, um2  Density
=============  =====================================  =========  ======  ==============  =======
West strip     x 2.16 to 22.37, y 1.35 to 159.03          3,051   2,601             448     15 %
North strip    x 22.37 to 207.33, y 141.31 to 159.03      3,100   7,206           1,407     45 %
East strip     x 207.33 to 254.45, y 1.35 to 159.03       7,342  14,348           2,236     30 %
South strip    x 22.37 to 207.33, y 1.35 to 13.15         2,071   3,018             602     29 %
Channels       x 39.09 to 51.07, y 13.15 to 141.31        4,653  14,830           2,438     52 %
               x 85.60 to 97.58, y 13.15 to 141.31
               x 132.11 to 144.10, y 13.15 to 141.31
               x 178.62 to 190.61, y 56.26 to 141.31
Free in array  array less macros and channels             1,914   2,505             400     21 %
=============  =====================================  =========  ======  ==============  =======

.. end generated table: regions

The following table gives the placed standard cells of each unit by region,
with their area and centroid. The clock trees, port buffers and repair cells
are added by the flow and belong to no unit.

.. begin generated table: units

.. Generated by scripts/unit_placement.py from 6_final.def (make unit-table)

======================  =========  ======  =========  =====  =====  ======  =====  ========  =====  ============
Unit                    Instance    Cells  Area, um2   West  North    East  South  Channels   Free  Centroid, um
======================  =========  ======  =========  =====  =====  ======  =====  ========  =====  ============
Pyramid builder         u_builder   6,557      1,264  1,856    191       1    357     3,165    987        67, 80
Pyramid memory wrapper  u_mem       6,100      1,220      0      5       0  2,090     3,958     47       117, 40
Projection pipeline     u_proj     10,235      1,491      0      1   9,035      0       147  1,052       223, 69
Descent engine          u_descent   8,753      1,833    132  4,665      13     61     3,805     77      109, 126
Verdict unit            u_verdict     964        153      0      0     908      0        56      0      226, 131
Primitive input         u_prim_in   2,953        713      0     82   2,453      0       418      0      228, 107
Register file           u_regs        896        147      0    896       0      0         0      0      129, 151
Frame control           u_frame       127         21      0    121       0      0         6      0      185, 144
Top level and resets                   29          3      0     14       1      9         5      0       126, 98
Clock trees                           952        155     33    305     155     93       343     23       128, 98
Port buffers                          329         38     68      3     248     10         0      0      188, 111
Timing repair and hold              6,613        492    512    923   1,534    398     2,927    319       127, 89
Total                              44,508      7,530  2,601  7,206  14,348  3,018    14,830  2,505
======================  =========  ======  =========  =====  =====  ======  =====  ========  =====  ============

.. end generated table: units

The channels hold different units, as the following table gives.

.. begin generated table: channels

.. Generated by scripts/unit_placement.py from 6_final.def (make unit-table)

======================  =========  =========  =========  =========
Unit                    Channel 0  Channel 1  Channel 2  Channel 3
======================  =========  =========  =========  =========
Pyramid builder             2,445        523        197          0
Pyramid memory wrapper        210      1,613      1,964        171
Projection pipeline             0          0          0        147
Descent engine                168      1,624        949      1,064
Verdict unit                    0          0          1         55
Primitive input                 0          0          0        418
Frame control                   0          1          0          5
Top level and resets            2          3          0          0
Clock trees                    47         91         99        106
Timing repair and hold      1,262        618        594        453
Total                       4,134      4,473      3,804      2,419
======================  =========  =========  =========  =========

.. end generated table: channels

The builder's level-1 reduction (1,340 cells) and part of its tile maxima fill
channel 0, beside the write data pins of pair 0. Its input stage and the rest
of the tile maxima lie in the west strip, from the height of the disparity
pins (y = 82 to 115 um) up to the north-west corner. Levels 2 and 3 take the
free place at the bottom of pair 3, one macro width east of the channel of
the shared level-2/3 macro, and most of levels 4 and 5 lie in the south
strip. The memory wrapper fills channels 1 and 2, and its flop levels (levels
4 and 5 of both copies) lie along the south strip. The descent engine's
compare and select logic sits in channels 1 to 3, with most of the sphere
slots in channel 3. Its queue (1,843 of the queue's 2,021 cells) and the rest
of its control lie in the north strip, 90 % of them between x = 30 and
176 um. The register file is held in its region, and the frame control lies
further east in the north strip.

Of the 512 data flops of the read lanes, 319 stand in the channel of their own
bank. Banks 1 and 2 keep 107 and 116 of their 128 there, and banks 0 and 3
keep 48 each. Most of the others of bank 0 lie in the south strip and those of
bank 3 in channel 2, nearer the compare logic. The layout meets setup at SS
with 31.3 ps of slack, the read stage of section 6.2 included.

The placement follows the connections. The following table gives the nets
that join each unit to the macros, to the memory wrapper, to the other units
(named in short) and to the pins. Nets are traced through the buffers that the flow added, and
clock and scan pins are left out, so the counts stand as the global placement
saw them.

.. begin generated table: connections

.. Generated by scripts/unit_placement.py from 6_final.def (make unit-table)

======================  ======  ======  =======  =======  ==========  ==========  =======  =========  =========  =========
Unit                    Macros  Memory  Builder  Descent  Projection  Primitives  Verdict  Registers  West pins  East pins
======================  ======  ======  =======  =======  ==========  ==========  =======  =========  =========  =========
Pyramid builder            277     159                 4           1           3        3         56         68          0
Descent engine               0     583        4                   50           3       26          1          0          0
Projection pipeline          0       0        1       50                     259        1          0          0          0
Primitive input              0       0        3        3         259                   24        117          0        147
Verdict unit                 0       0        3       26           1          24                  24          0         34
Pyramid memory wrapper   1,541              159      583           0           0        0          0          0          0
======================  ======  ======  =======  =======  ==========  ==========  =======  =========  =========  =========

.. end generated table: connections

With no region, the placer puts each cell near the middle of the cells and
pins that it connects with. The builder has 436 nets to the macros and the
memory wrapper (write data straight to the macro pins of both copies, and
addresses and enables through the port selects), against 68 to the disparity
pins. Its reduction and write logic therefore goes to the channels, and only
its input stage stays by the west pins. The descent engine has 583 nets to
the memory wrapper (read lanes and issue addresses), against 50 to the
projection pipeline and 26 to the verdict unit, so it goes to the channels
and not to the east strip. The channels reach about 52 % density against the
placement's target of 60 %, and the rest of the descent engine lies in the
north strip, whose open rows touch the tops of all four channels. The south
strip at the other end of the channels is 11.8 um high against 17.7 um in
the north, and it holds the memory wrapper's flop levels. The projection
pipeline, primitive input and verdict unit have no net to the memory. The
primitive input and the verdict unit have their pins on the east edge, and
the projection pipeline has 259 nets to the primitive input, so all three
stay in the east strip.

The strips of the architecture could be enforced with placement regions, as
the register file's box is, with one region over the west strip for the
builder and one over the east strip for the descent engine. The rows have room
for them. The west strip holds 3,051 um2 of rows for the builder's 1,264 um2
of cells, and the east strip 7,342 um2 for about 4,190 um2 of projection,
primitive input, verdict and descent cells. The cost is wire. Each of the
builder's 436 memory nets and of the descent engine's 583 would cross from its
strip to the channels, up to about 160 um, and the descent nets carry the
issue addresses and read lanes of the four-cycle step of section 6. A region
over the west strip for the builder was tried on an earlier netlist (run
record First placement, section 2). It met timing as well as the free
placement (8.3 ps against 9.2 ps), but raised the VSS drop estimate to 2.23 %,
over the 2 % limit, and was dropped. A region over the whole north strip for
the register file kept all other logic out of the strip, and cost 1,200 more
hold buffers and a core clock tree over its aim (run record Fixes after the
first sign-off run, section 5), so the register file's box is sized for its
own cells. No region for the descent engine was tried. Moving pins is no
remedy, since their edges are set by the neighbours in the SoC, and the
builder's input stage already sits by the disparity pins. The placement is
therefore left free apart from the register file, and the strips of the
architecture are not a target of the layout.

10.3 Pins and layers
--------------------

The pins are placed by interface as the following table gives.

==========  ==============================================  =====
Edge        Interface                                       Layer
==========  ==============================================  =====
West        disparity                                       M4
East        primitives and verdicts                         M4
North       AXI4-Lite, and the clocks and resets at centre  M5
South       scan                                            M5
==========  ==============================================  =====

Signals route on M2 to M7. The grid has rails on M1 and M2, straps on M5 to
M7 across the core and over the macros (whose supply pins are M4 stripes),
and straps on M8 and M9, which are the block's supply pins.

Release 1.2 is a new layout of a changed netlist, and the pin placer's
result moves with the netlist. Its floorplan therefore takes every pin
shape from release 1.0's floorplan instead of placing the pins, so its pins
and LEF abstract are those of releases 1.0 and 1.1.

10.4 Clock trees
----------------

The core_clk trunk runs from its pin at the north centre to the top of the
channels, where the rows can hold its buffers, and a tree of bounded skew
goes below it. The 22 macro clock pins are sinks of that tree from the start,
with a leaf for each macro row in each channel, because one macro clock pin
loads a leaf like about 54 flops. The reg_clk tree stays in the north strip,
with only the delay that balances it to the core tree.

In release 1.2 the leaves stay, and each leaf drives the clock pins of the
gates in front of its macros (section 3). In the top and middle rows a pair
holds the lo and hi macros of one base bank and copy, so each of these 8
leaves drives one gate with two macros. In the bottom row a pair holds both
copies of one level-1 bank or of the level-2/3 macro, so each of these 3
leaves feeds two gates of one macro each. Each gate drives its macro or macros through a ``BUFx6f`` of its own,
because the ``ICGx1`` alone would reach the macro clock pins at SS far
above the 60 ps slew limit. The gate and its buffer are placed at the
middle of their macros' clock pins.

The tree is balanced to the macro clock pins behind the gates, so the
gate's delay of about 20 ps at SS is taken back in the trunk. The gates'
clock pins are reached at about 188 to 205 ps at SS, and the macro clock
pins at 262.9 to 277.7 ps, mean 271.4 ps, against 268.6 ps for the
registers (``make gated-check-clock``). The same script on release 1.0
gives 251.7 to 273.3 ps for the macro clock pins, mean 262.0 ps. The macro clock pins of
release 1.2 therefore sit about 10 ps later at SS and 5 ps later at FF,
which costs hold at the macro inputs and gives setup to the address paths
(CCU change notice release 1.2, sections 3 and 6).

10.5 Spare cells
----------------

From release 1.4 every layout carries spare cells, so that a later fix can
be made in the metal layers alone. A stage of its own (``flow/spares.tcl``)
places them after global placement and before the clock tree, in clusters
over every standard-cell region of the data flow: the west strip, the four
channels, the east strip, the north strip on both sides of the register
file, the register file region, the south strip and the east pair's free
bottom place. Each region is cut into the fewest equal parts that leave no
point more than 20 um from a cluster centre, which gives 42 clusters on the
compact die. The following table gives a cluster.

========================================  =======  ==========================
Cell                                      Count    Connection
========================================  =======  ==========================
INV, BUF, NAND2, NOR2 (LVT)               2 each   inputs tied low, output
                                                   open
AND2, OR2, XOR2, AOI22, OAI22 (LVT)       1 each   inputs tied low, output
                                                   open
Tie-low cell                              1        drives the cluster's
                                                   inputs
Scan flop (SDFHx1)                        1        D tied low, leaf sink of
                                                   the tree, on a chain
========================================  =======  ==========================

The gates and tie cells (``spare_*``) are kept from optimization. The spare
flops are not, because the tree builder must move their clock pins to leaf
buffers. Each spare flop takes the clock of the nearest ungated flop of its
clock and is stitched ahead of a nearby flop of that clock, so that shift
tests it. The two clusters in the register file region have reg_clk flops
on chain 7's reg_clk part ahead of its lockup latch, so that a two-bit
register field can be added. The clusters are sized for a change of about
20 gates and two flops within any unit. ``scripts/check_spares.py`` reports
the count by kind, the clusters by unit and the largest distance from any
cell to each kind, with a limit of 22 um (the 20 um pitch plus the
legalization spread).

Release 1.5 (ECO 2) is the first change made with them: 22 gates and both
register file flops, 19 of them from the two register file clusters and 5
from ``channel2_3`` and ``north_3``, which leaves 564 spares (CCU change
notice ECO 2, section 2). Its function is release 1.4's with the register
responses of CCU interface specification, section 6.1 and ID 0x0CC00003.

11 Test
=======

11.1 Chains
-----------

The block is fully scanned in eight chains from ``scan_in[k]`` to
``scan_out[k]``. Flops are swapped for scan flops after the floorplan and
stitched by location after the first global placement. Every clock gate
takes ``scan_en`` on its test enable. The four reset synchronizer flops are
not scanned, so no chain holds a synchronizer stage or ends on one.

The chains are cut from one order of all scan flops, in which the core_clk
flops run in serpentine bands from the south edge up and the reg_clk flops of
the north strip follow them. The chains of release 1.0 therefore differ in
length by one flop at most, and only chain 7 holds both clocks. ECO 1
(release 1.1) adds two scan flops without restitching: ``zero_invalid``
(reg_clk) goes into chain 7 ahead of its lockup latch and ``frame_zero``
(core_clk) into chain 3, each ahead of a chain flop on its own clock leaf.
The following table gives the chains of both releases, with 11,305 and 11,307
scan flops. A pattern shifts in 1,414 cycles in release 1.0 and in 1,415 in
release 1.1.

==================  ==============  =============  ===========  ===========
Chain               core_clk flops  reg_clk flops  Length 1.0   Length 1.1
==================  ==============  =============  ===========  ===========
0 to 2, 4 to 6      1,413           0              1,413        1,413
3                   1,413 (1,414)   0              1,413        1,414
7                   1,177           237 (238)      1,414        1,415
==================  ==============  =============  ===========  ===========

The placed layout is held to the following chain rules:

- the longest and the shortest chain differ by 2 flops at most
- a change of clock along a chain passes exactly one lockup latch, which is
  open while the clock of the flop before it is low and is clocked from that
  clock
- the chains change clock once in all
- no chain holds or ends on a synchronizer flop

After the clock tree is built, the flops between two chain ends or latches
are reordered so that the flops of one clock leaf follow each other. The flop
that feeds a lockup latch keeps its place, so the latch stays beside it.

11.2 Lockup latch
-----------------

Chain 7 shifts through its 237 reg_clk flops first, then through the lockup
latch ``scan_lockup_7`` (DLLx1), then through its 1,177 core_clk flops. The
latch is clocked from the leaf of the last reg_clk flop and is placed beside
that flop. It passes the flop's new state only once the clock falls, half a
shift period after the edge that launched it, so the first core_clk flop
captures it with half a shift period of hold margin at any skew between the
two trees. The latch adds no shift cycle.

The reg_clk segment leads because of the insertion of the two trees at SS.
The reg_clk tree reaches its flops within about 12 ps (269 to 281 ps in the
routed layout of the closure run), and the core_clk leaves spread over about
31 ps (252 to 283 ps). Clocked from reg_clk, the latch closes within a few ps of the flop
that feeds it, so its own hold check is as easy as any link between two
flops. The spread of core_clk then falls on the path from the latch to the
core_clk flop, which has half a shift period. With the core_clk segment
first, the latch would sit on a core_clk leaf that can arrive 30 ps after the
flop that feeds it, and would need hold buffers ahead of it.

Note that the scan paths are also timed in the functional mode. There the
falling edge of reg_clk coincides with a rising edge of core_clk, so the path
from the latch to the first core_clk flop has the hold check of an ordinary
link, and hold repair pads it like the others.

12 Changes from the architecture
================================

The implementation departs from Clearance Checker Unit (CCU) Architecture
in the points of the following table.

=======================================  ==================================================
Change                                   Reason
=======================================  ==================================================
Levels 6 to 8 are not stored             the level-5 window covers the whole image, so no
                                         window ever starts above level 5
The compare does not mask with the       a hot child entry inside the rectangle implies a
parent's hot entries                     hot parent in the same copy
The reset synchronizer samples both      ready and valid change only at a clock edge, and
edges                                    no flop has an asynchronous clear
A primitive is buffered until its        no sphere of a primitive that is later discarded
fourth beat passes the framing checks    is admitted, and a stalled primitive cannot hold
                                         off the frame switch
A commit copies the staging set into a   later staging writes cannot mix with a commit, and
committed set in the register domain     the core reloads it after a core reset
The write copy excludes a copy holding   the builder cannot overwrite a complete frame
a complete frame not yet read            before it is read
Admission reserves no queue space, and   spheres of every start level enter one a cycle,
a root is issued only onto an empty      and the queue is proved to hold at most 16
queue                                    entries (section 7.2)
A queue entry holds a mask of children   the same children in the same order, in 43 bits
not yet issued, not a hot mask and a     rather than about 89
cursor
A camera-committed bit beside the        a register reset alone returned the committed set
committed set, cleared by the register   to values never committed, and primitives were
reset and set by COMMIT, answers         judged with them (CCU design review, case AR-5)
primitives with no-camera while it is 0
The eight scan chains are cut from one   chains of one clock each left chain 7 with 236
order and one chain passes from reg_clk  flops against about 1,580, and shift time follows
to core_clk through a lockup latch       the longest chain (CCU design review, case DP-3)
The outline is a fixed number in the     an RTL fix or an ECO moves the utilization and
floorplan script, taken once from the    not the outline that the limits freeze
frozen netlist (section 8.1)
=======================================  ==================================================
