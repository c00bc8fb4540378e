# Metal-only trial on a copy of release 2.3's routed database

source [file join [file dirname [info script]] load.tcl]
source $::env(NET_LAYERS_HOOK)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(STAGE_OUT)

proc trial_error {text} {
    error "metal trial: $text"
}

# names as the netlist writes them, with the database's escaped brackets
proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        trial_error "no instance $name"
    }
    return $inst
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc drivers_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Layers that a wire draws on: the cuts of its vias, and the routing layer
# of every path with a segment or a patch. A path of one point that only
# starts a via stack on a pin draws no metal of its own.
proc wire_layers {wire} {
    set layers {}
    if {$wire eq "NULL"} {
        return $layers
    }
    set names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set points 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch [lindex $names $op] {
            PATH {
                set layer [[$decoder getLayer] getName]
                set points 0
            }
            JUNCTION - SHORT - VWIRE {
                set layer [[$decoder getLayer] getName]
                set points 1
            }
            POINT - POINT_EXT {
                if {[incr points] >= 2} {
                    lappend layers $layer
                }
            }
            RECT {
                lappend layers $layer
            }
            TECH_VIA {
                lappend layers [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]
            }
            VIA {
                lappend layers [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]
            }
        }
    }
    return [lsort -unique $layers]
}

# The routing layers of a range such as Metal2-Metal3, each with the cut
# below it, so Metal2-Metal2 gives Via1 and Metal2.
proc layers_of_range {range} {
    lassign [split $range -] low high
    set low  [[$::tech findLayer $low] getRoutingLevel]
    set high [[$::tech findLayer $high] getRoutingLevel]
    set layers {}
    foreach layer [$::tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= $low && $level <= $high} {
            lappend layers [$layer getName] [[$layer getLowerLayer] getName]
        }
    }
    return $layers
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double($::dbu)}]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# Slacks before the edit, on wires estimated from the placement
estimate_parasitics -placement

global_route -start_incremental

# nets that the router draws again, with their layers
set rerouted [dict create]
# nets that lose their whole wire and get none back
set cleared {}

# Revision bit flip
# The bit's reader moves to the other tie cell of its pair. The new net had
# no wire, and the old one keeps the tie cell alone, so its wire goes.
foreach prefix $::env(TRIAL_FLIP) {
    set high [find_inst ${prefix}.u_high]
    set low  [find_inst ${prefix}.u_low]
    set high_net [[$high findITerm L_HI] getNet]
    set low_net  [[$low findITerm L_LO] getNet]
    if {$high_net eq "NULL" || $low_net eq "NULL"} {
        trial_error "a tie cell of $prefix has no net"
    }
    set high_loads [loads_of $high_net]
    set low_loads  [loads_of $low_net]
    if {[llength $high_loads] + [llength $low_loads] != 1} {
        trial_error "$prefix has [llength $high_loads] loads on u_high and [llength $low_loads] on u_low, expected one in all"
    }
    if {[llength $high_loads]} {
        lassign [list $high_net $low_net 1 0] old new before after
    } else {
        lassign [list $low_net $high_net 0 1] old new before after
    }
    set reader [lindex [concat $high_loads $low_loads] 0]
    set held [list [$old isDoNotTouch] [$new isDoNotTouch] [[$reader getInst] isDoNotTouch]]
    $old setDoNotTouch 0
    $new setDoNotTouch 0
    [$reader getInst] setDoNotTouch 0
    puts [format "metal trial: %s from %s (%.1f um) to %s, bit %d to %d" [pin_name $reader] [$old getName] \
        [wire_length $old] [$new getName] $before $after]
    $reader disconnect
    $reader connect $new
    $old setDoNotTouch [lindex $held 0]
    $new setDoNotTouch [lindex $held 1]
    [$reader getInst] setDoNotTouch [lindex $held 2]
    lappend cleared $old
    dict set rerouted [$new getName] $::env(TRIAL_FLIP_LAYERS)
}

