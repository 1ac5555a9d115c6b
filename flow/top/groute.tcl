source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

read_top_corners {SS FF}
read_db $::env(TOP_RESULTS)/4_cts.odb
strict_read_sdc $::env(TOP_SDC)

# Port budgets count from the built tree. Reading them times the design, and the tile
# models' notes on tied inputs come then, so this read is not the strict one.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
skip_noise_repair
top_wire_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(TOP_RESULTS)/reports

# global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 $::env(TOP_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(TOP_UPPER_ROUTING_ADJUSTMENT)
global_route -allow_congestion -verbose -congestion_report_file $reports/groute_congestion_first.rpt
estimate_parasitics -global_routing
report_corner_slack groute_first $reports/groute_slack_first.txt

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup

repair_hold_with_delay_cells $::env(TOP_HOLD_MARGIN_PS) -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental

# The incremental update routes the repaired nets around the others and leaves overflow
# where a full route finds room, so the design is routed again from scratch.
global_route -allow_congestion -verbose -congestion_report_file $reports/groute_congestion.rpt

# reports
estimate_parasitics -global_routing
report_cell_count groute $reports/groute_cells.txt
report_corner_slack groute $reports/groute_slack.txt
report_tile_clock_pins $reports/groute_clock_pins.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/groute_hold.txt
report_stage_paths $reports/groute_stage_paths.txt 500
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt

write_db $::env(TOP_RESULTS)/5_groute.odb
write_def $::env(TOP_RESULTS)/5_groute.def

# The detailed route starts only from a global route without overflow, which the router's
# report lists edge by edge.
set report [open $reports/groute_congestion.rpt]
set overflow [regexp -all {violation type} [read $report]]
close $report
if {$overflow > 0} {
  error "groute: $overflow gcell edges over capacity, see $reports/groute_congestion.rpt"
}
