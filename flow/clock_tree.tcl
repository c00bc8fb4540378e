# Clock trees: designed trunks from the clock pads, leaves from the tree builder

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set core_west  [expr {[$core xMin] / double($dbu)}]

# Channel centres, measured from the core centre: a tile is one macro wide,
# and its channel lies one ingress macro height and half a channel in from
# the edge. The first ingress macro found gives the sizes.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_ingress_buffer.u_sram [$inst getName]]} {
        set ingress_master [$inst getMaster]
        break
    }
}
set macro_width  [expr {[$ingress_master getWidth] / double($dbu)}]
set macro_height [expr {[$ingress_master getHeight] / double($dbu)}]
set branch_x [expr {$centre_x - $core_west - $macro_width / 2.0}]
set branch_y [expr {$centre_y - $core_south - $macro_height - $::env(TILE_CHANNEL) / 2.0}]

set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set trunk_cells {}
set trunk_nets {}

# one trunk buffer at x, y (um) on the given net; returns its output net
proc trunk_buffer {name x y input_net} {
    global block dbu trunk_master trunk_cells trunk_nets
    set inst [odb::dbInst_create $block $trunk_master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    lappend trunk_nets $input_net
    return $output
}

# a straight run of buffers from one point to another, at most a pitch apart
proc trunk_run {prefix x0 y0 x1 y1 input_net} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_PITCH))))}]
    set net $input_net
    for {set i 1} {$i <= $steps} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
        set net [trunk_buffer "${prefix}_$i" $x $y $net]
    }
    return $net
}

proc pad_output {pad} {
    [[[ord::get_db_block] findInst $pad] findITerm p2c] getNet
}

# An H from the centre: up and down the north-south arm, then west and east
# into the four tile channels. Returns the four tap nets by corner.
proc channel_h {prefix x y offset root_net} {
    global branch_x branch_y
    set taps {}
    foreach {side sign} {north 1 south -1} {
        set arm [trunk_run ${prefix}_$side $x $y $x [expr {$y + $sign * ($branch_y - $offset)}] $root_net]
        foreach {end east} {west -1 east 1} {
            set tap_y [expr {$y + $sign * ($branch_y - $offset)}]
            dict set taps ${side}_$end [trunk_run ${prefix}_${side}_$end $x $tap_y \
                [expr {$x + $east * $branch_x}] $tap_y $arm]
        }
    }
    return $taps
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock net [$net getName] has no driver"
}

# loads of a net other than its driver
proc loads_of {net} {
    lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? "" : $iterm}
    }] ""
}

