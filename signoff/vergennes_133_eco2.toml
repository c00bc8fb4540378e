# Vergennes-SW release 2.2: a metal-only ECO on release 2.1's routed layout
# that brings the port clock within its skew over every sink, timed with its
# wires. The function, pins, bench and RTL are release 2.1's.
include = ["signoff/vergennes_133_eco2.limits.toml", "signoff/crossings.toml"]
design = "build/g133lp/design.json"

# The design file is release 2.1's: its patched copy of the RTL and the bench,
# with core_clk at 7.5 ns.
# Tool time-outs at four times their default
# The bench check compiles the bench beside the coverage and mutant builds of
# the same run. In release 2.1's whole runs it took 42 and 93 s against a
# time-out of twice the default, and the derivative's took 38 to 102 s; four
# times the default keeps more than half again the slowest of these.
patience = 4

# Equivalence is against release 2.1's netlist, since the ECO keeps its
# logic.
[files]
synth = "build/g133lp/synth/vergennes.v"
def = "build/eco2_final/final.def"
gds = "build/eco2_final/vergennes.gds"

# The ECO starts from release 2.1's final layout. It adds, removes, resizes
# and moves no cell, so the base layers (every cell and filler in its place)
# and the logic stay, with the ports, pins and outline. The upper layers
# stay too: Metal5 with its vias to Metal4, TopMetal1 and TopMetal2 keep
# their wires, vias and fill, because every net routed again keeps to Metal2
# to Metal4, and the one net that loses a pin is cut at that pin below
# Metal3. Metal1 carries new and removed Via1 on pins, which this check
# counts as Metal1, so it is not listed.
# The clock tree can't be kept: port 2's writer clock gate takes its clock
# from the buffer ahead of the one it hung behind, and the check reads that
# as a change of the tree ("u_core.g_port[2].u_writer_gate.u_gate (was
# sg13g2_slgcp_1 on port_clk_h_south_east_3.X ..., is sg13g2_slgcp_1 on
# port_clk_delay_south_east10382.X ...)"). Its cells and places are the
# same, and no register changes its gate or switch.
[frozen]
start = "build/g133lp/final/final.def"
keep = ["base_layers", "logic", "ports", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ECO size
# No cell changes. Fifteen nets change their wire: the clock net that the
# raised clock gate joins, nine detoured clock nets and four detoured data
# nets, and the net that the gate leaves, which keeps its wire but for its
# Via1, Metal2 and Via2 over the gate. The router moved no neighbour.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15

# the kit's corners, each with the pads' Liberty of the same corner and the
# bond pad's, which has no arcs
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", "signoff/views/bondpad_70x70.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", "signoff/views/bondpad_70x70.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib", "signoff/views/bondpad_70x70.lib"]

[[mode]]
name = "func"
sdc = ["constraints/grade_133/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_133/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_133/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SRAM power in the BIST run
# The macro's Liberty gives its access energy only while the functional
# enables are high. BIST drives the BIST pins and holds those enables low, so
# the power analysis gave the eight macros 0.03 mW together. Each macro gets
# the Liberty's largest access energy at the slow corner (a write, 35.05 pJ)
# on both ports in every core cycle: 2 x 35.05 pJ x 133.3 MHz = 9.35 mW.
#
# The activity is the BIST run's, between the first and the last status read
# that saw BUSY, so the window holds the memory test alone and none of the
# traffic before and after it.
[power]
macro_mw = { RM_IHPSG13_2P_512x32_c2_bm_bist = 9.35 }
workload = "test=bist"
from_ns = "bist_busy_from_ns"
to_ns = "bist_busy_to_ns"

# Pad ring cells and bond pads as platform cells
# The pad cells are kit cells instantiated in the RTL. Named as macros, they
# brought the kit's Verilog model, whose pad pin is an inout, and the RTL no
# longer elaborated against the top's input ports. As platform cells they are
# read from these views like the standard cells, and the command supplies
# their models. The views are the ones the layout was made with.
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl",
]

[[timing.macro_pin]]
name = ["g_data*.u_tx_data_pad/pad", "g_frame*.u_tx_frame_pad/pad", "u_spi_miso_pad/pad"]
reason = "The output pad's Liberty limits its pad pin to 2.1 pF at the slow corner, while the board load is 10 pF. Its delay tables reach 15 pF, so the pin is held to the tables' range."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan, with their scan enables on the scan_en pad. After placement the chains are stitched by location, from the rx_data pads to muxes in front of the tx_data pads that pass the chain while test_mode is high, with lockup latches where a chain changes clock tree."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches join scan chains across clock trees. Each is open while its launching clock is low and its reset is tied off."
