# Hold buffers that the routed layout no longer needs, removed as an ECO

source [file join [file dirname [info script]] load.tcl]
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# parasitics of each corner, from a fresh extraction of the routed layout
set file [open $::env(EXTRACTED_SPEF)]
set spef [read $file]
close $file
foreach {corner cap_unit} {slow 1.12 fast 0.88} {
    set scaled $spef
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $cap_unit PF" scaled]} {
        error "no *C_UNIT 1 PF line in $::env(EXTRACTED_SPEF)"
    }
    set file [open $::env(STAGE_OUT)/trim_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -name $corner $::env(STAGE_OUT)/trim_$corner.spef
}
unset spef scaled

foreach mode {func shift bist} {
    set_mode $mode
    with_output_to_variable sdc_log { read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc }
    check_constraints $sdc_log
    set_propagated_clock [all_clocks]
}
set scenes {}
foreach mode {func shift bist} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef fast
    lappend scenes ${mode}_slow ${mode}_fast
}
set_mode func

proc scene_slacks {} {
    foreach scene $::scenes {
        puts [format "scene %-10s setup %8.3f  hold %8.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
scene_slacks

# STA's pattern for a name as OpenDB gives it
proc sta_name {name} {
    string map {[ \\[ ] \\]} [string map {\\ ""} $name]
}

# Hold buffers with the timing ends they feed, directly or through other
# hold buffers. A buffer that feeds logic other than an end stays.
set candidates {}
set end_pins {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set ends {}
    set pending [list [[$inst findITerm X] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                lappend pending [[$load findITerm X] getNet]
            } else {
                lappend ends "[string map {\\ ""} [$load getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    dict set candidates [$inst getName] $ends
    lappend end_pins {*}$ends
}
set end_pins [lsort -unique $end_pins]
puts "hold trim: [dict size $candidates] hold buffers feed [llength $end_pins] pins"

# Each end's hold slack in every scene, and the delay that each hold buffer
# adds on the end's worst early path
set slack {}
set delay {}
set pin_objects [get_pins [lmap pin $end_pins { sta_name $pin }]]
foreach scene $scenes {
    foreach end [find_timing_paths -path_delay min -to $pin_objects -scenes $scene -endpoint_path_count 1 \
            -group_path_count [expr {[llength $end_pins] + 100}]] {
        set points [get_property $end points]
        set end_name [get_full_name [get_property $end endpoint]]
        dict set slack $end_name $scene [get_property $end slack]
        set previous ""
        foreach point $points {
            set pin [get_full_name [get_property $point pin]]
            set arrival [get_property $point arrival]
            if {[regexp {^(hold[^/]*)/X$} $pin -> cell] && $previous ne ""} {
                set added [expr {$arrival - $previous}]
                if {![dict exists $delay $cell $scene] || [dict get $delay $cell $scene] < $added} {
                    dict set delay $cell $scene $added
                }
            }
            set previous $arrival
        }
    }
}

# Greedy removal, the buffers with the most slack to spare first. Each end
# keeps HOLD_TRIM_MARGIN in every scene once the delays of all buffers
# removed ahead of it are taken off, and no driver takes more loads than
# the fanout limit. A hold buffer by a far load is also its repeater: once
# it is gone, its loads see about the slew at its input, or at the input of
# the first buffer of a removed chain, and that must stay within
# HOLD_TRIM_SLEW, the SRAM pins' limit with room for the typical corner.
set margin $::env(HOLD_TRIM_MARGIN)
set spare {}
dict for {cell ends} $candidates {
    set least [expr {[llength $ends] ? inf : -inf}]
    foreach end $ends {
        if {![dict exists $slack $end]} {
            set least -inf
            continue
        }
        dict for {scene end_slack} [dict get $slack $end] {
            if {![dict exists $delay $cell $scene]} {
                set least -inf
            } else {
                set least [expr {min($least, $end_slack - [dict get $delay $cell $scene])}]
            }
        }
    }
    lappend spare [list $cell $least]
}

# Loads on each net as the removals so far leave it; a removed buffer's
# output net joins its input net.
proc load_count {net_name} {
    global loads joined
    while {[dict exists $joined $net_name]} {
        set net_name [dict get $joined $net_name]
    }
    if {![dict exists $loads $net_name]} {
        set net [[ord::get_db_block] findNet $net_name]
        dict set loads $net_name [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
    }
    list $net_name [dict get $loads $net_name]
}

set budget $slack
set removed {}
set loads {}
set joined {}
set entry_slew {}
foreach entry [lsort -real -decreasing -index 1 $spare] {
    lassign $entry cell least
    if {$least < $margin} {
        break
    }
    set ends [dict get $candidates $cell]
    set fits 1
    foreach end $ends {
        dict for {scene end_slack} [dict get $budget $end] {
            if {$end_slack - [dict get $delay $cell $scene] < $margin} {
                set fits 0
            }
        }
    }
    set inst [$block findInst $cell]
    lassign [load_count [[[$inst findITerm A] getNet] getName]] input_net input_loads
    lassign [load_count [[[$inst findITerm X] getNet] getName]] output_net output_loads
    set fanout [expr {$input_loads - 1 + $output_loads}]
    set input_slew [expr {[dict exists $entry_slew $input_net] ? [dict get $entry_slew $input_net]
        : [get_property [get_pins $cell/A] slew_max]}]
    if {!$fits || $fanout > $::env(MAX_FANOUT) || $input_slew > $::env(HOLD_TRIM_SLEW)} {
        continue
    }
    dict set entry_slew $input_net $input_slew
    foreach end $ends {
        dict for {scene end_slack} [dict get $budget $end] {
            dict set budget $end $scene [expr {$end_slack - [dict get $delay $cell $scene]}]
        }
    }
    dict set loads $input_net $fanout
    dict set joined $output_net $input_net
    lappend removed $cell
}
puts "hold trim: [llength $removed] of [dict size $candidates] hold buffers can go"

# Each net's pins and each cell's master and place before the change
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# Each removed buffer's place and the loads it drove
set removed_loads {}
foreach cell $removed {
    set inst [$block findInst $cell]
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $removed} {
            lappend pins "[sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
    }
    dict set removed_loads $cell [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $pins]
}

# remove_buffers with no names strips every buffer, the clock trees too.
remove_fillers
global_route -start_incremental
if {[llength $removed]} {
    remove_buffers {*}[lmap cell $removed { sta_name $cell }]
}

# The slew at the input of a removed buffer can understate what its loads
# see without it, where a load is an SRAM pin. Loads that the estimate puts
# over HOLD_TRIM_SLEW get a buffer back in the removed one's place.
estimate_parasitics -placement
set restored 0
set done {}
dict for {cell entry} $removed_loads {
    lassign $entry location orient master pins
    set pins [lmap pin $pins { expr {[dict exists $done $pin] ? [continue] : $pin} }]
    if {![llength $pins] || [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]] <= $::env(HOLD_TRIM_SLEW)} {
        continue
    }
    lassign $location x y
    set repeater [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name hold_trim_repeater -net_name hold_trim_repeater]
    set repeater [$block findInst [get_full_name $repeater]]
    $repeater setOrient $orient
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    foreach pin $pins {
        dict set done $pin 1
    }
    incr restored
}
puts "hold trim: [expr {[llength $removed] - $restored}] hold buffers removed, $restored put back as repeaters"

# Nets whose pins changed lose their wires and are routed again.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        lappend touched $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "hold trim: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT)/trim_congestion.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $::env(STAGE_OUT)/trim_drc.rpt -verbose 1
check_antennas

check_supplies
check_endpoints
write_db  $::env(STAGE_OUT)/final.odb
write_def $::env(STAGE_OUT)/final.def
write_verilog $::env(STAGE_OUT)/final.v
report_design_area
