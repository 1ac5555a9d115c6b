source flow/common/kit.tcl

proc read_top_lef {} {
  global kit_dir
  read_kit_lef
  read_lef $kit_dir/lef/fakeregfile_64x64.lef
  read_lef $::env(LANE_LEF)
}

proc read_top_liberty {} {
  global kit_dir
  read_kit_liberty SS
  read_liberty $kit_dir/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $::env(LANE_LIB)
}
