# Layout settings by stage. Sizes are derived in the specification's floorplan section.

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_antennanp

# floorplan
# 52% of the core holds cells and macros: (0.95 + 1.21) mm2 / 0.52 is 2.04 mm a side.
export CORE_SIDE       = 2040
export CORE_MARGIN     = 40
export BONDPAD_SIZE    = 70
export SEALRING_OFFSET = 70
export TILE_CHANNEL    = 200
export MACRO_HALO      = 10

# power grid
export RING_WIDTH        = 12
export RING_SPACING      = 4
export RING_OFFSET       = 4
export STRAP_WIDTH       = 6
export STRAP_PITCH       = 100
export STRAP_OFFSET      = 40
export MACRO_STRAP_WIDTH  = 4
export MACRO_STRAP_PITCH  = 24
export MACRO_STRAP_OFFSET = 8

# placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY     = 0.62
export CELL_PAD          = 1
export SCAN_STITCHED     = 0
