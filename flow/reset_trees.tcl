# Reset trees: a balanced buffer tree on every net that a reset source drives

# Sinks are bisected along the longer side of their bounding box until each
# group holds at most RESET_TREE_FANOUT, and each group gets a buffer at its
# centre. The buffers' inputs are grouped the same way, level by level, up to
# one root buffer. Every reset pin then sits at the same depth, one more than
# log8 of the pin count, where synthesis and the electrical repair had strung
# the buffers into chains of up to 22. The trees are built after that repair
# and held from every later one, so each level's cell is sized for its load:
# the upper levels drive up to eight buffers across a tile or the die.

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc bisect {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}

# Synthesis leaves its own buffers on these nets, which placement keeps, so
# each net is flattened to its sinks first.
proc flatten_buffers {net} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            if {![llength [$output getITerms]]} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
            break
        }
    }
    return $removed
}

proc build_reset_tree {net} {
    global reset_tree_cells reset_tree_nets
    set block [ord::get_db_block]
    set limit $::env(RESET_TREE_FANOUT)
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [sink_point $iterm]
        }
    }
    if {[llength $points] <= $limit} {
        return 0
    }
    set level 0
    while {[llength $points] > 1} {
        incr level
        set cell [lindex [list $::env(RESET_LEAF_CELL) $::env(RESET_BRANCH_CELL) $::env(RESET_TRUNK_CELL)] [expr {min($level, 3) - 1}]]
        set master [[ord::get_db] findMaster $cell]
        set next {}
        set index 0
        foreach group [bisect $points $limit] {
            set name "reset_tree_[$net getId]_${level}_$index"
            set inst [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_out]
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point x y iterm
                $iterm disconnect
                $iterm connect $output
                incr sum_x $x
                incr sum_y $y
            }
            [$inst findITerm X] connect $output
            set count [llength $group]
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            lappend reset_tree_cells $inst
            lappend reset_tree_nets $output
            lappend next [sink_point [$inst findITerm A]]
            incr index
        }
        set points $next
    }
    foreach point $points {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $net
    }
    lappend reset_tree_nets $net
    return $level
}

# Packed trees
# Each buffer drives RESET_TREE_FANOUT loads where the placement allows, so a
# tree needs about one buffer for every seven pins. The sinks are cut into
# groups of exactly that many, nearest first, along the longer side of their
# box, and each level above is grouped the same way until the source's own
# net can take what is left. A register's Q keeps one load free for the scan
# chain that is stitched onto it later.
proc pack {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set cut [expr {($groups / 2) * $limit}]
    concat [pack [lrange $sorted 0 [expr {$cut - 1}]] $limit] [pack [lrange $sorted $cut end] $limit]
}

# Smallest buffer whose slowest load pin sees at most RESET_TREE_SLEW, sized
# from the leaves up so that each level sees its loads' final input pins
proc size_reset_buffers {levels} {
    set cells [lsort -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
    }}} $::env(RESET_BUFFER_CELLS)]
    set limit $::env(RESET_TREE_SLEW)
    estimate_parasitics -placement
    foreach level $levels {
        foreach inst $level {
            set loads [get_pins -quiet -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"]
            foreach cell $cells {
                replace_cell [get_cells [$inst getName]] $cell
                set slew 0.0
                foreach load $loads {
                    set slew [expr {max($slew, [get_property $load slew_max])}]
                }
                if {$slew <= $limit} {
                    break
                }
            }
        }
    }
}

