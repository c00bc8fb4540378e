# Vergennes-SW release 3.1, the deep-buffer derivative with the crossbar node's
# arbitration mended: release 3.0 with the patches of deep_b/series, in its
# outline at the base core clock of 118 MHz
include = ["signoff/vergennes_deep_b.limits.toml", "signoff/crossings.toml"]
design = "build/deepb/design.json"

# The design file names the patched copy of the RTL and the bench that the
# derivative's build writes, with core_clk at 8.474 ns. The bench takes its
# core period from there.
# Tool time-outs at four times their default
# The bench check compiles the bench beside the coverage and mutant builds of
# the same run. Alone it took 38 to 41 s, in partial runs 74 to 102 s and in
# the whole run deep-signoff-1 80 s, of which the twelve runs took about 28 s
# of simulation. Four times the tools' defaults keeps more than half again
# the slowest of these.
patience = 4

[files]
synth = "build/deepb/synth/vergennes.v"
def = "build/deepb/final/final.def"
gds = "build/deepb/final/vergennes.gds"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the egress buffers (512 words) and the ingress buffers (1024 words)
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# SRAM power in the BIST run
# The macro's Liberty gives its access energy only while the functional
# enables are high. BIST drives the BIST pins and holds those enables low, so
# the power analysis gives the macros almost nothing. Each macro gets its
# Liberty's largest access energy at the slow corner for a write (35.05 pJ for
# 512 words, 46.03 pJ for 1024) on both ports in every core cycle of the run:
# 2 x 35.05 pJ x 118.0 MHz = 8.27 mW and 2 x 46.03 pJ x 118.0 MHz = 10.86 mW.
# The egress memories finish their part of the run halfway, so their figure
# is an upper bound.
#
# The activity is the BIST run's, between the first and the last status read
# that saw BUSY, so the window holds the memory test alone and none of the
# traffic before and after it.
[power]
macro_mw = { RM_IHPSG13_2P_512x32_c2_bm_bist = 8.27, RM_IHPSG13_2P_1024x32_c2_bm_bist = 10.86 }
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
