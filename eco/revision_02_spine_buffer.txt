# Qualification of the metal-only ECO on release 3.1's routed engine

# Revision 0x01 to 0x02, as eco/revision_02.patch gives the RTL
revision 0 0
revision 1 1

# net8577 runs from its driver rebuffer8577 99.6 um along the spine to both of its loads, the farthest of the
# engine's spine nets (make top-long-nets on release 3.1's engine). The free spare BUFx4 of group r4c7 stands
# 7.4 um from them, so the driver keeps the long wire with the spare as its one load, and the spare drives both.
buffer spare_r4c7_buf4 net8577 _26413_/A rebuffer19364/A
