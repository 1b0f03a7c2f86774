# Repair after global routing on the narrow outline: the freeze outline's hook
# (flow/global_route_repair.tcl), with its antenna repair allowed to end over capacity
#
# On the narrow outline the antenna repair's 199 diodes and 35 jumpers, on the netlist of commit
# 0f9092d, left the incremental global route over capacity and it stopped with GRT-0232. Allowed to
# end there, a full global route of the result showed 10 gcells over by one track each, every one a
# gcell of no capacity (trial with the flow of commit 4070831). The detailed router judges the real
# shapes there. On the freeze outline the repair ends within capacity, so the hook there has no such
# allowance.
# Cells that the repair puts off the rows are moved toward their connections before legalizing
# (flow/legalize_narrow.tcl).
source [file join [file dirname [file normalize [info script]]] legalize_narrow.tcl]

rename repair_antennas upwell_repair_antennas_within_capacity
proc repair_antennas {args} {
  upwell_repair_antennas_within_capacity {*}$args -allow_congestion
}
source $::env(FLOW_DIR)/global_route_repair.tcl
rename repair_antennas {}
rename upwell_repair_antennas_within_capacity repair_antennas
