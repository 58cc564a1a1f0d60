# ============================================================================
# eco_2_changes.tsv   Gates of ECO 2 on release 1.4's routed netlist
# ============================================================================
# One row per new gate, taken from a spare cell of its kind. Inputs name a
# net of release 1.4's routed netlist, or @GATE for another row's output.
# The output goes to a new net eco2_GATE, unless the target names a pin that
# moves to it or a port whose constant driver it replaces. A flop keeps its
# scan output net, which @GATE then names.
#
# Existing nets of release 1.4's routed netlist, read address word r =
# araddr[7:2] and write address word w = awaddr[7:2]. Each is the one on the
# lowest layers that carries its term, so that a branch added to it stays
# low (the layers of each net are in the run record).
#   \u_regs._0609_  not read_fire        \u_regs._0381_  not write_fire
#   \u_regs._0283_  r < 0x10             \u_regs._0246_  w < 0x10
#   \u_regs._0304_  r[5] == 0            net3282          w[5]
#   \u_regs._0305_  r[3:2] == 0          \u_regs._0249_  w[3] == 0
#   \u_regs._0306_  r[3:0] == 0          \u_regs._0247_  w[2] == 0
#   \u_regs._0291_  r[1] == 0            \u_regs._0248_  w[1] == 0
#   \u_regs._0479_  read_data[0] next    \u_regs._0254_  w[0] == 0
#   net1900         not rvalid           net1898          not bvalid

# gate                kind   inputs                                                              target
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
