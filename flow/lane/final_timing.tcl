source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/lane/corners.tcl
set_thread_count 4

read_kit_corners {SS TT FF}
read_kit_lef
read_def build/fma_lane/final.def

# parasitics
# The kit's wire values carry the via resistances, which its extraction rules lack. One
# file serves every corner, as the kit has one set of rules.
kit_wire_rc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/fma_lane/final.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner build/fma_lane/final.spef
}

# The constraints follow the parasitics, so that each port budget's reference register is
# the one nearest the mean of the extracted clock arrivals.
set ::clock_tree_built 1
read_sdc constraints/fma_lane.sdc
set_propagated_clock [all_clocks]

# reports
report_corner_slack final build/fma_lane/reports/final_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > build/fma_lane/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > build/fma_lane/reports/final_hold.txt
report_stage_paths build/fma_lane/reports/final_stage_paths.txt 500
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/fma_lane/reports/final_electrical.txt
