# CLOCKS
set clock_period 740.7  ;# ps, the time unit of the cell libraries
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, which also opens every clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]  ;# fF

# PORT BUDGETS
# Every slice port is one register away from a spine bank about 100 um off the port edge.
# The top's share of such a path at SS is about 55 ps of clock to output, about 70 ps for
# 100 um of wire with one repeater, and 30 ps for the skew between the two trees, so the
# slice gets 200 ps outside its pins each way and keeps about 520 ps inside. The early
# figures are those of the fast corner (clock to output with a short wire).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_late 200
set input_early 20
set output_late 200
set output_early 0

# Requests
set request_inputs [get_ports {wr_valid wr_line* wr_data* wr_be* wr_lock
                               rd_valid rd_line* rd_tag* rd_lock
                               dsc_valid dsc_op* dsc_word* dsc_operand* dsc_compare* dsc_tag* dsc_lock}]
set request_outputs [get_ports {wr_credit rd_credit dsc_credit}]
set_input_delay {*}$outside -max $input_late $request_inputs
set_input_delay {*}$outside -min $input_early $request_inputs
set_output_delay {*}$outside -max $output_late $request_outputs
set_output_delay {*}$outside -min $output_early $request_outputs

# Responses
set response_inputs [get_ports {rsp_line_credit rsp_dsc_credit}]
set response_outputs [get_ports {rsp_line_valid rsp_line_data* rsp_line_tag* rsp_line_status*
                                 rsp_dsc_valid rsp_dsc_data* rsp_dsc_tag* rsp_dsc_status*}]
set_input_delay {*}$outside -max $input_late $response_inputs
set_input_delay {*}$outside -min $input_early $response_inputs
set_output_delay {*}$outside -max $output_late $response_outputs
set_output_delay {*}$outside -min $output_early $response_outputs

# Miss, fill and write-back
set miss_inputs [get_ports {miss_rd_credit miss_wb_credit fill_valid fill_tracker* fill_data*
                            fill_last fill_error wb_done wb_error}]
set miss_outputs [get_ports {miss_rd_valid miss_rd_line* miss_rd_tracker* miss_wb_valid
                             miss_wb_line* miss_wb_data* miss_wb_last fill_credit}]
set_input_delay {*}$outside -max $input_late $miss_inputs
set_input_delay {*}$outside -min $input_early $miss_inputs
set_output_delay {*}$outside -max $output_late $miss_outputs
set_output_delay {*}$outside -min $output_early $miss_outputs

# Control and events
set control_inputs [get_ports {rst_n cfg_lock_limit*}]
set control_outputs [get_ports {ready maint_done events*}]
set_input_delay {*}$outside -max $input_late $control_inputs
set_input_delay {*}$outside -min $input_early $control_inputs
set_output_delay {*}$outside -max $output_late $control_outputs
set_output_delay {*}$outside -min $output_early $control_outputs

# Scan
set_input_delay {*}$outside -max $input_late [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min $input_early [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_late [get_ports scan_out*]
set_output_delay {*}$outside -min $output_early [get_ports scan_out*]
