# kvg_top scan shift mode (times in ps, loads in fF)

set period 10000

# Clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# Scan enable held high: the chains shift from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every port, shifting or idle, gets 40% of the period outside, counted from the mean clock arrival at the top's
# own registers. Bit 34 of the scan ports and the ring ports belong to ring_clk, the rest to clk.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set outside [expr {0.40 * $period}]
set ring_bit 34
set core_bits {}
for {set bit 0} {$bit <= 40} {incr bit} {
    if {$bit != $ring_bit} {
        lappend core_bits $bit
    }
}

# Core clock ports
set core_in [get_ports [concat scan_en desc_valid {desc_data[*]} fab_req_ready fab_rsp_valid {fab_rsp_data[*]} \
    {fab_rsp_tag[*]} fab_rsp_last part_valid {part_data[*]} part_first part_last wr_ready \
    [lmap bit $core_bits {format {scan_in[%d]} $bit}]]]
set core_out [get_ports [concat desc_ready fab_req_valid {fab_req_addr[*]} {fab_req_tag[*]} fab_rsp_ready part_ready \
    wr_valid {wr_data[*]} {wr_tag[*]} wr_last [lmap bit $core_bits {format {scan_out[%d]} $bit}]]]
set_input_delay {*}$core_outside -max $outside $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $outside $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Ring clock ports
set ring_in [get_ports [list ring_in_valid {ring_in_data[*]} ring_out_ready [format {scan_in[%d]} $ring_bit]]]
set ring_out [get_ports [list ring_in_ready ring_out_valid {ring_out_data[*]} [format {scan_out[%d]} $ring_bit]]]
set_input_delay {*}$ring_outside -max $outside $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max $outside $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Resets
# Both reset pins are asynchronous and enter through a two-flop synchronizer of their own clock. The bound of
# one period leaves the synchronizer its whole settling time, and hold does not apply to an asynchronous
# pin. The input delays only give each pin its clock.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring node to register file and back: a four-phase handshake whose request and acknowledge pass kvg_sync while
# address, data and response are held stable. The bound of one period keeps the held words ahead of the
# synchronized strobe that qualifies them. The clocks are asynchronous, so hold does not apply.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
