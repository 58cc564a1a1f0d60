.. ==========================================================================
.. eco_1.rst   Change notice of ECO 1, release 1.1
.. ==========================================================================

===========================================
CCU change notice: ECO 1 (release 1.1)
===========================================

1 Change
========

The stereo engine's next firmware marks an unmatched pixel with disparity 0
as well as with the INVALID code. Release 1.1 lets software count a 0 as
invalid, that is as nearest (255), in the same way as the INVALID code. The
registers change as the following table gives (CCU interface specification,
sections 2 and 6).

========  ============  ===========  ===========  ==========================================
Address   Register      Release 1.0  Release 1.1  Change
========  ============  ===========  ===========  ==========================================
0x00      ID            0x0CC00001   0x0CC00002   Release 1.1 identifier
0x04      INVALID       [7:0]        [8:0]        Bit 8 ZERO_INVALID, read-write, reset 0,
                                                  written under strobe bit 1
========  ============  ===========  ===========  ==========================================

With ZERO_INVALID at 1 a pixel equal to 0 counts as 255. The bit is sampled
with bits 7:0 when the builder takes the first beat of a frame and holds for
that frame (CCU interface specification, section 2). With ZERO_INVALID at 0
the block behaves exactly as release 1.0 at every port. Release 1.0 reads bit 8
as 0 and ignores a write to it, so software can tell the releases apart by
ID.

In the RTL, the register file gains the flop ``zero_invalid`` (reg_clk,
behind the clock gate of the staging set) and its read-back, and the
pyramid builder gains ``frame_zero`` (core_clk), loaded with the code at the
first beat of a frame. The pixel test in front of the beat maximum becomes
``pixel == frame_code || (frame_zero && pixel == 0)``. The change is one
patch, ``eco/eco_1.patch``, to the RTL, the model and the testbench of
release 1.0, which ``make`` applies to a copy of the sources in the build
folder.

2 What stayed frozen
====================

The committed RTL, testbench, model, constraints and flow scripts of
release 1.0 are unchanged, so ``make`` still rebuilds release 1.0's database
and hand-off files with the SHA-256 sums of its run record. Release 1.1 is
an ECO on that routed database.

Release 1.0 has no spare cells, so ECO 1 is an all-layer ECO: new cells are
placed in the rows and every metal and via layer may change on the nets
that it touches. The following were kept, as the sign-off's frozen check
confirms against release 1.0's routed DEF:

- ports, pin shapes and pin order, and the die and core outline
- the place of every cell of release 1.0 that the ECO did not remove
- the clock trees: their cells, places and sinks, with the two new flops
  added as sinks of existing leaves
- the scan chains of release 1.0, with one flop added to each of two chains

3 Cells and nets
================

The ECO compares the routed netlist of release 1.0 with the synthesized
netlist of the patched RTL, finds the register and macro inputs whose logic
changed, copies their fan-in cones into the database down to nets that
release 1.0 already holds, and removes the gates left without a load. New
cells were placed with every other cell locked, repaired with every cell and
net of release 1.0 held, and only the changed nets were routed again. The
following table counts the cells by cause.

==========================================  =====  =======  =======
Cause                                       Added  Removed  Resized
==========================================  =====  =======  =======
New flops (zero_invalid, frame_zero)        2      0        0
Copied fan-in cones of half_max[15:0] and   308    0        0
read_data[0], [1], [8]
Old cones left without a load               0      273      0
Timing repair of the new cells              201    0        0
Cells of release 1.0                        0      0        0
Total                                       511    273      0
==========================================  =====  =======  =======

The sign-off's frozen check of the release 1.1 layout against release 1.0's
routed DEF gives 511 cells added, 273 removed, 0 resized and 0 moved, and
1,050 nets rerouted: the changed nets and the neighbours whose wires the
router moved to make way. The 273 removed cells and the 2 new sinks are
each named in ``signoff/ccu_eco1.frozen.toml``, which ``eco/frozen_except.py``
writes from the ECO's record.

No cell of release 1.0 was resized or moved. 385 fill cells gave way to new
cells and 812 new fill cells closed the gaps, which the frozen check counts
as fill, not as placement changes.

4 Figures before and after
==========================

The following table compares the sign-off figures of both releases.

==============================  ===========================  ===========================
Figure                          Release 1.0 (24796a5)        Release 1.1 (ECO 1)
==============================  ===========================  ===========================
Setup at SS, worst path         +31.3 ps                     +31.6 ps
Hold at FF, worst path          +6.8 ps (SRAM data pin,      +6.4 ps (same path)
                                estimate)
Hold at FF between flops        +9.4 ps                      +10.9 ps
Worst path through new cells    none                         +70.3 ps setup at SS,
                                                             +25.2 ps hold at FF
Synthesized cells               37,283                       37,559
Routed cells                    44,508                       44,746
SLVT share                      4.3 %                        5.0 %
Core clock insertion at SS      252 to 283 ps                252 to 283 ps
Static drop, VDD                0.32 %                       0.32 %
Power, workload run             138.6 mW                     138.6 mW
DRC, LVS, router                0, pass, 0                   0, pass, 0
Scan chains                     1,413 to 1,414               1,413 to 1,415
Mutants                         96.7 % / 95 %                96.7 % / 95 %
==============================  ===========================  ===========================

Release 1.0's figures are those of its sign-off record run, and release
1.1's those of ``signoff run signoff/ccu_eco1.toml --record`` on the ECO
layout, with the project's own checks (``make eco-paths``, ``make
eco-check-vt``, ``make eco-check-clock``). The worst setup path moved from
the verdict port (+31.3 ps, now +31.9 ps) to a projection multiplier that
the ECO did not touch (+31.6 ps in both). The worst hold path, into an SRAM
data pin of the pyramid in channel 0, lost 0.4 ps because wires near it were
routed again. Both stay within 3 ps of release 1.0, as the goals of
``signoff/ccu_eco1.toml`` require.

5 Integration
=============

The LEF abstract of release 1.1 equals that of release 1.0 byte for byte,
because the ECO kept every pin, the outline and the blockages. Integration
need not take a new abstract. The Liberty views change in their timing
figures only (the same pins and arcs), and the netlist, SPEF and GDS are
new. The hand-off folder of release 1.1 is ``build/eco1/handoff``, with its
own manifest.
