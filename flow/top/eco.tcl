source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

read_top_corners {SS FF}
read_db $::env(TOP_RESULTS)/6_route.odb
strict_read_sdc $::env(TOP_SDC)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# scan enable
# Both modes hold scan_en by case analysis, so the repairs saw no slew on its tree, and an
# INVx1 that drove ten inverters read 361 ps at SS against 320 in sign-off, which judges
# the tree as a switching net. Here the enable is freed and left out of timing, so that the
# limit repair on the routed block covers its tree.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

top_wire_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(TOP_RESULTS)/reports

# timing on the extracted wires
# The kit has one set of extraction rules, for every corner.
set rules $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_corner_slack route $reports/route_slack.txt

# repair on the routed database
# Each round repairs setup and hold on extracted wires at SS and FF, routes the changed
# nets again and keeps the round only if it gained.
repair_routed_design $rules $::env(TOP_HOLD_MARGIN_PS)
report_corner_slack eco $reports/eco_slack.txt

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

write_db $::env(TOP_RESULTS)/7_eco.odb
write_def $::env(TOP_RESULTS)/7_eco.def
