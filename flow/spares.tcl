# Spare-cell islands and the revision's tie cells, before the clock trees

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Every row's occupied spans, from the cells that overlap it. Macros and
# pads count with the macro halo around them, so no spare sits in a channel
# mouth or against an SRAM's pins.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
    global rows occupied
    foreach row $rows {
        lassign $row bottom top
        if {$y1 <= $bottom || $y0 >= $top} {
            continue
        }
        dict lappend occupied $bottom [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] ? $halo : 0}]
    occupy [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# A free span of the given width in a row, nearest to x; an empty list if
# the row has none.
proc free_span {row x width} {
    global occupied
    lassign $row bottom top left right site
    set spans [lsort -integer -index 0 [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]]
    set best {}
    set best_distance inf
    set start $left
    foreach span [concat $spans [list [list $right $right]]] {
        lassign $span x0 x1
        set gap_start [expr {$left + int(ceil(($start - $left) / double($site))) * $site}]
        if {$x0 - $gap_start >= $width} {
            set place [expr {min(max($x, $gap_start), $x0 - $width)}]
            set place [expr {$left + (($place - $left) / $site) * $site}]
            if {$place < $gap_start} {
                set place $gap_start
            }
            set distance [expr {abs($place - $x)}]
            if {$distance < $best_distance} {
                set best $place
                set best_distance $distance
            }
        }
        set start [expr {max($start, $x1)}]
    }
    return $best
}

# Places a cell in the free span nearest to (x, y), searching rows outward,
# and holds it there. Returns the distance from (x, y) in um.
proc place_near {inst x y} {
    global rows row_height dbu
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance inf
    foreach row $rows {
        set dy [expr {abs([lindex $row 0] - $y)}]
        if {$dy >= $best_distance} {
            continue
        }
        set place [free_span $row $x $width]
        if {$place eq ""} {
            continue
        }
        set distance [expr {abs($place - $x) + $dy}]
        if {$distance < $best_distance} {
            set best [list $place [lindex $row 0] [lindex $row 5]]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName]"
    }
    lassign $best place bottom orient
    $inst setOrient $orient
    $inst setLocation $place $bottom
    $inst setPlacementStatus FIRM
    occupy $place $bottom [expr {$place + $width}] [expr {$bottom + $row_height}]
    return [expr {$best_distance / double($dbu)}]
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc input_pins {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Revision tie cells
# Each bit's two tie cells stand side by side in a row next to the cell that
# reads the bit, so that a later metal-only change moves the bit to the other
# tie cell with a short wire.
set revision_bits 0
set metal2 [[$db getTech] findLayer Metal2]
foreach inst [$block getInsts] {
    if {![string match $::env(REVISION_TIES) [$inst getName]] || ![string match *u_high [$inst getName]]} {
        continue
    }
    set prefix [string range [$inst getName] 0 end-6]
    set high $inst
    set low [$block findInst ${prefix}u_low]
    if {$low eq "NULL"} {
        error "spares: ${prefix}u_high has no u_low beside it"
    }
    set bit_net ""
    set reader ""
    set spare_tie ""
    foreach cell [list $high $low] {
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set loads [expr {[$iterm getNet] eq "NULL" ? {} : [loads_of [$iterm getNet]]}]
            if {$loads eq ""} {
                set spare_tie $iterm
            }
            foreach load $loads {
                if {$reader ne ""} {
                    error "spares: the revision bit of $prefix has more than one load"
                }
                set bit_net [$iterm getNet]
                set reader $load
            }
        }
    }
    if {$reader eq ""} {
        error "spares: neither tie cell of $prefix drives a load"
    }
    set box [[$reader getInst] getBBox]
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]

    # the row above or below the reader first, then its own row
    set reader_row [lsearch -exact -integer -index 0 $rows [$box yMin]]
    if {$reader_row < 0} {
        error "spares: [[$reader getInst] getName] stands on no row"
    }
    set placed 0
    foreach offset {1 -1 0 2 -2} {
        set row [lindex $rows [expr {$reader_row + $offset}]]
        if {$row eq ""} {
            continue
        }
        set place [free_span $row [$box xMin] $width]
        if {$place ne "" && abs($place - [$box xMin]) <= 20 * $dbu} {
            set bottom [lindex $row 0]
            $high setOrient [lindex $row 5]
            $low setOrient [lindex $row 5]
            $high setLocation $place $bottom
            $low setLocation [expr {$place + [[$high getMaster] getWidth]}] $bottom
            occupy $place $bottom [expr {$place + $width}] [expr {$bottom + $row_height}]
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "spares: no room for the tie cells of $prefix beside [[$reader getInst] getName]"
    }
    foreach cell [list $high $low] {
        $cell setPlacementStatus FIRM
        $cell setDoNotTouch 1
    }
    $bit_net setDoNotTouch 1

    # A Metal2 blockage over the unused tie pin keeps other nets off it, so
    # that a flip lands its Via1 there without moving a neighbour's wire.
    if {$spare_tie eq ""} {
        error "spares: $prefix has no unused tie output"
    }
    set pin [$spare_tie getBBox]
    odb::dbObstruction_create $block $metal2 [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
    incr revision_bits
}
puts "spares: $revision_bits revision bits, each with both tie cells beside its reader"
if {$revision_bits != $::env(REVISION_BITS)} {
    error "spares: found $revision_bits revision bits, expected $::env(REVISION_BITS)"
}

# Islands
# One island at the middle of every pitch-sized square of the core, or as
# near it as the SRAMs allow. Each holds the whole mix, with tie-low cells
# for every input, at most eight inputs to a tie cell.
set mix {}
foreach item $::env(SPARE_MIX) {
    if {![regexp {^(\w+):(\d+)$} $item -> master count] || [$db findMaster $master] eq "NULL"} {
        error "spares: bad mix entry '$item'"
    }
    lappend mix [$db findMaster $master] $count
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}
# Spare flops hang on the core clock ahead of its tree, so that they are
# clocked and timed like every other register and an ECO finds their clock
# already balanced. Their reset and data are tied low.
lassign [split $::env(SPARE_CLOCK) /] clock_driver clock_output
set spare_clock ""
foreach inst [$block getInsts] {
    if {[string match $clock_driver [$inst getName]]} {
        set spare_clock [[$inst findITerm $clock_output] getNet]
    }
}
if {$spare_clock eq "" || $spare_clock eq "NULL"} {
    error "spares: no net at $::env(SPARE_CLOCK)"
}

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {max(1, int(round(([$core xMax] - [$core xMin]) / double($pitch))))}]
set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y [expr {([$core yMax] - [$core yMin]) / double($columns)}]
set islands 0
set spares 0
set island_cells {}
set island_nets {}
set worst_offset 0.0
for {set row_index 0} {$row_index < $columns} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($row_index + 0.5) * $step_y)}]
        set island "r${row_index}c${column}"
        set inputs {}
        foreach {master count} $mix {
            set type [regsub {^sg13g2_} [$master getName] {}]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${island}_${type}_$n]
                set worst_offset [expr {max($worst_offset, [place_near $inst $x $y])}]
                lappend island_cells $inst
                foreach iterm [input_pins $inst] {
                    if {[[$iterm getMTerm] getName] eq $::env(SPARE_CLOCK_PIN)} {
                        $iterm connect $spare_clock
                    } else {
                        lappend inputs $iterm
                    }
                }
                incr spares
            }
        }
        for {set n 0} {$n * 8 < [llength $inputs]} {incr n} {
            set tie [odb::dbInst_create $block $tie_master spare_${island}_tie_$n]
            set worst_offset [expr {max($worst_offset, [place_near $tie $x $y])}]
            set net [odb::dbNet_create $block spare_${island}_tie_${n}_out]
            [$tie findITerm $tie_pin] connect $net
            foreach iterm [lrange $inputs [expr {$n * 8}] [expr {$n * 8 + 7}]] {
                $iterm connect $net
            }
            lappend island_cells $tie
            lappend island_nets $net
        }
        incr islands
    }
}
global_connect
foreach inst $island_cells {
    if {[$inst findITerm $::env(SPARE_CLOCK_PIN)] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach net $island_nets {
    $net setDoNotTouch 1
}
puts [format "spares: %d islands of %d spare cells each, %d in all, at most %.1f um from their island's centre" \
    $islands [expr {$spares / $islands}] $spares $worst_offset]

check_placement -verbose
write_db  $::env(STAGE_OUT)/spares.odb
write_def $::env(STAGE_OUT)/spares.def
report_design_area
