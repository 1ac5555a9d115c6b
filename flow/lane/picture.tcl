source flow/common/kit.tcl
read_kit_lef
read_def build/fma_lane/place.def
save_image -width 1200 build/fma_lane/reports/place.png
