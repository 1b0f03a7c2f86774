# Signal layers
set_routing_layers -signal Metal2-Metal5
