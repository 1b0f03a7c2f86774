# The last ECO on the narrow outline: the freeze outline's (flow/eco_final.tcl), with the cells that
# its repairs put off the rows moved toward their connections before legalizing
# (flow/legalize_narrow.tcl), and a route that stops on the router's connectivity check run again in
# another net order (flow/route_narrow.tcl)
source [file join [file dirname [file normalize [info script]]] legalize_narrow.tcl]
source [file join [file dirname [file normalize [info script]]] route_narrow.tcl]

# Setup repair with buffering. The freeze outline's last ECO repairs setup by sizing only, after the
# router's session has repaired with buffers near setup misses (flow/eco_drive.tcl). The narrow route
# has no ECO in the router's session, and on the route of commit b5fca7e sizing alone left -0.190 ns at
# 14 endpoints of the pair loop (u_mq_core.lane_bits[0] to code_high[1], 50 stages, with wire
# repeaters of the placement on the way). Here setup repair may also buffer; its new cells are
# legalized, and their nets routed, as hold buffers are.
rename repair_timing eco_final_narrow_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    set args [lsearch -all -inline -not -exact $args -skip_buffering]
    utl::info FLW 988 "setup repair with buffering: repair_timing $args"
  }
  uplevel 1 [list eco_final_narrow_repair_timing {*}$args]
}
source [file join [file dirname [file normalize [info script]]] eco_final.tcl]