# Spare buffer in series
# The buffer goes ahead of the load nearest to it that is a data pin of a
# logic cell, on a signal net with setup slack to spare. The net's wire must
# lie on the spare layers already, since it is routed again on them.
set spare_layers [layers_of_range $::env(TRIAL_SPARE_LAYERS)]
foreach spare_name $::env(TRIAL_SPARE) {
    set spare [find_inst $spare_name]
    if {![string match sg13g2_buf_* [[$spare getMaster] getName]]} {
        trial_error "$spare_name is [[$spare getMaster] getName], not a buffer"
    }
    set input  [$spare findITerm A]
    set output [$spare findITerm X]
    set tie_net [$input getNet]
    if {$tie_net eq "NULL" || ![string match spare_*_tie_*_out [$tie_net getName]]} {
        trial_error "$spare_name/A is on no spare tie net"
    }
    if {[$output getNet] ne "NULL" && [llength [loads_of [$output getNet]]]} {
        trial_error "$spare_name/X is in use already"
    }
    set tie_layers [wire_layers [$tie_net getWire]]
    if {[llength [lmap layer $tie_layers { expr {$layer in $spare_layers ? [continue] : $layer} }]]} {
        trial_error "[$tie_net getName] has wire on $tie_layers, outside $::env(TRIAL_SPARE_LAYERS)"
    }

    set origin [$spare getBBox]
    set x0 [expr {([$origin xMin] + [$origin xMax]) / 2}]
    set y0 [expr {([$origin yMin] + [$origin yMax]) / 2}]
    set reach [expr {$::env(TRIAL_SPARE_REACH) * $dbu}]
    set best {}
    set best_distance inf
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x0) + abs(([$box yMin] + [$box yMax]) / 2 - $y0)}]
        if {$distance > $reach || $distance >= $best_distance} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
            || ![string match sg13g2_* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [$net isSpecial]
                || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK GATE}} {
                continue
            }
            set drivers [drivers_of $net]
            if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] isDoNotTouch]
                || [string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
                continue
            }
            set layers [wire_layers [$net getWire]]
            if {![llength $layers] || [llength [lmap layer $layers { expr {$layer in $spare_layers ? [continue] : $layer} }]]} {
                continue
            }
            set slack [get_property [get_pins [pin_name $iterm]] slack_max]
            if {$slack eq "" || $slack < $::env(TRIAL_SLACK_MIN)} {
                continue
            }
            set best [list $iterm $net $slack]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        trial_error "no load within $::env(TRIAL_SPARE_REACH) um of $spare_name on a net that the trial may route"
    }
    lassign $best load net slack
    puts [format "metal trial: %s ahead of %s on %s (%d loads, %.1f um, %s), %.1f um away, setup slack %.3f ns" \
        $spare_name [pin_name $load] [$net getName] [llength [loads_of $net]] [wire_length $net] \
        [wire_layers [$net getWire]] [expr {$best_distance / double($dbu)}] $slack]

    set held [list [$spare isDoNotTouch] [$tie_net isDoNotTouch]]
    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    set spare_net [odb::dbNet_create $block [$net getName]_spare]
    $input disconnect
    $input connect $net
    if {[$output getNet] ne "NULL"} {
        $output disconnect
    }
    $output connect $spare_net
    $load disconnect
    $load connect $spare_net
    $spare setDoNotTouch [lindex $held 0]
    $tie_net setDoNotTouch [lindex $held 1]
    foreach touched [list $net $spare_net $tie_net] {
        dict set rerouted [$touched getName] $::env(TRIAL_SPARE_LAYERS)
    }
}

# Route
# Every touched net loses its wire, and the router draws them one layer range
# at a time. Every other net is special meanwhile, so it stands as an
# obstacle. Left free, a neighbour of the flipped bit was drawn again on
# Metal3 to clear a Metal2 short. Held, the bit's own net took two Metal3
# jumps despite its layer setting, so the detailed route also gets the range
# as its bottom and top layers.
foreach net $cleared {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
dict for {name layers} $rerouted {
    set net [$block findNet $name]
    net_layers $net $layers
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

proc route_range {range} {
    set held {}
    foreach net [$::block getNets] {
        set name [$net getName]
        set own [expr {[dict exists $::rerouted $name] && [dict get $::rerouted $name] eq $range}]
        if {![$net isSpecial] && !$own && ([$net getWire] ne "NULL" || [dict exists $::rerouted $name])} {
            $net setSpecial
            lappend held $net
        }
    }
    lassign [split $range -] bottom top
    detailed_route -output_drc $::out/trial_drc_$range.rpt -verbose 1 -bottom_routing_layer $bottom -top_routing_layer $top
    foreach net $held {
        $net clearSpecial
    }
    puts "metal trial: nets on $range routed, [llength $held] others held"
}
foreach range [lsort -unique [dict values $rerouted]] {
    route_range $range
}

# each touched net on the layers it was given
dict for {name layers} $rerouted {
    set net [$block findNet $name]
    set drawn [wire_layers [$net getWire]]
    puts [format "metal trial: %s routed, %.1f um on %s" $name [wire_length $net] $drawn]
    if {![llength $drawn]} {
        trial_error "$name has no wire"
    }
    set outside [lmap layer $drawn { expr {$layer in [layers_of_range $layers] ? [continue] : $layer} }]
    if {[llength $outside]} {
        trial_error "$name has wire on $outside, outside $layers"
    }
}
foreach net $cleared {
    if {[$net getWire] ne "NULL"} {
        trial_error "[$net getName] kept a wire"
    }
}

check_antennas
check_supplies
write_db  $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
report_design_area
