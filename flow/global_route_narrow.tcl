# Global-route capacity on the narrow outline: smaller reductions than the freeze outline's
# (flow/global_route.tcl) on Metal2 and Metal3
#
# The narrow outline packs the same cells into a core 115.68 um narrower, and the global router made
# room for them by long detours. On the freeze netlist of the release run of commit 6e40b42, with the
# freeze outline's reductions (0.65, 0.5, 0.15, 0.15), the incremental route after the second setup
# repair (flow/global_route_repair_narrow.tcl) ended over capacity at the south-east corner of line1
# and the setup slack read -5.970 ns (TNS -3,098 ns) where it had read -0.400 ns before that route:
# nets of about 150 um between the cells below line1 and those east of it had guide boxes whose
# lengths and widths added up to 2.6 to 3.0 mm (a nor2_1 drove 0.359 pF). A full route after that repair in place of the incremental one read
# -4.202 ns (a buf_2 driving 1.116 pF on a net of about 1 mm), and neither -critical_nets_percentage 20
# nor -congestion_iterations 3 changed the incremental route's result.
# With 0.5 and 0.35 on Metal2 and Metal3 the first route's wire length fell from 5.089 to 4.938 m, no
# route of the stage ended over capacity, and the slack after the second repair read -0.399 ns (TNS
# -24.2 ns). 0.4, 0.25, 0.1 and 0.1 read -0.418 ns (TNS -24.3 ns) with 4.891 m. These trials ran the
# stage at four threads. The reductions are stored in the database, so the last ECO's routes
# (flow/eco_final_narrow.tcl) use them too.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
