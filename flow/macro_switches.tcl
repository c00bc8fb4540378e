# Port-side SRAM clock pins on their own OR
# Each clock switch drives its SRAM's port-side pins from u_macro_clock_or
# and the 32 read-back registers from u_clock_or, below two buffers and the
# switch's levelling delays. Delay buffers on the port branch into the macro
# OR bring the pins level with the earliest read-back register on port_clk.
# The core branch into the macro OR stays direct, so in BIST the pins lead
# their registers by the register branch's own depth. Where that is less
# than SRAM_SWITCH_LEAD, delay buffers on the core branch into u_clock_or
# add the rest, in BIST alone.

proc rise_arrival {pin_name clock} {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $pin_name] }
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "macro switches: no rising $clock arrival at $pin_name"
    }
    return $late
}

# delay buffers ahead of a pin, the last one nearest the pin
proc chain_buffers {pin_name count name} {
    global dbu
    set inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    lassign [[[ord::get_db_block] findInst $inst] getLocation] x y
    set added {}
    for {set i 0} {$i < $count} {incr i} {
        set delay [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $pin_name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 5 * ([llength $added] + 1)}]] \
            -buffer_name $name -net_name $name]
        set_dont_touch $delay
        lappend added [get_full_name $delay]
    }
    return $added
}

# takes the buffer nearest the pin out again
proc unchain_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [loads_of $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set_propagated_clock [all_clocks]
set switch_lead [expr {double($::env(SRAM_SWITCH_LEAD))}]
set step $::env(CLOCK_DELAY_STEP)
set switch_rows {}
foreach macro_or [$block getInsts] {
    if {![string match *_clk_mux.u_macro_clock_or [$macro_or getName]]} {
        continue
    }
    set switch [string range [$macro_or getName] 0 end-[string length .u_macro_clock_or]]
    set register_or [$block findInst $switch.u_clock_or]
    if {$register_or eq "NULL"} {
        error "macro switches: $switch has no u_clock_or"
    }
    set macro_pins [lmap iterm [loads_of [[$macro_or findITerm X] getNet]] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    if {[llength $macro_pins] != 2} {
        error "macro switches: $switch drives [llength $macro_pins] SRAM pins, expected 2"
    }
    set macro_pin [lindex $macro_pins 0]
    set sinks [tree_sinks [[$register_or findITerm X] getNet]]
    set registers [lsearch -all -inline -glob $sinks *_dout_q*]
    if {[llength $registers] != 32} {
        error "macro switches: $switch has [llength $registers] read-back registers among its sinks: $sinks"
    }
    set others [lsearch -all -inline -not -glob $sinks *_dout_q*]
    if {[llength $others]} {
        puts "macro switches: $switch also clocks $others"
    }

    estimate_parasitics -placement
    set register_arrival [tcl::mathfunc::min {*}[lmap pin $registers { rise_arrival $pin port_clk }]]
    set before [rise_arrival $macro_pin port_clk]

    # BIST lead: the register branch's depth below the two ORs, and core
    # branch buffers for the rest
    set depth [expr {$register_arrival - $before}]
    set core_steps [expr {max(0, int(ceil(($switch_lead - $depth) / $step - 0.25)))}]
    set core_chain [chain_buffers "$switch.u_clock_or/B" $core_steps port_switch_bist_lead_[regsub -all {\W} $switch _]]

    # Port branch: whole steps to the nearest, then the last buffer's size
    set port_name port_switch_level_[regsub -all {\W} $switch _]
    set port_steps [expr {max(0, int(round($depth / $step)))}]
    set port_chain [chain_buffers "$switch.u_macro_clock_or/A" $port_steps $port_name]
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set error [expr {$register_arrival - [rise_arrival $macro_pin port_clk]}]
        if {$error > $step / 2.0} {
            lappend port_chain {*}[chain_buffers "$switch.u_macro_clock_or/A" 1 $port_name]
        } elseif {$error < -$step / 2.0 && [llength $port_chain]} {
            unchain_buffer [lindex $port_chain end]
            set port_chain [lrange $port_chain 0 end-1]
        } else {
            break
        }
    }
    if {[llength $port_chain] && [info exists ::env(MACRO_CLOCK_FINE)] && $::env(MACRO_CLOCK_FINE) ne ""} {
        set last [$block findInst [lindex $port_chain end]]
        $last setDoNotTouch 0
        set best_master ""
        set best_error inf
        foreach size $::env(MACRO_CLOCK_FINE) {
            $last swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set error [expr {abs($register_arrival - [rise_arrival $macro_pin port_clk])}]
            if {$error < $best_error} {
                set best_error $error
                set best_master $size
            }
        }
        $last swapMaster [[ord::get_db] findMaster $best_master]
        $last setDoNotTouch 1
    }
    estimate_parasitics -placement
    set after [rise_arrival $macro_pin port_clk]
    lappend switch_rows [list $switch $register_arrival $before $after [llength $port_chain] $depth [llength $core_chain] \
        [expr {$depth + [llength $core_chain] * $step}]]
}
if {![llength $switch_rows]} {
    error "macro switches: no u_macro_clock_or found"
}

puts [format "%-32s %9s %9s %9s %6s %9s %6s %9s" "macro switch" registers before after port "depth" core "bist lead"]
foreach row $switch_rows {
    puts [format "%-32s %9.3f %9.3f %9.3f %6d %9.3f %6d %9.3f" {*}$row]
}
