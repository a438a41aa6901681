# ROUTING LAYERS OF SINGLE NETS
# OpenROAD's set_routing_layers binds every net, so the clock trunk's layers
# are given with laypnr's own set_net_routing.
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
