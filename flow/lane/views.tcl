source flow/common/kit.tcl
source flow/common/views.tcl
set_thread_count 4

# One corner in the session, so the view holds that corner's delays alone. The corner is
# SS, TT or FF.
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
read_kit_liberty $corner
read_db build/fma_lane/final.odb

set sdc build/fma_lane/views/fma_lane_views_$suffix.sdc
write_view_constraints constraints/fma_lane.sdc $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef build/fma_lane/final.spef

set view build/fma_lane/views/fma_lane_$suffix.lib
write_timing_model -library_name fma_lane_$suffix -cell_name fma_lane $view

# derates on the clock-to-output arcs
set derates [view_derates $sdc]
lassign [derate_clock_to_output $view [output_derates]] arcs least most
puts [format "views: %d clock-to-output arcs scaled by %.4f to %.4f" $arcs $least $most]
label_view $view "make lane-views (flow/lane/views.tcl)" [format \
    "fma_lane at %s from the routed, extracted tile. Arcs count from the clock port. Setup and hold arcs carry the derates of %s early and %s late, and the clock-to-output arcs are scaled to them." \
    $corner [dict get $derates early] [dict get $derates late]]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/fma_lane/views/fma_lane.lef
    label_view build/fma_lane/views/fma_lane.lef "make lane-views (flow/lane/views.tcl)"
}
