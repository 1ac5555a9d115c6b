export PLACE_SITE = asap7sc7p5t

# floorplan
export TOP_CHANNEL_UM = 4
export TOP_MARGIN_UM = 5
export TOP_STRIP_UM = 38
export TOP_MACRO_HALO_UM = 1
export TOP_SLICE_BAND_UM = 8
export TOP_SRAM_ACCESS_UM = 4
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE_UM = 25

# power grid
export TOP_BUMP_PITCH_UM = 40
export TOP_BUMP_PAD_UM = 16
export TOP_MESH_WIDTH_UM = 1.6

# placement
export TOP_PLACE_DENSITY = 0.6

# global route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export TOP_ROUTING_ADJUSTMENT = 0.25
