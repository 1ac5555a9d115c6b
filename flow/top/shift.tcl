source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

# mode shift
# The earlier stages time mode func alone, which holds scan_en low and keeps the two clocks
# apart. Here the constraints of mode shift free the scan enable and time the clocks
# together, so that the enable's tree, its paths and the paths between the clocks get limit
# and hold repair in the mode in which they switch.
read_top_corners {SS FF} 1
read_db $::env(TOP_RESULTS)/7_eco.odb
set ::env(SIGNOFF_MODE) shift
strict_read_sdc $::env(TOP_SDC)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

top_wire_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(TOP_RESULTS)/reports

set rules $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_corner_slack shift_route $reports/shift_route_slack.txt
repair_routed_design $rules $::env(TOP_HOLD_MARGIN_PS)
report_corner_slack shift $reports/shift_slack.txt

# fill
# Plain fill cells only, since decap cells added after routing can break spacing to the
# wires. Each threshold voltage has fill cells of its own implant.
set fillers {}
foreach flavor $kit_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies {VDD VSS}


write_db $::env(TOP_RESULTS)/8_shift.odb
write_def $::env(TOP_RESULTS)/8_shift.def
