# Timing of the final layout: every mode at both corners, extracted parasitics

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

puts [format "%-10s %9s %9s %9s %9s" scene setup_ns tns_ns hold_ns hold_tns]
foreach scene {func_slow func_fast shift_slow shift_fast bist_slow bist_fast} {
    puts [format "%-10s %9.3f %9.3f %9.3f %9.3f" $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
foreach scene {func_slow bist_slow func_fast} {
    puts "worst paths, $scene"
    report_checks -scene $scene -path_delay max -group_path_count 1 -format end -digits 3
    report_checks -scene $scene -path_delay min -group_path_count 1 -format end -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
