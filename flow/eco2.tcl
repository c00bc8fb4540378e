# Release 2.2: a metal-only ECO on release 2.1's routed database for the port
# clock's skew over every sink, timed with its wires.
#
# No cell is added, removed, resized or moved. A clock gate's clock input is
# reconnected to an earlier buffer of the same tree and polarity, never
# across a clock gate or a clock switch, and chosen nets get a least wire
# length (a detour) that delays what lies behind them. A net that loses a pin
# is cut at that pin: only its Via1, Metal2 and Via2 over the pin's cell go,
# and the rest of its wire stays as it was, so the upper layers keep their
# shapes. Every other touched net loses its wire and is routed again on the
# layers of ECO2_LAYERS. A wire that fails its least length stops the ECO.
#
# Settings (eco2.mk):
#   ECO2_RAISE   GATE:STEPS, the clock gates whose clock input moves STEPS
#                buffers up its tree (towards the clock's port)
#   ECO2_DETOUR  PIN:STEPS:UM, the net on PIN, or STEPS buffers above it,
#                gets UM microns more wire than it has before the ECO
#   ECO2_LAYERS  lowest and highest layer of the nets routed again
#   ECO2_ROUTING_HOOK  script that defines eco2_net_routing {net layers
#                length_um}, the router's own command for a net's layers and
#                least wire length

source [file join [file dirname [info script]] load.tcl]
source $::env(ECO2_ROUTING_HOOK)

set block [ord::get_db_block]
set out $::env(STAGE_OUT)

proc eco2_error {text} {
    error "eco2: $text"
}

# names as the netlist writes them, with the database's escaped brackets
proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        eco2_error "no instance $name"
    }
    return $inst
}

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco2_error "[$inst getName]/$pin is not connected"
    }
    return $iterm
}

proc driver_iterm {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        eco2_error "[$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# a non-inverting buffer of the library, the only cell a pin may move across
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        eco2_error "[$inst getName] has [llength $inputs] connected inputs"
    }
    return [lindex $inputs 0]
}

# the net STEPS buffers above NET
proc net_above {net steps} {
    for {set step 0} {$step < $steps} {incr step} {
        set driver [[driver_iterm $net] getInst]
        if {![is_buffer $driver]} {
            eco2_error "[$driver getName] above [$net getName] is no buffer"
        }
        set net [[buffer_input $driver] getNet]
    }
    return $net
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / 1000.0}]
}

# A wire as a list of paths, each {layer type rule ops}, with ops as
# {POINT x y}, {POINT_EXT x y ext}, {TECH_VIA via}, {VIA via} or
# {RECT x1 y1 x2 y2}. Only wires of plain paths are handled: a junction, a
# short, a virtual wire or a terminal in the wire stops the ECO.
proc decode_wire {wire} {
    set names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set name [lindex $names $op]
        switch $name {
            PATH {
                if {$path ne ""} {
                    lappend paths $path
                }
                set path [list [$decoder getLayer] [$decoder getWireType] "" {}]
            }
            RULE {
                lset path 2 [$decoder getRule]
            }
            POINT {
                lset path 3 [concat [lindex $path 3] [list [concat POINT [$decoder getPoint]]]]
            }
            POINT_EXT {
                lset path 3 [concat [lindex $path 3] [list [concat POINT_EXT [$decoder getPoint_ext]]]]
            }
            TECH_VIA {
                lset path 3 [concat [lindex $path 3] [list [list TECH_VIA [$decoder getTechVia]]]]
            }
            VIA {
                lset path 3 [concat [lindex $path 3] [list [list VIA [$decoder getVia]]]]
            }
            RECT {
                lset path 3 [concat [lindex $path 3] [list [concat RECT [$decoder getRect]]]]
            }
            default {
                eco2_error "[[$wire getNet] getName]: its wire holds a $name, which the cut can't rewrite"
            }
        }
    }
    if {$path ne ""} {
        lappend paths $path
    }
    return $paths
}

proc encode_wire {net paths} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        lassign $path layer type rule ops
        if {$rule eq ""} {
            $encoder newPath $layer $type
        } else {
            $encoder newPath $layer $type $rule
        }
        foreach item $ops {
            switch [lindex $item 0] {
                POINT     { $encoder addPoint [lindex $item 1] [lindex $item 2] }
                POINT_EXT { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
                TECH_VIA  { $encoder addTechVia [lindex $item 1] }
                VIA       { $encoder addVia [lindex $item 1] }
                RECT      { $encoder addRect {*}[lrange $item 1 4] }
            }
        }
    }
    $encoder end
}

