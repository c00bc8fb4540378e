# Vergennes-SW release 2.4: release 2.3 with the crossbar node's arbitration
# mended, the patches of c/series on top of release 2.3's
include = ["signoff/vergennes_133_c.limits.toml", "signoff/crossings.toml"]
design = "build/g133c/design.json"

# The design file names the patched copy of the RTL and the bench that the
# release 1.1 build writes, with core_clk at 7.5 ns. The bench takes its
# core period from there.
# Tool time-outs at twice their default
# The bench's compile is most of its time: alone, the bench check took 27 s
# of its 40 s time-out, 18 s of it compiling, and inside whole runs, where
# other checks share the machine, 35 to 43 s.
patience = 2

[files]
synth = "build/g133c/synth/vergennes.v"
def = "build/g133c/final/final.def"
gds = "build/g133c/final/vergennes.gds"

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
sdc = ["constraints/grade_133_b/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_133_b/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_133_b/bist.sdc"]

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
