# Memory BIST mode

source [file join [file dirname [info script]] functional.sdc]

# Every buffer runs both ports on core_clk during BIST, so the port branch
# into the clock switch's OR gate is held low.
set_case_analysis 0 [get_pins -hierarchical {*u_ingress_clk_mux.u_clock_or/A *u_egress_clk_mux.u_clock_or/A}]

# With BIST_EN high the macro ignores its functional pins, and the link logic
# that drives them on port_clk is held idle by the BIST controller.
set port_side_pins [get_pins -hierarchical {
    *u_ingress_buffer.u_sram/A_MEN *u_ingress_buffer.u_sram/A_WEN *u_ingress_buffer.u_sram/A_REN
    *u_ingress_buffer.u_sram/A_ADDR* *u_ingress_buffer.u_sram/A_DIN*
    *u_egress_buffer.u_sram/B_MEN *u_egress_buffer.u_sram/B_WEN *u_egress_buffer.u_sram/B_REN
    *u_egress_buffer.u_sram/B_ADDR* *u_egress_buffer.u_sram/B_DIN*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks port_clk] -to $port_side_pins
set_false_path -hold -from [get_clocks port_clk] -to $port_side_pins

# The link logic reads the port-side read registers only in normal operation.
set_max_delay $crossing_bound -ignore_clock_latency -from $port_side_registers -to [get_clocks port_clk]
set_false_path -hold -from $port_side_registers -to [get_clocks port_clk]
