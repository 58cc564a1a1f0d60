.. ==========================================================================
.. eco_2.rst   Run record of ECO 2 on release 1.4's routed database
.. ==========================================================================

=========================
Run record: ECO 2
=========================

1 What ran
==========

ECO 2 answers unmapped register words with SLVERR and reads ID 0x0CC00003
(CCU change notice ECO 2). ``eco/eco_2.patch`` changes the register file,
the model, its tests and the testbench of release 1.2's patched copy, and
``make eco2-src`` applies it in ``build/eco2/src``. ``make eco2-synth``
synthesizes the copy for the sign-off's equivalence check only (37,407
cells). The layout is release 1.4's routed database, which the stages below
edit in ``build/eco2/ccu``.

==================  =============================  ===========================================
Stage               Script                         Result
==================  =============================  ===========================================
eco2-route          ``eco/eco2_stage.tcl``         24 spares connected as the change list
                                                   gives, 45 nets touched, 6 lost their
                                                   wires, 0 violations after routing
eco2-finish         release 1.0's                  DEF, GDS, netlist, SPEF of release 1.5
                    ``flow/finish.tcl``
eco2-views,         release 1.0's ``flow/``        Liberty at SS and FF, LEF, SDC, hand-off
eco2-handoff        stages on ``build/eco2/ccu``   with kit script, macro map and manifest
==================  =============================  ===========================================

2 Change list
=============

The change list ``eco/eco_2_changes.tsv`` gives each gate with its kind,
source nets and target. ``@GATE`` names another row's output, a flop's
output is its scan output net, ``port:`` takes the input of the port buffer
that a tie cell drove, and ``pin:`` moves that pin to the gate's output::

    r_error               flop   D=@r_next                                                           -
    r_bit_1               inv    A=\u_regs._0291_                                                    -
    r_not_2_3             nand2  A=\u_regs._0305_ B=@r_bit_1                                         -
    r_mapped_low          and2   A=\u_regs._0283_ B=@r_not_2_3                                       -
    r_not_0_or_10         nand2  A=\u_regs._0304_ B=\u_regs._0306_                                   -
    r_word_10             nor2   A=\u_regs._0283_ B=@r_not_0_or_10                                   -
    r_mapped              or2    A=@r_mapped_low B=@r_word_10                                        -
    r_fire                inv    A=\u_regs._0609_                                                    -
    r_next                aoi22  A1=@r_fire A2=@r_mapped B1=\u_regs._0609_ B2=@r_error               -
    r_response            nor2   A=@r_error B=net1900                                                port:s_axil_rresp[1]
    r_not_id              nand2  A=\u_regs._0283_ B=\u_regs._0306_                                   -
    r_id_fire             nor2   A=\u_regs._0609_ B=@r_not_id                                        -
    r_data0_next          or2    A=\u_regs._0479_ B=@r_id_fire                                       pin:u_regs.read_data[0]$_DFFE_PP_/D
    w_error               flop   D=@w_next                                                           -
    w_bits_3_2_nonzero    nand2  A=\u_regs._0249_ B=\u_regs._0247_                                   -
    w_bits_1_0_nonzero    nand2  A=\u_regs._0248_ B=\u_regs._0254_                                   -
    w_bits_3_0_zero       nor2   A=@w_bits_3_2_nonzero B=@w_bits_1_0_nonzero                         -
    w_not_2_3             or2    A=@w_bits_3_2_nonzero B=\u_regs._0248_                              -
    w_high                inv    A=\u_regs._0246_                                                    -
    w_unmapped_lower      aoi22  A1=\u_regs._0246_ A2=@w_not_2_3 B1=@w_high B2=@w_bits_3_0_zero      -
    w_mapped              nor2   A=net3282 B=@w_unmapped_lower                                       -
    w_fire                inv    A=\u_regs._0381_                                                    -
    w_next                aoi22  A1=@w_fire A2=@w_mapped B1=\u_regs._0381_ B2=@w_error               -
    w_response            nor2   A=@w_error B=net1898                                                port:s_axil_bresp[1]

Every source net was chosen by its function, found by evaluating release
1.4's routed netlist from the Liberty functions of its cells over the
address bits, the ready flops and the valid inputs, and among nets of equal
function by its layers: each is the one on the lowest layers (M1 to M3,
except ``\u_regs._0609_`` on M4 and ``net3282``, awaddr bit 7, on M6, for
which no lower net carries the term). Both next-state functions and read
data bit 0's were checked against the register map for every address word
before routing, and the sign-off's equivalence check proves the routed
netlist against the synthesized RTL (section 6).

3 Spares used
=============

The stage takes the closest pair of a gate and a free spare of its kind
first, then the next, until every gate has its spare. Each gate's target
is the mean of the pins that it joins, the new gates among them, found
over 20 rounds. The following table gives the record that the stage wrote
(``build/eco2/ccu/eco_spares.tsv``).

