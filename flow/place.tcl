# Global and detailed placement

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Cells that every later step must leave as synthesis gave them, with the
# nets they drive, such as the revision's tie cells
if {[info exists ::env(KEEP_INSTANCES)] && $::env(KEEP_INSTANCES) ne ""} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::env(KEEP_INSTANCES) {
            if {[string match $pattern [$inst getName]]} {
                $inst setDoNotTouch 1
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        [$iterm getNet] setDoNotTouch 1
                    }
                }
                incr kept
            }
        }
    }
    if {!$kept} {
        error "place: no cell matches KEEP_INSTANCES"
    }
    puts "place: $kept cells kept as synthesis gave them"
}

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

# Tie cells shared by up to eight loads, with no buffers on constant nets.
# A group spans at most 200 um of half perimeter, which keeps each tie net
# below about 0.1 pF, a third of the library's capacitance limit.
if {[info exists ::env(PLACE_AREA_RECOVERY)] && $::env(PLACE_AREA_RECOVERY) eq "1"} {
    source [file join [file dirname [info script]] share_ties.tcl]
    share_ties 8 200
}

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
