.. ==========================================================================
.. hand_mutants_eco1.rst   Hand-made mutants of ECO 1 on the 1.1 testbench
.. ==========================================================================

==========================================
Run record: hand-made mutants of ECO 1
==========================================

1 What ran
==========

Neither draw of the sign-off's mutant check put a mutant into the lines that
ECO 1 changed (run record ECO 1, section 9). Five mutants of those lines were
therefore made by hand and judged against the release 1.1 testbench, which
is locked. Each mutant is one small edit of the patched RTL that
``make eco-src`` writes, kept as a patch in ``tests/mutants_eco1`` that
applies with ``patch -p1`` to a copy of ``build/eco1/src``.

``scripts/run_hand_mutants.sh`` copies ``build/eco1/src`` to
``build/hand_mutants/base`` and to one folder for each mutant, applies the
mutant's patch, builds each copy with Verilator as the sign-off's bench check
does (``--binary --timing``, warnings not fatal, 1ns/1ps, two compile jobs)
and runs every entry of the copy's ``bench`` ``plusargs`` from the project
root with ``+period_ns=0.937`` added last. A run passes when it exits with
status 0, its last line is ``BENCH PASS``, and no line holds ``BENCH FAIL``,
``%Error`` or ``Assertion failed``. A time-out (300 s a run) or a crash
fails it. Two copies are built at a time. The commands were::

   make eco-src
   scripts/run_hand_mutants.sh base
   scripts/run_hand_mutants.sh m1 m2 m3 m4 m5

The unmutated copy ran first and passed all 12 runs, so every failure below
comes from the mutant alone.

2 Mutants
=========

The change notice of ECO 1 (section 1) and the CCU interface specification
(sections 2 and 6) give the behaviour that each mutant breaks. The following
table lists the mutants.

======  =======================  ===========================  ==========================================
Mutant  Patch                    File, line                   Behaviour broken
======  =======================  ===========================  ==========================================
m1      m1_never_written.patch   rtl/ccu_regs.sv, 156         INVALID bit 8 is never written
m2      m2_strobe_bit_0.patch    rtl/ccu_regs.sv, 156         bit 8 is written under strobe bit 0
m3      m3_every_cycle.patch     rtl/ccu_pyramid_builder.sv,  ZERO_INVALID is sampled in every cycle,
                                 209                          not at each start of frame
m4      m4_without_bit.patch     rtl/ccu_pyramid_builder.sv,  a pixel of 0 counts as 255 whatever
                                 239                          ZERO_INVALID holds
m5      m5_no_read_back.patch    rtl/ccu_regs.sv, 243         INVALID reads bit 8 as 0
======  =======================  ===========================  ==========================================

