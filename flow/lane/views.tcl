source flow/common/kit.tcl
set_thread_count 4

# one corner in the session, so the view holds that corner's delays alone
read_kit_liberty SS
read_db build/fma_lane/place.odb

# The driving cell on the clock port would be counted into every arc of the view, so the
# views are timed from the tile's constraints without it.
set source [open constraints/fma_lane.sdc]
set lines [split [read $source] "\n"]
close $source
file mkdir build/fma_lane/views
set sdc build/fma_lane/views/fma_lane_views.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $target
read_sdc $sdc
kit_wire_rc
estimate_parasitics -placement

write_timing_model -library_name fma_lane_ss -cell_name fma_lane build/fma_lane/views/fma_lane_ss.lib
write_abstract_lef -bloat_occupied_layers build/fma_lane/views/fma_lane.lef
