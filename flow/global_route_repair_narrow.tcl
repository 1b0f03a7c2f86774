# Repair after global routing on the narrow outline: the freeze outline's hook
# (flow/global_route_repair.tcl), with its antenna repair allowed to end over capacity
#
# On the narrow outline the antenna repair's 199 diodes and 35 jumpers, on the netlist of commit
# 0f9092d, left the incremental global route over capacity and it stopped with GRT-0232. Allowed to
# end there, a full global route of the result showed 10 gcells over by one track each, every one a
# gcell of no capacity (trial with the flow of commit 4070831). The detailed router judges the real
# shapes there. On the freeze outline the repair ends within capacity, so the hook there has no such
# allowance.
# Cells that the repair puts off the rows are moved onto them before legalizing
# (flow/legalize_narrow.tcl).
source [file join [file dirname [file normalize [info script]]] legalize_narrow.tcl]

# A second setup repair after legalizing, then legalizing again, ahead of the antenna repair (run from
# the wrapper of repair_antennas, which the freeze outline's hook calls once it has legalized). The
# first repair's buffers and larger cells overlap their neighbours until legalization spreads them,
# and the repeaters that it put off the rows move further. On the narrow outline that took setup from
# -0.372 to -0.662 ns on the route of commit b5fca7e, and from -0.438 to -1.010 ns on a trial with the
# tree of flow/narrow_cts.mk, with the pair loop's window_fill net (window_fill[2] to code_window and
# to the feeder's slot_carry) and the west stream ports worst. The second repair starts from legal
# places and changes far fewer cells. After the antenna repair's incremental route, a repair stopped
# with EST-0104 (inconsistent parasitics state).
proc upwell_second_setup_repair {} {
  estimate_parasitics -global_routing
  repair_timing_helper -setup -max_iterations 300
  remove_chained_buffers
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_2.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_tns -digits 3
}

set ::upwell_second_repair_done 0
rename repair_antennas upwell_repair_antennas_within_capacity
proc repair_antennas {args} {
  if {!$::upwell_second_repair_done} {
    set ::upwell_second_repair_done 1
    upwell_second_setup_repair
  }
  upwell_repair_antennas_within_capacity {*}$args -allow_congestion
}
source $::env(FLOW_DIR)/global_route_repair.tcl
rename repair_antennas {}
rename upwell_repair_antennas_within_capacity repair_antennas