# Each sink goes to the nearest tap.
proc move_sinks {sinks taps} {
    set tap_places {}
    dict for {name net} $taps {
        set box [[[driver_of $net] getInst] getBBox]
        dict set tap_places $name [list [$box xMin] [$box yMin]]
    }
    set counts {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set best ""
        set best_distance inf
        dict for {name place} $tap_places {
            set distance [expr {abs([$box xMin] - [lindex $place 0]) + abs([$box yMin] - [lindex $place 1])}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        # A clock switch belongs to its port's tile, wherever placement put
        # it, and moves there with its OR so that its branch stays short.
        if {[regexp {g_port\\?\[(\d)\\?\]\.u_\w+_clk_mux\.u_\w+_gate\.u_gate$} [$inst getName] -> port]} {
            set best [dict get $::tile_corner $port]
            lassign [dict get $tap_places $best] x y
            $inst setLocation $x $y
            foreach load [loads_of [[$inst findITerm GCLK] getNet]] {
                [$load getInst] setLocation $x $y
            }
        }
        set tap_net [dict get $taps $best]
        # The clock switches' gates hang two buffers above the tap, because
        # the gate, the OR and two buffers below it come on top of their branch.
        if {[string match *_clk_mux.u_*_gate.u_gate [[$iterm getInst] getName]]} {
            foreach level {1 2} {
                set tap_net [[[[driver_of $tap_net] getInst] findITerm A] getNet]
            }
        }
        $iterm disconnect
        $iterm connect $tap_net
        dict incr counts $best
    }
    return $counts
}

proc mux_named {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no cell matches $pattern"
}

set tile_corner {0 north_west 1 north_east 2 south_east 3 south_west}

# port_clk
# From the south pad up the south arm to the centre, then an H to the four
# channels. The test inputs of the root muxes hang on the centre, so every
# tree in test mode starts from the same point.
set port_pad_net [pad_output u_port_clk_pad]
set port_sinks [loads_of $port_pad_net]
set port_centre [trunk_run port_clk_trunk $centre_x [expr {$core_south + 5}] $centre_x $centre_y $port_pad_net]
set port_taps [channel_h port_clk_h $centre_x $centre_y 0 $port_centre]

set core_mux [mux_named *u_core_clk_mux.u_mux]
set spi_mux  [mux_named *u_spi_clk_mux.u_mux]
set test_pins {}
foreach iterm $port_sinks {
    if {[$iterm getInst] in [list $core_mux $spi_mux]} {
        $iterm disconnect
        $iterm connect $port_centre
    } else {
        lappend test_pins $iterm
    }
}
set port_sinks $test_pins
puts "clock: port_clk sinks by tap [move_sinks $port_sinks $port_taps]"

# core_clk
# From the north pad down the north arm to the root mux at the centre, then
# an H a little inside the port one, and a fifth tap for the centre logic.
set core_pad_net [pad_output u_core_clk_pad]
set core_at_centre [trunk_run core_clk_trunk [expr {$centre_x + 15}] [expr {$core_north - 5}] \
    [expr {$centre_x + 15}] [expr {$centre_y + 30}] $core_pad_net]
set core_mux_output [[$core_mux findITerm X] getNet]
set core_sinks [loads_of $core_mux_output]
$core_mux setLocation [expr {round(($centre_x + 15) * $dbu)}] [expr {round(($centre_y + 15) * $dbu)}]
$core_mux setPlacementStatus PLACED
lappend trunk_cells $core_mux
lappend trunk_nets $core_mux_output
set core_root [trunk_buffer core_clk_root [expr {$centre_x + 15}] $centre_y $core_mux_output]
foreach iterm $core_sinks {
    $iterm disconnect
}
[$core_mux findITerm A0] disconnect
[$core_mux findITerm A0] connect $core_at_centre
set core_taps [channel_h core_clk_h [expr {$centre_x + 15}] $centre_y 30 $core_root]
dict set core_taps centre [trunk_buffer core_clk_tap_centre [expr {$centre_x + 60}] [expr {$centre_y - 40}] $core_root]
puts "clock: core_clk sinks by tap [move_sinks $core_sinks $core_taps]"

# spi_sclk
# The SPI registers sit together in the west arm, so the mux goes to their
# middle and the tree builder does the rest.
set spi_output [[$spi_mux findITerm X] getNet]
set sum_x 0
set sum_y 0
set spi_sinks [loads_of $spi_output]
foreach iterm $spi_sinks {
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
}
set spi_x [expr {$sum_x / [llength $spi_sinks]}]
set spi_y [expr {$sum_y / [llength $spi_sinks]}]
$spi_mux setLocation $spi_x $spi_y
$spi_mux setPlacementStatus PLACED

# In test mode the SPI registers take scan_clk from the nearest port tap, so
# that they come out near the port registers' arrival and not a tree early.
set nearest ""
set nearest_distance inf
dict for {corner net} $port_taps {
    set box [[[driver_of $net] getInst] getBBox]
    set distance [expr {abs([$box xMin] - $spi_x) + abs([$box yMin] - $spi_y)}]
    if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
    }
}
[$spi_mux findITerm A1] disconnect
[$spi_mux findITerm A1] connect $nearest
lappend trunk_cells $spi_mux
set spi_taps [dict create spi $spi_output]

# Clock switches: each OR drives one buffer, and that buffer one leaf buffer
# for every eight sinks along the macro's pin edge, so the switched
# registers and the macro pins all sit at one depth.
set switch_roots {}
set switch_leaf_nets {}
set switch_index 0
foreach inst [$block getInsts] {
    if {![string match *_clk_mux.u_clock_or [$inst getName]]} {
        continue
    }
    set switch_net [[$inst findITerm X] getNet]
    set sinks [lsort -integer -index 0 [lmap iterm [loads_of $switch_net] {
        list [[[$iterm getInst] getBBox] xMin] [[[$iterm getInst] getBBox] yMin] $iterm
    }]]
    lassign [$inst getLocation] x y
    set root_net [trunk_buffer port_clk_switch_${switch_index} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $switch_net]
    dict set switch_roots switch_$switch_index [lindex $trunk_cells end]
    set groups [expr {int(ceil([llength $sinks] / double($::env(CTS_CLUSTER_SIZE))))}]
    set per_group [expr {int(ceil([llength $sinks] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set leaf_net [trunk_buffer port_clk_switch_${switch_index}_leaf_$group \
            [expr {$sum_x / [llength $members] / double($dbu)}] [expr {$sum_y / [llength $members] / double($dbu)}] $root_net]
        lappend switch_leaf_nets $leaf_net
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $leaf_net
        }
    }
    incr switch_index
}
puts "clock: $switch_index clock switches with their own leaf buffers"

# Clock gates of register groups go to the middle of their registers, so
# that the gated branch is short and the tap's tree reaches the gate itself.
# The clock switches' gates have their place in the tiles already.
set gates_by_sinks [expr {[info exists ::env(CLOCK_GATES_BY_SINKS)] && $::env(CLOCK_GATES_BY_SINKS) ne ""}]
if {$gates_by_sinks} {
    set moved_gates 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match *_clk_mux.u_*_gate.u_gate [$inst getName]]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL" || ![llength [set loads [loads_of $gated]]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $inst setPlacementStatus PLACED
        incr moved_gates
    }
    puts "clock: $moved_gates clock gates moved to their registers"
}

global_connect

# Trunk cells are legalized once and then held, so no later step moves,
# sizes or removes them.
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# Leaves: a tree below every tap and below every clock switch that a tap
# reaches. A route-table gate drives its three registers directly, so the
# builder counts the gate's delay into its sink and balances it.
set leaf_nets [concat [dict values $port_taps] [dict values $core_taps] [dict values $spi_taps]]
set pending [concat $leaf_nets $trunk_nets]
# A gate below a clock switch hangs on one of the switch's leaf nets.
if {$gates_by_sinks} {
    lappend pending {*}$switch_leaf_nets
}
set seen {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [loads_of $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_or2* $master]} {
            set output [[[$iterm getInst] findITerm [expr {[string match sg13g2_slgcp* $master] ? "GCLK" : "X"}]] getNet]
            if {$output eq "NULL" || $output in $seen} {
                continue
            }
            lappend seen $output
            lappend pending $output
            if {[llength [loads_of $output]] > $::env(CTS_CLUSTER_SIZE)} {
                lappend leaf_nets $output
            }
        }
    }
}
puts "clock: [llength $leaf_nets] nets get a tree"

