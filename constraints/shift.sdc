# Scan shift mode: every register on scan_clk from the port_clk pad

create_clock -name scan_clk -period 40.0 [get_ports port_clk]
set_clock_uncertainty -setup 0.6  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# test_mode selects the port_clk pad at every clock root and bypasses the reset
# synchronizers. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# Both branches of each buffer's clock switch carry scan_clk in test mode, and
# test_mode holds the core branch's gate closed, so that branch is cut at the OR.
set_case_analysis 0 [get_pins -hierarchical {*u_ingress_clk_mux.u_clock_or/B *u_egress_clk_mux.u_clock_or/B}]

source [file join [file dirname [info script]] board.sdc]

# the board is the same, so every data pin keeps the link budget
set scan_clock_arrival [list -clock scan_clk]
set data_inputs [get_ports {p*_rx_data* p*_rx_frame spi_cs_n spi_mosi scan_en}]
set_input_delay  {*}$scan_clock_arrival -max 10.0 $data_inputs
set_input_delay  {*}$scan_clock_arrival -min 2.0  $data_inputs
set_output_delay {*}$scan_clock_arrival -max 8.0  [all_outputs]
set_output_delay {*}$scan_clock_arrival -min 0.0  [all_outputs]

# rst_n is static during shift, and it reaches every register's clear pin
# straight through the bypassed synchronizers.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
