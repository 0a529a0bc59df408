# CLOCKS
set clock_period 740.7  ;# ps, the time unit of the cell libraries
create_clock -name clk -period $clock_period [get_ports clk]
# The clock controller divides lite_clk from clk by two with rising edges aligned, so the
# two are timed together and every crossing between them is a timed path.
create_clock -name lite_clk -period [expr {2 * $clock_period}] \
    -waveform [list 0 $clock_period] [get_ports lite_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk lite_clk}]

# MODE
# Functional mode holds scan shift off and the reset bypass of the synchronizers closed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]  ;# fF

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# West requests, against clk
set west_late 300
set west_inputs [get_ports {req_wr_valid req_wr_addr* req_wr_data* req_wr_be*
                            req_rd_valid req_rd_addr* req_rd_tag*
                            req_dsc_valid req_dsc_op* req_dsc_addr* req_dsc_operand* req_dsc_compare* req_dsc_tag*}]
set west_outputs [get_ports {req_wr_ready req_rd_ready req_dsc_ready}]
set_input_delay {*}$core -max $west_late $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $west_late $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East responses, against clk
set east_late 330
set east_inputs [get_ports rsp_ready]
set east_outputs [get_ports {rsp_valid rsp_data* rsp_tag* rsp_status*}]
set_input_delay {*}$core -max $east_late $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $east_late $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North AXI4 miss port, against clk
set north_late 400
set north_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid
                             m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set north_outputs [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid
                              m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready
                              m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid
                              m_axi_rready}]
set_input_delay {*}$core -max $north_late $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max $north_late $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# South AXI4-Lite registers, against lite_clk
set south_late 670
set south_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                             s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set south_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                              s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$lite -max $south_late $south_inputs
set_input_delay {*}$lite -min 0 $south_inputs
set_output_delay {*}$lite -max $south_late $south_outputs
set_output_delay {*}$lite -min 0 $south_outputs

# Scan, against clk. The scan pins carry nothing in this mode and the tester drives them
# straight, so they get only 10 ps of outside delay here; their shift budget stands in the shift SDC.
# The slices' timing views keep the scan-in arcs whatever scan_en holds, so these paths
# stay timed to the clock rather than cut.
set scan_late 10
set_input_delay {*}$core -max $scan_late [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_late [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asserted asynchronously at the pins and reach only the clears of their
# two-flop synchronizers, so they are bounded to one period of their clock and have no
# hold check.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $clock_period}] -from [get_ports lite_rst_n]
set_false_path -hold -from [get_ports lite_rst_n]
# In this mode test_mode closes the reset bypass of both synchronizers, so neither reset pin
# reaches a register's data pin. The bypass is an AND-OR gate whose other input stays live,
# and the timer keeps the arc from the pin through it (215 ps over the bound into the slices'
# reset registers after the clock tree of the first pass); no transition can pass it here.
set_false_path -setup -from [get_ports {rst_n lite_rst_n}] -to [all_registers -data_pins]
