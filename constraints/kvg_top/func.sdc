# kvg_top functional mode (times in ps, loads in fF)

# The core clock's period of the speed grade being built (plan, Speed grades): 1111 for 900 MHz, 1250 for
# 800 MHz. make and the sign-off configuration set it; a session without it stops here. The ring clock is the
# same in both grades.
set core_period $::env(KVG_PERIOD_PS)
set ring_period 10000

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# Scan enable held low: capture paths are timed through the flops' data pins.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's own registers, slices and SRAMs left out. The tree
# keeps the port registers at that mean, so the minimum delays are 0.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Descriptor link
set desc_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max 500 $desc_in
set_input_delay {*}$core_outside -min 0 $desc_in
set_output_delay {*}$core_outside -max 500 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# Fabric read requests and responses
set fabric_in [get_ports {fab_req_ready fab_rsp_valid fab_rsp_data[*] fab_rsp_tag[*] fab_rsp_last}]
set fabric_out [get_ports {fab_req_valid fab_req_addr[*] fab_req_tag[*] fab_rsp_ready}]
set_input_delay {*}$core_outside -max 560 $fabric_in
set_input_delay {*}$core_outside -min 0 $fabric_in
set_output_delay {*}$core_outside -max 560 $fabric_out
set_output_delay {*}$core_outside -min 0 $fabric_out

# Partial-result link
set part_in [get_ports {part_valid part_data[*] part_first part_last}]
set_input_delay {*}$core_outside -max 685 $part_in
set_input_delay {*}$core_outside -min 0 $part_in
set_output_delay {*}$core_outside -max 685 [get_ports part_ready]
set_output_delay {*}$core_outside -min 0 [get_ports part_ready]

# Write stream
set_input_delay {*}$core_outside -max 625 [get_ports wr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports wr_ready]
set write_out [get_ports {wr_valid wr_data[*] wr_tag[*] wr_last}]
set_output_delay {*}$core_outside -max 625 $write_out
set_output_delay {*}$core_outside -min 0 $write_out

# Register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan ports, idle in this mode: bit 34 belongs to ring_clk and every other bit of 0 to 40 to clk. They get 20%
# of their clock's period outside.
set ring_bit 34
set core_bits {}
for {set bit 0} {$bit <= 40} {incr bit} {
    if {$bit != $ring_bit} {
        lappend core_bits $bit
    }
}
set core_scan_in [get_ports [concat scan_en [lmap bit $core_bits {format {scan_in[%d]} $bit}]]]
set core_scan_out [get_ports [lmap bit $core_bits {format {scan_out[%d]} $bit}]]
set_input_delay {*}$core_outside -max [expr {0.20 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.20 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set ring_scan_in [get_ports [format {scan_in[%d]} $ring_bit]]
set ring_scan_out [get_ports [format {scan_out[%d]} $ring_bit]]
set_input_delay {*}$ring_outside -max [expr {0.20 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max [expr {0.20 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Resets
# Both reset pins are asynchronous and enter through a two-flop synchronizer of their own clock. The bound of
# one core period leaves the synchronizer its whole settling time, and hold does not apply to an asynchronous
# pin. The input delays only give each pin its clock.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring node to register file and back: a four-phase handshake whose request and acknowledge pass kvg_sync while
# address, data and response are held stable. The bound of one core period keeps the held words ahead of the
# synchronized strobe that qualifies them. The clocks are asynchronous, so hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
