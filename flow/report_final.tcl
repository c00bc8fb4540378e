# Timing of the final layout at one corner, every mode, on the extracted parasitics

source [file join [file dirname [info script]] load.tcl]

set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
file mkdir $out

# Parasitics at this corner
# The extraction holds the nominal model of the kit's rules. The slow corner
# is timed with the wire capacitance 12% above it and the fast corner 12%
# below, the RC corners of the sign-off's timing.
set cap_unit [dict get {slow 1.12 typ 1 fast 0.88} [lindex [split $corner _] 0]]
set file [open $::env(EXTRACTED_SPEF)]
set spef [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $cap_unit PF" spef]} {
    error "no *C_UNIT 1 PF line in $::env(EXTRACTED_SPEF)"
}
set file [open $out/$corner.spef w]
puts -nonewline $file $spef
close $file
unset spef
read_spef -name $corner $out/$corner.spef

# Modes
# Only this corner's libraries are loaded, so that no clock latency or
# cell delay of another corner leaks into the scene. Output ports get a path
# group of their own, so that each clock's worst register path shows too.
foreach mode {func shift bist} {
    set_mode $mode
    with_output_to_variable sdc_log { read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc }
    check_constraints $sdc_log
    set_propagated_clock [all_clocks]
    group_path -name outputs -to [all_outputs]
}
foreach mode {func shift bist} {
    define_scene $mode -mode $mode -liberty $::env(SLOW_LIBS) -spef $corner
}
set_mode func

# Worst slack of each kind of check
set kinds {setup output_setup recovery hold output_hold removal}
puts [format "%-16s %-6s %13s %13s %13s %13s %13s %13s" corner mode {*}$kinds]
foreach mode {func shift bist} {
    set worst [dict create]
    foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 1 -scene $mode] {
        set kind [string map {"output setup" output_setup "output hold" output_hold "latch setup" setup "latch hold" hold} \
            [$end check_role]]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
        }
    }
    set row [format "%-16s %-6s" $corner $mode]
    foreach kind $kinds {
        if {![dict exists $worst $kind]} {
            error "no $kind path in mode $mode"
        }
        append row [format " %13.3f" [dict get $worst $kind]]
    }
    puts $row
}

foreach mode {func shift bist} {
    puts "worst paths, $mode"
    report_checks -scene $mode -path_delay max -group_path_count 1 -format end -digits 3
    report_checks -scene $mode -path_delay min -group_path_count 1 -format end -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst slack by path class in every mode: SRAM reads start at a macro,
# SRAM inputs end at one, reset paths are recovery and removal checks, port
# paths start or end at a port, and logic is every other register path.
proc path_class {path} {
    set role [$path check_role]
    if {$role in {recovery removal}} {
        return reset
    }
    set start [$path startpoint]
    set end [$path endpoint]
    if {[sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $end]} {
        return port
    }
    if {[string match *u_sram/* [get_full_name $start]]} {
        return sram_read
    }
    if {[string match *u_sram/* [get_full_name $end]]} {
        return sram_input
    }
    return logic
}
set classes {sram_read sram_input logic reset port}
puts [format "%-16s %-6s %-4s %11s %11s %11s %11s %11s" class_slack mode kind {*}$classes]
set worst_paths {}
foreach mode {func shift bist} {
    foreach {kind delay} {max max min min} {
        set worst [dict create]
        foreach path [sta::find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max 2.0 -scene $mode] {
            set class [path_class $path]
            set slack [expr {[$path slack] * 1e9}]
            if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
            }
        }
        set row [format "%-16s %-6s %-4s" $corner $mode $kind]
        foreach class $classes {
            if {[dict exists $worst $class]} {
                append row [format " %11.3f" [lindex [dict get $worst $class] 0]]
                lappend worst_paths [format "%-6s %-4s %-10s %8.3f  %s -> %s" $mode $kind $class {*}[dict get $worst $class]]
            } else {
                append row [format " %11s" ">2.0"]
            }
        }
        puts $row
    }
}
puts "worst path of each class"
puts [join $worst_paths "\n"]
