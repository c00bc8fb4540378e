# Gated branches levelled with the rest of their tap
# A clock gate with more registers than a leaf cluster gets a tree of its
# own below it, which the tree builder does not balance against the tap's
# free branches: the gate sits as one sink at leaf depth, and its registers
# come a gate and three or four inverters later. Each such gate's clock pin
# moves up its own tree, to the nearest net of the same polarity whose
# arrival brings the gated registers' mean level with the gate's old clock
# pin, where the tap's free registers arrive. The walk stops below any gate,
# OR or mux, so a gate under a clock switch stays on its switch.

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gate_rise {pin_name} {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $pin_name] }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "gate levels: no rising arrival at $pin_name"
    }
    return $late
}

# registers' clock pins below a net, through buffers and inverters
proc gated_sinks {net} {
    set sinks {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set sinks [concat $sinks [gated_sinks [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]]]
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Nets above a gate's clock pin with the pin's polarity, nearest first. The
# walk ends at the designed trunk, so a gate stays below its tap's or its
# clock switch's delay buffers, which the later balancing puts ahead of them.
proc gate_ancestors {net} {
    global trunk_cells tap_nets
    set found {}
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {[$driver getInst] in $trunk_cells && [$net getName] ni $tap_nets} {
            break
        }
        if {!$inverted} {
            lappend found $net
        }
        if {[$driver getInst] in $trunk_cells} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $found
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set tap_nets [lmap net [concat [dict values $port_taps] [dict values $core_taps]] { $net getName }]
set level_rows {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL" || [$gated getName] ni [lmap net $leaf_nets { $net getName }]} {
        continue
    }
    set clock_pin [$gate findITerm CLK]
    set clock_name "[$gate getName]/CLK"
    set sinks [gated_sinks $gated]
    set before [gate_rise $clock_name]
    set sink_mean [expr {[tcl::mathop::+ {*}[lmap pin $sinks { gate_rise $pin }]] / [llength $sinks]}]
    set target [expr {2 * $before - $sink_mean}]

    # the ancestor whose arrival comes nearest the target, with room for one
    # more load
    set old_net [$clock_pin getNet]
    set best $old_net
    set best_error [expr {abs($before - $target)}]
    foreach net [lrange [gate_ancestors $old_net] 1 end] {
        if {[llength [loads_of $net]] >= $::env(MAX_FANOUT)} {
            continue
        }
        set driver [driver_of $net]
        set error [expr {abs([gate_rise "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best ne $old_net} {
        $clock_pin disconnect
        $clock_pin connect $best
        # a leaf buffer left with no load goes
        set driver [[driver_of $old_net] getInst]
        if {![llength [loads_of $old_net]] && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
    }
    lappend level_rows [list [$gate getName] [llength $sinks] $before $sink_mean [$best getName]]
}

estimate_parasitics -placement
puts [format "%-52s %5s %8s %8s %8s  %s" "gated branch" sinks "gate" "before" "after" "fed from"]
foreach row $level_rows {
    lassign $row name count before sink_mean source
    set sinks [gated_sinks [[[$block findInst $name] findITerm GCLK] getNet]]
    set after [expr {[tcl::mathop::+ {*}[lmap pin $sinks { gate_rise $pin }]] / [llength $sinks]}]
    puts [format "%-52s %5d %8.3f %8.3f %8.3f  %s" $name $count $before $sink_mean $after $source]
}
