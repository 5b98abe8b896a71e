# Qualification of the metal-only ECO on release 3.1's routed engine

# Revision 0x01 to 0x02, as eco/revision_02.patch gives the RTL
revision 0 0
revision 1 1

# net8508 runs from its driver rebuffer8508 about 53 um along the spine to all ten of its loads, bit 55 of the
# output buffer's entries (make top-long-nets). The free spare BUFx4 of group r5c18 stands 13.7 um from their
# centre, so the driver keeps the long wire with one load on it and the spare drives the ten.
buffer spare_r5c18_buf4 net8508 u_out_mux.u_buffer.g_entry\[0\].value\[55\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[1\].value\[55\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[2\].value\[55\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[3\].value\[55\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[4\].value\[55\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[5\].value\[55\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[6\].value\[55\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[7\].value\[55\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[8\].value\[55\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[9\].value\[55\]$_DFF_P_/D
