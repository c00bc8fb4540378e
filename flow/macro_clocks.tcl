# SRAM clock lead
# The macro's access takes most of a 7.5 ns core cycle, so each macro clock
# pin pair is fed MACRO_CLOCK_LEAD ahead of the earliest of its 32 read-back
# registers. The pins move up their own tree to the nearest net of the same
# polarity that is early enough, and delay buffers make up the rest. The walk
# stops below any gate, OR or mux, so a switched port stays on its switch.
#
# MACRO_CLOCK_LEADS, where a layout sets it, gives the lead of each macro
# port as MASTER:PORT=LEAD, in place of the one MACRO_CLOCK_LEAD for all. A
# port with a lead of 0 keeps its pins where the tree builder put them, on
# the leaf level of its read-back registers. A port that the list leaves out
# stops the run, so that no pin gets a lead by default.

set lead [expr {double($::env(MACRO_CLOCK_LEAD))}]
set port_leads {}
if {[info exists ::env(MACRO_CLOCK_LEADS)] && [string trim $::env(MACRO_CLOCK_LEADS)] ne ""} {
    foreach item $::env(MACRO_CLOCK_LEADS) {
        if {![regexp {^([^:=]+):([AB])=([0-9.]+)$} $item -> master port value] || ![string is double $value]} {
            error "macro clocks: bad lead '$item', expected MASTER:PORT=LEAD"
        }
        dict set port_leads $master:$port $value
    }
}
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_rise {pin_name} {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $pin_name] }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "macro clocks: no rising arrival at $pin_name"
    }
    return $late
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets above a clock pin with the pin's polarity, nearest first, each with
# the arrival at its driver
proc same_polarity_ancestors {net} {
    set found {}
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {!$inverted} {
            lappend found [list $net [late_rise [iterm_name $driver]]]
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

set block [ord::get_db_block]

# one more delay buffer at the end of a lead chain, and the chain's hookup
proc add_lead_delay {name_base chain_name x y} {
    upvar $chain_name chain
    global block delay_master
    set name "${name_base}_[llength $chain]"
    set inst [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation $x [expr {$y - 4 * [llength $chain] * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus PLACED
    lappend chain $inst
}

proc connect_lead {clock_pins source chain} {
    set feed $source
    foreach inst $chain {
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $feed
        set feed [[$inst findITerm X] getNet]
    }
    foreach pin $clock_pins {
        $pin disconnect
        $pin connect $feed
    }
}

set schedule {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set buffer [regsub {\.u_sram$} [$macro getName] {}]
    foreach port {A B} {
        set port_lead $lead
        if {[dict size $port_leads]} {
            set key "[[$macro getMaster] getName]:$port"
            if {![dict exists $port_leads $key]} {
                error "macro clocks: MACRO_CLOCK_LEADS gives no lead for $key"
            }
            set port_lead [dict get $port_leads $key]
            if {$port_lead == 0} {
                lappend schedule [list $buffer $port "-" "-" "(no lead)" 0]
                continue
            }
        }
        set clock_pins [list [$macro findITerm ${port}_CLK] [$macro findITerm ${port}_BIST_CLK]]
        set net [[lindex $clock_pins 0] getNet]
        # A pin pair on a clock switch's own macro OR gets its lead there.
        if {[string match *.u_macro_clock_or [[[driver_of $net] getInst] getName]]} {
            lappend schedule [list $buffer $port "-" "-" "(macro OR)" 0]
            continue
        }
        if {[[lindex $clock_pins 1] getNet] ne $net} {
            error "macro clocks: [$macro getName] ${port}_CLK and ${port}_BIST_CLK are on different nets"
        }
        set registers [get_pins -quiet "$buffer.[string tolower $port]_dout_q*/CLK"]
        if {[llength $registers] != 32} {
            error "macro clocks: $buffer port $port has [llength $registers] read-back registers"
        }
        set register_arrival [tcl::mathfunc::min {*}[lmap pin $registers { late_rise [get_full_name $pin] }]]
        set before [late_rise [iterm_name [lindex $clock_pins 0]]]
        set target [expr {$register_arrival - $port_lead}]

        set ancestors [same_polarity_ancestors $net]
        # With a fan-out limit, a net with no room for the two pins is passed over.
        if {[info exists ::env(MACRO_CLOCK_FANOUT)] && $::env(MACRO_CLOCK_FANOUT) ne ""} {
            set ancestors [concat [lrange $ancestors 0 0] [lmap ancestor [lrange $ancestors 1 end] {
                expr {[llength [loads_of [lindex $ancestor 0]]] + 2 <= $::env(MACRO_CLOCK_FANOUT) ? $ancestor : [continue]}
            }]]
        }
        set level [expr {[llength $ancestors] - 1}]
        foreach ancestor $ancestors {
            if {[lindex $ancestor 1] <= $target} {
                set level [lsearch -exact $ancestors $ancestor]
                break
            }
        }
        lassign [lindex $ancestors $level] source arrival
        set steps [expr {max(0, int(round(($target - $arrival) / $::env(CLOCK_DELAY_STEP))))}]

        set box [[lindex $clock_pins 0] getBBox]
        set x [$box xMin]
        set y [expr {[$box yMin] - 6 * [$block getDbUnitsPerMicron]}]
        set chain {}
        set name_base "sram_clock_lead_[regsub -all {\W} $buffer _]_${port}"
        for {set i 0} {$i < $steps} {incr i} {
            add_lead_delay $name_base chain $x $y
        }
        connect_lead $clock_pins $source $chain

        # The wire from the chosen net to the pins counts too: one more delay
        # while the pins come early by more than half a step, one fewer while
        # they come late by more.
        for {set round 0} {$round < 4} {incr round} {
            estimate_parasitics -placement
            set error [expr {$target - [late_rise [iterm_name [lindex $clock_pins 0]]]}]
            if {$error > $::env(CLOCK_DELAY_STEP) / 2.0} {
                add_lead_delay $name_base chain $x $y
            } elseif {$error < -$::env(CLOCK_DELAY_STEP) / 2.0 && [llength $chain]} {
                set last [lindex $chain end]
                set chain [lrange $chain 0 end-1]
                set output [[$last findITerm X] getNet]
                odb::dbInst_destroy $last
                odb::dbNet_destroy $output
            } elseif {$error < -$::env(CLOCK_DELAY_STEP) / 2.0 && $level < [llength $ancestors] - 1} {
                incr level
                set source [lindex $ancestors $level 0]
            } else {
                break
            }
            connect_lead $clock_pins $source $chain
        }

        # Fine lead
        # The last buffer of a chain drives the two macro pins, so its size
        # moves the lead by about 0.04 ns a size, where a buffer more or less
        # moves it by a whole step. A port fed straight from a tree net moves
        # one net up and takes one buffer, so that it has a last buffer.
        if {[info exists ::env(MACRO_CLOCK_FINE)] && $::env(MACRO_CLOCK_FINE) ne ""} {
            if {![llength $chain] && $level < [llength $ancestors] - 1} {
                incr level
                set source [lindex $ancestors $level 0]
                add_lead_delay $name_base chain $x $y
                connect_lead $clock_pins $source $chain
            }
            if {[llength $chain]} {
                set last [lindex $chain end]
                set best_master ""
                set best_error inf
                foreach size $::env(MACRO_CLOCK_FINE) {
                    $last swapMaster [[ord::get_db] findMaster $size]
                    estimate_parasitics -placement
                    set error [expr {abs($target - [late_rise [iterm_name [lindex $clock_pins 0]]])}]
                    if {$error < $best_error} {
                        set best_error $error
                        set best_master $size
                    }
                }
                $last swapMaster [[ord::get_db] findMaster $best_master]
            }
        }

        set steps [llength $chain]
        foreach inst $chain {
            set_dont_touch [get_cells [$inst getName]]
        }
        lappend schedule [list $buffer $port $register_arrival $before [$source getName] $steps]
    }
}

global_connect
estimate_parasitics -placement
puts [format "%-36s %-4s %9s %9s %9s %6s  %s" "macro clock lead" port registers before after delays "fed from"]
foreach row $schedule {
    lassign $row buffer port register_arrival before source steps
    set after [late_rise "$buffer.u_sram/${port}_CLK"]
    if {$register_arrival eq "-"} {
        puts [format "%-36s %-4s %9s %9s %9.3f %6d  %s" $buffer $port - - $after $steps $source]
        continue
    }
    puts [format "%-36s %-4s %9.3f %9.3f %9.3f %6d  %s" $buffer $port $register_arrival $before $after $steps $source]
}
