set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# capacity by layer
# Metal2 carries the cells' pin access and the SRAM pins, so it is kept
# lightest, which shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
