.. ==========================================================================
.. mutants_seed2.rst   Second mutant draw on release 1.1
.. ==========================================================================

=======================================
Run record: second mutant draw on 1.1
=======================================

1 Failure
=========

A second draw of mutants (``--only mutants --seed 2``) on the release 1.1
design caught 24 of 30 mutants over all modules, below the bar of 85 %, and
left two of 20 in control logic. The report named the survivors as
follows::

   survivor 0 (all): rtl/ccu_pyramid_mem.sv:353: u_mem.read_valid_q stuck at 1
   survivor 3 (all): rtl/ccu_projection_edge.sv:98: u_proj.u_edge_u_low.up_s3 stuck at 1
   survivor 7 (all): rtl/ccu_projection.sv:345: bit 0 of a constant inverted in 'pair_span <= 6'd1'
   survivor 9 (all): rtl/ccu_clock_gate.sv:12: ... at pin CLK of u_descent.g_stack[34].u_gate.u_icg
   survivor 23 (all): rtl/ccu_descent.sv:824: u_descent.g_stack[24].window_q[2] stuck at 1
   survivor 28 (all): rtl/ccu_pyramid_mem.sv:305: bit 1 of a constant inverted in 'wr_l4_row == r[2:0]' (g_copy[1].g_level4[6])
   survivor 101 (control): rtl/ccu_prim_in.sv:252: '~load_needed' stuck at 0, in the logic of u_prim_in.set_ready
   survivor 108 (control): rtl/ccu_pyramid_builder_level.sv:56: entry_valid stuck at 1 in 'entry_valid && span_last' (u_level5.shift)

No run had an edge that rounds down next to a tile boundary, a near tile in
level-4 row 6 of the second pyramid copy, a near tile beside a level-5
sphere, or a commit among back-to-back primitives.

2 Diagnosis and fix
===================

Four survivors are reached by legal input, and each now has a test.

- The rounding test places each edge on its rounding-down side (the low
  edges right of or below the centre, the high edges left of or above it),
  with the fixed edge in the sixteenth of a pixel next to a tile boundary.
  A tile just inside and one just outside that edge are probed. Rounding up
  there moves the edge by a sixteenth or more and into the next tile.
- bottom_band sends a sphere that starts at level 4 and reaches level-4 row
  6 over a near tile in tile rows 96 to 99, in two frames, so each pyramid
  copy holds it once.
- coarse_clear streams level-5 spheres over a frame with near tiles in
  columns 128 to 159, outside every rectangle, in later tile rows of a
  level-5 row. Each sphere must clear at its root window, at eight cycles
  a primitive. A level-5 row that shifts outside the last line of a tile
  row takes the near maximum into the other columns and costs more windows.
- commit_stream commits a camera set with fb one LSB higher while 31
  primitives that clear at first look flow back to back, and holds them to
  eight cycles each. A primitive after the one that loads the new set must
  not wait for the old set to leave the projection pipeline.

The other four cannot be reached from the ports, so they stay.

- read_valid_q only enables the clock of the read data flop. The compare
  stage reads that flop two cycles after each read, and it loads the same
  word in that cycle with the enable held at 1, so only clock power changes.
- The level-1 branch of the start level takes a rectangle with pair_span at
  most 1, which spans tile rows 2p to 2p+3, so the level-0 branch before it
  has already taken every such rectangle. With the constant at 0 the branch
  is equally dead.
- Queue entries 24 and 34 lie above the occupancy bound of 16 (CCU
  specification, section 7.2), because the top register and entries 0 to 14
  hold the first 16. No legal input writes them, and the assertion
  ``queue_in_bound`` fails any run that passes the bound.

3 Before and after
==================

The following table compares the draws on release 1.1 before and after the
new tests, which ``eco/eco_1.patch`` carries from the commit after release
1.1. Both runs judged a work tree whose rtl/, tb/, model/ and design.json
were the patched sources, with the release 1.0 configuration (the same
design and bench checks as ``signoff/ccu_eco1.toml``).

==============================  ===================  ===================
Figure                          Release 1.1          After release 1.1
==============================  ===================  ===================
Mutants, seed 2, all modules    80 % (24 of 30)      86.7 % (26 of 30)
Mutants, seed 2, control        90 % (18 of 20)      100 % (20 of 20)
Mutants, default, all modules   not run              96.7 % (29 of 30)
Mutants, default, control       not run              95 % (19 of 20)
Bench runs together             38.7 s               54 s
==============================  ===================  ===================

The new runs caught the four reachable survivors as follows::

   3    limits,rounding,queue_peak            u_edge_u_low.up_s3 stuck at 1
   28   copy_switch,zero_lanes,bottom_band    wr_l4_row == r[2:0], copy 1, row 6
   101  commit,zero_invalid,commit_stream     '~load_needed' stuck at 0
   108  frames,start_error,coarse_clear       u_level5.shift without entry_valid

The default draw ran as ``--only lock,design,bench,mutants,coverage``, and
every check passed. Its survivors are the clock gate of queue entry 30 and
the load enable of entry 15, both above the bound, as at release 1.0. One
more was proved equivalent.

The three new tests add four frames, so the runs together now pass the
40 s at which the command notes that mutants and gate-level simulation
slow down. Every run stays within its own 40 s.

4 Not run
=========

Gate-level simulation of the new tests was not run, and no whole sign-off
ran with them: release 1.1's sign-off runs used the bench before them. The mutants were not
checked one by one against the new tests outside the sign-off command.
