# Global and detailed placement

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Synthesis buffers the wide nets before anything has a place, so those
# buffers go and repair builds them again from the placement.
remove_buffers

# Pads, corners and fillers are placed already; only the core cells move.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)
write_db  $::env(STAGE_OUT)/global.odb
write_def $::env(STAGE_OUT)/global.def

# Electrical repair before legalizing. This also builds the scan_en tree, and
# the reset trees where the layout has none of its own.
estimate_parasitics -placement
repair_design

# Reset trees of a layout that asks for them
if {[info exists ::env(RESET_TREE_SOURCES)] && $::env(RESET_TREE_SOURCES) ne ""} {
    source [file join [file dirname [info script]] reset_trees.tcl]
    hold_reset_trees
}
detailed_placement
check_placement -verbose

check_macros
check_supplies
check_endpoints

write_db  $::env(STAGE_OUT)/placed.odb
write_def $::env(STAGE_OUT)/placed.def
report_design_area