========================  =====  ==========  ======================================  ========
Spare                     Kind   Cluster     Target                                  Distance
========================  =====  ==========  ======================================  ========
spare_regfile_0_flop      flop   regfile_0   r_error                                  10.0 um
spare_regfile_0_inv_1     inv    regfile_0   r_bit_1                                   9.1 um
spare_regfile_0_nand2_1   nand2  regfile_0   r_not_2_3                                 9.5 um
spare_regfile_1_and2_0    and2   regfile_1   r_mapped_low                              6.9 um
spare_regfile_0_nand2_0   nand2  regfile_0   r_not_0_or_10                            10.4 um
spare_channel2_3_nor2_1   nor2   channel2_3  r_word_10                                27.5 um
spare_channel2_3_or2_0    or2    channel2_3  r_mapped                                 27.2 um
spare_regfile_0_inv_0     inv    regfile_0   r_fire                                   17.0 um
spare_regfile_1_aoi22_0   aoi22  regfile_1   r_next                                    4.8 um
spare_regfile_0_nor2_0    nor2   regfile_0   port:s_axil_rresp[1]                      4.9 um
spare_channel2_3_nand2_0  nand2  channel2_3  r_not_id                                 28.1 um
spare_regfile_1_nor2_1    nor2   regfile_1   r_id_fire                                 5.3 um
spare_regfile_0_or2_0     or2    regfile_0   pin:u_regs.read_data[0]$_DFFE_PP_/D       8.0 um
spare_regfile_1_flop      flop   regfile_1   w_error                                   4.5 um
spare_regfile_1_nand2_1   nand2  regfile_1   w_bits_3_2_nonzero                        3.5 um
spare_regfile_1_nand2_0   nand2  regfile_1   w_bits_1_0_nonzero                        3.0 um
spare_regfile_1_nor2_0    nor2   regfile_1   w_bits_3_0_zero                           2.6 um
spare_regfile_1_or2_0     or2    regfile_1   w_not_2_3                                 3.0 um
spare_regfile_1_inv_1     inv    regfile_1   w_high                                    3.1 um
spare_north_3_aoi22_0     aoi22  north_3     w_unmapped_lower                         22.5 um
spare_north_3_nor2_0      nor2   north_3     w_mapped                                  5.3 um
spare_regfile_1_inv_0     inv    regfile_1   w_fire                                    3.1 um
spare_regfile_0_aoi22_0   aoi22  regfile_0   w_next                                   18.5 um
spare_regfile_0_nor2_1    nor2   regfile_0   port:s_axil_bresp[1]                      7.1 um
========================  =====  ==========  ======================================  ========

The register file clusters gave 19 spares. The read decode's NOR2, OR2 and
a NAND2 came from ``channel2_3``, 27 to 28 um away, because both register
file clusters' NOR2, OR2 and NAND2 were taken by closer gates, and the
write decode's AOI22 and a NOR2 from ``north_3``.

4 Touched nets
==============

The stage writes each touched net with its wires (``new``, ``removed`` for
a net that lost a pin, ``kept`` for a net that only gained one and was held
to M2 and M3, ``kept_high`` for one whose release 1.4 wires reach above M3
and which was left free), and ``eco/eco2_nets.py`` adds length and layers
from the routed DEF (``build/eco2/ccu/eco_nets.tsv``).

========================  =========  ======  ========  ======  ========
Net                       Wires      Length  Layers    Before  Layers
                                     (um)              (um)    before
