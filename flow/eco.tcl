# Timing ECO on the routed database: repair with extracted parasitics

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

proc scene_slacks {} {
    foreach scene {func_slow func_fast shift_slow shift_fast bist_slow bist_fast} {
        puts [format "scene %-10s setup %8.3f  hold %8.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
extract_parasitics {*}$extract_args
scene_slacks

# Fillers make way for the new cells and are placed again afterwards.
remove_fillers
# Later rounds of the routed repair crash while placing their buffers, so
# one round is run.
repair_routed_timing -rounds 1 -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args $extract_args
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

extract_parasitics {*}$extract_args
scene_slacks
report_tns -digits 3
report_design_area
