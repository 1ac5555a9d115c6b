source flow/common/kit.tcl
set_thread_count 4

# One corner in the session, so the view holds that corner's delays alone. The corner is
# SS, TT or FF.
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
read_kit_liberty $corner
read_db build/fma_lane/final.odb

# The driving cell on the clock port would be counted into every arc of the view, so the
# views are timed from the tile's constraints without it.
set source [open constraints/fma_lane.sdc]
set lines [split [read $source] "\n"]
close $source
file mkdir build/fma_lane/views
set sdc build/fma_lane/views/fma_lane_views_$suffix.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $target
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef build/fma_lane/final.spef

write_timing_model -library_name fma_lane_$suffix -cell_name fma_lane build/fma_lane/views/fma_lane_$suffix.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/fma_lane/views/fma_lane.lef
}
