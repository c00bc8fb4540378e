# Stage checks: each prints why it fails and stops the run

proc stage_fail {what lines} {
    foreach line [lrange $lines 0 19] {
        puts "  $line"
    }
    if {[llength $lines] > 20} {
        puts "  ... and [expr {[llength $lines] - 20}] more"
    }
    error "stage check failed: $what"
}

# A name in the constraints that matches nothing is read as a warning, so the
# log of read_sdc is searched for it.
proc check_constraints {log} {
    set unmatched [lsearch -all -inline -regexp [split $log "\n"] {not found|lists? is empty}]
    if {[llength $unmatched]} {
        stage_fail "the constraints name objects that do not exist" $unmatched
    }
}

proc check_endpoints {} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
    set lines [lsearch -all -inline -not -regexp [split [string trim $report] "\n"] {^\s*$}]
    if {[llength $lines]} {
        stage_fail "unclocked registers, unconstrained endpoints or loops" $lines
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name has orientation [$inst getOrient], not R0 or MX"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        stage_fail "illegal macro placement" $faults
    }
}

proc check_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
    if {[llength $faults]} {
        stage_fail "unconnected supply pins" $faults
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            stage_fail "the $net grid is broken" [list $message]
        }
    }
}
