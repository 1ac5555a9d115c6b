set_thread_count $::env(THREADS)
source flow/common/kit.tcl
read_kit_lef
read_lef $kit_dir/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(TOP_RESULTS)/5_groute.def

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set images $::env(TOP_RESULTS)/images

# placed cells and macros, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution 0.25 $images/top_layout.png

# The layout tool's overflow report is drawn as markers, one for each gcell over capacity,
# since only the router that made the routes holds their congestion data.
set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] overflow $::env(TOP_RESULTS)/reports/groute_congestion.rpt]
puts "images: [$overflow getMarkerCount] overflow markers"
gui::select_marker_category $overflow
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution 0.25 $images/top_overflow.png

# congestion map
# OpenROAD routes the DEF again for its heat map, with the same layers and adjustments.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 $::env(TOP_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(TOP_UPPER_ROUTING_ADJUSTMENT)
global_route -allow_congestion -verbose
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -resolution 0.25 $images/top_congestion.png
