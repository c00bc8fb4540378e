# Scan shift mode of release 2.3: the 133 MHz grade's constraints, with the
# core branch into each SRAM's own clock OR held low as well.
source [file join [file dirname [info script]] ../grade_133/shift.sdc]
set_case_analysis 0 [get_pins -hierarchical {*u_ingress_clk_mux.u_macro_clock_or/B *u_egress_clk_mux.u_macro_clock_or/B}]
