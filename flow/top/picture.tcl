source flow/common/kit.tcl
read_kit_lef
read_lef $kit_dir/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(TOP_RESULTS)/final.def

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set images $::env(TOP_RESULTS)/images
file mkdir $images

# the routed block, without the supply mesh
save_image -area $area -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $images/top_final.png

# the clock trunk, the trees and their buffers
save_image -area $area -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/StdCells/Combinational false} \
  -display_option {Instances/StdCells/Sequential false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Instances/Physical/Endcap false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $images/top_clock_tree.png
