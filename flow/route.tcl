# Global route, antenna repair, fillers and detailed route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Nets of given cells' outputs held to layers of their own, such as the
# revision bits, which a later metal-only change moves on two masks
if {[info exists ::env(ROUTE_NET_LAYERS)] && $::env(ROUTE_NET_LAYERS) ne ""} {
    source $::env(NET_LAYERS_HOOK)
    foreach {pattern layers} $::env(ROUTE_NET_LAYERS) {
        set held 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    net_layers [$iterm getNet] $layers
                    incr held
                }
            }
        }
        if {!$held} {
            error "route: no net behind $pattern"
        }
        puts "route: $held nets behind $pattern on $layers"
    }
}

# Metal2 is kept lightest, because crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

global_route -guide_file $::env(STAGE_OUT)/route.guide -congestion_report_file $::env(STAGE_OUT)/congestion.rpt -verbose
write_db  $::env(STAGE_OUT)/global.odb

estimate_parasitics -global_routing
proc scene_slacks {} {
    foreach scene {func_slow func_fast shift_slow shift_fast bist_slow bist_fast} {
        puts [format "scene %-10s setup %8.3f  hold %8.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
scene_slacks

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# Fillers go in before the detailed route. Decap cells are left out, since
# they break the kit's Metal1 spacing rule (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt -verbose 1
check_antennas

check_supplies
write_db  $::env(STAGE_OUT)/routed.odb
write_def $::env(STAGE_OUT)/routed.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
scene_slacks
report_design_area
