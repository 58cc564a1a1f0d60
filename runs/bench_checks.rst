.. ==========================================================================
.. bench_checks.rst   SRAM read latency and the frame across a register reset
.. ==========================================================================

====================================================================
Run record: SRAM read latency and a frame across a register reset
====================================================================

1 Failure
=========

Two checks of the testbench were weaker than the requirements and the
README claimed. The macro model of the released bench records each access
with its edge time as its data time, so the bench's window count gives a
read latency of 1 for every access, and nothing observes the read data flop
or the copy select. A register stage added between the lane assembly and
the data flop would still print "read latency 1 cycle(s)". The bench's
``camera_reset`` run streamed only the first 200 lines of a frame across
the register reset, and a later core reset dropped them, so no run checked
that a frame in progress across a register reset completes and is used.

2 SRAM read latency
===================

The read latency is now measured at the pyramid memory's own ports, since
the sign-off's bench may not look inside the block. The testbench
``tests/sram_latency/ccu_pyramid_mem_tb.sv`` fills both copies with random
words through the write ports, then issues 4,000 random reads of every
level, back to back and with gaps, for about half of them while the builder
writes the other copy. For each read it takes the macro address edge from
the macro model's record, checks that exactly the macros of the selected
copy and level took the read with the issued addresses, and counts clk edges
until the read data flop holds the reference word, which it forms from the
reference copies as the lane assembly does. Levels 4 and 5 have no macro and
are timed from the edge that takes ``rd_en``. ``make check-sram-latency``
runs it on release 1.0's memory and on the gated memory of releases 1.2 to
1.5, and ``make test-sram-latency`` seeds two faults into each form: a
register stage between the lane assembly and the data flop, and one behind
the copy select (macro words and select flops delayed together). Both keep
the function and add one cycle.

The following lines are from ``make check-sram-latency test-sram-latency``
at commit e95f287, the same on both forms::

    reads 4000: level 0 684, level 1 722, level 2 742, level 3 699, level 4 675, level 5 478, 1886 while the other copy was written, 86 suppressed
    latency of macro reads: 1 cycle 2847, 2 cycles 0, 3 cycles 0, 4 cycles 0
    latency of flop reads: 1 cycle 1153, 2 cycles 0, 3 cycles 0, 4 cycles 0
    checks 0 data mismatches, 0 macro select faults, 0 stray macro reads, 0 records off the clk edges
    SRAM LATENCY PASS
    seeded faults: extra_stage_after_lanes refused: SRAM LATENCY FAIL: 2847 macro reads in 2 cycles; 1153 flop reads in 2 cycles
    seeded faults: extra_stage_after_select refused: SRAM LATENCY FAIL: 2847 macro reads in 2 cycles; 1153 flop reads in 2 cycles
    seeded faults: clean copy: SRAM LATENCY PASS

Seeds 2 to 11 passed on both forms, and 100,000 reads on one seed. The
copies of releases 1.3 and 1.5 (``build/grade/src``, ``build/eco2/src``)
hold the gated memory file unchanged and passed as well. While the bench
was written, throwaway mutations of the memory were each refused: a read of
the copy being written, swapped level-1 bank addresses, the level-2/3 macro
enabled on a level-4 read, a shifted level-4 row select and mirrored
level-5 rows. The check script refuses a missing file list, a missing
source, a build error and a time-out with a FAIL line. CI runs
``test-sram-latency``, which holds both checks: ``.ci/run`` in a fresh
clone of f08c34e (empty HOME, cleared environment, alone) gave ``ci: 23
passed, 0 failed`` in 1,041 s, and its seeded-fault lines were those
above.

3 Frame across a register reset
===============================

The released testbench's repaired file was copied unchanged (commit
25ccb07). ``camera_reset`` again streams a whole frame across the register
reset and fails unless a later verdict uses it. The patches of ECO 1, ECO 2
and the speed grade apply to it with line offsets only.

