# Shared tie cells for the constant loads

# The electrical repair gives every SRAM pin that is tied off a tie cell of its
# own, and timing-driven placement leaves a buffer tree on the tie net of the
# unused resets. We take every buffer and inverter off the constant nets, group
# the loads of each value by place and give each group one tie cell at its
# centre. The group size is the library's max_fanout, which the sign-off checks
# on tie outputs as on any other.

proc tie_cells {} {
    set cells {}
    foreach lib_pin [get_lib_pins -quiet */*/*] {
        if {[get_property $lib_pin direction] ne "output"} {
            continue
        }
        set value [get_property $lib_pin function]
        if {$value ne "0" && $value ne "1"} {
            continue
        }
        set cell [get_property [get_property $lib_pin lib_cell] name]
        if {[dict exists $cells $value] || [get_property [get_lib_cells */$cell] dont_use]} {
            continue
        }
        dict set cells $value [list [[ord::get_db] findMaster $cell] [get_property $lib_pin name]]
    }
    if {![dict exists $cells 0] || ![dict exists $cells 1]} {
        error "shared ties: the libraries have no usable tie-high and tie-low cell"
    }
    return $cells
}

# A buffer has one input and one output that repeats it, an inverter one that
# inverts it.
proc repeater_sense {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return ""
    }
    set output [lindex $outputs 0]
    set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$output getMTerm] getName]]
    if {$lib_pin eq ""} {
        return ""
    }
    set input [[[lindex $inputs 0] getMTerm] getName]
    switch -- [get_property [lindex $lib_pin 0] function] \
        $input { return [list 0 $output] } \
        "!$input" - "$input'" { return [list 1 $output] }
    return ""
}

# Loads of a constant net and the repeaters in front of them, as
# {x y iterm value} and {inst net}
proc constant_loads {net value} {
    set loads {}
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set sense [repeater_sense $inst]
        set output_net [expr {$sense eq "" ? "NULL" : [[lindex $sense 1] getNet]}]
        if {$sense ne "" && ![$inst isDoNotTouch] && $output_net ne "NULL" && ![llength [$output_net getBTerms]]
                && ![$output_net isDoNotTouch]} {
            lappend repeaters [list $inst $output_net]
            lassign [constant_loads $output_net [expr {$value ^ [lindex $sense 0]}]] more_loads more_repeaters
            lappend loads {*}$more_loads
            lappend repeaters {*}$more_repeaters
            continue
        }
        set box [$iterm getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            $iterm $value]
    }
    return [list $loads $repeaters]
}

# Loads are halved along the longer side of their box, at a multiple of the
# group size, so that nearly every group is full. A group that spans more than
# the given half perimeter is halved again.
proc tie_groups {loads size span} {
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $loads]
    if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set split [expr {$count <= $size ? $count / 2 : $size * max(1, round($count / (2.0 * $size)))}]
    concat [tie_groups [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
        [tie_groups [lrange $sorted $split end] $size $span]
}

proc share_ties {size span} {
    set block [ord::get_db_block]
    set cells [tie_cells]
    set values {}
    foreach {value cell} $cells {
        dict set values [[lindex $cell 0] getName] $value
    }

    # Constant loads, through any repeaters
    set loads {}
    set repeaters {}
    set old_ties {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $values $master] || [$inst isDoNotTouch]} {
            continue
        }
        set value [dict get $values $master]
        set output [$inst findITerm [lindex [dict get $cells $value] 1]]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
            continue
        }
        lassign [constant_loads $net $value] net_loads net_repeaters
        lappend loads {*}$net_loads
        lappend repeaters {*}$net_repeaters
        lappend old_ties [list $inst $net]
    }
    set old_count [llength $old_ties]

    # Clear the old ties and repeaters
    foreach load $loads {
        [lindex $load 2] disconnect
    }
    foreach pair [concat $repeaters $old_ties] {
        lassign $pair inst net
        odb::dbInst_destroy $inst
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    # One tie cell per group
    set new_count 0
    set new_nets {}
    foreach value {0 1} {
        lassign [dict get $cells $value] master pin
        set label [expr {$value ? "high" : "low"}]
        set value_loads [lsearch -all -inline -index 3 -exact $loads $value]
        if {![llength $value_loads]} {
            continue
        }
        set index 0
        foreach group [tie_groups $value_loads $size [expr {round($span * [$block getDbUnitsPerMicron])}]] {
            set name "shared_tie_${label}_$index"
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_out]
            lappend new_nets ${name}_out
            [$inst findITerm $pin] connect $net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load x y iterm
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group]
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            incr index
            incr new_count
        }
    }
    global_connect

    # Later electrical repairs would give every SRAM pin its own tie cell
    # again, so the shared nets are held from them.
    set_dont_touch [get_nets $new_nets]
    puts [format "shared ties: %d tie cells and %d repeaters on constant nets replaced by %d tie cells for %d loads" \
        $old_count [llength $repeaters] $new_count [llength $loads]]
}
