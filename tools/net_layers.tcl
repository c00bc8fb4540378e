# Release 2.3's layout (flow/route.tcl): the router's own setting of the
# layers that one net may use, for global and detailed routing alike.
proc net_layers {net layers} {
    set_net_routing -layers $layers [get_nets [$net getName]]
}
