# Clock insertion delay and skew per clock, from a CTS or routed database
#
# Insertion is the latest arrival at a sink, counted from the clock's own
# port, so the pad is included. Skew is the spread of those late arrivals
# over every register, latch and macro clock pin of the clock. Limits come
# as CLOCK_LIMITS="clock:insertion_ns:skew_ns ...", and a clock over a limit,
# a clock with no sinks or an arrival that can't be read stops the run.
#
# A routed layout is timed on the extraction in EXTRACTED_SPEF, at the slow
# corner's wire capacitance (12% over the nominal extraction, as in the final
# timing). The layout tool's own extract_parasitics leaves the timer without
# wires until a SPEF is read back, so the report timed
# cells and pins alone up to release 3.0's first layout; a routed layout
# without the file stops the run.

source [file join $::env(PROJECT_ROOT) flow load.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        set routed 1
        break
    }
}
if {$routed} {
    if {![info exists ::env(EXTRACTED_SPEF)] || ![file exists $::env(EXTRACTED_SPEF)]} {
        error "clock report: the layout is routed, and EXTRACTED_SPEF names no extraction"
    }
    set file [open $::env(EXTRACTED_SPEF)]
    set spef [read $file]
    close $file
    if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT 1.12 PF" spef]} {
        error "clock report: no *C_UNIT 1 PF line in $::env(EXTRACTED_SPEF)"
    }
    set slow_spef [file rootname $::env(EXTRACTED_SPEF)]_slow.spef
    set file [open $slow_spef w]
    puts -nonewline $file $spef
    close $file
    unset spef
    read_spef $slow_spef
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

proc late_arrival {pin clock edge} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head "($clock $edge) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock report: unreadable arrival at [get_full_name $pin]: $text"
    }
    return $late
}

set limits {}
foreach item $::env(CLOCK_LIMITS) {
    lassign [split $item :] name insertion skew
    if {$skew eq "" || ![string is double $insertion] || ![string is double $skew]} {
        error "clock report: bad limit '$item', expected clock:insertion_ns:skew_ns"
    }
    dict set limits $name [list $insertion $skew]
}

set sink_pins [all_registers -clock_pins]
set failures 0
puts [format "%-10s %6s %9s %9s %9s %9s  %s" clock sinks source_ns min_ns insert_ns skew_ns result]
foreach clock_name [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set clock [get_clocks $clock_name]
    set source_pins [get_property $clock sources]
    if {[llength $source_pins] != 1} {
        error "clock report: $clock_name has [llength $source_pins] sources"
    }
    set source [lindex $source_pins 0]
    set source_arrival [late_arrival $source $clock_name ^]
    if {$source_arrival eq ""} {
        set source_arrival 0.0
    }
    set arrivals {}
    foreach pin $sink_pins {
        set late [late_arrival $pin $clock_name ^]
        if {$late ne ""} {
            lappend arrivals [list [expr {$late - $source_arrival}] [get_full_name $pin]]
        }
    }
    if {![llength $arrivals]} {
        if {[dict exists $limits $clock_name]} {
            error "clock report: $clock_name reaches no sink"
        }
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set result "no limit"
    if {[dict exists $limits $clock_name]} {
        lassign [dict get $limits $clock_name] max_insertion max_skew
        set result "within $max_insertion and $max_skew"
        if {$latest > $max_insertion || $skew > $max_skew} {
            set result "FAIL, limits $max_insertion and $max_skew"
            incr failures
        }
        dict unset limits $clock_name
    }
    puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f  %s" $clock_name [llength $arrivals] $source_arrival \
        $earliest $latest $skew $result]
    puts "           earliest $earliest_pin"
    puts "           latest   $latest_pin"
}
if {[dict size $limits]} {
    error "clock report: no clock named [dict keys $limits]"
}
if {$failures} {
    error "clock report: $failures clocks over their limits"
}
puts "clock report: every limited clock within its limits"
