# Functional mode of release 2.3: the 133 MHz grade's constraints. Each clock
# switch also drives its SRAM's clock pins from an OR gate of their own, whose
# core branch is held low in the same way.
source [file join [file dirname [info script]] ../grade_133/func.sdc]
set_case_analysis 0 [get_pins -hierarchical {*u_ingress_clk_mux.u_macro_clock_or/B *u_egress_clk_mux.u_macro_clock_or/B}]