The fault of a frame lost in a register reset is
``tests/faults/frame_lost_in_reg_reset.patch`` on release 1.0's RTL: frame
control ignores the ``frame_done`` of a frame that a register reset
crossed. ``scripts/check_bench_run.sh`` builds the released bench on a copy
of the sources and runs ``camera_reset,reg_reset``, and ``make
test-bench-frame-fault`` seeds the fault through ``tests/seeded_faults.sh``.
The following table gives the runs.

=================================  ============  ==========================================
Sources                            Testbench     Result of camera_reset,reg_reset
=================================  ============  ==========================================
Release 1.0 with the fault         25ccb07       FAIL, 4.9 s: "s_disp_tready low outside a
                                                 frame with a pyramid copy free"
Release 1.0                        25ccb07       PASS, 4.8 s
Release 1.0 with the fault         before        PASS, 3.6 s
                                   25ccb07
=================================  ============  ==========================================

The first two rows are ``make test-bench-frame-fault`` at commit 19d1896
(645 s with both builds), the third a run of the check script on the same
faulty copy with the file before 25ccb07. An earlier run of the target
refused the fault as well but failed, because its expected line missed the
run's ``test=`` prefix; the line was mended before the commit. The fault
was tried on release 1.0 only.

4 Bench runs of each configuration
==================================

``make signoff`` from a fresh clone of 25ccb07, with the lock beside the
checkout and an empty build folder, ran every check of the six
configurations on the copied file, one sign-off at a time, from 15:08 to
19:01 UTC, and each ended in SIGNOFF PASS (README, section 1.6). The
following table gives the function checks from each run's report.

============  ==========  =========  ===============  =============  ========  ======
Release       Bench       Runs (s)   Coverage         Mutants        Gatesim   Record
                                     lines/branches   all/control
============  ==========  =========  ===============  =============  ========  ======
ccu           16 of 16    57.2       99.80 / 99.51    96.7 / 95      24 of 24  pass
ccu_eco1      16 of 16    60.0       99.81 / 99.51    96.7 / 95      24 of 24  pass
ccu_gated     16 of 16    67.6       99.81 / 99.51    96.7 / 95      24 of 24  pass
ccu_1200      16 of 16    67.6       99.83 / 99.53    93.3 / 95      24 of 24  pass
ccu_compact   16 of 16    68.6       99.81 / 99.51    96.7 / 95      24 of 24  pass
ccu_eco2      16 of 16    54.3       99.81 / 99.52    96.7 / 95      24 of 24  pass
============  ==========  =========  ===============  =============  ========  ======

Every configuration passed its 12 bench runs, ``camera_reset,reg_reset``
among them, on the RTL and on the synthesized and final netlists. The
recorded bench figures (8 cycles a primitive, 4 cycles a descent step, 16
queue entries) did not move, so the record check passed in every run and
``runs/signoff.csv`` keeps its rows. The mutant figures equal the README's
tables, and coverage rounds to 99.8 % of lines and 99.5 % of branches in
every configuration. The run times were taken with the
layout stages of the same run on the machine, so they are longer than the
40 s that the bench's runs take alone.

5 Unchecked
===========

- The unit bench counts edges without delays, so the 1-cycle figure does
  not show that the read stage fits the period. The read stage's timing is
  the sign-off's (CCU specification, section 6.2).
- The address flop lies outside the memory, so the count starts at the
  macro pins. A stage added ahead of the memory is left to the descent-step
  figure of the released bench.
- The bench matches words by value and never issues a read whose word
  equals one of the last four reads' words, so back-to-back reads of one
  address are not run, and level 5, with two words a copy, gets fewer
  reads.
- Not run: the data of a suppressed read, level-4 and level-5 reads of the
  copy being written, ``rd_level`` 6 and 7, ``test_enable`` at 1, and a reset
  in mid-traffic.
- Seen in the memory while the bench was written, each harmless while the
  frame control and the builder keep their rules: a read of the copy being
  written is stopped at the macro enables only, so the data flop still
  loads (the comment above the port selects says the read is suppressed);
  the level-4 and level-5 row loads do not look at ``wr_active``; a level-4
  window row past the last row reads as zero; and a read of level 6 or 7
  loads zeros into the data flop. The RTL is not changed.
- The released bench still prints its own read latency of 1 from the macro
  model's record. Its file is locked.
