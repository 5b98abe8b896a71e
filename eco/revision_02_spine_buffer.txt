# Qualification of the metal-only ECO on release 3.1's routed engine

# Revision 0x01 to 0x02, as eco/revision_02.patch gives the RTL
revision 0 0
revision 1 1

# _18862_ runs from its driver _30959_ about 55 um along the spine to nine of its ten loads, bit 30 of the output
# buffer's entries and a hold cell (make top-long-nets). The free spare BUFx4 of group r4c18 stands 6.3 um from
# their centre, so the driver keeps the long wire with one load on it and the spare drives the nine.
buffer spare_r4c18_buf4 _18862_ u_out_mux.u_buffer.g_entry\[0\].value\[30\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[1\].value\[30\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[2\].value\[30\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[4\].value\[30\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[5\].value\[30\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[6\].value\[30\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[8\].value\[30\]$_DFF_P_/D u_out_mux.u_buffer.g_entry\[9\].value\[30\]$_DFF_P_/D hold22872/A
