# Memory BIST mode of release 2.3: the 133 MHz grade's constraints, with the
# port branch into each SRAM's own clock OR held low as well.
source [file join [file dirname [info script]] ../grade_133/bist.sdc]
set_case_analysis 0 [get_pins -hierarchical {*u_ingress_clk_mux.u_macro_clock_or/A *u_egress_clk_mux.u_macro_clock_or/A}]