The edits are exactly these lines of the patches::

   m1  -      if (write_word == WORD_INVALID && s_axil_wstrb[1])
       -        zero_invalid <= s_axil_wdata[8];

   m2  -      if (write_word == WORD_INVALID && s_axil_wstrb[1])
       +      if (write_word == WORD_INVALID && s_axil_wstrb[0])

   m3  -    if (start_beat)
       -      frame_zero <= zero_invalid;
       +    frame_zero <= zero_invalid;

   m4  -                  || (frame_zero && beat_data[8*p +: 8] == 8'h00)) ? 8'hFF : beat_data[8*p +: 8];
       +                  || (beat_data[8*p +: 8] == 8'h00)) ? 8'hFF : beat_data[8*p +: 8];

   m5  -      WORD_INVALID:         read_value[8:0]  = {zero_invalid, invalid_code};
       +      WORD_INVALID:         read_value[7:0]  = invalid_code;

3 Verdicts
==========

Every mutant was caught. The following table gives the verdicts, the runs
that failed and the wall times, with other jobs on the machine.

======  =========  ==================================  ===========  ========
Mutant  Verdict    Runs that failed (of 12)            Build        Runs
======  =========  ==================================  ===========  ========
base    passes     none                                1,305 s      59.6 s
m1      caught     copy_switch,zero_lanes,bottom_band  1,272 s      49.8 s
                   commit,zero_invalid,commit_stream
                   core_reset,zero_midframe
                   registers,zero_invalid_regs
m2      caught     the same four runs as m1            1,300 s      41.9 s
m3      caught     core_reset,zero_midframe            1,258 s      39.5 s
m4      caught     verdicts,seed=1                     1,282 s      36.7 s
                   copy_switch,zero_lanes,bottom_band
                   commit,zero_invalid,commit_stream
                   core_reset,zero_midframe
m5      caught     core_reset,zero_midframe            1,244 s      39.5 s
                   registers,zero_invalid_regs
======  =========  ==================================  ===========  ========

The first error of each failing run was as follows::

   m1  copy_switch,zero_lanes,bottom_band  ERROR 371410.403 ns cycle 396383: verdict 010015de, expected bits 21:16 of 01
       commit,zero_invalid,commit_stream   ERROR 497302.912 ns cycle 530740: verdict 02000162, expected bits 21:16 of 05
       core_reset,zero_midframe            ERROR 311352.451 ns cycle 332287: read of 04 gave 00000011, expected 00000111
       registers,zero_invalid_regs         ERROR 1186.711 ns cycle 1267: read of 05 gave 0000002a, expected 0000012a
   m2  copy_switch,zero_lanes,bottom_band  ERROR 495418.605 ns cycle 528729: verdict 020115e6, expected bits 21:16 of 00
       commit,zero_invalid,commit_stream   ERROR 497302.912 ns cycle 530740: verdict 02000162, expected bits 21:16 of 05
       core_reset,zero_midframe            ERROR 311352.451 ns cycle 332287: read of 04 gave 00000011, expected 00000111
       registers,zero_invalid_regs         ERROR 560.795 ns cycle 599: read of 07 gave 000001dc, expected 000000dc
   m3  core_reset,zero_midframe            ERROR 373445.567 ns cycle 398555: verdict 010b014a, expected bits 21:16 of 00
   m4  verdicts,seed=1                     ERROR 258584.359 ns cycle 275971: verdict 020104f2 (id 04f2, frame 2) disagrees with the reference: v1:CCBCBEBB
       copy_switch,zero_lanes,bottom_band  ERROR 495418.605 ns cycle 528729: verdict 020115e6, expected bits 21:16 of 00
       commit,zero_invalid,commit_stream   ERROR 373472.740 ns cycle 398584: verdict 0105015b, expected bits 21:16 of 00
       core_reset,zero_midframe            ERROR 123781.917 ns cycle 132105: verdict 01010100 (id 0100, frame 1) disagrees with the reference: v1:CCCCCCCC
   m5  core_reset,zero_midframe            ERROR 311352.451 ns cycle 332287: read of 04 gave 00000011, expected 00000111
       registers,zero_invalid_regs         ERROR 1186.711 ns cycle 1267: read of 05 gave 0000002a, expected 0000012a

Each failing run ended with ``BENCH FAIL`` and its first error. The runs of
the base copy took 59.6 s together while other builds ran on the machine,
and 37.8 s when its binary was run again later. The mutant copies' runs are
shorter where a run stops at its twentieth error.

4 How each mutant was caught
============================

m1 and m2 change what a write leaves in bit 8, so every test that writes
INVALID and reads it back or depends on the bit fails. The registers test
of release 1.0 catches both first, because its random writes to INVALID are
now compared with a register model that holds bit 8. m2 is also caught by
zero_invalid, zero_lanes and zero_midframe, which set or clear the bit under
strobe bit 1 alone.

m3 is caught by one run only. zero_midframe writes bit 8 at line 400 of a
frame, and the verdict on a zero tile in tile row 90 (lines 720 to 727) must
follow the value from the start of the frame. With the mutant, sphere 5 over
that tile is blocked in frame 1 (verdict 010b014a) where it must clear. No
other test writes the bit while a frame is in progress.

m4 is invisible while the invalid code is 0, its reset value, because a
pixel of 0 then equals the code and counts as 255 in both designs. The tests
of release 1.0 that set another code (verdicts with 0xFE, core_reset with
0x11) catch it, since their hashed pixels include zeros, as do zero_invalid
and zero_lanes with the bit at 0.

m5 changes no verdict and shows only in register reads, in the registers
test and in the read-back of zero_midframe.

5 Survivors
===========

No mutant survived.

6 Failed or unchecked
=====================

- Each mutant ran once, on the seeds that the bench runs name. The mutants
  are hand-made and cover the five behaviours of section 2 only.
- m3 rests on a single test, zero_midframe. A change that kept the sample at
  the start of a frame but also loaded it at another event (a core reset or
  an aborted frame) was not tried.
- The copies were built with the testbench's own file list and Verilator's
  default optimization, not by the sign-off command, so the sign-off's own
  mutant verdicts and gate-level runs were not repeated here.
- The runs of the base copy took 59.6 s together on the loaded machine, and
  37.8 s on a second run of the same binary.
- The driver was seen to fail on a mutant name without a patch (``m9``:
  ``not judged: no patch in tests/mutants_eco1``, exit status 1). A patch
  that does not apply was not tried.
