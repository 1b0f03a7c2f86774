# Function mode against the neighbours' clock trees, read by scripts/port_timing.tcl

# Own clocks through the built tree
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 -waveform {0.0 10.0} [get_ports clk_reg]
set_propagated_clock [get_clocks {clk_core clk_reg}]

# Scan is off in function mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/boundary.sdc

# Neighbours' clocks
# Each is a virtual clock with our own clock's period and waveform. Its latency stands for a built
# tree of fixed depth, so it is ideal and takes no derate. neighbour_latency gives that depth at the
# session's corner and must be called after the drives and derates are set, because it measures our
# own mean arrival.
create_clock -name neighbour_core -period 10.0
set_clock_latency [neighbour_latency clk_core] [get_clocks neighbour_core]
create_clock -name neighbour_reg -period 20.0 -waveform {0.0 10.0}
set_clock_latency [neighbour_latency clk_reg] [get_clocks neighbour_reg]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Compressed input stream from the DMA
set stream_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay -clock neighbour_core -max 5.0 $stream_in
set_input_delay -clock neighbour_core -min 0.0 $stream_in
set_output_delay -clock neighbour_core -max 5.0 [get_ports s_axis_tready]
set_output_delay -clock neighbour_core -min 0.0 [get_ports s_axis_tready]

# Decoded output stream to the formatter
set stream_out [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_output_delay -clock neighbour_core -max 4.0 $stream_out
set_output_delay -clock neighbour_core -min 0.0 $stream_out
set_input_delay -clock neighbour_core -max 4.0 [get_ports m_axis_tready]
set_input_delay -clock neighbour_core -min 0.0 [get_ports m_axis_tready]

# Register port and interrupt
set register_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay -clock neighbour_reg -max 9.0 $register_in
set_input_delay -clock neighbour_reg -min 0.0 $register_in
set_output_delay -clock neighbour_reg -max 9.0 $register_out
set_output_delay -clock neighbour_reg -min 0.0 $register_out

# SRAM test bus
set test_in [get_ports {bist_en bist_select[*] bist_port_b bist_write bist_read bist_address[*] bist_data_in[*] bist_mask[*]}]
set_input_delay -clock neighbour_core -max 5.0 $test_in
set_input_delay -clock neighbour_core -min 0.0 $test_in
set_output_delay -clock neighbour_core -max 5.0 [get_ports {bist_data_out[*]}]
set_output_delay -clock neighbour_core -min 0.0 [get_ports {bist_data_out[*]}]

# The resets have bounds from the port instead of budgets, and the scan ports carry no data in function
# mode, so neither is timed against the neighbours
