.. ==========================================================================
.. eco_2.rst   Change notice of ECO 2, release 1.5
.. ==========================================================================

===========================================
CCU change notice: ECO 2 (release 1.5)
===========================================

1 Change
========

The SoC that takes the compact derivative has a bus monitor that logs every
access answered with an error, and it needs each target to answer an access
to an address that it does not decode with SLVERR, so that a firmware fault
is logged rather than read as 0. Release 1.4 answers every access OKAY.
Release 1.5 answers a read or write of an unmapped register word with
SLVERR (CCU interface specification, section 6.1), as the following table
gives.

==================================  ===========  ===========
Access                              Release 1.4  Release 1.5
==================================  ===========  ===========
Read or write of 0x00, 0x04, 0x10   OKAY         OKAY
to 0x40 (mapped words)
Read or write of 0x08, 0x0C, 0x44   OKAY         SLVERR
to 0xFC (unmapped words)
Read data of an unmapped word       0            0
Write to an unmapped word           ignored      ignored
Response while its valid is 0       0            0
ID (0x00)                           0x0CC00002   0x0CC00003
==================================  ===========  ===========

Each response is decided by the address of its own transfer, whatever the
other channel does in the same cycle, and holds with the read data while
its valid is high and its ready low. Every other function, cycle count,
register, port, clock and budget is release 1.4's.

In the RTL the register file gains two flops, ``read_error`` and
``write_error``, loaded at ``read_fire`` and ``write_fire`` from the
unmapped decode of that transfer's word and held otherwise. Each drives bit 1
of its response, ANDed with the channel's valid, because the flops have no
reset and a response must read OKAY while no response is valid. Bit 0 stays
tied low. The ID constant changes in bit 0. The change is one patch,
``eco/eco_2.patch``, to the RTL, model and testbench of release 1.2's
patched copy, which release 1.4 lays out.

2 Metal-only change
===================

Release 1.5 is an ECO in the metal layers on a copy of release 1.4's routed
database. No cell is added, removed, resized or moved, fill stays, and the
ports, pins, pin order, outline, clock trees, scan chains, lockup latch and
the 14 macro clock gates are release 1.4's, as the sign-off's frozen check
confirms against release 1.4's final DEF (keep ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree``). The two error
flops are the two ``reg_clk`` spare flops of the register file clusters,
which were already leaf sinks of the ``reg_clk`` tree and members of chain
7's ``reg_clk`` part, so scan shift is unchanged.

The logic takes 22 spare gates and the 2 spare flops, listed with their
source nets and targets in ``eco/eco_2_changes.tsv``. The table below gives
the spares used by cluster.

=============  ==========================================  =====
Cluster        Spares used                                 Count
=============  ==========================================  =====
regfile_0      flop, 2 inv, 2 nand2, 2 nor2, or2, aoi22    9
regfile_1      flop, 2 inv, 2 nand2, 2 nor2, and2, or2,    10
               aoi22
channel2_3     nand2, nor2, or2                            3
north_3        nor2, aoi22                                 2
=============  ==========================================  =====

Each source is an existing net of the routed netlist that carries the
needed term (the read and write address decodes, ``read_fire`` and
``write_fire`` inverted, the valid outputs inverted), chosen on the lowest
layers that carry it. Bit 1 of each response is taken at the input of the
port buffer that the tie cell drove, so each port keeps its buffer. Bit 0
of read data takes the ID word's decode, gated by ``read_fire``, as an OR
term at its flop's data input (design review case EC-2).

3 Mask set
==========

An XOR of release 1.5's GDS against release 1.4's, layer by layer, finds
every front-end layer (well, fin, gate, gate cut, active, selects,
threshold-voltage layers, LIG, LISD, V0) and M1, M7 to M9 and V6 to V9
equal. The changed layers, which are the masks to remake, are the
following.

