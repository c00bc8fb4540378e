# Core ring, TopMetal mesh, Metal1 rails and Metal5 straps over the buffers

source [file join [file dirname [info script]] load.tcl]

# supply nets of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring takes its current only from the eight core supply pads. Rails on
# Metal1 run the same way as Metal5, so they are fed by via stacks from the
# TopMetal1 straps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
    -core_offsets $::env(RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
    -offset $::env(STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
    -offset $::env(STRAP_OFFSET) -extend_to_core_ring
# The stacks to the rails are kept to RAIL_VIA_COLUMNS cuts across the
# strap. A stack as wide as the strap blocked every Metal2 track under it, and
# global routing overflowed in those columns along the SRAM pin edges, where
# every pin is reached on Metal2. A rail draws tens of microamperes at a
# stack, far below the current limit of even one cut.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $::env(RAIL_VIA_COLUMNS)
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# buffer grid
# The macros bring VDD!, VDDARRAY! and VSS! up on vertical Metal4 stripes.
# Horizontal Metal5 straps cross them and are tied up to TopMetal1.
set buffer_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend buffer_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name buffer_grid -macro -cells [lsort -unique $buffer_masters] -voltage_domains CORE \
    -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid buffer_grid -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
    -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid buffer_grid -layers {Metal4 Metal5}
add_pdn_connect -grid buffer_grid -layers {Metal5 TopMetal1}

pdngen

check_supplies
write_db $::env(STAGE_OUT)/grid.odb
write_def $::env(STAGE_OUT)/grid.def
