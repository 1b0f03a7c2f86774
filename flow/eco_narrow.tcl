# The router's ECO on the narrow outline: the freeze outline's (flow/eco.tcl), with two changes.
# - Cells that its design-rule repair puts off the rows are moved toward their connections before
#   legalizing (flow/legalize_narrow.tcl). Without that move, legalization in this ECO found no site
#   for two wire repeaters that the repair had put on macros (DPL-0036, netlist of commit c09bc06).
# - A route that stops on the router's connectivity check (DRT-0206) is run again in another net
#   order (flow/route_narrow.tcl).
source [file join [file dirname [file normalize [info script]]] legalize_narrow.tcl]
source [file join [file dirname [file normalize [info script]]] route_narrow.tcl]
source [file join [file dirname [file normalize [info script]]] eco.tcl]
