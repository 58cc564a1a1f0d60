.. ==========================================================================
.. macro_map.rst   Logical banks of the pyramid and their macros
.. ==========================================================================

======================
CCU macro map
======================

1 Banks
=======

The pyramid memory holds two copies of levels 0 to 3 in 22 ``fakeram_256x64``
macros, 11 a copy, and no other macro shape. Each macro sits inside a
``ccu_sram_256x64`` wrapper, whose macro instance is ``u_macro``. The
following table gives the content of each logical bank in one copy, with
the columns held in word w. Every word holds eight entries,
entry e in bits 8e+7:8e, and the address formulas are those of CCU
microarchitecture, section 3.

==========  =====  =============  ==============  =============================  ========
Bank        Level  Rows           Columns         Word address                   Used
==========  =====  =============  ==============  =============================  ========
l0b{b} lo   0      row mod 4 = b  16w..16w+7      (row div 4)*10 + (col div 16)  0..249
l0b{b} hi   0      row mod 4 = b  16w+8..16w+15   (row div 4)*10 + (col div 16)  0..249
l1b{b}      1      row mod 2 = b  8w..8w+7        (row div 2)*10 + (col div 8)   0..249
l23         2      0..24          8w..8w+7        row*5 + (col div 8)            0..124
l23         3      0..12          8w..8w+7        128 + row*3 + (col div 8)      128..166
==========  =====  =============  ==============  =============================  ========

The lo and hi macros of a base bank share the address, the chip enable and
the write enable, and form one 128-bit word. The lo macro takes write data
bits 63:0 and the hi macro bits 127:64. On a read, the lo macro of bank b
fills lanes 16b to 16b+7 and the hi macro lanes 16b+8 to 16b+15.

Words 250 to 255 of the base and level-1 banks, and words 125 to 127 and 167
to 255 of the shared macro, are never written. A window that reaches past the
last row of its level (a base window from row 97, for example) reads such a
word or a wrapped address, and the rectangle mask removes those lanes, because
a rectangle does not extend past the last row of a level.

2 Instances and placement
=========================

The array has four column pairs (0 to 3 from west to east) and three rows. In
the ``R0`` orientation a macro's pins lie on its west edge, so each west
macro is mirrored (``MY``, ``FN`` in DEF) to face the channel of its pair. The
following table gives every instance with its bank and place. Instance names
are below ``u_mem``, and the macro itself is ``u_macro`` inside each.

======================  ====  ===========  ====  ======  ====  ===========
Instance                Copy  Bank         Pair  Row     Side  Orientation
======================  ====  ===========  ====  ======  ====  ===========
u_sram_c0_l0b0_lo       0     l0b0 lo      0     top     west  MY
u_sram_c0_l0b0_hi       0     l0b0 hi      0     top     east  R0
u_sram_c0_l0b1_lo       0     l0b1 lo      1     top     west  MY
u_sram_c0_l0b1_hi       0     l0b1 hi      1     top     east  R0
u_sram_c0_l0b2_lo       0     l0b2 lo      2     top     west  MY
u_sram_c0_l0b2_hi       0     l0b2 hi      2     top     east  R0
u_sram_c0_l0b3_lo       0     l0b3 lo      3     top     west  MY
u_sram_c0_l0b3_hi       0     l0b3 hi      3     top     east  R0
u_sram_c1_l0b0_lo       1     l0b0 lo      0     middle  west  MY
u_sram_c1_l0b0_hi       1     l0b0 hi      0     middle  east  R0
u_sram_c1_l0b1_lo       1     l0b1 lo      1     middle  west  MY
u_sram_c1_l0b1_hi       1     l0b1 hi      1     middle  east  R0
u_sram_c1_l0b2_lo       1     l0b2 lo      2     middle  west  MY
u_sram_c1_l0b2_hi       1     l0b2 hi      2     middle  east  R0
u_sram_c1_l0b3_lo       1     l0b3 lo      3     middle  west  MY
u_sram_c1_l0b3_hi       1     l0b3 hi      3     middle  east  R0
u_sram_c0_l1b0          0     l1b0         0     bottom  west  MY
u_sram_c1_l1b0          1     l1b0         0     bottom  east  R0
u_sram_c0_l1b1          0     l1b1         1     bottom  west  MY
u_sram_c1_l1b1          1     l1b1         1     bottom  east  R0
u_sram_c0_l23           0     l23          2     bottom  west  MY
u_sram_c1_l23           1     l23          2     bottom  east  R0
======================  ====  ===========  ====  ======  ====  ===========

The bottom place of pair 3 holds no macro and is left to logic. A base bank
keeps all four of its macros (both copies, lo and hi) around one channel, so
the copy select of each lane is local to that channel. The level-1 and
level-2/3 pairs hold the two copies of one bank side by side.

Level 4 (10 x 7 entries) and level 5 (5 x 4 entries) of each copy are flops
in ``u_mem``, and levels 6 to 8 are not stored.
