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
# as the neighbours see them. The same difference is applied at the fast corner, where the true one is
# about half as large, so output hold is repaired with some margin. The inputs' early bound stays at
# the specification's 0 ns, the stricter of the two: with it moved by the same difference, the route
# of commit 02f98c1 left 48 input registers of the test bus up to 0.356 ns short of hold at sign-off.
# Sign-off's modes keep the specification's budgets, and scripts/port_timing.tcl times the ports
# against the neighbours' trees at each corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set core_lag [expr {max(0.0, 2.7 - [mean_clock_arrival clk_core slow])}]
  set reg_lag [expr {max(0.0, 2.7 - [mean_clock_arrival clk_reg slow])}]

  set_input_delay {*}$core_outside -max [expr {5.0 + $core_lag}] $stream_in
  set_output_delay {*}$core_outside -min [expr {-$core_lag}] [get_ports s_axis_tready]

  set_output_delay {*}$core_outside -min [expr {-$core_lag}] $stream_out
  set_input_delay {*}$core_outside -max [expr {4.0 + $core_lag}] [get_ports m_axis_tready]

  set_input_delay {*}$reg_outside -max [expr {9.0 + $reg_lag}] $register_in
  set_output_delay {*}$reg_outside -min [expr {-$reg_lag}] $register_out

  set_input_delay {*}$core_outside -max [expr {5.0 + $core_lag}] $test_in
  set_output_delay {*}$core_outside -min [expr {-$core_lag}] [get_ports {bist_data_out[*]}]

  # Paths from an input straight to an output (the AXI4-Lite ready outputs follow the valid inputs
  # through logic) run from one neighbour register to another, both on the neighbours' 2.7 ns tree.
  # The lag added to the input above returns at the capture, so such a path may take a period plus
  # that depth, less both budgets. At the slow corner this equals sign-off's check to within the
  # reference register's distance from the mean arrival. At the fast corner it is looser by the
  # difference of the two corners' arrivals, about 0.9 ns, where these paths have several ns to spare.
  # Without it the flow read these two ports 0.4 to 0.5 ns short where sign-off met them, and every
  # stage's worst path named them instead of the design's.
  set_max_delay [expr {20.0 + 2.7}] -from $register_in -to $register_out

  # Their hold changes no earlier than the neighbour's own clock, which the early bound of 0 ns
  # above leaves out. It is left to sign-off's budgets, where both ends count from one arrival, and
  # to scripts/port_timing.tcl, which times them against the neighbours' trees. Repaired here, they
  # would get delay that neither of those asks for.
  set_false_path -hold -from [all_inputs -no_clocks] -to [all_outputs]
}
