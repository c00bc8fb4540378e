# Setup and hold repair in every mode at both corners, with the trees built

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc scene_slacks {} {
    foreach scene {func_slow func_fast shift_slow shift_fast bist_slow bist_fast} {
        puts [format "scene %-10s setup %8.3f  hold %8.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
scene_slacks

# Hold into the SRAMs needs the margin, because their hold times are long
# and the router adds little delay on these short nets.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Cells on paths with slack to spare go down in size, where the layout asks
# for it. The worst paths keep their slack.
if {[info exists ::env(REPAIR_AREA_RECOVERY)] && $::env(REPAIR_AREA_RECOVERY) ne ""} {
    repair_timing -recover_power 100 -setup_margin $::env(REPAIR_AREA_RECOVERY)
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
scene_slacks
report_tns -digits 3

check_supplies
check_endpoints

write_db  $::env(STAGE_OUT)/cts.odb
write_def $::env(STAGE_OUT)/cts.def
report_design_area
