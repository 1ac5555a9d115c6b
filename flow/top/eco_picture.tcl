source flow/common/kit.tcl
read_kit_lef
read_lef $kit_dir/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(ECO_RESULTS)/final.def

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set images $::env(ECO_RESULTS)/images
file mkdir $images

# spare groups in one colour, the spares that the ECO took in another
set taken {}
set table [open $::env(ECO_RESULTS)/reports/eco_spares.csv]
gets $table
while {[gets $table line] >= 0} {
  lappend taken [lindex [split $line ,] 0]
}
close $table
select -type Inst -name spare_top_g* -highlight 0
foreach name $taken {
  select -type Inst -name $name -highlight 1
}

# the block without its supply mesh or signal wires, so that the groups show
save_image -area $area -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $images/eco_spares.png

# the control and result-tracking part of the strip with the ECO's nets
select -type Net -name eco_reserved_* -highlight 2
save_image -area {240 0 370 46} -resolution 0.05 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $images/eco_detail.png