========================  =========  ======  ========  ======  ========
eco2_r_bit_1              new           0.9  M1-M3        0.0  -
eco2_r_not_2_3            new          21.8  M1-M3        0.0  -
eco2_r_mapped_low         new          28.6  M1-M3        0.0  -
eco2_r_not_0_or_10        new          42.9  M1-M3        0.0  -
eco2_r_word_10            new           0.4  M1-M2        0.0  -
eco2_r_mapped             new          27.6  M1-M3        0.0  -
eco2_r_fire               new          20.7  M1-M3        0.0  -
eco2_r_next               new          19.9  M1-M3        0.0  -
eco2_r_response           new          27.3  M1-M3        0.0  -
eco2_r_not_id             new          29.1  M1-M3        0.0  -
eco2_r_id_fire            new          21.0  M1-M3        0.0  -
eco2_r_data0_next         new           8.5  M1-M3        0.0  -
eco2_w_bits_3_2_nonzero   new           0.6  M1-M3        0.0  -
eco2_w_bits_1_0_nonzero   new           0.5  M1-M2        0.0  -
eco2_w_bits_3_0_zero      new          32.2  M1-M3        0.0  -
eco2_w_not_2_3            new          31.4  M1-M3        0.0  -
eco2_w_high               new          28.9  M1-M3        0.0  -
eco2_w_unmapped_lower     new           2.0  M1-M3        0.0  -
eco2_w_mapped             new          46.8  M1-M3        0.0  -
eco2_w_fire               new          16.1  M1-M3        0.0  -
eco2_w_next               new          19.3  M1-M3        0.0  -
eco2_w_response           new          25.7  M1-M3        0.0  -
spare_regfile_0_low       removed       2.0  M1-M3        5.3  M1-M3
u_regs._0291_             kept         11.8  M1-M3        2.0  M1-M3
u_regs._0305_             kept         12.3  M1-M3        1.4  M1-M3
spare_regfile_1_low       removed       2.2  M1-M3        6.0  M1-M3
u_regs._0283_             kept         45.6  M1-M3        5.3  M1-M3
u_regs._0304_             kept         14.1  M1-M3        1.2  M1-M2
u_regs._0306_             kept         50.3  M1-M3        0.5  M1-M3
spare_channel2_3_low      removed       4.7  M1-M3        5.0  M1-M3
u_regs._0609_             kept_high    34.2  M1-M6       11.3  M1-M4
spare_regfile_0_flop_qn   kept_high    22.5  M1-M6       11.6  M1-M5
net1900                   kept         29.7  M1-M3        1.7  M1-M2
_1558_                    removed       1.0  M1-M3        0.9  M1-M3
u_regs._0479_             removed       7.7  M1-M3        0.5  M1-M3
u_regs._0249_             kept          8.2  M1-M3        2.4  M1-M3
u_regs._0247_             kept          7.3  M1-M3        0.9  M1-M3
u_regs._0248_             kept          7.9  M1-M3        1.5  M1-M3
u_regs._0254_             kept          8.0  M1-M3        3.4  M1-M3
u_regs._0246_             kept         41.3  M1-M3        3.8  M1-M3
spare_north_3_low         removed       5.0  M1-M3        6.2  M1-M3
net3282                   kept_high    62.2  M1-M6       59.2  M1-M6
u_regs._0381_             kept         21.7  M1-M3        1.0  M1-M3
spare_regfile_1_flop_qn   kept         30.0  M1-M3        2.7  M1-M3
net1898                   kept         30.2  M1-M3        0.7  M1-M3
========================  =========  ======  ========  ======  ========

The frozen check counts 55 nets rerouted: the 45 touched nets and 10 that
the router moved to make way, among them the ``reg_clk`` leaf net
``clknet_leaf_1_reg_clk`` (same sinks, insertion 270.5 to 278.5 ps against
270.4 to 278.4 ps in release 1.4).

5 Attempts
==========

Each attempt was judged by the masks that it changes, since each changed
layer is a mask to remake. Attempts 1 to 4 used a first change list of 17
gates that took the address bits and ``read_fire`` from the nets that the
read multiplexer uses, most of which run up to M5 to M7.

1. Touched nets' wires removed, ``detailed_route -top_routing_layer M4``:
   the router routed anew the 8,347 nets with wire above M4 (DRT-9675) and
   stopped with 128,411 violations. Stopped. The top layer of the detailed
   router stays release 1.4's M7 from then on.
2. Touched nets' wires removed, guides on M2 to M4, detailed router to M7:
   0 violations, but the touched nets went up to M7 again, since the router
   follows its guides' layers loosely. The sign-off's electrical check
   failed on this layout: the response bits were taken at the ports, so two
   ports met logic with no buffer. From here the gate drives the input of
   the port buffer that the tie cell drove.
3. As 2, with every touched net held to M2 and M3 by the router's net
   setting: touched nets on M1 to M3, but the old M4 to M7 wires of the
   address and ``read_fire`` nets were removed, so twelve masks changed
   (M2 to M7, V1 to V6).
4. Nets that only gained a pin keep their wires and the router adds the
   branch: ten masks (M2 to M6, V1 to V5), with M6 1.42 um2 and M4 2.38 um2
   of change.
5. Change list of 24 gates on the lowest-layer nets of each term (section
   2), closest-pair spare choice: ten masks, the branches still rising to
   M6 (M4 2.61 um2, M6 2.47 um2), because gained nets were left free.
6. As 5, with every gained net whose wires lie on M1 to M3 held there:
   ten masks, with M4 18 shapes (0.56 um2), M5 10, M6 3. This is the
   release layout. The three nets left free are ``not read_fire`` (M4),
   awaddr bit 7 (M6) and the read error flop's scan output (M5), which no
   lower net can replace.

6 Before and after
==================

