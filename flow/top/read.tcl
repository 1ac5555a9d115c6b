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

# The kit gives M8 and M9 no resistance, which stops any drop analysis of the mesh, so they
# get the values of the kit's extraction rules.
proc top_wire_rc {} {
  kit_wire_rc
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
