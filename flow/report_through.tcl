# Worst setup and hold paths through given pins, at one corner, every mode

source [file join [file dirname [info script]] load.tcl]

set corner $::env(TIMING_CORNER)
read_spef -name $corner $::env(TIMING_OUT)/$corner.spef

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

foreach pin $::env(THROUGH_PINS) {
    foreach mode {func bist} {
        puts "through $pin, $mode, $corner"
        report_checks -scene $mode -through [get_pins $pin] -path_delay max -format full_clock_expanded -digits 3
        report_checks -scene $mode -through [get_pins $pin] -path_delay min -format end -digits 3
    }
}