The following table gives release 1.5 against release 1.4. Release 1.4's
figures are those of its release run, and release 1.5's those of the
record run of ``ccu_eco2`` (section 12, commit 078cd87) and the project's
checks on the same layout. An earlier run of the sign-off's logic, timing,
layout and decks groups on this layout, before the bench's second part,
gave the same figures.

==============================  ========================  ========================
Quantity                        Release 1.4               Release 1.5
==============================  ========================  ========================
Cells placed                    47,283                    47,283 (0 added,
                                                          removed, resized, moved)
Spare cells left                588 (546 gates,           564 (524 gates,
                                42 flops)                 40 flops)
Wire length, routed             488,424 um                489,202 um
Vias                            518,602                   519,266
Setup at SS, both modes         +51.2 ps                  +51.2 ps
Hold at FF, both modes          +7.4 ps                   +7.4 ps
Insertion at SS, core_clk       252.5 to 321.2 ps         252.5 to 321.2 ps
Insertion at SS, reg_clk        270.4 to 278.4 ps         270.5 to 278.5 ps
Power, workload run             75.48 mW                  75.48 mW
Power by category               macros 68.95, clock       macros 68.95, clock
                                2.661, sequential 3.671,  2.661, sequential 3.671,
                                logic 0.1946, leakage     logic 0.1946, leakage
                                2.929 mW                  2.929 mW
Static drop                     0.19 %                    0.19 %
DRC, LVS, router                0, pass, 0                0, pass, 0
Equivalence, frozen             pass, pass                pass, pass
==============================  ========================  ========================

The power of the new gates is below the figures' last digit on the
workload run, which makes few register accesses. Spares left by kind, from
``make eco2-check-spares``::

    kind           spares   used   left
    inv                84      4     80
    buf                84      0     84
    nand2              84      5     79
    nor2               84      6     78
    and2               42      1     41
    or2                42      3     39
    xor2               42      0     42
    aoi22              42      3     39
    oai22              42      0     42
    flop               42      2     40
    region       clusters spares   used   left
    channel0            4     56      0     56
    channel1            4     56      0     56
    channel2            4     56      3     53
    channel3            3     42      0     42
    east                7     98      0     98
    north               5     70      2     68
    pair3               4     56      0     56
    regfile             2     28     19      9
    south               5     70      0     70
    west                4     56      0     56

7 Paths through the new gates
=============================

``make eco2-paths`` gives the worst setup path at SS and hold path at FF
through each spare that the ECO used, in both modes, on the routed netlist
and SPEF. A flop's paths are given into its data pin and from its clock.
Every figure is a slack in ps.

========================  ====================  ========  ========  =======  =======
Pin                       Gate                  Setup SS  Setup SS  Hold FF  Hold FF
                                                func      shift     func     shift
========================  ====================  ========  ========  =======  =======
regfile_0_nor2_0/Y        s_axil_rresp[1]          692.8    7653.0     77.7     82.5
regfile_0_nor2_1/Y        s_axil_bresp[1]          711.5    7671.8     78.8     83.6
regfile_0_or2_0/Y         r_data0_next             385.8    7357.6     63.2     62.3
channel2_3_nand2_0/Y      r_not_id                 565.5    7537.2     93.4     88.5
channel2_3_nor2_1/Y       r_word_10                534.1    7505.8     69.4     64.5
channel2_3_or2_0/Y        r_mapped                 534.1    7505.8     69.4     64.5
regfile_0_flop/CLK        r_error                  797.4    7757.7     30.3     30.3
regfile_0_flop/D          r_error                  534.1    7505.8     56.0     56.0
regfile_0_inv_0/Y         r_fire                   632.0    7603.7     92.1     87.3
regfile_0_inv_1/Y         r_bit_1                  608.0    7579.8    116.1    111.2
regfile_0_nand2_0/Y       r_not_0_or_10            534.1    7505.8     74.9     70.1
regfile_0_nand2_1/Y       r_not_2_3                608.0    7579.8    116.1    111.2
regfile_1_and2_0/Y        r_mapped_low             608.0    7579.8     84.1     79.3
regfile_1_aoi22_0/Y       r_next                   534.1    7505.8     56.0     56.0
regfile_1_nor2_1/Y        r_id_fire                565.5    7537.2     91.7     86.8
north_3_aoi22_0/Y         w_unmapped_lower         575.2    7546.9     97.3     92.5
north_3_nor2_0/Y          w_mapped                 575.2    7546.9     60.0     55.1
regfile_0_aoi22_0/Y       w_next                   575.2    7546.9     60.0     55.1
regfile_1_flop/CLK        w_error                  796.1    7756.4     52.9     52.9
regfile_1_flop/D          w_error                  575.2    7546.9     60.0     55.1
regfile_1_inv_0/Y         w_fire                   630.4    7602.2     91.5     86.6
regfile_1_inv_1/Y         w_high                   576.4    7548.1    123.5    118.7
regfile_1_nand2_0/Y       w_bits_1_0_nonzero       583.5    7555.2    117.1    112.2
regfile_1_nand2_1/Y       w_bits_3_2_nonzero       575.2    7546.9    122.8    117.9
regfile_1_nor2_0/Y        w_bits_3_0_zero          575.2    7546.9    117.1    112.2
regfile_1_or2_0/Y         w_not_2_3                582.6    7554.3    114.8    109.9
========================  ====================  ========  ========  =======  =======