proc build_packed_tree {net keep_free} {
    global reset_tree_cells reset_tree_nets reset_tree_levels
    set block [ord::get_db_block]
    set limit $::env(RESET_TREE_FANOUT)
    set master [[ord::get_db] findMaster $::env(RESET_LEAF_CELL)]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [sink_point $iterm]
        }
    }
    set level 0
    while {[llength $points] > $limit - $keep_free} {
        incr level
        set next {}
        set index 0
        foreach group [pack $points $limit] {
            set name "reset_tree_[$net getId]_${level}_$index"
            set inst [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_out]
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point x y iterm
                $iterm disconnect
                $iterm connect $output
                incr sum_x $x
                incr sum_y $y
            }
            [$inst findITerm X] connect $output
            set count [llength $group]
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            lappend reset_tree_cells $inst
            lappend reset_tree_nets $output
            dict lappend reset_tree_levels $level $inst
            lappend next [sink_point [$inst findITerm A]]
            incr index
        }
        set points $next
    }
    foreach point $points {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $net
    }
    lappend reset_tree_nets $net
    return $level
}

# Each source's output (a register's Q or the reset pad's core side), and the
# output of a test-mode bypass mux behind it
set reset_tree_cells {}
set reset_tree_nets {}
set reset_roots {}
set reset_sources {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [lindex [split [$inst getName] \$] 0]
    set matched 0
    foreach pattern $::env(RESET_TREE_SOURCES) {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    set output [$inst findITerm Q]
    if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
        set output [$inst findITerm p2c]
    }
    if {$output eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        error "reset trees: [$inst getName] drives no net"
    }
    lappend reset_sources [list $name [$output getNet]]
}
foreach source $reset_sources {
    lassign $source name net
    lappend reset_roots [list $name $net]

    # A bypass mux can sit behind buffers of synthesis or of the electrical
    # repair, where it would keep a chain of them in front of its own tree, so
    # the source's net is flattened before the mux is looked for.
    if {[info exists ::env(RESET_TREE_BYPASS_SEARCH)] && $::env(RESET_TREE_BYPASS_SEARCH) ne ""} {
        flatten_buffers $net
    }
    foreach iterm [$net getITerms] {
        if {[string match *bypass.u_mux [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
            lappend reset_roots [list $name [[[$iterm getInst] findITerm X] getNet]]
        }
    }
}
if {[llength $reset_roots] < [llength $::env(RESET_TREE_SOURCES)]} {
    error "reset trees: [llength $reset_roots] nets for [llength $::env(RESET_TREE_SOURCES)] sources"
}
set packed [expr {[info exists ::env(RESET_TREE_PACKED)] && $::env(RESET_TREE_PACKED) ne ""}]
set reset_tree_levels {}
foreach root $reset_roots {
    lassign $root name net
    set removed [flatten_buffers $net]
    set sinks [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
    if {$packed} {
        set keep_free 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
                set keep_free 1
            }
        }
        set levels [build_packed_tree $net $keep_free]
    } else {
        set levels [build_reset_tree $net]
    }
    puts [format "reset tree: %-40s %-12s %5d sinks, %d levels, %d buffers of synthesis removed" \
        $name [$net getName] $sinks $levels $removed]
}
global_connect
if {$packed} {
    size_reset_buffers [lmap level [lsort -integer [dict keys $reset_tree_levels]] { dict get $reset_tree_levels $level }]
    set sizes {}
    foreach inst $reset_tree_cells {
        dict incr sizes [[$inst getMaster] getName]
    }
    puts "reset trees: [llength $reset_tree_cells] buffers, $sizes"
}

# The nets of every tree, buffers added by the electrical repair included,
# are held from the timing repair, whose rebuffering strung them into chains.
proc hold_reset_trees {} {
    global reset_roots
    # Scan stitching still joins each register's own Q net, so only the nets
    # below the bypass muxes and the pad are held.
    set pending {}
    foreach root $reset_roots {
        set driver [lindex $root 1]
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && ([string match *bypass.u_mux [[$iterm getInst] getName]]
                    || [[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn")} {
                lappend pending $driver
            }
        }
    }
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net in $nets} {
            continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    set_dont_touch [get_nets [lmap net $nets { $net getName }]]
    puts "reset trees: [llength $nets] nets held from timing repair"
}
