# Clocks, pin budgets and clock crossings of the func and bist modes

# clocks, mutually asynchronous
# The core clock's period is the release's 118 MHz, unless a speed grade's own
# mode files have set theirs before reading this one.
if {![info exists core_clk_period]} {
    set core_clk_period 8.474
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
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

# The same values at the pads' core-side pins, because constants are not carried through
# the pad cells, whose pad pin is bidirectional.
set_case_analysis 0 [get_pins u_test_mode_pad/p2c]
set_case_analysis 0 [get_pins u_scan_en_pad/p2c]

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
set crossing_bound $core_clk_period

# rst_n asserts asynchronously and is released through a synchronizer per domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# First stage of every two-flop synchronizer: single control bits, Gray pointers,
# handshake toggles and the clock switch enables.
set sync_inputs [get_pins -hierarchical *.meta*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The descriptor queues are written on port_clk and read at their head on
# core_clk. An entry is written before its Gray pointer passes the
# synchronizer, so it is stable when read. The exceptions end at core_clk, so
# the storage's own hold loop on port_clk stays timed.
set queue_entries [get_cells -hierarchical *u_desc_fifo.storage*]
set_max_delay $crossing_bound -ignore_clock_latency -from $queue_entries -to [get_clocks core_clk]
set_false_path -hold -from $queue_entries -to [get_clocks core_clk]

# Words held by handshake_sync stay unchanged until the acknowledge returns.
# Each exception ends at the receiving clock, so paths inside the sending
# clock (the held word's own load loop) stay timed.
set request_words [get_cells -hierarchical *u_bridge_req.held_data*]
set response_words [get_cells -hierarchical {*u_bridge_rsp.held_data* *u_credit.held_data*}]

# The bridge request is held on core_clk and read on port_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_words -to [get_clocks port_clk]
set_false_path -hold -from $request_words -to [get_clocks port_clk]

# The bridge response and the credit words are held on port_clk and read on core_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from $response_words -to [get_clocks core_clk]
set_false_path -hold -from $response_words -to [get_clocks core_clk]

# SPI holding registers and read data
# Each exception ends at the receiving clock, so the read tag's compare
# inside spi_sclk stays timed.
set spi_request_words [get_cells -hierarchical {*u_spi.hold_write* *u_spi.hold_addr* *u_spi.hold_wdata* *u_spi.read_tag*}]
set spi_read_words [get_cells -hierarchical *u_spi.read_data*]

# The holding registers and read tag are stable for two core cycles before
# the SPI request toggle is seen on core_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from $spi_request_words -to [get_clocks core_clk]
set_false_path -hold -from $spi_request_words -to [get_clocks core_clk]

# The read data are written on core_clk and stable before the acknowledge
# reaches the shifter on spi_sclk.
set_max_delay $crossing_bound -ignore_clock_latency -from $spi_read_words -to [get_clocks spi_sclk]
set_false_path -hold -from $spi_read_words -to [get_clocks spi_sclk]

# port side of each buffer: ingress port A, egress port B
set port_side_registers [get_cells -hierarchical {*u_ingress_buffer.a_dout_q* *u_egress_buffer.b_dout_q*}]

# Scan data pins carry nothing while scan_en is held low, yet the flops'
# views keep their setup checks. Chains cross clock trees through lockup
# latches, so the links between registers get the crossing bound here and
# are timed in shift mode. Scan inputs keep their link budget. The paths are
# false because both modes hold scan_en at 0 by case analysis, and the
# testbench asserts scan_en and test_mode low in every run.
# Synthesis and the floorplan read this before the scan flops exist.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins]} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers] -to $scan_data_pins
    set_false_path -hold -from [all_registers] -to $scan_data_pins
}