The worst setup path is +385.8 ps, from ``s_axil_araddr[6]`` through the
OR term at read data bit 0 (release 1.4 had +465 ps on the register port's
paths), and the worst hold path +30.3 ps, from the read error flop along
its scan chain. No timing miss needed another spare or tap.

8 Mask set
==========

``make eco2-check-masks`` XORs release 1.5's GDS against release 1.4's layer
by layer (``scripts/check_masks.py``, 73 s). It passed: every front-end and
marker layer is equal, and the changed metal and via layers are the mask
set of CCU change notice ECO 2, section 3. ``make test-masks`` sees the
check refuse release 1.4's GDS with one cell moved by three sites (gate,
active, fin and 12 more front-end layers differ) and with one shape on a
layer outside the kit's lists, and pass a copy and a metal-only edit.

=============  ======  =========  ========  ==========  =====  =======
Layer          GDS     Class      Polygons  Area (um²)  Texts  Result
=============  ======  =========  ========  ==========  =====  =======
WELL           1/0     front-end  0         0.0000      0      equal
WELL.PIN       1/251   front-end  0         0.0000      0      equal
FIN            2/0     front-end  0         0.0000      0      equal
P_SUB.PIN      3/251   marker     0         0.0000      0      equal
GATE           7/0     front-end  0         0.0000      0      equal
GCUT           10/0    front-end  0         0.0000      0      equal
ACTIVE         11/0    front-end  0         0.0000      0      equal
NSELECT        12/0    front-end  0         0.0000      0      equal
PSELECT        13/0    front-end  0         0.0000      0      equal
LIG            16/0    front-end  0         0.0000      0      equal
LISD           17/0    front-end  0         0.0000      0      equal
V0             18/0    front-end  0         0.0000      0      equal
M1             19/0    metal      0         0.0000      0      equal
M1.PIN         19/251  metal      0         0.0000      0      equal
M2             20/0    metal      417       9.4190      0      changed
M2.PIN         20/251  metal      0         0.0000      0      equal
V1             21/0    metal      129       0.0418      0      changed
V2             25/0    metal      720       0.2333      0      changed
M3             30/0    metal      358       4.9798      0      changed
PLACEMENT_BLK  31/0    marker     0         0.0000      0      equal
REGIONS        32/0    marker     0         0.0000      0      equal
V3             35/0    metal      22        0.0095      0      changed
M4             40/0    metal      18        0.5561      0      changed
M4.LABEL       40/2    metal      0         0.0000      0      equal
M4.PIN         40/251  metal      0         0.0000      0      equal
V4             45/0    metal      14        0.0081      0      changed
M5             50/0    metal      10        0.3243      0      changed
M5.LABEL       50/2    metal      0         0.0000      0      equal
M5.PIN         50/251  metal      0         0.0000      0      equal
V5             55/0    metal      7         0.0054      0      changed
M6             60/0    metal      3         0.5343      0      changed
V6             65/0    metal      0         0.0000      0      equal
M7             70/0    metal      0         0.0000      0      equal
V7             75/0    metal      0         0.0000      0      equal
M8             80/0    metal      0         0.0000      0      equal
M8.LABEL       80/2    metal      0         0.0000      0      equal
M8.PIN         80/251  metal      0         0.0000      0      equal
V8             85/0    metal      0         0.0000      0      equal
SDT            88/0    front-end  0         0.0000      0      equal
M9             90/0    metal      0         0.0000      0      equal
M9.LABEL       90/2    metal      0         0.0000      0      equal
M9.PIN         90/251  metal      0         0.0000      0      equal
SLVT           97/0    front-end  0         0.0000      0      equal
LVT            98/0    front-end  0         0.0000      0      equal
BOUNDARY       100/0   marker     0         0.0000      0      equal
DIEAREA        235/0   marker     0         0.0000      0      equal
=============  ======  =========  ========  ==========  =====  =======

9 Spare check
=============

``make eco2-check-spares`` passed: ``PASS  record         24 spares
connected, 24 in build/eco2/ccu/eco_spares.tsv, 564 left; faults: []``, and
``PASS  tie and open   524 gates with inputs tied low and outputs open, flop
D tied, 24 recorded spares left out``. ``make test-spares-record`` sees it
refuse the record with a row dropped (``spare_regfile_0_nor2_1 connected
but not recorded``), the record with a tied spare added, release 1.4's
layout with one spare connected by a text edit and an empty record, and a
missing record.

