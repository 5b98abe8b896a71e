# Qualification of the metal-only ECO on release 4.1's routed engine

# Revision 0x02 to 0x03, as eco/revision_03.patch gives the RTL: bit 0 moves to its tie-high cell
revision 0 1

# net5 runs from its driver rebuffer5, the buffer of input port fab_rsp_valid at the west edge, 102.0 um along
# the spine to both of its loads (make top-long-nets on release 4.1's engine, the farthest spine net). The free
# spare BUFx4 of group r5c4 stands 14.5 um from them, so the driver keeps the long wire with the spare as its
# one load, and the spare drives both.
buffer spare_r5c4_buf4 net5 _35588_/C _26842_/A2
