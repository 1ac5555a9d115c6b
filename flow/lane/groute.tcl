source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/lane/corners.tcl
set_thread_count 4

read_kit_corners {SS FF}
read_db build/fma_lane/cts.odb
set ::clock_tree_built 1
read_sdc constraints/fma_lane.sdc
set_propagated_clock [all_clocks]
kit_wire_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# global route
# Each layer keeps a quarter of its tracks for the detailed router, as in the kit's own
# setting.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file build/fma_lane/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global_route build/fma_lane/reports/groute_slack_before.txt

# repair on the routes
global_route -start_incremental
repair_design
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 6

# shift mode
# Functional mode holds scan_en low, so the repairs above see neither its tree nor the
# shift paths. With it free, its tree gets limit repair, and its paths and the shift paths
# get hold repair. Shift-mode setup at the 5 ns test clock needs none.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file build/fma_lane/reports/congestion_repaired.rpt

# reports
estimate_parasitics -global_routing
report_cell_count groute build/fma_lane/reports/groute_cells.txt
report_corner_slack groute build/fma_lane/reports/groute_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > build/fma_lane/reports/groute_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > build/fma_lane/reports/groute_hold.txt
report_stage_paths build/fma_lane/reports/groute_stage_paths.txt 500
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/fma_lane/reports/groute_electrical.txt

write_db build/fma_lane/groute.odb
