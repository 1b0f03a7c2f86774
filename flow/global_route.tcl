# Global-route capacity
#
# These reductions are set here and not with the routing layers in the floorplan, because the global
# placer reads them too. There they made the placer inflate the cells by 43 to 60% against a
# congestion target it could not reach. Metal2 carries the cells' pin access, so it gets the largest
# reduction. They are stored in the database, so the ECOs' incremental routes use them too.
foreach {layer adjustment} $::env(UPWELL_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
