# Release 2.2's ECO (flow/eco2.tcl): the router's own setting of a net's
# routing layers and least wire length, which its detailed route meets with
# added turns of wire. A length of 0 asks for none.
proc eco2_net_routing {net layers length_um} {
    set nets [get_nets [$net getName]]
    set_net_routing -layers $layers $nets
    if {$length_um > 0} {
        set_net_routing -min_length $length_um $nets
    }
}
