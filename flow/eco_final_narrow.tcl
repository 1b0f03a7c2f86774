# The last ECO on the narrow outline: the freeze outline's (flow/eco_final.tcl), with the cells that
# its repairs put off the rows moved toward their connections before legalizing
# (flow/legalize_narrow.tcl), and a route that stops on the router's connectivity check run again in
# another net order (flow/route_narrow.tcl)
source [file join [file dirname [file normalize [info script]]] legalize_narrow.tcl]
source [file join [file dirname [file normalize [info script]]] route_narrow.tcl]
source [file join [file dirname [file normalize [info script]]] eco_final.tcl]
