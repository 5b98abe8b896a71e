# Qualification of the metal-only ECO on release 4.1's routed slice: the observation register of
# slice_spare_flop.txt ("both prefetch halves hold a page"), checked against release 4.1's netlist. The nets,
# the clock leaf and the chain place keep release 4.0's names and roles; only the distances moved.
# It is read by the scan chain alone, so the slice's function at its ports does not change.

# Bit 1 of u_fetch.half_state is set while a half is FULL or DRAINING. The two registers' QN nets carry the
# inverted bits, so the spare NOR2 of group r5c4 (7.3 and 8.6 um from them) gives their AND.
untie spare_r5c4_nor2 A _05810_
untie spare_r5c4_nor2 B _05812_
drive spare_r5c4_nor2 Y
untie spare_r5c4_flop0 D spare_r5c4_nor2_y

# Clock from the leaf of all four half_state bits, whose driver is 5.8 um from the group
untie spare_r5c4_flop0 CLK clknet_leaf_60__06563_

# Chain 1 runs straight from half_state[0][1] (place 386) to half_state[1][1], both on that leaf
scan spare_r5c4_flop0 1 u_fetch.half_state\[0\]\[1\]$_DFFE_PP_
