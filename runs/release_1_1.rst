.. ==========================================================================
.. release_1_1.rst   Clean rebuild and release run of release 1.1
.. ==========================================================================

===========================
Run record: release 1.1
===========================

1 What ran
==========

Release 1.1 is commit 5aaf4d1. ``make signoff`` ran in one piece from a
fresh clone of that commit with an empty build folder, alone on the machine.
It rebuilt release 1.0 from synthesis to the GDS and its hand-off, held the
hand-off to the sums of run record Release 1.0, and ran release 1.0's own
checks and ``signoff run signoff/ccu.toml``. It then patched a copy of the
sources, synthesized it, ran the ECO stages on the rebuilt routed database,
wrote the hand-off of release 1.1, and ran the own checks on the ECO layout
and ``signoff run signoff/ccu_eco1.toml``. ``signoff run
signoff/ccu_eco1.toml --release`` then ran in the same clone on the same
layout, with a results folder of its own.

Two earlier attempts did not sign off. A clean run of 40b1e33 rebuilt the
same ECO layout but failed ``make eco-frozen``: the frozen table listed the
removed cells in another order, because the edit followed Python's string
hashing; 4706ab4 sorts both. A clean run of 4706ab4 passed release 1.0 and
rebuilt the ECO layout byte for byte, but its ECO sign-off lost the ir check
when the kernel's out-of-memory killer ended the compiler of the workload
simulation, while a second sign-off run (the release run, itself ended by
the same killer earlier beside five testbench compilations) shared the
machine. Both runs were stopped. Commit 5aaf4d1 adds only the four bench
tests of run record Second mutant draw on 1.1 to the patch.

2 Verdicts
==========

``make signoff`` took 45.6 minutes and ended as follows::

    SIGNOFF PASS ccu: 31 passed; not applicable: frozen, antenna, levels
    signoff: 8 passed, 0 failed
    SIGNOFF PASS ccu_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff-eco1: 9 passed, 0 failed
    signoff: release 1.0 and ECO 1, 0 of 2 failed

Release 1.0's hand-off passed ``make check-release-sums`` (every file OK).
The ECO layout's final DEF is the one of the record run (sha256
cdfc7f74...), and every figure of the ECO sign-off equals the record run's:
setup +31.6 ps, hold +6.4 ps, 511 cells added, 273 removed, 1,050 nets
rerouted, mutants 96.7 % / 95 % with the survivors of queue entries 15 and
30, and the record check passed 18 of 18.

The release run took 19.5 minutes, and its report gives ``release: true``
and nothing that was not run::

    SIGNOFF PASS ccu_eco1: 31 passed; not applicable: antenna, levels, faults

3 Hand-off
==========

The manifest of ``build/eco1/handoff`` names commit 5aaf4d1 with a clean
tree, the sign-off's verdict line and the source database, and gives these
sums::

    83e479e9b1f51b72c626a687b8d2b8266fc23cc4f551f8f704107c9f7e360cab  ccu.gds
    47cba5cac49bffeda4a8a22afede06dc8e02d162a6cda297c97a8ece48ba3c52  ccu.lef
    0e28643da8ca1a34c911e2f714ccdd65f7817ecc99a2359ff836ff4fd95c9b54  ccu.v
    21a8f47e2938a9c8e59b574af959af1919452009a55fabaab61943b32a667961  ccu_ff.lib
    fa2b5157a1b2f715dd992677cd79f750ac8e7ebd03d53af35ad67de851d625f0  ccu_ff.spef
    d127e9072813cd0f7b558964df567a42f7ec46bc690334f7eac61dab9c0b5ba2  ccu_func.sdc
    470bcf01a1e4349016ebdf39f34a32ae427d6e14f368f7c8b0579fb5e4d2df88  ccu_shift.sdc
    a70dca4654e4b052efd8bedbdd8230f35594fc359b221178b203c1865a07b3cb  ccu_ss.lib
    eaa57a9b5cd4b4b6c769e621ed44a0f38cc13343217e419e289c30eb1f9f4144  ccu_ss.spef
    6230b02c9aa59329e4cf95173dff79cfca00df1fcc278262e6079233247fe641  macro_map.rst
    912e1c66068e29975f378c06adae5b51594fc067271fd5681d5f5b7937bfa85a  setup_kit.sh
