# Scan chains stitched by placement

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A lockup latch takes the clock ahead of any clock gate, so that it hangs
# on the tree itself and not on a gate's three registers.
proc ungated_clock {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm CLK] getNet]
        set driver [driver_of $net]
    }
    return $net
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pad_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "scan: no pad $inst_name"
    }
    [$inst findITerm $pin] getNet
}

# Clock tree of a register in test mode: core and SPI registers hang below
# their root muxes, everything else below the port_clk pad. The port-side
# clock switches pass the port branch (A) in test mode, and the registers
# behind them are told apart, because they run on core_clk during BIST.
proc clock_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    set switched 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return none
        }
        set cell [$driver getInst]
        set name [$cell getName]
        set master [[$cell getMaster] getName]
        if {[string match *u_core_clk_mux.u_mux $name]} {
            return core
        }
        if {[string match *u_spi_clk_mux.u_mux $name]} {
            return spi
        }
        if {$name eq "u_port_clk_pad"} {
            return [expr {$switched ? "switched" : "port"}]
        }
        switch -glob $master {
            sg13g2_slgcp* { set input CLK }
            sg13g2_or2*   { set input A; set switched 1 }
            sg13g2_buf*   -
            sg13g2_inv*   { set input A }
            default       { error "scan: clock of [$inst getName] passes $master $name" }
        }
        set net [[$cell findITerm $input] getNet]
    }
    error "scan: clock of [$inst getName] is too deep"
}

# registers, paired where a synchronizer's first stage must be followed by its second
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set second_stage {}
foreach inst $flops {
    if {![regexp {\.(meta|stage1)\$} [$inst getName]]} {
        continue
    }
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set other [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[$other getMaster] getName]]} {
            set next $other
        }
    }
    if {$next eq ""} {
        error "scan: first stage [$inst getName] drives no second stage"
    }
    dict set second_stage $inst $next
}
set followers [dict values $second_stage]

# A unit is a register, or a first stage with its second, and moves as one.
set units {}
foreach inst $flops {
    if {$inst in $followers} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
        lappend members [dict get $second_stage $inst]
    }
    lassign [centre_of $inst] x y
    lappend units [list $members [clock_tree $inst] $x $y]
}
puts "scan: [llength $flops] registers in [llength $units] units"

# Scan pins: chain k enters at rx_data pin k and leaves at tx_data pin k.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
proc angle_of {x y} {
    global centre_x centre_y
    set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
    expr {$angle < 0 ? $angle + 2 * acos(-1) : $angle}
}
set chain_pads {}
for {set k 0} {$k < $chain_count} {incr k} {
    set rx_pad [$block findInst "g_data\[$k\].u_rx_data_pad"]
    lassign [centre_of $rx_pad] x y
    lappend chain_pads [list $k [angle_of $x $y] $x $y]
}
set chain_pads [lsort -real -index 1 $chain_pads]

# Registers are dealt out by their angle around the die centre, starting
# halfway between the last and the first scan-in pad, so that each chain
# covers the sector next to its own pads and all chains are equally long.
set first_angle [lindex $chain_pads 0 1]
set last_angle  [expr {[lindex $chain_pads end 1] - 2 * acos(-1)}]
set start_angle [expr {($first_angle + $last_angle) / 2.0}]
set keyed {}
foreach unit $units {
    set angle [expr {[angle_of [lindex $unit 2] [lindex $unit 3]] - $start_angle}]
    if {$angle >= 2 * acos(-1)} {
        set angle [expr {$angle - 2 * acos(-1)}]
    }
    lappend keyed [list $angle $unit]
}
set keyed [lsort -real -index 0 $keyed]
set per_chain [expr {double([llength $flops]) / $chain_count}]
set sector_units [lrepeat $chain_count {}]
set count 0
foreach item $keyed {
    set unit [lindex $item 1]
    set sector [expr {min($chain_count - 1, int($count / $per_chain))}]
    lset sector_units $sector [concat [lindex $sector_units $sector] [list $unit]]
    incr count [llength [lindex $unit 0]]
}

