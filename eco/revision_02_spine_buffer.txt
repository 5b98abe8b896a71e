# Qualification of the metal-only ECO on release 4.0's routed engine

# Revision 0x01 to 0x02, as eco/revision_02.patch gives the RTL
revision 0 0
revision 1 1

# net4935 runs from its driver rebuffer4935 71.4 um along the spine to both of its loads, two pins of one cell,
# the farthest of the engine's spine nets (make top-long-nets on release 4.0's engine). The free spare BUFx4
# of group r5c16 stands 7.2 um from them, so the driver keeps the long wire with the spare as its one load,
# and the spare drives both.
buffer spare_r5c16_buf4 net4935 _31303_/A3 _31303_/A2
