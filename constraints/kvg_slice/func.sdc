# kvg_slice functional mode (times in ps, loads in fF)

# The core clock's period of the speed grade being built (plan, Speed grades): 1111 for 900 MHz, 1250 for
# 800 MHz. make and the sign-off configuration set it; a session without it stops here.
set period $::env(KVG_PERIOD_PS)

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable held low: capture paths are timed through the flops' data pins.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM and register-file views exist at the typical corner only, so their arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# Port budgets
# Every port is a register at the pin. The top gets 60% of the period on inputs and 70% on outputs, counted from
# the mean clock arrival at the slice's own registers, SRAMs left out. The top's registers are balanced to that
# arrival, so the minimum delays are 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max [expr {0.60 * $period}]
set input_min 0
set output_max [expr {0.70 * $period}]
set output_min 0

# Reset and group configuration
set_input_delay {*}$outside -max $input_max [get_ports {rst_n cfg_leader grp_half_free* table_sweep}]
set_input_delay {*}$outside -min $input_min [get_ports {rst_n cfg_leader grp_half_free* table_sweep}]

# Descriptor link
set_input_delay {*}$outside -max $input_max [get_ports {desc_valid desc_op* desc_index* desc_payload*}]
set_input_delay {*}$outside -min $input_min [get_ports {desc_valid desc_op* desc_index* desc_payload*}]
set_output_delay {*}$outside -max $output_max [get_ports {desc_credit}]
set_output_delay {*}$outside -min $output_min [get_ports {desc_credit}]

# Fabric responses
set_input_delay {*}$outside -max $input_max [get_ports {rsp_valid rsp_half rsp_request* rsp_data*}]
set_input_delay {*}$outside -min $input_min [get_ports {rsp_valid rsp_half rsp_request* rsp_data*}]

# Partial results
set_input_delay {*}$outside -max $input_max [get_ports {part_valid part_first part_last part_data*}]
set_input_delay {*}$outside -min $input_min [get_ports {part_valid part_first part_last part_data*}]
set_output_delay {*}$outside -max $output_max [get_ports {part_credit}]
set_output_delay {*}$outside -min $output_min [get_ports {part_credit}]

# Read requests
set_input_delay {*}$outside -max $input_max [get_ports {req_credit}]
set_input_delay {*}$outside -min $input_min [get_ports {req_credit}]
set_output_delay {*}$outside -max $output_max [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -min $output_min [get_ports {req_valid req_data*}]

# Write stream
set_input_delay {*}$outside -max $input_max [get_ports {wr_grant}]
set_input_delay {*}$outside -min $input_min [get_ports {wr_grant}]
set_output_delay {*}$outside -max $output_max [get_ports {wr_request wr_valid wr_kind wr_beat* wr_last wr_data*}]
set_output_delay {*}$outside -min $output_min [get_ports {wr_request wr_valid wr_kind wr_beat* wr_last wr_data*}]

# Status
set_output_delay {*}$outside -max $output_max [get_ports {stat_half_free* stat_busy stat_error stat_ready}]
set_output_delay {*}$outside -min $output_min [get_ports {stat_half_free* stat_busy stat_error stat_ready}]

# Scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out*}]
