source flow/common/kit.tcl
read_kit_lef
read_def build/fma_lane/place.def

# the supply straps would hide the cells
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    build/fma_lane/reports/place.png
