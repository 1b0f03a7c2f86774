# Function mode for the place-and-route flow, with scan_en left free so that the shift paths between
# scan flops are timed and get hold repair

# scan_mode only selects the reset synchronizers' bypass and is static in both modes. Left free, it
# gives false paths from a clk_core input through the register domain's reset to the AXI4-Lite
# ready outputs, which the 20 ns register budgets can never meet. Shift mode's own constraints time
# the bypass with scan_mode at 1.
set_case_analysis 0 [get_ports scan_mode]

source constraints/func_common.sdc

# Ports as the neighbours see them
#
# The DMA, the formatter and the register port's master are timed against clock trees 2.7 ns deep,
# deeper than our own. Once the tree is built, the difference to our mean arrival at the slow corner
# is added to every input delay and taken off the outputs' hold bound, so that repair meets the ports
# as the neighbours see them. The inputs' early bound moves too, since a neighbour's data can't change
# before its own clock, and the AXI4-Lite ready outputs, which follow the valid inputs through logic,
# would otherwise show a hold miss that can't happen. The same difference is applied at the fast
# corner, where the true one is about half as large, so output hold is repaired with some margin.
# Sign-off's modes keep the specification's budgets, and scripts/port_timing.tcl times the ports
# against the neighbours' trees at each corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set core_lag [expr {max(0.0, 2.7 - [mean_clock_arrival clk_core slow])}]
  set reg_lag [expr {max(0.0, 2.7 - [mean_clock_arrival clk_reg slow])}]

  set_input_delay {*}$core_outside -max [expr {5.0 + $core_lag}] $stream_in
  set_input_delay {*}$core_outside -min $core_lag $stream_in
  set_output_delay {*}$core_outside -min [expr {-$core_lag}] [get_ports s_axis_tready]

  set_output_delay {*}$core_outside -min [expr {-$core_lag}] $stream_out
  set_input_delay {*}$core_outside -max [expr {4.0 + $core_lag}] [get_ports m_axis_tready]
  set_input_delay {*}$core_outside -min $core_lag [get_ports m_axis_tready]

  set_input_delay {*}$reg_outside -max [expr {9.0 + $reg_lag}] $register_in
  set_input_delay {*}$reg_outside -min $reg_lag $register_in
  set_output_delay {*}$reg_outside -min [expr {-$reg_lag}] $register_out

  set_input_delay {*}$core_outside -max [expr {5.0 + $core_lag}] $test_in
  set_input_delay {*}$core_outside -min $core_lag $test_in
  set_output_delay {*}$core_outside -min [expr {-$core_lag}] [get_ports {bist_data_out[*]}]
}
