# Qualification of the metal-only ECO on release 3.1's routed slice: a spare flop put to use as an observation
# register for "both prefetch halves hold a page". It is read by the scan chain alone, so the slice's function
# at its ports does not change.

# Bit 1 of u_fetch.half_state is set while a half is FULL or DRAINING. The two registers' QN nets carry the
# inverted bits, so the spare NOR2 of group r5c4 (3.9 and 5.8 um from them) gives their AND.
untie spare_r5c4_nor2 A _05810_
untie spare_r5c4_nor2 B _05812_
drive spare_r5c4_nor2 Y
untie spare_r5c4_flop0 D spare_r5c4_nor2_y

# Clock from the leaf of half_state[1][1] and half_state[0][0], whose driver is 4.3 um from the group
untie spare_r5c4_flop0 CLK clknet_leaf_62__06563_

# Chain 1 runs from u_writeout.page_active to u_fetch.half_state[1][1], both on the same leaf
scan spare_r5c4_flop0 1 u_writeout.page_active$_DFFE_PP_
