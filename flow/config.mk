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
export RAIL_VIA_COLUMNS   = 4

# placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY     = 0.62
export CELL_PAD          = 1
export SCAN_STITCHED     = 1

# clock trees
# The specification's port_clk limits at the slow corner, from its pad
export PORT_CLOCK_INSERTION = 3.5
export PORT_CLOCK_SKEW      = 0.6
# Trunk buffers stand at most 300 um apart; leaves take IHP's fanout limit of 8.
export CLOCK_TRUNK_CELL  = sg13g2_buf_8
export CLOCK_TRUNK_PITCH = 300
export CTS_CLUSTER_SIZE  = 8
export CTS_MAX_SKEW      = 0.3
export HOLD_SLACK_MARGIN = 0.1
# one delay buffer on an early tap, about 0.13 ns at the slow corner
export CLOCK_DELAY_CELL  = sg13g2_buf_4
export CLOCK_DELAY_STEP  = 0.13

# routing
export ROUTE_ADJUST_METAL2 = 0.65
export ROUTE_ADJUST_METAL3 = 0.5
export ROUTE_ADJUST_UPPER  = 0.15
export ANTENNA_CELL        = sg13g2_antennanp
export ANTENNA_MARGIN      = 30
export FILL_CELLS          = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# reset trees, where a layout asks for them
export RESET_TREE_FANOUT = 8
export RESET_LEAF_CELL   = sg13g2_buf_4
export RESET_BRANCH_CELL = sg13g2_buf_8
export RESET_TRUNK_CELL  = sg13g2_buf_16
# packed trees size each buffer from this list for a slew of at most
# RESET_TREE_SLEW (ns, slow corner) at its loads
export RESET_BUFFER_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export RESET_TREE_SLEW    = 0.8

# hold trim after the routed repair
# An end keeps this much hold slack at every corner once its buffers are gone,
# and a load that a removed buffer drove sees at most this slew at the slow
# corner (the SRAM pins allow 0.595 ns at the slow corner and 0.476 at the
# typical one).
export HOLD_TRIM_MARGIN = 0.03
export HOLD_TRIM_SLEW   = 0.45
export MAX_FANOUT       = 8
