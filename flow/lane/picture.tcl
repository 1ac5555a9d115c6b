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

# the clock tree's wires and buffers
if {$stage eq "final"} {
    save_image -width 1200 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        -display_option {Instances/StdCells/Combinational false} \
        -display_option {Instances/StdCells/Sequential false} \
        -display_option {Instances/Physical/Welltap false} \
        -display_option {Instances/Physical/Endcap false} \
        -display_option {{Instances/Physical/Fill cell} false} \
        build/fma_lane/reports/clock_tree.png
}
