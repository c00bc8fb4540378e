# Timing ECO on the routed database, timed on OpenROAD's extraction
# The router's own extraction keeps vias at a tenth of the technology LEF's
# resistance and reads more wire capacitance than the sign-off. This repair
# times the routed layout on the SPEF that OpenROAD extracted from its DEF
# with the kit's rules, scaled to each corner as in the final timing report.

source [file join [file dirname [info script]] load.tcl]
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# parasitics of each corner
set file [open $::env(EXTRACTED_SPEF)]
set spef [read $file]
close $file
foreach {corner cap_unit} {slow 1.12 fast 0.88} {
    set scaled $spef
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $cap_unit PF" scaled]} {
        error "no *C_UNIT 1 PF line in $::env(EXTRACTED_SPEF)"
    }
    set file [open $::env(STAGE_OUT)/routed_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -name $corner $::env(STAGE_OUT)/routed_$corner.spef
}
unset spef scaled

foreach mode {func shift bist} {
    set_mode $mode
    with_output_to_variable sdc_log { read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc }
    check_constraints $sdc_log
    set_propagated_clock [all_clocks]
}
foreach mode {func shift bist} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef fast
}
set_mode func

proc scene_slacks {} {
    foreach scene {func_slow func_fast shift_slow shift_fast bist_slow bist_fast} {
        puts [format "scene %-10s setup %8.3f  hold %8.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
scene_slacks

# Each net's pins and each cell's master and place before the repair
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# With ECO_SLEW_MARGIN, slew, capacitance and fanout are mended first on the
# extracted wires, with that margin in percent under each limit. Every mode
# holds test_mode and scan_en by case analysis, which leaves their nets out of
# every earlier repair, while the sign-off judges their slew too. They are
# freed for this repair alone.
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
    set test_inputs [concat [get_ports {test_mode scan_en}] [get_pins {u_test_mode_pad/p2c u_scan_en_pad/p2c}]]
    unset_case_analysis $test_inputs
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    set_case_analysis 0 $test_inputs
}
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move in the legalisation.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or whose cells moved, lose their wires and are
# routed again.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend moved $inst
    }
}
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $moved] cells new, resized or moved, [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT)/eco_congestion.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $::env(STAGE_OUT)/eco_drc.rpt -verbose 1
check_antennas

check_supplies
check_endpoints
write_db  $::env(STAGE_OUT)/final.odb
write_def $::env(STAGE_OUT)/final.def
write_verilog $::env(STAGE_OUT)/final.v
report_design_area