10 Picture
==========

``make eco2-picture`` draws the register file region of the routed layout
with the used spares in black and the touched nets' wires by layer, and the
four clusters that gave spares enlarged below.

.. image:: ../doc/images/ccu_eco2_regfile.png

11 DRC windows
==============

The sign-off's DRC reads 72 of the die's 360 windows in a run. The default
seed's windows were read by the runs on the release layout, and ``make
eco2-drc-seed DRC_SEED="2 3 4"`` read three further seeds, each with its
own ``--out``. Every run found 0 violations. The record and release runs of
section 12 read the default seed again, which makes six DRC runs on this
layout, and ``make signoff-eco2`` at 1aacc73 a seventh with the default
seed, since the sign-off always reads DRC. Four seeds were read in all.
The following table gives the share of each touched net's wire in
the windows read, from ``eco/drc_windows.py --nets``.

=========================  ======  =======  ======  ======  ======  ========
Net                        Length  Default  Seed 2  Seed 3  Seed 4  Together
                           (um)
=========================  ======  =======  ======  ======  ======  ========
eco2_r_bit_1                  0.9    100 %     0 %   100 %     0 %     100 %
eco2_r_not_2_3               21.8    100 %     0 %    71 %     0 %     100 %
eco2_r_mapped_low            28.6    100 %    48 %    34 %    71 %     100 %
eco2_r_not_0_or_10           42.9     85 %    32 %     9 %    50 %      85 %
eco2_r_word_10                0.4    100 %     0 %     0 %   100 %     100 %
eco2_r_mapped                27.6    100 %    60 %    36 %    84 %     100 %
eco2_r_fire                  20.7    100 %     0 %    72 %     0 %     100 %
eco2_r_next                  19.9    100 %     0 %    65 %     0 %     100 %
eco2_r_response              27.3     21 %     1 %    21 %    19 %      21 %
eco2_r_not_id                29.1    100 %    58 %    19 %    85 %     100 %
eco2_r_id_fire               21.0    100 %     0 %    68 %     0 %     100 %
eco2_r_data0_next             8.5    100 %     0 %   100 %     0 %     100 %
eco2_w_bits_3_2_nonzero       0.6    100 %     0 %   100 %     0 %     100 %
eco2_w_bits_1_0_nonzero       0.5    100 %     0 %   100 %     0 %     100 %
eco2_w_bits_3_0_zero         32.2     56 %    47 %    77 %    56 %     100 %
eco2_w_not_2_3               31.4     51 %    53 %    76 %    61 %     100 %
eco2_w_high                  28.9     51 %    48 %    77 %    61 %     100 %
eco2_w_unmapped_lower         2.0      0 %    14 %   100 %   100 %     100 %
eco2_w_mapped                46.8     75 %    30 %    73 %    33 %     100 %
eco2_w_fire                  16.1    100 %     0 %    65 %     0 %     100 %
eco2_w_next                  19.3    100 %     0 %    70 %     0 %     100 %
eco2_w_response              25.7     93 %     9 %    47 %    77 %     100 %
spare_regfile_0_low           2.0    100 %     0 %   100 %    55 %     100 %
u_regs._0291_                11.8    100 %     0 %   100 %     0 %     100 %
u_regs._0305_                12.3    100 %     0 %   100 %     0 %     100 %
spare_regfile_1_low           2.3    100 %     0 %    87 %     0 %     100 %
u_regs._0283_                45.6    100 %    31 %    44 %    47 %     100 %
u_regs._0304_                14.1    100 %     0 %   100 %     0 %     100 %
u_regs._0306_                50.3    100 %    29 %    36 %    45 %     100 %
spare_channel2_3_low          4.7    100 %     0 %     0 %   100 %     100 %
u_regs._0609_                34.2    100 %     0 %    84 %     0 %     100 %
spare_regfile_0_flop_qn      22.5    100 %     0 %    75 %     0 %     100 %
net1900                      29.7    100 %     0 %    80 %     0 %     100 %
_1558_                        1.0    100 %   100 %     0 %   100 %     100 %
u_regs._0479_                 7.7    100 %     0 %   100 %     0 %     100 %
u_regs._0249_                 8.2    100 %     0 %     4 %     0 %     100 %
u_regs._0247_                 7.3    100 %     0 %    13 %     0 %     100 %
u_regs._0248_                 7.9    100 %     0 %    12 %     0 %     100 %
u_regs._0254_                 8.0    100 %     0 %    10 %     0 %     100 %
u_regs._0246_                41.3     64 %    39 %    63 %    46 %     100 %
spare_north_3_low             5.0      0 %    18 %   100 %   100 %     100 %
net3282                      62.2     53 %    49 %    82 %    75 %     100 %
u_regs._0381_                21.7    100 %     0 %    54 %     0 %     100 %
spare_regfile_1_flop_qn      30.0    100 %     0 %    77 %     3 %     100 %
net1898                      30.2     20 %     0 %    20 %     1 %      20 %
=========================  ======  =======  ======  ======  ======  ========

