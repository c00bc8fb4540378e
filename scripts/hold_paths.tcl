# Hold paths by class, with the clock arrivals at both ends, in every mode at both corners

source [file join $::env(PROJECT_ROOT) flow load.tcl]
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}

set block [ord::get_db_block]
set out $::env(HOLD_OUT)
file mkdir [file dirname $out]

# Parasitics
# Without a SPEF the wires are estimated from the placement, as the tree
# stage's repair sees them. A nominal SPEF is scaled to each corner as in
# the routed repair and the final timing report.
set spef_corners {}
if {[info exists ::env(EXTRACTED_SPEF)] && $::env(EXTRACTED_SPEF) ne ""} {
    set file [open $::env(EXTRACTED_SPEF)]
    set spef [read $file]
    close $file
    foreach {corner cap_unit} {slow 1.12 fast 0.88} {
        set scaled $spef
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $cap_unit PF" scaled]} {
            error "hold paths: no *C_UNIT 1 PF line in $::env(EXTRACTED_SPEF)"
        }
        set file [open [file rootname $out]_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -name $corner [file rootname $out]_$corner.spef
        dict set spef_corners $corner [list -spef $corner]
    }
    unset spef scaled
} else {
    dict set spef_corners slow {}
    dict set spef_corners fast {}
}

foreach mode {func shift bist} {
    set_mode $mode
    with_output_to_variable sdc_log { read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc }
    check_constraints $sdc_log
    set_propagated_clock [all_clocks]
}
foreach mode {func shift bist} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) {*}[dict get $spef_corners slow]
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) {*}[dict get $spef_corners fast]
}
set_mode func
if {![dict size [dict get $spef_corners slow]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -placement
}

# Clock branch of a clock path: the deepest designed trunk cell on it, with
# a note where the path passes a clock switch or an SRAM clock lead
proc clock_branch {pins} {
    set branch -
    set notes {}
    foreach pin $pins {
        set inst [lindex [split [get_full_name $pin] /] 0]
        if {[regexp {^(port_clk_h_|core_clk_h_|port_clk_switch_|core_clk_tap_centre)} $inst]} {
            if {$branch eq "-"} {
                set branch [expr {[string match port_clk_switch_* $inst] ? [regsub {_leaf_\d+$} $inst {}] : [regsub {_\d+$} $inst {}]}]
            }
        } elseif {[string match *_clk_mux.u_clock_or $inst] || [string match *_clk_mux.u_*_gate.u_gate $inst]} {
            lappend notes switch
        } elseif {[string match sram_clock_lead_* $inst]} {
            lappend notes lead
        }
    }
    if {[llength $notes]} {
        append branch "+[join [lsort -unique $notes] +]"
    }
    return $branch
}

proc pin_of_master {pin} {
    if {[$pin is_top_level_port]} {
        return [list port ""]
    }
    list [get_property [$pin instance] ref_name] [get_property [$pin liberty_port] name]
}

# STA's pattern for a name as OpenDB or a list gives it
proc exact_pattern {name} {
    string map {[ \\[ ] \\]} [string map {\\ ""} $name]
}

# Class of a hold check, from its end pin and the start of its data path
proc path_class {end_pin start_pin role launch_branch capture_branch launch_clock capture_clock} {
    lassign [pin_of_master $end_pin] end_master end_port
    lassign [pin_of_master $start_pin] start_master start_port
    if {$role eq "removal" || $end_port in {RESET_B SET_B}} {
        return reset_removal
    }
    if {[string match RM_IHPSG13* $end_master]} {
        return sram_input
    }
    if {$end_port eq "SCD"} {
        return scan_shift
    }
    if {[string match RM_IHPSG13* $start_master]} {
        return sram_lead
    }
    if {$start_master eq "port"} {
        return input_port
    }
    if {[string match *switch* $launch_branch] || [string match *switch* $capture_branch]} {
        return clock_switch
    }
    if {$launch_clock ne $capture_clock} {
        return across_clocks
    }
    if {[regsub {\+.*} $launch_branch {}] eq [regsub {\+.*} $capture_branch {}]} {
        return same_branch
    }
    return across_branches
}

# One row for each end and scene
proc hold_rows {scene ends} {
    set rows {}
    foreach end $ends {
        set pins [[$end path] pins]
        set start [get_property $end startpoint]
        set start_index [lsearch -exact $pins $start]
        set launch_pins [lrange $pins [expr {$start_index + 1}] end]
        # clk_skew is the launch latency less the capture latency, CRPR and
        # the uncertainty, which the required time holds besides the margin.
        set capture_latency [expr {[$end target_clk_delay] * 1e9}]
        if {[$start is_top_level_port]} {
            set launch_latency -
            set data_delay [expr {[$end data_arrival_time] * 1e9}]
        } else {
            set launch_latency [expr {([$end clk_skew] + [$end target_clk_delay] + [$end data_required_time]
                - [$end target_clk_arrival] - [$end margin]) * 1e9}]
            set data_delay [expr {[$end data_arrival_time] * 1e9 - $launch_latency}]
            set launch_latency [format %.4f $launch_latency]
        }
        set end_pin [get_full_name [lindex $pins 0]]
        set start_pin [get_full_name $start]
        set capture_pins [expr {[$end target_clk_path] eq "NULL" ? {} : [[$end target_clk_path] pins]}]
        set launch_branch [clock_branch $launch_pins]
        set capture_branch [clock_branch $capture_pins]
        set launch_clock [expr {[$end source_clk] eq "NULL" ? "-" : [get_property [$end source_clk] name]}]
        set capture_clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_property [$end target_clk] name]}]
        set class [path_class [lindex $pins 0] $start [$end check_role] $launch_branch $capture_branch $launch_clock $capture_clock]
        lappend rows [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $scene $end_pin $start_pin \
            $class $launch_clock $capture_clock $launch_branch $capture_branch $launch_latency \
            $capture_latency $data_delay [expr {[$end margin] * 1e9}] [expr {[$end slack] * 1e9}]]
    }
    return $rows
}

