# Every mode at the slow and the fast corner, so that one repair sees them all

foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}

# The first mode named takes the place of the one that load.tcl read.
# Behind a built tree every mode's clocks are propagated, also where the
# port budgets did not ask for the mean arrival.
foreach mode {func shift bist} {
    set_mode $mode
    with_output_to_variable sdc_log { read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc }
    check_constraints $sdc_log
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
foreach mode {func shift bist} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
set_mode func