Every touched net has wire in a read window, and 42 of the 45 lie wholly
in the windows read. ``eco2_r_response`` (21 %), ``net1898`` (20 %) and
``eco2_r_not_0_or_10`` (85 %) lie partly outside them; all 24 spares lie
in a window.

12 Bench and sign-off
=====================

The patched bench was written from the changed specification (CCU
interface specification, sections 6, 6.1 and 7) in two parts: the
response rules and the ``responses`` test, then the cases of the review of
the specification (``reset_edges``, ``core_reads``, the strobe table and
back-to-back reads in ``responses``, the clear primitive's latency in
``workload``, and the check of both responses in every register cycle).
Its register run, ``+test=registers,zero_invalid_regs,responses,
reset_edges,core_reads``, passed alone in Verilator in 5.9 s of simulation
before the record run.

``signoff run signoff/ccu_eco2.toml --record`` on the layout of section 6,
at commit 078cd87, gave ``SIGNOFF PASS ccu_eco2: 31 passed; not
applicable: antenna, levels, record`` and wrote the 16 figures of
``runs/signoff.csv``: the 12 bench runs passed (bench 57 s in all), 8
cycles a clear primitive, 4 a descent step and a queue peak of 16 entries,
coverage 99.8 % of lines and 99.5 % of branches, mutants 96.7 % (29 of 30)
and 95 % (19 of 20), with release 1.4's two survivors (stack entry 30's
clock gate and entry 15's load enable), the fault ``response_ungated``
caught by the four-state check, setup +51.2 ps and hold +7.4 ps, 75.48 mW,
static drop 0.19 % and 0 DRC violations. The run took 23 minutes.

The draw of mutants put none into the lines that ECO 2 adds, so ``make
eco2-hand-mutants`` judged six hand mutants of the decode and the error
flops with every bench run (``tests/mutants_eco2``; the runner of ECO 1's
hand mutants, ``scripts/run_hand_mutants.sh``)::

    base   passes     0 of 12 runs failed
    m1     caught    12 of 12 runs failed   VERDICTS (0x40) decoded unmapped
    m2     caught     5 of 12 runs failed   INVALID (0x04) decoded unmapped
    m3     caught     1 of 12 runs failed   0x44 decoded mapped
    m4     caught     2 of 12 runs failed   0x08 decoded mapped in place of ID
    m5     caught     1 of 12 runs failed   write error flop loads every cycle
    m6     caught     1 of 12 runs failed   read error flop loads every cycle

Each copy was built as the sign-off's bench check builds it and ran the
12 bench runs; the builds took 47 to 49 minutes each, seven side by side.
m3, m5 and m6 were caught by the register run alone and m4 also by the
power-up run; m3 and m5 by the check of each write response against the
code of its own address, m4 and m6 by that of each read response. The
first failing line of each run is in
``build/eco2/hand_mutants/summary.txt``.

The register run of the bench on the ungated variant of SR-1 (the patch of
the fault ``response_ungated`` on the patched copy, Verilator) failed with
``BRESP not OKAY while BVALID is low`` at cycle 131 and ``RRESP not OKAY
while RVALID is low`` at cycle 137.

``signoff run signoff/ccu_eco2.toml --release`` on the same layout, at
commit bc38f5d, gave ``SIGNOFF PASS ccu_eco2: 32 passed; not applicable:
antenna, levels``, with ``release: true`` and nothing not run, in about 28
minutes; its record check compared the 16 figures with ``runs/signoff.csv``
and passed.

``make signoff`` from a fresh clone of bc38f5d, with the lock beside the
checkout and an empty build folder, signed off
releases 1.0 to 1.4 again in 144 minutes and failed release 1.5's own
checks (``runs/reports/release_1_5.txt``)::

    SIGNOFF PASS ccu: 31 passed; not applicable: frozen, antenna, levels
    signoff: 8 passed, 0 failed
    SIGNOFF PASS ccu_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff-eco1: 9 passed, 0 failed
    SIGNOFF PASS ccu_gated: 32 passed; not applicable: antenna, levels
    signoff-gated: 12 passed, 0 failed
    SIGNOFF PASS ccu_1200: 32 passed; not applicable: antenna, levels
    signoff-grade: 14 passed, 0 failed
    SIGNOFF PASS ccu_compact: 32 passed; not applicable: antenna, levels
    signoff-compact: 13 passed, 0 failed
    signoff-eco2: eco2-check-withdrawn failed

