# Clock insertion delay and skew per clock, from a CTS or routed database
#
# Insertion is the latest arrival at a sink, counted from the clock's own
# port, so the pad is included. Skew is the spread of those late arrivals
# over every register, latch and macro clock pin of the clock. Limits come
# as CLOCK_LIMITS="clock:insertion_ns:skew_ns ...", and a clock over a limit,
# a clock with no sinks or an arrival that can't be read stops the run.
#
# CLOCK_SINKS_OUT, where set, names a file that gets every sink of every
# clock with its arrival and the clock net and driver that feed it, and
# CLOCK_PATHS_OUT one that gets the path from the clock's port to each of the
# CLOCK_PATHS_COUNT earliest and latest sinks (default 5), pin by pin.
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

# the late arrival of a clock's rising edge at a pin on its path, of
# whichever transition the pin carries (r or f, as the tree inverts)
proc path_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head "($clock ^) "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    set line [lindex [split [string range $text [expr {$at + [string length $head]}] end] "\n"] 0]
    foreach {edge value} $line {
        if {[scan $value %f:%f early late] == 2} {
            return "$late $edge"
        }
    }
    error "clock report: unreadable arrival at [get_full_name $pin]: $text"
}

# the pins from a clock's source to a sink, each with its cell: each net's
# driver, and the driving cell's input that carries the clock, back to the
# port
proc clock_path {pin clock_name} {
    set path {}
    set at $pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $at]
        if {$net eq ""} {
            error "clock report: [get_full_name $at] is on no net"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net]
            if {$port eq ""} {
                error "clock report: [get_full_name $net] has no driver"
            }
            lappend path [list [path_arrival $port $clock_name] [get_full_name $port] port]
            return [lreverse $path]
        }
        set driver [lindex $driver 0]
        set inst [get_cells -of_objects $driver]
        set cell [get_property $inst ref_name]
        lappend path [list [path_arrival $driver $clock_name] [get_full_name $driver] $cell]
        set next ""
        foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            if {[lsearch -exact [lmap clock [get_property $input clocks] { get_name $clock }] $clock_name] >= 0} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            error "clock report: no input of [get_full_name $inst] carries $clock_name"
        }
        lappend path [list [path_arrival $next $clock_name] [get_full_name $next] $cell]
        set at $next
    }
    error "clock report: no port within 64 cells of [get_full_name $pin]"
}

set sinks_file ""
if {[info exists ::env(CLOCK_SINKS_OUT)] && $::env(CLOCK_SINKS_OUT) ne ""} {
    set sinks_file [open $::env(CLOCK_SINKS_OUT) w]
    puts $sinks_file "clock\tarrival_ns\tsink\tnet\tdriver"
}
set paths_file ""
set paths_count 5
if {[info exists ::env(CLOCK_PATHS_OUT)] && $::env(CLOCK_PATHS_OUT) ne ""} {
    set paths_file [open $::env(CLOCK_PATHS_OUT) w]
    if {[info exists ::env(CLOCK_PATHS_COUNT)] && $::env(CLOCK_PATHS_COUNT) ne ""} {
        set paths_count $::env(CLOCK_PATHS_COUNT)
    }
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
    if {$sinks_file ne ""} {
        foreach item $arrivals {
            lassign $item arrival name
            set net [get_nets -of_objects [get_pins $name]]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            puts $sinks_file [format "%s\t%.4f\t%s\t%s\t%s" $clock_name $arrival $name [get_full_name $net] \
                [expr {$driver eq "" ? "-" : [get_full_name [lindex $driver 0]]}]]
        }
    }
    if {$paths_file ne ""} {
        set count [llength $arrivals]
        set picks [lrange $arrivals 0 [expr {$paths_count - 1}]]
        lappend picks {*}[lrange $arrivals [expr {max($paths_count, $count - $paths_count)}] end]
        foreach item $picks {
            lassign $item arrival name
            puts $paths_file [format "%s sink %s at %.3f ns" $clock_name $name $arrival]
            foreach step [clock_path [get_pins $name] $clock_name] {
                lassign $step arrival pin what
                lassign $arrival at edge
                puts $paths_file [format "    %8s %s  %-70s %s" \
                    [expr {$at eq "" ? "-" : [format %.3f [expr {$at - $source_arrival}]]}] $edge $pin $what]
            }
        }
    }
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
foreach file [list $sinks_file $paths_file] {
    if {$file ne ""} {
        close $file
    }
}
if {[dict size $limits]} {
    error "clock report: no clock named [dict keys $limits]"
}
if {$failures} {
    error "clock report: $failures clocks over their limits"
}
puts "clock report: every limited clock within its limits"
