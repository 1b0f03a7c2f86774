# Global-route capacity, one set for both outlines
#
# These reductions are set here and not with the routing layers in the floorplan, because the global
# placer reads them too. There they made the placer inflate the cells by 43 to 60% against a
# congestion target it could not reach. Metal2 carries the cells' pin access, so it gets the largest
# reduction.
#
# The reductions were 0.65 and 0.5 on Metal2 and Metal3 at first. With them the narrow outline's
# incremental route after its second setup repair ended over capacity at the south-east corner of
# line1 (the freeze netlist of the release run of commit 6e40b42: setup -5.970 ns where it had read
# -0.400 ns before that route, with 150 um nets on guides of 2.6 to 3.0 mm), and the freeze outline's
# first route took two clock nets round line2: the 40 um gap between line2 and a0 has no rows, yet its
# Metal2 held 24 routes against a capacity of about 25, and clknet_6_4_0 went 2,513 um for pins 320 um
# apart, clknet_7_9 1,994 um for 657 um. With 0.5 and 0.35, on the tree database of the build of
# c09bc06, the first route is 1.9% shorter (4.871 against 4.965 m), no clock net runs more than twice
# its pins' span plus 300 um, and the estimated setup slack reads -1.102 ns (TNS -121.9 ns) against
# -1.107 ns (TNS -152.0 ns); the narrow outline's second repair ended at -0.399 ns with no route over
# capacity. The reductions are stored in the database, so the ECO routes use them too.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
