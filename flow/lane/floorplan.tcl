source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
set_thread_count 4

read_kit_lef
read_kit_liberty SS
read_verilog build/fma_lane/synth/fma_lane.v
link_design fma_lane
read_sdc constraints/fma_lane.sdc
kit_wire_rc

# die size
# The scan swap, the port buffers and the placement, tree, hold and repair buffers all come
# after this step, so the core is sized for the netlist with them at the specification's
# 52%. The last group took 6.5% of the scan netlist's area on the trial placement.
set block [ord::get_db_block]
set netlist_area [cell_area [$block getInsts]]
set scan_growth [scan_swap_growth [$block getInsts]]
set port_count [llength [$block getBTerms]]
set port_buffers [expr {$port_count * [master_area BUFx2_ASAP7_75t_R]}]
set later_share 0.07
set utilization 0.52
set core_area [expr {($netlist_area + $scan_growth + $port_buffers) * (1 + $later_share) / $utilization}]

# The outline has been fixed since RTL freeze, at the size that this sizing gave then. The
# floorplan stops if the netlist no longer fits it.
set die_width 71.388
set die_height 71.550
set margin 0.54
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
if {$core_area > $core_width * $core_height} {
    error [format "floorplan: the netlist needs a core of %.1f um2, the fixed outline holds %.1f" \
        $core_area [expr {$core_width * $core_height}]]
}
puts [format "floorplan: netlist %.1f um2, scan growth %.1f, port buffers %.1f, %.0f%% for placement, tree, hold and repair buffers" \
    $netlist_area $scan_growth $port_buffers [expr {100 * $later_share}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source flow/lane/power.tcl
source flow/lane/pins.tcl

# scan flops
set swapped [swap_scan_flops scan_en {}]
global_connect
puts "floorplan: $swapped flops swapped for scan flops"
report_cell_count floorplan build/fma_lane/reports/floorplan_cells.txt

write_db build/fma_lane/floorplan.odb
write_def build/fma_lane/floorplan.def