# Order within a chain: one clock tree after another, each by nearest
# neighbour from where the chain stands.
proc nearest_order {units x y} {
    set order {}
    while {[llength $units]} {
        set best 0
        set best_distance inf
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 2] - $x) + abs([lindex $unit 3] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order $unit
        set x [lindex $unit 2]
        set y [lindex $unit 3]
    }
    return $order
}

set test_mode_net [pad_net u_test_mode_pad p2c]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
set mux_master    [$db findMaster sg13g2_mux2_1]
set new_cells {}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
}

file mkdir $::env(STAGE_OUT)
set list_file [open $::env(STAGE_OUT)/chains.txt w]
puts $list_file "# chain position instance clock_tree"
set lockups 0
set longest 0
for {set sector 0} {$sector < $chain_count} {incr sector} {
    lassign [lindex $chain_pads $sector] k angle x y
    set port [expr {$k / 4}]
    set bit  [expr {$k % 4}]
    set scan_in  "p${port}_rx_data\[$bit\]"
    set scan_out "p${port}_tx_data\[$bit\]"

    set by_tree {}
    foreach unit [lindex $sector_units $sector] {
        dict lappend by_tree [lindex $unit 1] $unit
    }
    # A chain starts on a plain port_clk register, since its scan input
    # keeps the link budget to port_clk in every mode.
    if {![dict exists $by_tree port]} {
        error "scan: chain $k has no port_clk register to start on"
    }
    set ordered {}
    foreach tree {port switched core spi} {
        if {[dict exists $by_tree $tree]} {
            set part [nearest_order [dict get $by_tree $tree] $x $y]
            set ordered [concat $ordered $part]
            set x [lindex $part end 2]
            set y [lindex $part end 3]
        }
    }

    # stitch: SCD of each register from the one before it
    set previous_net [pad_net "g_data\[$k\].u_rx_data_pad" p2c]
    set previous_tree ""
    set previous_inst ""
    set position 0
    foreach unit $ordered {
        lassign $unit members tree
        set first [lindex $members 0]
        set root [string map {switched port} $tree]
        if {$previous_tree ne "" && $root ne $previous_tree} {
            # A latch open while the launching clock is low holds the last
            # bit of one tree for half a cycle, so the next tree's skew
            # cannot race it.
            set name "scan_lockup_${k}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset_n"]
            set out_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [ungated_clock [[$previous_inst findITerm CLK] getNet]]
            [$latch findITerm RESET_B] connect $tie_net
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm Q] connect $out_net
            lassign [centre_of $first] fx fy
            place_near $latch $fx $fy
            place_near $tie $fx $fy
            puts $list_file "$k $position $name lockup"
            incr position
            set previous_net $out_net
            incr lockups
        }
        foreach member $members {
            set scan_pin [$member findITerm SCD]
            $scan_pin disconnect
            $scan_pin connect $previous_net
            puts $list_file "$k $position [string map {\\ {}} [$member getName]] $tree"
            incr position
            set previous_net [[$member findITerm Q] getNet]
            set previous_inst $member
        }
        set previous_tree $root
    }
    set longest [expr {max($longest, $position)}]

    # The tx pad takes the chain's last register while test_mode is high.
    set tx_pad [$block findInst "g_data\[$k\].u_tx_data_pad"]
    set pad_pin [$tx_pad findITerm c2p]
    set function_net [$pad_pin getNet]
    set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$k"]
    set pad_side_net [odb::dbNet_create $block "scan_out_pad_$k"]
    $pad_pin disconnect
    [$mux findITerm A0] connect $function_net
    [$mux findITerm A1] connect $previous_net
    [$mux findITerm S] connect $test_mode_net
    [$mux findITerm X] connect $pad_side_net
    $pad_pin connect $pad_side_net
    set core [$block getCoreArea]
    lassign [centre_of $tx_pad] px py
    set mx [expr {min(max($px, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set my [expr {min(max($py, [$core yMin]), [$core yMax] - 10 * $dbu)}]
    place_near $mux $mx $my
    puts $list_file "$k scan_in $scan_in scan_out $scan_out length $position"
}
close $list_file
puts "scan: $chain_count chains, longest $longest, $lockups lockup latches"

global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

check_macros
check_supplies
check_endpoints

write_db  $::env(STAGE_OUT)/scan.odb
write_def $::env(STAGE_OUT)/scan.def
report_design_area