set_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]
clock_tree_synthesis -clk_nets [lmap net $leaf_nets { $net getName }] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# The taps' trees differ in size, so their latencies are evened out.
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -judge_by skew

# Large gated branches, levelled with their taps' free registers
if {$gates_by_sinks} {
    source [file join [file dirname [info script]] gate_levels.tcl]
}

# The taps' trees come out of different depths, because the tiles hold
# different numbers of registers, and the switches sit higher up. Each early
# tap or switch gets delay buffers ahead of it until its latest sink is
# level with the latest of all.
estimate_parasitics -placement
proc tree_sinks {net} {
    global gates_by_sinks
    set sinks {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || ($gates_by_sinks && [string match sg13g2_slgcp* $master])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set sinks [concat $sinks [tree_sinks [$output getNet]]]
                }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}
proc latest_arrival {pins {clock port_clk}} {
    set latest 0.0
    foreach name $pins {
        with_output_to_variable text { report_arrival -digits 4 [get_pins $name] }
        if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
            set latest [expr {max($latest, $late)}]
        }
    }
    return $latest
}
set group_roots $switch_roots
dict for {corner net} $port_taps {
    dict set group_roots $corner [[driver_of $net] getInst]
}
set group_latest {}
dict for {group root} $group_roots {
    dict set group_latest $group [latest_arrival [tree_sinks [[$root findITerm X] getNet]]]
}
set target [tcl::mathfunc::max {*}[dict values $group_latest]]
# With CLOCK_SWITCHES_LEVEL_UP the clock-switch groups round their steps up,
# so that none comes out early and takes its SRAM pins below the other
# port_clk sinks. Each is then at most one 0.13 ns step late.
set switches_up [expr {[info exists ::env(CLOCK_SWITCHES_LEVEL_UP)] && $::env(CLOCK_SWITCHES_LEVEL_UP) ne ""}]

# With CLOCK_SWITCHES_TO_LATEST as well, a switch group whose rounded-up end
# lies more than half a step below the latest such end takes one step more.
# Rounded up alone, one group can end nearly a step below the others, and its
# SRAM pins, which lead its registers, become the earliest port_clk sinks.
set switches_latest [expr {$switches_up && [info exists ::env(CLOCK_SWITCHES_TO_LATEST)] && $::env(CLOCK_SWITCHES_TO_LATEST) ne ""}]
set switch_end $target
dict for {group latest} $group_latest {
    if {[string match switch_* $group]} {
        set end [expr {$latest + ceil(($target - $latest) / $::env(CLOCK_DELAY_STEP)) * $::env(CLOCK_DELAY_STEP)}]
        set switch_end [expr {max($switch_end, $end)}]
    }
}

