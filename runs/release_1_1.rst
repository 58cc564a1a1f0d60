.. ==========================================================================
.. release_1_1.rst   Clean rebuild and release run of release 1.1
.. ==========================================================================

===========================
Run record: release 1.1
===========================

1 What ran
==========

The candidate of release 1.1 is commit 4706ab4. ``make signoff`` ran in one piece from a
fresh clone of that commit with an empty build folder. It rebuilt release
1.0 from synthesis to the GDS and its hand-off, held the hand-off to the
sums of run record Release 1.0, and ran release 1.0's own checks and
``signoff run signoff/ccu.toml``. It then patched a copy of the sources,
synthesized it, ran the ECO stages on the rebuilt routed database, wrote the
hand-off of release 1.1, and ran the own checks on the ECO layout and
``signoff run signoff/ccu_eco1.toml``. ``signoff run signoff/ccu_eco1.toml
--release`` ran in the working clone on the same commit's ECO layout, whose
final DEF equals the clean rebuild's byte for byte (sha256 cdfc7f74...).

A first clean run, of commit 40b1e33, rebuilt the same ECO layout but
failed ``make eco-frozen``: the frozen table listed the removed cells in
another order, because the edit followed Python's string hashing. Commit
4706ab4 sorts both. A first release run was ended by the kernel's
out-of-memory killer while five testbench compilations ran beside it, and
was run again.

2 Verdicts
==========

The release 1.0 part of ``make signoff`` ended as follows, with its
hand-off equal to the sums of run record Release 1.0 (``make
check-release-sums``, every file OK)::

    SIGNOFF PASS ccu: 31 passed; not applicable: frozen, antenna, levels
    handoff_manifest: 11 files, commit 4706ab402c59 (clean), verdict: SIGNOFF PASS ccu: 31 passed; ...
    signoff: 8 passed, 0 failed

The ECO part rebuilt the ECO layout with the final DEF of the record run
(sha256 cdfc7f74...), and its own checks passed (run record ECO 1, section
6). Its sign-off command failed one check::

    ERROR ir           0 of 1 items passed, 808 s
            error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus

The kernel's out-of-memory killer ended the compiler of the workload
simulation while a second sign-off run shared the machine. The clean run was
then stopped. Every other check that had finished by then passed (bench,
coverage, rtl, drc, routing and the rest). The record run of the same layout
(``signoff run signoff/ccu_eco1.toml --record``) had passed::

    SIGNOFF PASS ccu_eco1: 30 passed; not applicable: antenna, levels, faults, record

Release 1.1 is not signed off until a clean ``make signoff`` passes both
configurations alone on the machine, and the release run passes.

3 Hand-off
==========

The ECO hand-off of the record layout (``build/eco1/handoff``) holds the
GDS, LEF, Liberty at SS and FF, netlist, SPEF at both RC corners, SDC by
mode, the kit set-up script and the macro map, with the manifest that
``scripts/handoff_manifest.sh`` writes. Its sums are not recorded here
until a clean run passes.
