source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

read_top_corners {SS FF} 1
read_db $::env(TOP_RESULTS)/6_route.odb
strict_read_sdc $::env(TOP_SDC)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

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
repair_routed_design $rules $::env(TOP_HOLD_MARGIN_PS) $::env(TOP_SETUP_MARGIN_PS)
report_corner_slack eco $reports/eco_slack.txt

write_db $::env(TOP_RESULTS)/7_eco.odb
write_def $::env(TOP_RESULTS)/7_eco.def
