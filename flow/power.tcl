# Power of the final layout at the slow corner, from the activity of one bench run

source [file join [file dirname [info script]] load.tcl]

set out $::env(POWER_OUT)
file mkdir [file dirname $out]

# Parasitics
# The extraction holds the kit's nominal model, and the slow corner takes the
# wire capacitance 12% above it, as the final timing report does.
set file [open $::env(EXTRACTED_SPEF)]
set spef [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT 1.12 PF" spef]} {
    error "no *C_UNIT 1 PF line in $::env(EXTRACTED_SPEF)"
}
set file [open $out.slow.spef w]
puts -nonewline $file $spef
close $file
unset spef
read_spef $out.slow.spef
set_propagated_clock [all_clocks]

# Activity
if {[catch {read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)} message]} {
    error "power: no activity read under $::env(POWER_SAIF_SCOPE): $message"
}
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set file [open $out.annotation w]
puts $file $annotation
close $file

report_power -digits 4

# Each cell's power, its kind and the clocks at its clock pins or, for a cell
# of a clock tree, at its output
set file [open $out.instances w]
puts $file "instance\tmaster\tkind\tclocks\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set clocks {}
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind macro
    } elseif {[get_property $cell is_clock_gate]} {
        set kind clock_gate
    } elseif {[get_property $cell is_sequential]} {
        set kind register
    } else {
        set kind logic
    }
    foreach pin [get_pins -quiet -of_objects $cell] {
        set names [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {![llength $names]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            if {$kind eq "logic"} {
                set kind clock_logic
            }
            set clocks [concat $clocks $names]
        } elseif {[get_property $pin is_register_clock]} {
            set clocks [concat $clocks $names]
        }
    }
    set clocks [join [lsort -unique $clocks] ,]
    lassign [sta::instance_power [sta::find_instance [get_full_name $cell]]] internal switching leakage total
    puts $file [join [list [get_full_name $cell] $master $kind [expr {$clocks eq "" ? "-" : $clocks}] \
        $internal $switching $leakage $total] \t]
}
close $file
