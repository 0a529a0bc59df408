# CLOCKS
set clock_period 4000  ;# ps, the time unit of the cell libraries
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The tester's scan pins reach the slice through the top's scan buffers. A fifth of the shift
# period outside the pins each way leaves most of it to the chain's own hops.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_late 800
set input_early 20
set output_late 800
set output_early 0

# Scan
# The scan enable is left free and timed as an input, because it must settle at every scan
# flop and clock gate between the last shift edge and the capture edge, and again after
# capture.
set_input_delay {*}$outside -max $input_late [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min $input_early [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_late [get_ports scan_out*]
set_output_delay {*}$outside -min $output_early [get_ports scan_out*]

# Functional ports
# They carry the capture cycle's data, timed at the shift period.
set functional_inputs [get_ports {rst_n cfg_lock_limit*
                                  wr_valid wr_line* wr_data* wr_be* wr_lock
                                  rd_valid rd_line* rd_tag* rd_lock
                                  dsc_valid dsc_op* dsc_word* dsc_operand* dsc_compare* dsc_tag* dsc_lock
                                  rsp_line_credit rsp_dsc_credit miss_rd_credit miss_wb_credit
                                  fill_valid fill_tracker* fill_data* fill_last fill_error wb_done wb_error}]
set functional_outputs [get_ports {ready maint_done events* wr_credit rd_credit dsc_credit
                                   rsp_line_valid rsp_line_data* rsp_line_tag* rsp_line_status*
                                   rsp_dsc_valid rsp_dsc_data* rsp_dsc_tag* rsp_dsc_status*
                                   miss_rd_valid miss_rd_line* miss_rd_tracker* miss_wb_valid
                                   miss_wb_line* miss_wb_data* miss_wb_last fill_credit}]
set_input_delay {*}$outside -max $input_late $functional_inputs
set_input_delay {*}$outside -min $input_early $functional_inputs
set_output_delay {*}$outside -max $output_late $functional_outputs
set_output_delay {*}$outside -min $output_early $functional_outputs
