# Scan shift mode

# Scan shift holds both test controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Phase between the two clocks at the pins
#
# The chip's clock generator divides both clocks from one source, and the chip must bring their edges
# to our pins within 0.2 ns of each other. That error adds to the uncertainty of every path between
# the two clocks, in both directions, for setup and for hold.
set clock_phase_error 0.2
foreach {launch capture} {clk_core clk_reg clk_reg clk_core} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {0.3 + $clock_phase_error}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {0.05 + $clock_phase_error}]
}

source constraints/boundary.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Register port, interrupt, reset of the register domain and chain 7 on clk_reg
set register_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready rst_reg_n scan_in[7]}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq scan_out[7]}]
set_input_delay {*}$reg_outside -max 16.0 $register_in
set_input_delay {*}$reg_outside -min 0.0 $register_in
set_output_delay {*}$reg_outside -max 16.0 $register_out
set_output_delay {*}$reg_outside -min 0.0 $register_out

# Streams, test bus, reset of the core domain and chains 0 to 6 on clk_core
set core_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready bist_en bist_select[*] bist_port_b bist_write bist_read bist_address[*] bist_data_in[*] bist_mask[*] rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tuser m_axis_tvalid bist_data_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_in
set_input_delay {*}$core_outside -min 0.0 $core_in
set_output_delay {*}$core_outside -max 16.0 $core_out
set_output_delay {*}$core_outside -min 0.0 $core_out

# Each reset port also reaches the first stage of its synchronizer in this mode. That stage resolves
# any arrival, as in func, so it has no hold check from the port. The reset pins that the port
# reaches through the scan-mode bypass keep their removal checks.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}] \
  -to [get_pins {u_core_reset_sync.first_stage*/D u_reg_reset_sync.first_stage*/D}]
