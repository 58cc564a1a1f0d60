.. ==========================================================================
.. release_1_0.rst   Clean rebuild and release run of release 1.0
.. ==========================================================================

===========================
Run record: release 1.0
===========================

1 What ran
==========

Release 1.0 is commit 24796a5. ``make signoff`` ran in one piece from a
fresh clone of that commit with an empty build folder. It rebuilt every
stage from synthesis to the GDS, wrote the hand-off folder, ran the
project's own checks and the sign-off command, and completed the manifest
with the command's last line. ``signoff run signoff/ccu.toml --release``
then ran in the same clone on the same layout, with a results folder of its
own.

2 Verdicts
==========

``make signoff`` took 26.5 minutes and ended as follows. Its own checks are
the clock insertion at SS and FF, the SLVT share, the withdrawn macro, the
four-state run and the scan shift::

    clock: core_clk at SS insertion 251.7 to 282.7 ps, mean 262.2 ps, ... limit 350 ps: PASS
    clock: reg_clk at SS insertion 268.7 to 280.7 ps, mean 275.1 ps, ... limit 350 ps: PASS
    vt_share: PASS SLVT 4.3 % of 44508 cells (L 20080, R 22506, SL 1922), limit 25 %
    FOUR-STATE PASS: no unknown control output in 400 core and 198 register cycles after reset (3 verdicts, 4 reads)
    SCAN SHIFT PASS: 8 chains of 1413 1413 1413 1413 1413 1413 1413 1414 flops, 1614 shift cycles
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  faults       7 of 7 items passed, 117 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ccu: 31 passed; not applicable: frozen, antenna, levels
    signoff: 7 passed, 0 failed

The release run took 19 minutes, and its report gives ``release: true`` and
nothing that was not run::

    PASS  mutants      2 of 2 items passed, 1044 s
    PASS  faults       7 of 7 items passed, 100 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ccu: 31 passed; not applicable: frozen, antenna, levels

Every verdict line of both runs is kept in runs/reports/release_1_0.txt. The
figures equal those of the record run of the closure layout (run record
Closure of the design): setup +31.3 ps at SS, hold +6.8 ps at FF, 138.6 mW,
37,283 cells as the sign-off counts them.

3 Hand-off manifest
===================

The manifest of ``build/handoff`` is given below. Its file sums were checked
again with ``sha256sum -c`` after the runs, and the LEF and Liberty equal
the committed ones in ``views/`` (check rebuilt). Every sum equals that of
the clean rebuild of commit 244e1f4, whose design files are the same::

    # ccu hand-off manifest
    commit     24796a54d1bf15cade8a8220a722ed10b758b140
    tree       clean
    verdict    SIGNOFF PASS ccu: 31 passed; not applicable: frozen, antenna, levels
    source     build/ccu/6_final.def sha256 65d96ba88fe061567113561ce48da3909774e6dd85cc9efa8b4093dbc30f82ee
    source     build/ccu/6_final.odb sha256 facf0919d3e41b7467b87ca1c6b42e1d6f61a40495b7c1c42495347a1aa3afb2
    
    # Files, checked by: grep -E '^[0-9a-f]{64}  ' manifest.txt | sha256sum -c
    5674ebe56f73f4b5ac1fd009fea951a8180daa3a2b80a2f9427b47882d4da18c  ccu.gds
    47cba5cac49bffeda4a8a22afede06dc8e02d162a6cda297c97a8ece48ba3c52  ccu.lef
    f0874a19e7460b2b93b66922c27026d7b5e91afb38496d96b6e4407ff00b5bb1  ccu.v
    0da74613028b5245e28d8cf97fe5dc355736f0a88b67de2974d511a0cdcdd1f5  ccu_ff.lib
    f8c203314631d297e7a79fa912c1b176affe85a27bb78a1759387358d85f08dc  ccu_ff.spef
    1d5b76aa917fec515a6a7657f3b787b5a236f82bfc89e63b4b8e5e220760579a  ccu_func.sdc
    aa1c84619dec36f665d7c72cc8d76c409c0c493f1cfa89ddc39207b2d2059fdf  ccu_shift.sdc
    f3a8fb48dd2b0a523b64d71e48063bc36c9ef2c67f2a7c885994d45f91e4c105  ccu_ss.lib
    702c3ccd14560281f3aa6d2fb64426fb3f4f5bd0883c8f178eb65eae70502bfc  ccu_ss.spef
    6230b02c9aa59329e4cf95173dff79cfca00df1fcc278262e6079233247fe641  macro_map.rst
    912e1c66068e29975f378c06adae5b51594fc067271fd5681d5f5b7937bfa85a  setup_kit.sh

4 Failed or unchecked
=====================

Nothing failed in either run. The following was not checked, or rests on an
estimate.

- Hold into the SRAM pins, the power of the macros and the static drop rest
  on the macro's typical-only views.
- The sign-off's equivalence check of the RTL notes that 245 of 35,653
  compare points, in the projection's threshold product, rest on 20,000
  random cycles rather than a proof. The project's own equivalence proof of
  the placed netlist (``make equiv``) ended EQUIVALENT.
- The sign-off's DRC deck ran on 89 of the die's 442 windows, as it does by
  default.
- Two mutants survive, the load of descent queue entry 15 and the clock gate
  of entry 30. Both lie above the queue bound of 16, which no legal input
  passes (CCU specification, section 7.3).
- The shift mode's views were not read in a wrapper, only the functional
  mode's (run record Hand-off views and their integration read).
- The flow was run at one thread count (4, and 8 for routing) only.
