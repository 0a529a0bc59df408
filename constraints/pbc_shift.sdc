# CLOCKS
# The tester shifts both domains at 250 MHz with aligned edges. Each domain has chains of
# its own, and the two clocks are timed together.
set clock_period 4000  ;# ps, the time unit of the cell libraries
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name lite_clk -period $clock_period [get_ports lite_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk lite_clk}]

# MODE
# Test mode opens the reset bypass so the synchronized resets follow their pins. The scan
# enable is left free and timed as an input, because it must settle at every scan flop and
# clock gate between the last shift edge and the capture edge, and again after capture.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]  ;# fF

# PORT BUDGETS
# A fifth of the shift period outside the pins each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]
set shift_late 800

# Scan and resets, against clk and lite_clk
set_input_delay {*}$core -max $shift_late [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$lite -max $shift_late [get_ports scan_en] -add_delay
set_input_delay {*}$lite -min 0 [get_ports scan_en] -add_delay
set_input_delay {*}$core -max $shift_late [get_ports {scan_in* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* rst_n}]
set_output_delay {*}$core -max $shift_late [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_input_delay {*}$lite -max $shift_late [get_ports lite_rst_n]
set_input_delay {*}$lite -min 0 [get_ports lite_rst_n]

# Functional ports
# They carry the capture cycle's data, timed at the shift period.
set core_inputs [get_ports {req_wr_valid req_wr_addr* req_wr_data* req_wr_be*
                            req_rd_valid req_rd_addr* req_rd_tag*
                            req_dsc_valid req_dsc_op* req_dsc_addr* req_dsc_operand* req_dsc_compare* req_dsc_tag*
                            rsp_ready
                            m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid
                            m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set core_outputs [get_ports {req_wr_ready req_rd_ready req_dsc_ready
                             rsp_valid rsp_data* rsp_tag* rsp_status*
                             m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid
                             m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready
                             m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid
                             m_axi_rready}]
set lite_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$core -max $shift_late $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $shift_late $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$lite -max $shift_late $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max $shift_late $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs
