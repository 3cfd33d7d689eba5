# Windflower routing layers and global-route capacity, for every session that routes
# Metal2 is reduced most because the cell pins crowd it, and Metal3 less, which keeps detailed routing short.
# The ECO's sessions source this too: run 016's ECO routed with the tool's defaults (every layer's full
# capacity, and clock nets allowed on Metal2), unlike the stages whose layout it edits.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
