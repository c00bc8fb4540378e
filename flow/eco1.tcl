# ECO 1 on the released routed database: the BIST controller's clock-switch
# acknowledge follows its select, the AND of the eight switch acknowledges
# while the select asks for core_clk and their OR while it asks for port_clk.

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set out $::env(STAGE_OUT)

# lookups by name
proc find_insts {pattern count} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "eco1: $pattern matches [llength $found] instances, expected $count"
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc output_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {[llength $nets] != 1} {
        error "eco1: [$inst getName] has [llength $nets] connected outputs"
    }
    return [lindex $nets 0]
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the eight switch acknowledges, ingress buffers first, and the select
set ingress_acks [find_insts {u_core.g_port\[?\].u_ingress_clk_mux.selected_ack*} 4]
set egress_acks  [find_insts {u_core.g_port\[?\].u_egress_clk_mux.selected_ack*} 4]
set ack_nets {}
foreach inst [concat $ingress_acks $egress_acks] {
    lappend ack_nets [pin_net $inst Q]
}
set select_inst [lindex [find_insts {u_core.u_mbist.clk_sel_q*} 1] 0]
set select_net [pin_net $select_inst Q]

# Gates of the AND
# Walk forward from the acknowledges through gates fed only by them, and keep
# the set of acknowledges behind each net. The AND is the first net behind
# all eight.
set support [dict create]
foreach net $ack_nets {
    dict set support [$net getName] [list [$net getName]]
}
set grew 1
while {$grew} {
    set grew 0
    foreach name [dict keys $support] {
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(nand|nor|and|or)[2-4]_|^sg13g2_(inv|buf)_} [[$inst getMaster] getName]]} {
                continue
            }
            set behind {}
            set inside 1
            foreach input [input_iterms $inst] {
                set input_net [$input getNet]
                if {$input_net eq "NULL" || ![dict exists $support [$input_net getName]]} {
                    set inside 0
                    break
                }
                set behind [lsort -unique [concat $behind [dict get $support [$input_net getName]]]]
            }
            set result [[output_net $inst] getName]
            if {$inside && ![dict exists $support $result]} {
                dict set support $result $behind
                set grew 1
            }
        }
    }
}
set and_nets {}
dict for {name behind} $support {
    if {[llength $behind] != 8} {
        continue
    }
    set earlier 0
    foreach input [input_iterms [driver_inst [$block findNet $name]]] {
        if {[llength [dict get $support [[$input getNet] getName]]] == 8} {
            set earlier 1
        }
    }
    if {!$earlier} {
        lappend and_nets $name
    }
}
if {[llength $and_nets] != 1} {
    error "eco1: [llength $and_nets] nets combine all eight acknowledges: $and_nets"
}
set and_net [$block findNet [lindex $and_nets 0]]

# The net must be the AND: high with every acknowledge high, low with any one low.
proc logic_value {net values} {
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set inst [driver_inst $net]
    set inputs {}
    foreach input [input_iterms $inst] {
        lappend inputs [logic_value [$input getNet] $values]
    }
    regexp {^sg13g2_([a-z]+)} [[$inst getMaster] getName] -> function
    set ones [llength [lsearch -all $inputs 1]]
    set all [expr {$ones == [llength $inputs]}]
    set any [expr {$ones > 0}]
    switch $function {
        and  { return $all }
        nand { return [expr {!$all}] }
        or   { return $any }
        nor  { return [expr {!$any}] }
        buf  { return $any }
        inv  { return [expr {!$any}] }
    }
    error "eco1: no function for [[$inst getMaster] getName]"
}
for {set low -1} {$low < 8} {incr low} {
    set values [dict create]
    foreach net $ack_nets index {0 1 2 3 4 5 6 7} {
        dict set values [$net getName] [expr {$index != $low}]
    }
    if {[logic_value $and_net $values] != ($low < 0)} {
        error "eco1: [$and_net getName] is not the AND of the acknowledges (acknowledge $low low)"
    }
}
puts "eco1: AND of the acknowledges is net [$and_net getName], driven by [[driver_inst $and_net] getName]"
puts "eco1: select is net [$select_net getName]"

# Router state before the edits, for the incremental route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

