# Die, pad ring and the four port tiles

source [file join [file dirname [info script]] load.tcl]

# core and die
# The core side is set from the placed cell area at 52% utilization. The core
# ring lies between the core and the pads, the bond pads and the seal ring
# outside them. Every core edge falls on both the row and the site grid, whose
# common step is 30.24 um.
set io_length   180.0
set io_offset   [expr {$::env(BONDPAD_SIZE) + $::env(SEALRING_OFFSET)}]
set grid_step   30.24
set core_low    [expr {ceil(($io_offset + $io_length + $::env(CORE_MARGIN)) / $grid_step) * $grid_step}]
set core_side   [expr {ceil($::env(CORE_SIDE) / 3.78) * 3.78}]
set core_high   [expr {$core_low + $core_side}]
set die_side    [expr {$core_high + $core_low}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_low $core_low $core_high $core_high]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# pad ring
# Supplies are named before the pads abut, so the ring segments join them.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Signal pads are found by the port on their pad pin, supply pads by kind and side.
set pad_of_port {}
set supply_pads {}
set all_pads {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    lappend all_pads [$inst getName]
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
        dict set pad_of_port [[$pad_pin getNet] getName] [$inst getName]
    } elseif {[regexp {_(north|east|south|west)_pad$} [$inst getName] -> side]} {
        dict set supply_pads $side $master [$inst getName]
    } else {
        error "pad [$inst getName] ($master) has neither a port nor a side"
    }
}

proc side_pads {order side pad_of_port supply_pads} {
    set names {}
    foreach item $order {
        if {[string match sg13g2_* $item]} {
            lappend names [dict get $supply_pads $side $item]
        } else {
            lappend names [dict get $pad_of_port $item]
        }
    }
    return $names
}

# North and south run west to east, east and west run south to north.
set link_bits {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_frame tx_frame tx_data[3] tx_data[2] tx_data[1] tx_data[0]}
proc link_pads {port bits} {
    lmap bit $bits { string cat p$port _ $bit }
}
set north [concat [lrange [link_pads 0 $link_bits] 0 4] sg13g2_IOPadVdd core_clk sg13g2_IOPadVss [lrange [link_pads 0 $link_bits] 5 9]]
set south [concat [lrange [link_pads 2 $link_bits] 0 4] sg13g2_IOPadVdd port_clk sg13g2_IOPadVss [lrange [link_pads 2 $link_bits] 5 9]]
set east  [concat test_mode scan_en sg13g2_IOPadIOVss sg13g2_IOPadIOVdd sg13g2_IOPadVss sg13g2_IOPadVdd [link_pads 1 $link_bits]]
set west  [concat [link_pads 3 $link_bits] sg13g2_IOPadVss sg13g2_IOPadVdd sg13g2_IOPadIOVss sg13g2_IOPadIOVdd rst_n spi_sclk spi_cs_n spi_mosi spi_miso]

place_pads -row IO_NORTH [side_pads $north north $pad_of_port $supply_pads]
place_pads -row IO_EAST  [side_pads $east  east  $pad_of_port $supply_pads]
place_pads -row IO_SOUTH [side_pads $south south $pad_of_port $supply_pads]
place_pads -row IO_WEST  [side_pads $west  west  $pad_of_port $supply_pads]
place_corners sg13g2_Corner
global_connect

# Supply pads break the kit's spacing rules where they abut another pad, so
# every gap keeps at least the narrowest filler.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 $all_pads -offset [list 5.0 [expr {-$::env(BONDPAD_SIZE)}]]
remove_io_rows

# port tiles
# Each corner holds one port's buffers, ingress on the die-edge side and egress
# inside, with their pin edges facing a horizontal channel. Port n sits in the
# corner named by tile_corner, and the macros are found by instance path. The
# two buffers of a tile may be of different masters, so every size is read
# from the macro's own master.
set channel       $::env(TILE_CHANNEL)
set tile_corner   {0 north_west 1 north_east 2 south_east 3 south_west}
set buffer_pattern {u_core.g_port\\?\[([0-3])\\?\].u_(ingress|egress)_buffer.u_sram}
set core_area    [[ord::get_db_block] getCoreArea]
set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
set core_west    [expr {[$core_area xMin] / double($dbu)}]
set core_east    [expr {[$core_area xMax] / double($dbu)}]
set core_south   [expr {[$core_area yMin] / double($dbu)}]
set core_north   [expr {[$core_area yMax] / double($dbu)}]

set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp "^$buffer_pattern\$" [$inst getName] -> port kind]} {
        error "macro [$inst getName] belongs to no port tile"
    }
    dict set buffers $port $kind $inst
}

set macros_found 0
dict for {port tile} $buffers {
    if {[dict size $tile] != 2} {
        error "port $port tile holds [dict keys $tile] only"
    }
    set outer_height [expr {[[[dict get $tile ingress] getMaster] getHeight] / double($dbu)}]
    set corner [dict get $tile_corner $port]
    dict for {kind inst} $tile {
        set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        # East macros keep a micron spare, because placement moves them onto the track grid.
        set x [expr {[string match *west $corner] ? $core_west : $core_east - $width - 1.0}]
        set outer [expr {$kind eq "ingress"}]
        if {[string match north* $corner]} {
            set y [expr {$outer ? $core_north - $height : $core_north - ($outer_height + $height) - $channel}]
            set orientation [expr {$outer ? "R0" : "MX"}]
        } else {
            set y [expr {$outer ? $core_south : $core_south + $outer_height + $channel}]
            set orientation [expr {$outer ? "MX" : "R0"}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        incr macros_found
    }
}
if {$macros_found != 8} {
    error "found $macros_found buffer macros, expected 8"
}

# Rows stop short of every macro, so no cell is placed against its edge.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Scan flops go in now, because the swap is unreliable once the grid exists.
source [file join [file dirname [info script]] scan_replace.tcl]

check_macros
write_db  $::env(STAGE_OUT)/floorplan.odb
write_def $::env(STAGE_OUT)/floorplan.def
