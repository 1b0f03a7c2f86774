# Supplies of the buffers that placement added
global_connect

# The stock detailed placement step sources the platform's wire parasitics again: the fitted ones
# stand for the reports of this stage
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

source $::env(FLOW_DIR)/tie_cells.tcl
place_tie_cells
detailed_placement

# Setup repair of the placed design
#
# Placement itself only repairs slew, capacitance and fanout, so the placed netlist kept the sizes
# that synthesis chose without wires. On the netlist of commit 90f5e5a that left -1.023 ns at the slow
# corner, and the worst paths lost most of it in cells too weak for their loads: a nor4_1 taking
# 1.35 ns to drive 58 fF on the way from the row control to a state macro's write data, a nand2_1
# taking 0.54 ns on the first state's Qe select, and a buf_1 taking 0.62 ns to drive the select of
# the code window's 96 multiplexers. Sizing and buffering for setup here, as after the tree, leaves
# the placed figure to the logic depth of the RTL, and the tree's repair starts nearer to closure.
# The repair is bounded like the tree's, and hold waits for the tree.
set place_repair_args {}
if {[info exists ::env(UPWELL_PLACE_REPAIR_ARGS)]} {
  set place_repair_args $::env(UPWELL_PLACE_REPAIR_ARGS)
}
repair_timing_helper -setup {*}$place_repair_args
source $::env(FLOW_DIR)/chained_buffers.tcl
remove_chained_buffers
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
