.. ==========================================================================
.. mutants_directed.rst   Directed runs for the surviving mutants
.. ==========================================================================

=========================================
Run record: directed runs for the mutants
=========================================

1 Failure
=========

The mutant check of the sign-off pass of commit c28405d caught 26 of 30
mutants over all modules and 19 of 20 in control logic, within the bars, and
left five survivors: bit 17 of the window in descent queue entry 13, the load
enable of entry 15, the clock gate of entry 30, bit 0 of the rounding
constant of an edge that rounds up (inside divergence D1), and the framing
check on a start of frame in the builder. No run filled the queue beyond 12
entries, no run compared a rectangle with the fixed-width datapath closer
than the one-tile freedom of D1, and no run sent a start of frame that is
itself a framing error.

2 Diagnosis and fix
===================

The rounding constant moves an edge by a sixteenth of a pixel only when the
scaled magnitude lies one LSB below the step that the shift keeps, and the
tile only when the edge is also on a tile boundary. Of 21,764 spheres and
cameras drawn as the model tests draw them, none moves even by that
sixteenth. The rounding
test places a sphere on such a step at each of the four edges, with the
fixed edge on a tile boundary, and again with the exact edge under a
sixteenth of a pixel inside a tile and the fixed edge one tile out. Ten
probe primitives for each placement set a tile just outside and just inside
every edge and tiles at the threshold and one below it, and each verdict must
be what the fixed-width reference gives.

The queue bound of 16 (CCU specification, section 7.2) is reached with four
level-5 roots in consecutive cycles and two or more children in every window
on each first way down. The queue_peak test builds that case from four tall
spheres, each in its own 32-column block, with columns of near tiles two or
three tiles outside each rectangle. The testbench cannot read the queue
inside the design, so its queue probe runs the descent loop of the reference
and holds every window read at the macro pins to it, cycle by cycle. Entry
13 then holds the level-2 entry of sphere 1, the fourteenth in the queue, and
at a threshold of 40 a tile inside sphere 1 is reached only through it.

The start_error test sends a start of frame that is also the end of its
line, from the empty pyramid, outside a frame and inside one, and requires
the counters of the interface specification and the next frames to become
readable.

Entry 15 is the seventeenth place of the queue, because the top register and
entries 0 to 14 hold the first 16, and entry 30 lies further up. No legal
input writes either, by the same proof, so both survivors stay.

3 Before and after
==================

The mutant check ran with ``--only mutants`` on commit 2c665ee, which holds
the new runs and the no-camera RTL, and the bench and coverage checks ran on
commit 1eeb4c4. The following table compares them with the sign-off pass of
c28405d.

==============================  ===================  ===================
Figure                          c28405d              2c665ee, 1eeb4c4
==============================  ===================  ===================
Mutants over all modules        86.7 % (26 of 30)    93.3 % (28 of 30)
Mutants in control logic        95 % (19 of 20)      95 % (19 of 20)
Most queue entries in a run     12                   16
Bench runs together             under 40 s           35.5 s
Bench check, build and runs     150 s                336 s
==============================  ===================  ===================

The bench check takes longer mostly because the test process that the
simulator compiles has grown with the new tests.

The report names the survivors as follows::

   survivor 0 (all): rtl/ccu_clock_gate.sv:12: ... stuck at 0 at pin CLK of u_descent.g_stack[30].u_gate.u_icg
   survivor 26 (all): rtl/ccu_regs.sv:188: bit 14 of a constant inverted in 'if (!rst_n) begin', in the logic of u_regs.cam_cx
   survivor 106 (control): rtl/ccu_descent.sv:815: u_descent.g_stack[15].load inverted

The four survivors that a legal input reaches were caught, by
limits,rounding,queue_peak (the rounding constant of u_edge_u_low and the
window bit of entry 13) and by frames,start_error (the framing check).
Survivor 26 is new with the no-camera change: primitives after a register
reset no longer use the committed set, so its reset values show only in
STATUS bit 1. camera_reset now reads STATUS after a register reset with the
reset camera in use (commit 1eeb4c4).

4 Not run
=========

The mutant check was not repeated after commit 1eeb4c4. A copy of the RTL
with that reset value changed by hand fails camera_reset,reg_reset on STATUS,
and the unchanged RTL passes it, but the check's own verdict on survivor 26
is still to come from the next sign-off run. Gate-level simulation of the new
runs was not run.
