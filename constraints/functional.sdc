# Clocks, pin budgets and clock crossings of the func and bist modes

# clocks, mutually asynchronous
create_clock -name core_clk -period 8.474 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name port_clk -period 20.0 [get_ports port_clk]
set_clock_uncertainty -setup 0.6  [get_clocks port_clk]
set_clock_uncertainty -hold  0.05 [get_clocks port_clk]

create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.5  [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.05 [get_clocks spi_sclk]

# test pins
# Scan is off in both modes: test_mode selects the functional clock roots and
# reset synchronizers, and scan_en holds every clock gate and scan flop in capture.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] board.sdc]

# link pins, system-synchronous to port_clk at its pad
# The budgets count from the clock edge at the pad, so they name the clock
# alone and the tree's latency is timed inside the chip.
set port_clock_arrival [list -clock port_clk]
set link_inputs  [get_ports {p*_rx_data* p*_rx_frame}]
set link_outputs [get_ports {p*_tx_data* p*_tx_frame}]
set_input_delay  {*}$port_clock_arrival -max 10.0 $link_inputs
set_input_delay  {*}$port_clock_arrival -min 2.0  $link_inputs
set_output_delay {*}$port_clock_arrival -max 8.0  $link_outputs
set_output_delay {*}$port_clock_arrival -min 0.0  $link_outputs

# SPI pins
set spi_clock_arrival [list -clock spi_sclk]
set_input_delay  {*}$spi_clock_arrival -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay  {*}$spi_clock_arrival -min 0.0  [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$spi_clock_arrival -max 25.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock_arrival -min 0.0  [get_ports spi_miso]

# Clock crossings are bounded by one core period, the shortest clock, with the
# clock trees left out. Hold is not checked on them because every receiving
# register waits for a synchronizer.
set crossing_bound 8.474

# rst_n asserts asynchronously and is released through a synchronizer per domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# First stage of every two-flop synchronizer: single control bits, Gray pointers,
# handshake toggles and the clock switch enables.
set sync_inputs [get_pins -hierarchical *.meta*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The descriptor queues are read at their head on the core side. An entry is
# written before its Gray pointer passes the synchronizer, so it is stable when read.
set queue_entries [get_cells -hierarchical *u_desc_fifo.storage*]
set_max_delay $crossing_bound -ignore_clock_latency -from $queue_entries
set_false_path -hold -from $queue_entries

# Words held by handshake_sync stay unchanged until the acknowledge returns.
set held_words [get_cells -hierarchical *.held_data*]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_words
set_false_path -hold -from $held_words

# The SPI slave's holding registers and read tag are stable for two core cycles before its
# request toggle is seen, and its read data are stable before the acknowledge
# reaches the shifter.
set spi_held_words [get_cells -hierarchical {*u_spi.hold_write* *u_spi.hold_addr* *u_spi.hold_wdata* *u_spi.read_tag* *u_spi.read_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $spi_held_words
set_false_path -hold -from $spi_held_words

# port side of each buffer: ingress port A, egress port B
set port_side_registers [get_cells -hierarchical {*u_ingress_buffer.a_dout_q* *u_egress_buffer.b_dout_q*}]

# Scan data pins carry nothing while scan_en is held low, yet the flops'
# views keep their setup checks. Chains cross clock trees through lockup
# latches, so the links between registers get the crossing bound here and
# are timed in shift mode. Scan inputs keep their link budget.
# Synthesis and the floorplan read this before the scan flops exist.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins]} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers] -to $scan_data_pins
    set_false_path -hold -from [all_registers] -to $scan_data_pins
}
