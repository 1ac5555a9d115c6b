source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/lane/corners.tcl
set_thread_count 4

read_kit_corners {SS TT FF}
read_db build/fma_lane/route.odb
set ::clock_tree_built 1
read_sdc constraints/fma_lane.sdc
set_propagated_clock [all_clocks]

# database, layout and netlist
# Written ahead of the extraction, which drops the router's patches from the session.
write_db build/fma_lane/final.odb
write_def build/fma_lane/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} build/fma_lane/final.v

# parasitics
# The kit has one set of extraction rules, for every corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/fma_lane/final.spef
read_spef build/fma_lane/final.spef

# reports
report_cell_count final build/fma_lane/reports/final_cells.txt
report_corner_slack final build/fma_lane/reports/final_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > build/fma_lane/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > build/fma_lane/reports/final_hold.txt
report_stage_paths build/fma_lane/reports/final_stage_paths.txt 500
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/fma_lane/reports/final_electrical.txt
