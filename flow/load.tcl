# Libraries and layer values shared by every stage

source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

if {[info exists ::env(START_DB)] && $::env(START_DB) ne ""} {
    read_db $::env(START_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# Behind a built tree, port budgets count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
with_output_to_variable sdc_log { read_sdc $::env(MODE_SDC) }
puts $sdc_log
check_constraints $sdc_log
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
