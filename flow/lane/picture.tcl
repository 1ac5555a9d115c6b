source flow/common/kit.tcl
read_kit_lef

# stage is place or final
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def build/fma_lane/$stage.def

# the supply straps would hide the cells
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    build/fma_lane/reports/$stage.png

# the clock tree alone, over the cells
if {$stage eq "final"} {
    save_image -width 1200 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        -display_option {{Instances/Physical/Fill cell} false} \
        build/fma_lane/reports/clock_tree.png
}
