# Hand-off views of the final layout
# Each corner's Liberty model is written in a session of its own, because a
# session with several corners loaded mixes their delays in the model. Each
# mode's SDC is written in its own session too, from the constraints that the
# session read.

source [file join [file dirname [info script]] load.tcl]

set out $::env(HANDOFF_OUT)

if {[info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) ne ""} {
    # timing model of this session's corner
    set corner $::env(HANDOFF_CORNER)
    read_spef $::env(HANDOFF_SPEF)
    report_checks -path_delay max -format end -group_path_count 3
    report_checks -path_delay min -format end -group_path_count 3
    write_timing_model -library_name $::env(TOP)_$corner $out/$::env(TOP)_$corner.lib
} else {
    # constraints of this session's mode
    write_sdc -map_hpins $out/$::env(TOP)_$::env(HANDOFF_MODE).sdc
}

if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) eq "func"} {
    # abstract of the die, with its bond pads as pins
    write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef

    # netlist, with and without supplies
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/$::env(TOP).v
    write_verilog -include_pwr_gnd $out/$::env(TOP).pwr.v
}
