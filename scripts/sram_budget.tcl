# SRAM timing budget of a final layout at one corner: for each macro port in
# each mode, the clock at the macro pin and at its read-back registers, the
# access, and the worst read, input setup and input hold slack

source [file join $::env(PROJECT_ROOT) flow load.tcl]

set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set cap_unit [dict get {slow 1.12 typ 1 fast 0.88} [lindex [split $corner _] 0]]
set file [open $::env(EXTRACTED_SPEF)]
set spef [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $cap_unit PF" spef]} {
    error "sram budget: no *C_UNIT 1 PF line in $::env(EXTRACTED_SPEF)"
}
file mkdir $out
set file [open $out/sram_budget_$corner.spef w]
puts -nonewline $file $spef
close $file
unset spef
read_spef -name $corner $out/sram_budget_$corner.spef

foreach mode {func shift bist} {
    set_mode $mode
    with_output_to_variable sdc_log { read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc }
    check_constraints $sdc_log
    set_propagated_clock [all_clocks]
}
foreach mode {func shift bist} {
    define_scene $mode -mode $mode -liberty $::env(SLOW_LIBS) -spef $corner
}

proc arrival {pin_name mode edge} {
    with_output_to_variable text { report_arrival -scene $mode -digits 4 [get_pins $pin_name] }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "sram budget: no rising arrival at $pin_name in $mode"
    }
    return [list $clock [expr {$edge eq "early" ? $early : $late}]]
}

proc worst {pins delay mode {how -through}} {
    set worst ""
    foreach path [sta::find_timing_paths $how $pins -path_delay $delay -group_path_count 1 -scene $mode] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

puts [format "%-6s %-28s %-4s %-5s %-8s %9s %9s %6s %7s %8s %8s %8s %8s" \
    corner_mode buffer port mode clock macro_clk regs_clk lead access read read_hd input_su input_hd]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
# With SRAM_READ_MIN, every read on core_clk must keep that much setup slack
set read_min ""
if {[info exists ::env(SRAM_READ_MIN)] && $::env(SRAM_READ_MIN) ne ""} {
    set read_min [expr {double($::env(SRAM_READ_MIN))}]
}
set short_reads {}
foreach macro [lsort $macros] {
    set buffer [regsub {\.u_sram$} $macro {}]
    foreach port {A B} {
        set registers [lmap pin [get_pins "$buffer.[string tolower $port]_dout_q*/CLK"] { get_full_name $pin }]
        set outputs [get_pins "$macro/${port}_DOUT*"]
        set inputs [get_pins [list "$macro/${port}_ADDR*" "$macro/${port}_DIN*" "$macro/${port}_MEN" "$macro/${port}_WEN" \
            "$macro/${port}_REN" "$macro/${port}_BIST_*"]]
        set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] *_BIST_CLK]
        foreach mode {func shift bist} {
            lassign [arrival "$macro/${port}_CLK" $mode late] clock macro_clk
            set regs_clk [tcl::mathfunc::min {*}[lmap pin $registers { lindex [arrival $pin $mode late] 1 }]]
            set access 0.0
            foreach pin $outputs {
                set access [expr {max($access, [lindex [arrival [get_full_name $pin] $mode late] 1] - $macro_clk)}]
            }
            puts [format "%-6s %-28s %-4s %-5s %-8s %9.3f %9.3f %6.3f %7.3f %8s %8s %8s %8s" \
                [lindex [split $corner _] 0] [regsub -all {u_core\.|\\} $buffer {}] $port $mode $clock \
                $macro_clk $regs_clk [expr {$regs_clk - $macro_clk}] $access \
                [worst $outputs max $mode] [worst $outputs min $mode] [worst [get_pins $inputs] max $mode] \
                [worst [get_pins $inputs] min $mode]]
            set read [worst $outputs max $mode]
            if {$read_min ne "" && $clock eq "core_clk" && ($read eq "-" || $read < $read_min)} {
                lappend short_reads "[regsub -all {u_core\.|\\} $buffer {}] $port $mode $read"
            }
        }
    }
}

# scan shift through the read-back registers
set all_registers [get_pins -hierarchical {*_dout_q*/D *_dout_q*/SCD}]
puts [format "shift: worst setup %s ns and hold %s ns into the read-back registers" \
    [worst $all_registers max shift -to] [worst $all_registers min shift -to]]

if {$read_min ne ""} {
    if {[llength $short_reads]} {
        error "sram budget: [llength $short_reads] core_clk reads under $read_min ns: [join $short_reads {, }]"
    }
    puts "sram budget: every core_clk read keeps at least $read_min ns"
}