dict for {group latest} $group_latest {
    set steps [expr {($target - $latest) / $::env(CLOCK_DELAY_STEP)}]
    set steps [expr {$switches_up && [string match switch_* $group] ? int(ceil($steps)) : int(round($steps))}]
    if {$switches_latest && [string match switch_* $group]} {
        set steps [expr {max($steps, int(round(($switch_end - $latest) / $::env(CLOCK_DELAY_STEP))))}]
    }
    set root [dict get $group_roots $group]
    set root_pin "[$root getName]/A"
    lassign [$root getLocation] x y
    unset_dont_touch [get_cells [$root getName]]
    for {set i 0} {$i < $steps} {incr i} {
        set delay [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $root_pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 5 * ($i + 1)}]] \
            -buffer_name port_clk_delay_$group -net_name port_clk_delay_$group]
        set_dont_touch $delay
    }
    set_dont_touch [get_cells [$root getName]]
    puts [format "clock: port_clk %s latest %.3f ns, %d delay buffers" $group $latest $steps]
}

# The core taps come out of different depths too, and the centre tap sits
# one buffer below the root, about a nanosecond ahead of the tiles at the
# slow corner. Left so, that skew is repaired with hold buffers, whose delay
# comes out shorter once they are routed, and hold fails again at the slow
# corner.
if {[info exists ::env(CORE_TAP_BALANCE)] && $::env(CORE_TAP_BALANCE) ne ""} {
    set core_latest {}
    dict for {tap net} $core_taps {
        set root [[driver_of $net] getInst]
        dict set core_latest $tap [list $root [latest_arrival [tree_sinks $net] core_clk]]
    }
    set core_target [tcl::mathfunc::max {*}[lmap entry [dict values $core_latest] { lindex $entry 1 }]]
    dict for {tap entry} $core_latest {
        lassign $entry root latest
        set steps [expr {int(round(($core_target - $latest) / $::env(CLOCK_DELAY_STEP)))}]
        set root_pin "[$root getName]/A"
        lassign [$root getLocation] x y
        unset_dont_touch [get_cells [$root getName]]
        for {set i 0} {$i < $steps} {incr i} {
            set delay [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $root_pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 5 * ($i + 1)}]] \
                -buffer_name core_clk_delay_$tap -net_name core_clk_delay_$tap]
            set_dont_touch $delay
        }
        set_dont_touch [get_cells [$root getName]]
        puts [format "clock: core_clk %s latest %.3f ns, %d delay buffers" $tap $latest $steps]
    }
}
detailed_placement

# SRAM clock lead, where the layout asks for one
if {[info exists ::env(MACRO_CLOCK_LEAD)] && $::env(MACRO_CLOCK_LEAD) ne ""} {
    source [file join [file dirname [info script]] macro_clocks.tcl]
    detailed_placement
}

# Port-side SRAM pins on their own OR, where the layout has them
if {[info exists ::env(SRAM_SWITCH_LEAD)] && $::env(SRAM_SWITCH_LEAD) ne ""} {
    source [file join [file dirname [info script]] macro_switches.tcl]
    detailed_placement
}

# Spare flops join their tree free, since the tree builder stops at a held
# register, and are held from here on.
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne ""} {
    set held_flops 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst findITerm $::env(SPARE_CLOCK_PIN)] ne "NULL"} {
            $inst setDoNotTouch 1
            incr held_flops
        }
    }
    puts "clock: $held_flops spare flops on their tree, now held"
}

# Trunks run at double width and spacing from the pads down to the last
# level above the registers: every clock net that drives no register or macro.
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && $net ni $trunk_nets} {
        continue
    }
    set leaf 0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_sdfrbp* [$master getName]] || [string match sg13g2_dllrq* [$master getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr ndr_nets
    }
}
puts "clock: $ndr_nets trunk nets at double width and spacing"

# timing with the built tree, port budgets from the mean arrival
set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(MODE_SDC) }
check_constraints $sdc_log
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
detailed_placement
check_placement -verbose

check_macros
check_supplies
check_endpoints

write_db  $::env(STAGE_OUT)/tree.odb
write_def $::env(STAGE_OUT)/tree.def
report_design_area
