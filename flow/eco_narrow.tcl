# The router's ECO on the narrow outline: the freeze outline's (flow/eco.tcl), with the cells that its
# design-rule repair puts off the rows moved toward their connections before legalizing
# (flow/legalize_narrow.tcl). Without that move, legalization in this ECO found no site for two wire
# repeaters that the repair had put on macros (DPL-0036, netlist of commit c09bc06).
source [file join [file dirname [file normalize [info script]]] legalize_narrow.tcl]
source [file join [file dirname [file normalize [info script]]] eco.tcl]
