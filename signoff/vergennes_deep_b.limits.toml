# Vergennes-SW deep-buffer derivative, its release after 3.0: release 3.0 with
# the crossbar's arbitration mended, as an ECO on its routed layout or as a
# new layout in the same outline. Every limit of release 3.0 holds.
# Targets are at the slow corner, 1.08 V, 125 C, with OCV.

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 35,000 cells: release 2.1's 33,110 and about 2,000
# for the deeper descriptor queues and the wider slot state. The ceiling is
# twice that, because synthesis settings alone move the count by half.
cells = 70000

[limits]
# Static drop is at most 2% per rail at the peak load, 1.25 times the power
# of the all-memory BIST run. Drop scales with load, so at the BIST run's own
# power, which is what sign-off computes, the bar is 2% / 1.25 = 1.6%.
ir_drop_pct = 1.6

[power]
# The peak load is defined by the all-memory BIST run.
mode = "bist"
corner = "slow_1p08V_125C"

[routing]
# Signals are routed on Metal1 to Metal5, and the grid is on Metal5,
# TopMetal1 and TopMetal2. The chip's ports are its bond pads, which the
# kit's pad cells draw up to TopMetal2, so the ports may reach TopMetal2 and
# the two goals on TopMetal1 and TopMetal2 wire length below hold every
# routed signal and clock wire to Metal5.
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
# Sealed and filled chip.
density = true

# Functional clocks, mutually asynchronous

# The 1024-word macro's read takes 7.4 to 7.7 ns at the slow corner,
# so the derivative keeps the base core clock of 118 MHz. Memory BIST runs at
# core speed, so the same period holds in bist.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["port_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift at 25 MHz on the port_clk pad

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Link pins, system-synchronous to port_clk at its pad

[[timing.port]]
name = ["p*_rx_*"]
modes = ["func", "bist"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = ["p*_tx_*"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff = 10000.0

# SPI pins, to spi_sclk at its pad

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 25.0]

# Scan shift: the same board, so the link pins' budgets hold for every pin

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]

# Board drivers and loads, every pin and mode

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Throughput: core cycles from grant to the last word written for a
# 256-byte payload, and from a committed header to its write into the
# egress buffer with no contention

[[goal]]
figure = "bench_crossing_cycles"
max = 72

[[goal]]
figure = "bench_header_cycles"
max = 6

# No routed signal or clock wire above Metal5

[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# Outline at RTL freeze: a square core of 2.242 mm a side, in which cells and
# the eight SRAMs fill 52% at placement ((0.95 + 1.66) mm2 / 0.52), inside the
# same 61-pad ring, its bond pads and the seal ring, 2.967 mm a side

[[goal]]
figure = "die_area_um2"
max = 8810000
