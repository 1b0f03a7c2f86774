# Function-mode clocks, budgets and reset bounds, shared by func.sdc and flow.sdc

# Clocks
create_clock -name clk_core -period 10.0 [get_ports clk_core]

# The chip's clock generator divides clk_reg from the clk_core source, so it rises with every second
# core edge and paths between the two are timed as ordinary synchronous paths
create_clock -name clk_reg -period 20.0 -waveform {0.0 10.0} [get_ports clk_reg]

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Compressed input stream on clk_core
set stream_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 5.0 $stream_in
set_input_delay {*}$core_outside -min 0.0 $stream_in
set_output_delay {*}$core_outside -max 5.0 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Decoded output stream on clk_core
set stream_out [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_output_delay {*}$core_outside -max 4.0 $stream_out
set_output_delay {*}$core_outside -min 0.0 $stream_out
set_input_delay {*}$core_outside -max 4.0 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# Register port and interrupt on clk_reg
set register_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$reg_outside -max 9.0 $register_in
set_input_delay {*}$reg_outside -min 0.0 $register_in
set_output_delay {*}$reg_outside -max 9.0 $register_out
set_output_delay {*}$reg_outside -min 0.0 $register_out

# SRAM test bus on clk_core
set test_in [get_ports {bist_en bist_select[*] bist_port_b bist_write bist_read bist_address[*] bist_data_in[*] bist_mask[*]}]
set_input_delay {*}$core_outside -max 5.0 $test_in
set_input_delay {*}$core_outside -min 0.0 $test_in
set_output_delay {*}$core_outside -max 5.0 [get_ports {bist_data_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_data_out[*]}]

# Scan ports with the budget of any other port, chain 7 on clk_reg
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 5.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 5.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asynchronous to the clocks and only reach the first stage of a two-flop synchronizer
# on their own clock, so they get a bound of one period of that clock from the port instead of a
# budget. The input delay of 0 only gives the timer a start for the bound.
set_input_delay 0.0 {*}$core_outside [get_ports rst_core_n]
set_input_delay 0.0 {*}$reg_outside [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_reg_n]

# A synchronizer's first stage resolves any arrival, so no hold check applies from the reset ports
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
