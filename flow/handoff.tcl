# Hand-off views of the final layout
# Each corner's Liberty model and SDF are written in a session of their own,
# because a session with several corners loaded mixes their delays. Each
# mode's SDC is written in its own session too, from the constraints that the
# session read, and read back in another.

source [file join [file dirname [info script]] load.tcl]

set out $::env(HANDOFF_OUT)

if {[info exists ::env(HANDOFF_SDC_CHECK)] && $::env(HANDOFF_SDC_CHECK)} {
    # load.tcl has read the written SDC and stopped on any name that it could not find
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    puts "read back $::env(MODE_SDC): clocks $clocks"
} elseif {[info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) ne ""} {
    set corner $::env(HANDOFF_CORNER)
    read_spef $::env(HANDOFF_SPEF)
    set_propagated_clock [all_clocks]
    report_parasitic_annotation
    report_checks -path_delay max -format end -group_path_count 3
    report_checks -path_delay min -format end -group_path_count 3

    # timing model of this session's corner
    write_timing_model -library_name $::env(TOP)_$corner $out/$::env(TOP)_$corner.lib

    # Delays for the timed simulations. The case analysis of the functional mode
    # would leave the scan and BIST arcs without values, so those are computed too.
    write_sdf -divider / -digits 4 -compute_unused_arcs $out/$::env(TOP)_$corner.sdf
} else {
    # constraints of this session's mode
    write_sdc -map_hpins $out/$::env(TOP)_$::env(HANDOFF_MODE).sdc
}

if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) eq "func"} {
    # abstract of the die, with its bond pads as pins
    write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef

    # netlist without the physical-only cells, and with every cell and supply
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/$::env(TOP).v
    write_verilog -include_pwr_gnd $out/$::env(TOP).pwr.v
}