Release 1.0's hand-off equalled its sums, and the final DEFs of releases
1.1 (cdfc7f74...), 1.2 (a0b7d1d9...), 1.3 (a9939777...) and 1.4
(58b979d6...) their records. Release 1.5's withdrawn-view check found no
synthesis of the patched copy (``build/eco2/synth/ccu.v``), and the
sign-off run of ``ccu_eco2`` that followed reported ``error run:
files.synth: there is no file build/eco2/synth/ccu.v`` in its size and
equiv checks; it was stopped there, since it could not pass. Only ``make
eco2-synth`` writes that file, and no prerequisite of ``signoff-eco2``
asked for it; the working build had it from an earlier run. Commit 1aacc73
makes the check and ``signoff-eco2`` depend on it. In the same clone, at
1aacc73, ``make signoff-eco2`` then gave::

    SIGNOFF PASS ccu_eco2: 32 passed; not applicable: antenna, levels
    signoff-eco2: 18 passed, 0 failed

in 33 minutes, with every own check of release 1.5 passing, the hand-off
manifest taking the verdict line of a clean tree, and the final DEF
(dfb4702d...), GDS (af582203...) and netlist (a06d4cd1...) equal to those
of the layout that the record and release runs read. Releases 1.0 to 1.4
were not run again on 1aacc73, which changes only ``eco/eco2.mk``.

``make signoff`` from a fresh clone of 25ccb07 (1aacc73's tree with the
released testbench's repaired file), lock beside the checkout, empty build
folder, signed off all six releases in 233 minutes::

    SIGNOFF PASS ccu: 31 passed; not applicable: frozen, antenna, levels
    signoff: 8 passed, 0 failed
    SIGNOFF PASS ccu_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff-eco1: 9 passed, 0 failed
    SIGNOFF PASS ccu_gated: 32 passed; not applicable: antenna, levels
    signoff-gated: 12 passed, 0 failed
    SIGNOFF PASS ccu_1200: 32 passed; not applicable: antenna, levels
    signoff-grade: 14 passed, 0 failed
    SIGNOFF PASS ccu_compact: 32 passed; not applicable: antenna, levels
    signoff-compact: 13 passed, 0 failed
    SIGNOFF PASS ccu_eco2: 32 passed; not applicable: antenna, levels
    signoff-eco2: 18 passed, 0 failed
    signoff: releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5, 0 of 6 failed
    MAKE SIGNOFF exit 0 in 13985 s

The final DEFs of releases 1.1 to 1.5 equal their records (1.1 cdfc7f74...,
1.2 a0b7d1d9..., 1.3 a9939777..., 1.4 58b979d6..., 1.5 dfb4702d...), and
release 1.0's hand-off its sums. Release 1.5 is commit 25ccb07.

13 What failed or went unchecked
================================

- The clean ``make signoff`` of bc38f5d failed release 1.5: no target of
  ``signoff-eco2`` built the synthesis of the patched copy, so the
  withdrawn-view check and the sign-off's size and equiv checks found no
  ``build/eco2/synth/ccu.v`` (section 12). Commit 1aacc73 adds the
  prerequisite, and the clean ``make signoff`` of 25ccb07 passed all six
  releases.
- The first run of the sign-off's logic group on the ECO layout failed its
  equivalence check, on a synthesis of the patched copy older than the
  patch; the synthesis was run again and the check passed. The electrical
  check failed attempt 2 (section 5), where the response gates drove the
  ports without their buffers.
- The stage keeps the wires of the 17 nets that only gained a pin (14 held
  to M2 and M3, 3 left free), where the issue asked for the wires of every
  touched net to be removed, since removing them changed twelve masks
  (attempt 3). The three free nets bring M4 to M6 and V3 to V5 into the
  mask set.
- The router moved 10 nets beside the touched ones, among them the
  ``reg_clk`` leaf net ``clknet_leaf_1_reg_clk``.
- Three nets lie partly outside every DRC window read (section 11), and no
  further seed ran, to keep to six DRC runs on this layout (the sign-off of
  ``make signoff-eco2`` read the default seed a seventh time).
- The sign-off's mutant draw put none into ECO 2's lines; the hand mutants
  of section 12 stand in. The tests ``reset_edges`` and ``core_reads`` were
  seen to fail on no planted bug aimed at them alone.
- SR-4 (addresses above 0xFF) is not testable at the block's ports.
- Power of the new gates is below the last digit of the workload run's
  figures, which makes few register accesses; no register-heavy workload
  was run.
- The hold and power figures at macro pins rest on typical-only macro
  views, as in release 1.4.