# New gates
# OR of the acknowledges as NAND of two NOR4, and a mux that passes the AND
# while the select is high and the OR while it is low.
proc new_inst {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: could not create $name"
    }
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco1: could not create net $name"
    }
    return $net
}
proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}
set db [ord::get_db]

set loads {}
foreach iterm [$and_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set seen_net [new_net eco1_ack_seen]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $seen_net
}

set none_ingress [new_net eco1_ack_none_ingress]
set none_egress  [new_net eco1_ack_none_egress]
set any_net      [new_net eco1_ack_any]
set nor_ingress  [new_inst sg13g2_nor4_1 eco1_ack_nor_ingress]
set nor_egress   [new_inst sg13g2_nor4_1 eco1_ack_nor_egress]
set any_gate     [new_inst sg13g2_nand2_1 eco1_ack_or]
set select_mux   [new_inst sg13g2_mux2_1 eco1_ack_select]
foreach pin {A B C D} net [lrange $ack_nets 0 3] {
    connect $nor_ingress $pin $net
}
foreach pin {A B C D} net [lrange $ack_nets 4 7] {
    connect $nor_egress $pin $net
}
connect $nor_ingress Y $none_ingress
connect $nor_egress  Y $none_egress
connect $any_gate A $none_ingress
connect $any_gate B $none_egress
connect $any_gate Y $any_net
connect $select_mux A0 $any_net
connect $select_mux A1 $and_net
connect $select_mux S  $select_net
connect $select_mux X  $seen_net

# Placement in free sites
# Each new gate takes the filler run nearest to the centre of the cells it
# joins. Only those fillers are taken out, and the sites the gate leaves
# free get fillers again, so no other cell moves.
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    lappend fill_masters [$db findMaster $name]
}
set fill_count 0
set removed_fillers {}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc filler_rows {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    dict for {y fillers} $rows {
        dict set rows $y [lsort -integer -index 0 $fillers]
    }
    return $rows
}

proc place_beside {inst neighbours} {
    lassign [centre $neighbours] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y fillers} [filler_rows] {
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fillers $first 0]
            set end [lindex $fillers $first 1]
            set last $first
            while {$end - $start < $width && $last + 1 < $count && [lindex $fillers [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $fillers $last 1]
            }
            if {$end - $start < $width} {
                continue
            }
            set cost [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $y $start $end [lrange $fillers $first $last]]
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no free sites for [$inst getName]"
    }
    lassign $best cost y start end taken
    set orient [[lindex $taken 0 2] getOrient]
    foreach filler $taken {
        lappend ::removed_fillers [[lindex $filler 2] getName]
        odb::dbInst_destroy [lindex $filler 2]
    }
    $inst setOrient $orient
    $inst setLocation $start $y
    $inst setPlacementStatus PLACED

    # fillers back in the sites left over
    set x [expr {$start + $width}]
    foreach master $::fill_masters {
        while {$end - $x >= [$master getWidth]} {
            set filler [odb::dbInst_create $::block $master eco1_fill_[incr ::fill_count]]
            $filler setOrient $orient
            $filler setLocation $x $y
            $filler setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
        }
    }
    puts [format "eco1: %s at (%.2f, %.2f) %s, %.1f um from the centre of its neighbours" [$inst getName] \
        [expr {$start / 1000.0}] [expr {$y / 1000.0}] $orient [expr {$cost / 1000.0}]]
}

place_beside $nor_ingress $ingress_acks
place_beside $nor_egress $egress_acks
place_beside $any_gate [list $nor_ingress $nor_egress]
set mux_neighbours [list [driver_inst $and_net] $select_inst $any_gate]
foreach iterm $loads {
    lappend mux_neighbours [$iterm getInst]
}
place_beside $select_mux $mux_neighbours
puts "eco1: fillers taken out: [lsort $removed_fillers]"
global_connect
check_placement -verbose

# Routing of the touched nets
# Every net whose pins changed loses its wire and is routed again.
set touched [concat $ack_nets [list $select_net $and_net $seen_net $none_ingress $none_egress $any_net]]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/eco1_drc.rpt -verbose 1
check_antennas

check_supplies
write_db  $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
report_design_area