# Hold cells of the repairs, each with the ends it feeds; these ends are
# then the ones reported.
set cell_ends {}
if {[info exists ::env(HOLD_CELLS_OUT)] && $::env(HOLD_CELLS_OUT) ne ""} {
    set file [open $::env(HOLD_CELLS_OUT) w]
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
        puts $file "[$inst getName]\t[[$inst getMaster] getName]\t[join $ends " "]"
        lappend cell_ends {*}$ends
    }
    close $file
}

# Ends below the limit, or every given end
set scenes {func_slow func_fast shift_slow shift_fast bist_slow bist_fast}
set limit [expr {[info exists ::env(HOLD_SLACK_LIMIT)] ? $::env(HOLD_SLACK_LIMIT) : 0.0}]
set to {}
if {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""} {
    set file [open $::env(HOLD_ENDPOINTS)]
    set cell_ends [split [string trim [read $file]] "\n"]
    close $file
}
if {[llength $cell_ends]} {
    set names [lsort -unique $cell_ends]
    set to [list -to [get_pins [lmap name $names { exact_pattern $name }]]]
    set limit 1e6
}
set file [open $out w]
puts $file [join {scene endpoint startpoint class launch_clock capture_clock launch_branch capture_branch \
    launch_latency capture_latency data_delay hold_time slack} "\t"]
foreach scene $scenes {
    set ends [find_timing_paths -path_delay min -slack_max $limit -group_path_count 20000 -endpoint_path_count 1 \
        -scenes $scene {*}$to]
    set rows [hold_rows $scene $ends]
    puts "hold paths: $scene [llength $rows] ends"
    if {[llength $rows]} {
        puts $file [join $rows "\n"]
    }
}
close $file

