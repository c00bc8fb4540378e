# Buffer depth and recovery/removal slack of every reset net tree, at one corner

source [file join $::env(PROJECT_ROOT) flow load.tcl]

# Sources
# A source is a glob on instance names, matched after the synthesis suffix
# ($_DFF...) is cut off. Every instance that matches is one root, and the
# roots of one pattern share a row.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set instance_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict lappend instance_names [lindex [split $name \$] 0] $name
}
if {![info exists ::env(RESET_SOURCES)] || ![llength $::env(RESET_SOURCES)]} {
    error "reset chains: RESET_SOURCES names no source"
}
set sources $::env(RESET_SOURCES)
set missing {}
foreach pattern $sources {
    if {![llength [dict keys $instance_names $pattern]]} {
        lappend missing $pattern
    }
}
if {[llength $missing]} {
    error "reset chains: no instance matches [join $missing {, }]"
}

set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
file mkdir $out

# Parasitics at this corner
# As in the final timing report, the nominal extraction is scaled by 1.12
# for the slow corner and 0.88 for the fast one.
set cap_unit [dict get {slow 1.12 typ 1 fast 0.88} [lindex [split $corner _] 0]]
set file [open $::env(EXTRACTED_SPEF)]
set spef [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $cap_unit PF" spef]} {
    error "reset chains: no *C_UNIT 1 PF line in $::env(EXTRACTED_SPEF)"
}
set file [open $out/reset_chains_$corner.spef w]
puts -nonewline $file $spef
close $file
unset spef
read_spef -name $corner $out/reset_chains_$corner.spef

# Modes
foreach mode {func shift bist} {
    set_mode $mode
    with_output_to_variable sdc_log { read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc }
    check_constraints $sdc_log
    set_propagated_clock [all_clocks]
}
foreach mode {func shift bist} {
    define_scene $mode -mode $mode -liberty $::env(SLOW_LIBS) -spef $corner
}
set_mode func

# Tree walk
# Buffers, inverters and the functional input (A0) of the test-mode reset
# bypass muxes pass the reset on. Every other input pin on the way is a sink,
# and a sink on a reset or set pin is counted as a reset pin.
set pass_masters {^sg13g2_(buf|inv|dlygate)}
set pass_instances {*bypass.u_mux}
set reset_terms {^(RESET_B|SET_B)$}

proc walk_tree {root} {
    global pass_masters pass_instances reset_terms microns
    set queue {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] {}]
        }
    }
    set tree [dict create buffers 0 wire 0.0 sinks 0 reset_pins {} depth -1 deepest {} path {}]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net path
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            dict set tree wire [expr {[dict get $tree wire] + [[$net getWire] getLength] / double($microns)}]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set passes [regexp $pass_masters $master]
            set bypass [expr {[string match $pass_instances [$inst getName]] && [[$iterm getMTerm] getName] eq "A0"}]
            if {$passes || $bypass} {
                if {$passes} {
                    dict incr tree buffers
                    set next [concat $path [list $inst]]
                } else {
                    set next $path
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $next]
                    }
                }
                continue
            }
            dict incr tree sinks
            if {[regexp $reset_terms [[$iterm getMTerm] getName]]} {
                set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
                dict lappend tree reset_pins $pin_name
                if {[llength $path] > [dict get $tree depth]} {
                    dict set tree depth [llength $path]
                    dict set tree deepest $pin_name
                    dict set tree path $path
                }
            }
        }
    }
    return $tree
}

# Buffer and other loads of each buffer on a path
proc stage_loads {path} {
    global pass_masters
    set stages {}
    foreach inst $path {
        set buffers 0
        set others 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[regexp $pass_masters [[[$load getInst] getMaster] getName]]} {
                    incr buffers
                } else {
                    incr others
                }
            }
        }
        lappend stages [list $buffers $others]
    }
    return $stages
}

# Longest run of buffers on a path that each drive the next and at most one
# more buffer, beside any sinks
proc serial_run {path} {
    set longest 0
    set run 0
    foreach stage [stage_loads $path] {
        lassign $stage buffers others
        set run [expr {$buffers >= 1 && $buffers <= 2 ? $run + 1 : 0}]
        set longest [expr {max($longest, $run)}]
    }
    return $longest
}

# A balanced tree of fanout 8 reaches n sinks in ceil(log8 n) levels, four
# for the largest reset net of this chip. A run of eight or more serial
# buffers is reported as a chain, and a tree more than twice as deep as the
# balanced one plus two levels as deep.
proc levels {count} {
    expr {$count > 1 ? int(ceil(log($count) / log(8))) : 0}
}

