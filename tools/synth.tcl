# Synthesis of the chip with its pad ring (gatesyn script)

set root      $::env(PROJECT_ROOT)
set out       $::env(SYNTH_OUT)
set threads   $::env(THREADS)
set top       $::env(TOP)
set files     $::env(RTL_FILES)
set libs      $::env(SLOW_LIBS)
set tech_lef  $::env(TECH_LEF)
set sdc       $::env(SYNTH_SDC)

file mkdir $out
set_thread_count $threads

# libraries, macros last so that the cells set the units
foreach lib $libs {
    read_liberty $lib
}
read_lef -tech $tech_lef

# Pads are only ever instantiated. Left usable, they turn up as buffers.
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1}

# registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The core's sizing parameter is set for a trial by a configuration, because
# the top passes none down.
set depth_args [list -top $top]
if {[info exists ::env(ROUTE_DEPTH)] && $::env(ROUTE_DEPTH) ne ""} {
    set config_file $out/route_depth.sv
    set channel [open $config_file w]
    puts $channel "config route_depth_trial;"
    puts $channel "    design work.$top;"
    puts $channel "    instance $top.u_core use #(.ROUTE_DEPTH($::env(ROUTE_DEPTH)));"
    puts $channel "endconfig"
    close $channel
    lappend files $config_file
    set depth_args [list -config route_depth_trial]
}
read_rtl -include $root/rtl {*}$depth_args $files

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages
report_results > $out/synth_report.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_self_check > $out/self_check.txt
write_netlist $out/$top.v

# The constraints that synthesis read, as one file for the tools after it.
# Files sourced beside the SDC are inlined; the sign-off procedures stay a source.
proc inline_sdc {path} {
    set channel [open $path]
    set text ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            append text [inline_sdc [file join [file dirname $path] $name]]
        } else {
            append text $line "\n"
        }
    }
    close $channel
    return $text
}
set channel [open $out/$top.sdc w]
puts -nonewline $channel [inline_sdc $sdc]
close $channel
