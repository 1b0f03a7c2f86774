# The last ECO on the narrow outline: the freeze outline's (flow/eco_final.tcl), with the cells that
# its repairs put off the rows moved toward their connections before legalizing
# (flow/legalize_narrow.tcl), and a route that stops on the router's connectivity check run again in
# another net order (flow/route_narrow.tcl)
source [file join [file dirname [file normalize [info script]]] legalize_narrow.tcl]
source [file join [file dirname [file normalize [info script]]] route_narrow.tcl]
source [file join [file dirname [file normalize [info script]]] eco_skew_narrow.tcl]

# Useful skew ahead of each round's setup repair (flow/eco_skew_narrow.tcl). The narrow route has no
# ECO in the router's session, which on the freeze outline buffers slow drivers near setup misses
# (flow/eco_drive.tcl), and on the route of commit b5fca7e sizing alone left -0.190 ns at 14 endpoints
# of the pair loop. Setup repair with buffering allowed was tried on the route of commit 10b82cd: it
# inserted no buffer in three rounds, since the new nets have no parasitics in this session
# (EST-0027), and the pair loop still missed by 0.246 ns after two rounds.
rename repair_timing eco_final_narrow_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    eco_skew_registers
  }
  uplevel 1 [list eco_final_narrow_repair_timing {*}$args]
}
source [file join [file dirname [file normalize [info script]]] eco_final.tcl]