proc cell_summary {path} {
    set counts [dict create]
    foreach inst $path {
        dict incr counts [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
    }
    set parts {}
    dict for {master count} $counts {
        lappend parts "${count}x$master"
    }
    return [expr {[llength $parts] ? [join $parts +] : "-"}]
}

# Worst slack of one kind over a list of pins, in every mode
proc worst_slack {pins delay role} {
    set worst ""
    foreach mode {func shift bist} {
        foreach end [sta::find_timing_paths -to $pins -path_delay $delay -group_path_count [llength $pins] \
                -endpoint_path_count 1 -scene $mode] {
            if {[$end check_role] ne $role} {
                continue
            }
            set slack [expr {[$end slack] * 1e9}]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $mode]
            }
        }
    }
    if {$worst eq ""} {
        return "-"
    }
    return [format "%.3f %s" {*}$worst]
}

# Survey
set rows {}
foreach pattern $sources {
    set totals [dict create roots 0 buffers 0 wire 0.0 sinks 0 reset_pins {} depth -1 deepest {} path {}]
    foreach name [lsort [concat {*}[dict values [dict filter $instance_names key $pattern]]]] {
        set tree [walk_tree [$block findInst $name]]
        dict incr totals roots
        foreach key {buffers sinks} {
            dict incr totals $key [dict get $tree $key]
        }
        dict set totals wire [expr {[dict get $totals wire] + [dict get $tree wire]}]
        dict lappend totals reset_pins {*}[dict get $tree reset_pins]
        if {[dict get $tree depth] > [dict get $totals depth]} {
            foreach key {depth deepest path} {
                dict set totals $key [dict get $tree $key]
            }
        }
    }
    set pins {}
    foreach pin_name [dict get $totals reset_pins] {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "reset chains: the timer has no pin $pin_name"
        }
        lappend pins $pin
    }
    set depth [dict get $totals depth]
    set reset_count [llength $pins]
    if {!$reset_count} {
        set shape none
        dict set totals serial 0
        dict set totals recovery -
        dict set totals removal -
    } else {
        dict set totals serial [serial_run [dict get $totals path]]
        if {[dict get $totals serial] >= 8} {
            set shape chain
        } elseif {$depth > 2 * [levels $reset_count] + 2} {
            set shape deep
        } else {
            set shape tree
        }
        dict set totals recovery [worst_slack $pins max recovery]
        dict set totals removal [worst_slack $pins min removal]
    }
    dict set totals shape $shape
    lappend rows [list $pattern $totals]
}

# Table
puts [format "%-40s %5s %6s %6s %7s %6s %5s %6s %-34s %7s %5s %-16s %-16s" \
    source roots sinks resets buffers levels depth serial "deepest chain" wire_mm shape \
    "recovery $corner" "removal $corner"]
foreach row $rows {
    lassign $row pattern totals
    set resets [llength [dict get $totals reset_pins]]
    puts [format "%-40s %5d %6d %6d %7d %6d %5d %6d %-34s %7.2f %5s %-16s %-16s" \
        $pattern [dict get $totals roots] [dict get $totals sinks] $resets \
        [dict get $totals buffers] [levels $resets] [expr {max(0, [dict get $totals depth])}] [dict get $totals serial] [cell_summary [dict get $totals path]] \
        [expr {[dict get $totals wire] / 1000.0}] [dict get $totals shape] \
        [dict get $totals recovery] [dict get $totals removal]]
}

# Deepest sink of every source, with its worst recovery path
foreach row $rows {
    lassign $row pattern totals
    set deepest [dict get $totals deepest]
    if {$deepest eq ""} {
        continue
    }
    puts "deepest sink of $pattern: $deepest"
    puts "buffer/other loads along it: [lmap stage [stage_loads [dict get $totals path]] { join $stage / }]"
    foreach mode {func bist} {
        report_checks -to [sta::find_pin $deepest] -path_delay max -scene $mode -format full -digits 3
    }
}

# A layout built with reset trees must show no chain and no deep tree.
if {[info exists ::env(RESET_CHAINS_REQUIRE_TREES)] && $::env(RESET_CHAINS_REQUIRE_TREES)} {
    set flagged {}
    foreach row $rows {
        lassign $row pattern totals
        if {[dict get $totals shape] in {chain deep}} {
            lappend flagged "$pattern ([dict get $totals shape])"
        }
    }
    if {[llength $flagged]} {
        error "reset chains: [join $flagged {, }]"
    }
    puts "reset chains: no chain and no deep tree"
}
