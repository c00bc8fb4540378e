# Placed timing of one mode, slow corner, ideal clocks

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

puts "mode $::env(MODE)"
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "clock %-9s period %7.3f" $name [get_property $clock period]]
}
# worst setup and hold endpoint of every clock
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
