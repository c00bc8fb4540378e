# Vergennes-SW, the whole chip with its pad ring
include = "signoff/vergennes.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vergennes.v"
def = "build/place/placed.def"
gds = "build/final/vergennes.gds"

# the kit's corners, each with the pads' Liberty of the same corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[timing.macro_pin]]
name = ["g_data*.u_tx_data_pad/pad", "g_frame*.u_tx_frame_pad/pad", "u_spi_miso_pad/pad"]
reason = "The output pad's Liberty limits its pad pin to 2.1 pF at the slow corner, while the board load is 10 pF. Its delay tables reach 15 pF, so the pin is held to the tables' range."

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan, with their scan enables on the scan_en pad."
