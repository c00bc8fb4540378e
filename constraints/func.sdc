# Functional mode

source [file join [file dirname [info script]] functional.sdc]

# The port-side clock switch of every buffer stays on port_clk, so the core
# branch into its OR gate is held low.
set_case_analysis 0 [get_pins -hierarchical {*u_ingress_clk_mux.u_clock_or/B *u_egress_clk_mux.u_clock_or/B}]

# The BIST pins on the port side of a buffer are driven from core_clk and
# ignored while BIST_EN is low, which it is whenever port_clk clocks that side.
set port_side_bist_pins [get_pins -hierarchical {
    *u_ingress_buffer.u_sram/A_BIST_EN *u_ingress_buffer.u_sram/A_BIST_MEN *u_ingress_buffer.u_sram/A_BIST_WEN
    *u_ingress_buffer.u_sram/A_BIST_REN *u_ingress_buffer.u_sram/A_BIST_ADDR* *u_ingress_buffer.u_sram/A_BIST_DIN*
    *u_egress_buffer.u_sram/B_BIST_EN *u_egress_buffer.u_sram/B_BIST_MEN *u_egress_buffer.u_sram/B_BIST_WEN
    *u_egress_buffer.u_sram/B_BIST_REN *u_egress_buffer.u_sram/B_BIST_ADDR* *u_egress_buffer.u_sram/B_BIST_DIN*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $port_side_bist_pins
set_false_path -hold -from [get_clocks core_clk] -to $port_side_bist_pins

# The collars compare the port-side read registers only during BIST, when
# core_clk clocks them too.
set_max_delay $crossing_bound -ignore_clock_latency -from $port_side_registers -to [get_clocks core_clk]
set_false_path -hold -from $port_side_registers -to [get_clocks core_clk]