# The cut: the old net's Via1, Metal2 and Via2 shapes that lie wholly over
# the moved pin's cell go, so that the pin can be reached again on Metal2,
# and the rest of the wire stays as it was.
proc cut_at_pin {net iterm} {
    set cell [[$iterm getInst] getBBox]
    set kept {}
    set cut {}
    foreach path [decode_wire [$net getWire]] {
        lassign $path layer type rule ops
        set low [expr {[$layer getName] in {Metal1 Metal2}}]
        set inside 1
        foreach item $ops {
            switch [lindex $item 0] {
                POINT - POINT_EXT {
                    lassign [lrange $item 1 2] x y
                    if {$x < [$cell xMin] || $x > [$cell xMax] || $y < [$cell yMin] || $y > [$cell yMax]} {
                        set inside 0
                    }
                }
                TECH_VIA - VIA {
                    if {[[[lindex $item 1] getTopLayer] getName] ni {Metal2 Metal3}} {
                        set low 0
                    }
                }
            }
        }
        if {$low && $inside} {
            lappend cut [$layer getName]
        } else {
            lappend kept $path
        }
    }
    if {[lsearch $cut Metal1] < 0} {
        eco2_error "[$net getName] has no Via1 on [[$iterm getInst] getName]"
    }
    encode_wire $net $kept
    puts [format "eco2: %s cut at %s/%s: %d shapes taken off (%s)" [$net getName] [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [llength $cut] $cut]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

# Nets routed again, each with its least length (0 for none) and whether it
# loses its wire first.
set rerouted [dict create]
set cut_nets {}

# A clock gate's clock input moves up its tree by so many buffers. The tree's
# cells and nets are dont_touch, which stays as it was.
foreach item $::env(ECO2_RAISE) {
    lassign [split $item :] name steps
    set gate [find_inst $name]
    set clock_pin [iterm_of $gate CLK]
    set old [$clock_pin getNet]
    set net [net_above $old $steps]
    puts [format "eco2: %s/CLK from %s (%.1f um) to %s (%.1f um)" $name [$old getName] [wire_length $old] \
        [$net getName] [wire_length $net]]
    set held [list [$gate isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
    $gate setDoNotTouch 0
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $net
    cut_at_pin $old $clock_pin
    lappend cut_nets $old
    $gate setDoNotTouch [lindex $held 0]
    $old setDoNotTouch [lindex $held 1]
    $net setDoNotTouch [lindex $held 2]
    dict set rerouted [$net getName] {0 destroy}
}


# Detours: the least length is the net's length before the ECO and the
# microns asked.
foreach item $::env(ECO2_DETOUR) {
    if {![regexp {^(.+)/([^/:]+):([0-9]+):([0-9.]+)$} $item -> inst_name pin steps extra]} {
        eco2_error "bad detour '$item', expected INSTANCE/PIN:STEPS:UM"
    }
    set net [net_above [[iterm_of [find_inst $inst_name] $pin] getNet] $steps]
    set length [wire_length $net]
    puts [format "eco2: detour on %s (%s/%s, %d up): %.1f um of wire, at least %.1f um asked" [$net getName] \
        $inst_name $pin $steps $length [expr {$length + $extra}]]
    if {[dict exists $rerouted [$net getName]]} {
        eco2_error "[$net getName] is asked for twice"
    }
    dict set rerouted [$net getName] [list [expr {$length + $extra}] destroy]
}

dict for {name item} $rerouted {
    lassign $item length how
    set net [$block findNet $name]
    eco2_net_routing $net $::env(ECO2_LAYERS) $length
    set wire [$net getWire]
    if {$how eq "destroy" && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The detailed router trims a wire that ends at no pin, so a cut net is
# special while the router runs: it stands as it is, an obstacle to the
# others.
foreach net $cut_nets {
    $net setSpecial
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/eco2_drc.rpt -verbose 1
foreach net $cut_nets {
    $net clearSpecial
}

dict for {name item} $rerouted {
    set length [lindex $item 0]
    set net [$block findNet $name]
    puts [format "eco2: net %s routed again, %.1f um (at least %.1f asked)" $name [wire_length $net] $length]
    if {[wire_length $net] + 0.5 < $length} {
        eco2_error "$name is [wire_length $net] um long, under the $length um asked"
    }
}
check_antennas
check_supplies
write_db  $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
report_design_area
