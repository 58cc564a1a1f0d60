.. ==========================================================================
.. admission.rst   Descent admission for full throughput
.. ==========================================================================

==============================
Run record: descent admission
==============================

1 Failure
=========

The workload run of the testbench times streams of primitives that clear at
their root window, at every start level. On commit 0bd81d0 levels 0 and 2
took 8 cycles a primitive, but level 3 took 9.3, level 4 14 and level 5 20,
against the 8 of requirement 1. The sign-off command passed all the same,
because its figure comes from a low-level stream.

2 Diagnosis and fix
===================

Each admitted sphere reserved B(S) = 4(S-1) queue entries from admission
until its slot freed. With 48 entries only three level-5 spheres could hold a
reservation at once, and each held it for about six cycles. The per-sphere
bound was also argued rather than proved.

Admission now reserves nothing. A root is issued only onto an empty queue,
and a phase argument on the four-stage loop proves that the queue then never
holds more than 16 entries (CCU specification, section 7.2). The workload run
now fails when any start level takes more than eight cycles a primitive, and
that check failed on the old RTL. Two assertions were added, on the bound of
16 and on roots entering an empty queue.

3 Before and after
==================

The following table gives the clear-stream figures of the workload run and
the results of the flow on the new RTL (commit 8a9ca3a).

=============================  ============  ============
Figure                         0bd81d0       8a9ca3a
=============================  ============  ============
Level 3, cycles a primitive    9.3           8.0
Level 4, cycles a primitive    14            8.0
Level 5, cycles a primitive    20            8.0
Most queue entries seen        9             12
Synthesized cells              37,621        37,412
Descent unit cells             9,040         8,794
core_clk insertion, latest     298 ps        301 ps
=============================  ============  ============

The level-4 and level-5 streams hold only three and two primitives, so those
two figures rest on short measurements. An abstract model of the loop under
the new rule reached at most 14 entries in a random search, and the exact
search finished only for start levels up to 3.
