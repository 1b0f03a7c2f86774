# Global-route capacity
#
# These reductions are set here and not with the routing layers in the floorplan, because the global
# placer reads them too. There they made the placer inflate the cells by 43 to 60% against a
# congestion target it could not reach. Metal2 carries the cells' pin access, so it gets the largest
# reduction.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