=========  ==================================================
Mask       Change
=========  ==================================================
V1         129 shapes, the spares' new pin vias
M2         417 shapes, the new nets and the rerouted ones
V2         720 shapes
M3         358 shapes
V3, M4     22 and 18 shapes, branches of three nets whose
           release 1.4 wires reach M4 to M6
V4, M5     14 and 10 shapes, the same branches
V5, M6     7 and 3 shapes, the same branches
=========  ==================================================

That is ten masks: V1 to V5 and M2 to M6. The new nets and every touched
net whose wires lay on M1 to M3 were held to M2 and M3. Three existing nets
that already reached M4 to M6 (``not read_fire``, awaddr bit 7 and the read
error flop's scan output) keep their wires, and the router added their
branches where it joined them.

4 Timing and power
==================

The following table compares the sign-off figures of both releases.

==============================  ===========================  ===========================
Figure                          Release 1.4                  Release 1.5
==============================  ===========================  ===========================
Setup at SS, both modes         +51.2 ps                     +51.2 ps
Hold at FF, both modes          +7.4 ps                      +7.4 ps
Worst path through a spare      none                         +385.8 ps setup at SS,
                                                             +30.3 ps hold at FF
Insertion at SS, reg_clk        270.4 to 278.4 ps            270.5 to 278.5 ps
Power, workload run             75.5 mW                      75.5 mW
Static drop                     0.19 %                       0.19 %
Routed wire                     488,424 um                   489,202 um
DRC, LVS, router                0, pass, 0                   0, pass, 0
==============================  ===========================  ===========================

Run record ECO 2 gives the runs behind each figure and the worst path
through each spare in both modes.

5 Integration
=============

A top that changes from release 1.4 to release 1.5 takes the new GDS,
netlist and SPEF, and the Liberty views at SS and FF (``views/1_5``), whose
response arcs are new. The LEF abstract equals release 1.4's byte for byte
(``views/1_4/ccu.lef``), and the SDC files are release 1.0's. Software reads
ID 0x0CC00003 and can tell the releases apart by it. The block decodes
address bits 7:2 only, so its window in the SoC must be 256 bytes, or the
interconnect must answer every address above it itself. The hand-off
folder is ``build/eco2/handoff``, with the kit set-up script, the macro map
and its manifest.

6 Edited testbench expectations
===============================

The patch edits these expectations of release 1.4's bench and model:

- The register model's ID reads 0x0CC00003 in the ``registers``,
  ``power_up`` and ``zero_invalid_regs`` tests (``ID``, ``ID after
  power-up``, ``ID after register reset``; the read named ``ID of release
  1.1`` becomes ``ID``).
- The port rules ``BRESP not OKAY`` and ``RRESP not OKAY`` are replaced by
  a comparison of each response, at its handshake, with the code of its
  own transfer's address.
- The stability rule, which held RVALID and RDATA until the read handshake,
  also holds RRESP while RVALID is high and RREADY low, and BRESP while
  BVALID is high and BREADY low.
- A read of COMMIT (0x28) is expected to return 0 (not checked before).
- The unmapped-address case of the ``registers`` test (0x0C and 0x44 to
  0xF8) still expects read data 0 and INVALID unchanged, and now SLVERR on
  each access. Its random reads and writes, and the writes of all ones to
  every word of ``zero_invalid_regs``, expect SLVERR on each unmapped word.
- The model's ``ID_VALUE`` and its test expect 0x0CC00003.
- The bench run ``+test=registers,zero_invalid_regs`` also runs the new
  ``responses``, ``reset_edges`` and ``core_reads`` tests.

The patch adds these checks, which edit no expectation of release 1.4:
each response is checked in every register cycle, OKAY while its valid is
low and the code of its channel's oldest transfer while it is high; the
``workload`` test checks release 1.2's 29 core cycles from a clear
primitive's last beat to its verdict; and the new tests cover the cases of
the review of this specification (CCU design review, cases SR-1 to SR-7).
