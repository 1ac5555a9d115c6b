export PLACE_SITE = asap7sc7p5t

# floorplan
export TOP_CHANNEL_UM = 4
export TOP_MARGIN_UM = 5
# The strip is 8 um taller than the plan's 38 um, because the back end placed at about
# 2,500 um2, and at 38 um its region between macros 1 and 2 ran at 71% and the global
# route overflowed around macro 1 (Top trial placement and global route, Strip height).
# The block stays within the plan's height of about 118 um, since the tile came out
# smaller than planned.
export TOP_STRIP_UM = 46
export TOP_MACRO_HALO_UM = 1
export TOP_SLICE_BAND_UM = 14
export TOP_SRAM_ACCESS_UM = 6
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE_UM = 25

# power grid
export TOP_BUMP_PITCH_UM = 40
export TOP_BUMP_PAD_UM = 16
# M8 and M9 straps at the widest that the technology allows, and the spacing that it asks
# between straps this wide
export TOP_MESH_WIDTH_UM = 2.0
export TOP_MESH_SPACING_UM = 1.0

# placement
export TOP_PLACE_DENSITY = 0.6

# tile port budgets
# The repairs read the tiles at SS from a view that puts each tile port at its budget less
# this margin: the specification's 25 ps, and 5 ps for the shift-mode hold buffers and the
# fill that follow the last setup repair.
export TOP_TILE_BUDGET_MARGIN_PS = 30

# clock tree and repair
# Setup is repaired to 10 ps at SS, so that the routed figure does not rest on the long
# port net that happens to end nearest zero.
export TOP_SETUP_MARGIN_PS = 10
# Hold is repaired to 5 ps. Each input port needs about 50 ps of delay at FF, so a larger
# margin costs a delay cell on most of the 2,400 inputs.
export TOP_HOLD_MARGIN_PS = 5

# global route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export TOP_ROUTING_ADJUSTMENT = 0.25
# M6 and M7 hold no cell, macro or tile pins in the strip, so the detailed router needs fewer
# spare tracks there. At 0.25 the global route after the tree overflowed on 54 gcell edges,
# 29 of them on M6 over macro 1 and along the back end's top edge, and at 0.15 on 2.
export TOP_UPPER_ROUTING_ADJUSTMENT = 0.15

# spare cells
# 13 columns of two groups along the 610 um strip
export TOP_SPARE_PITCH_UM = 47
