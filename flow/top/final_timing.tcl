source flow/common/reports.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
set_thread_count $::env(THREADS)

read_top_corners {SS TT FF}
read_top_lef
read_def $::env(TOP_RESULTS)/final.def
set reports $::env(TOP_RESULTS)/reports

# parasitics
# The kit's wire values carry the via resistances, which its extraction rules lack. One
# file serves every corner, as the kit has one set of rules.
top_wire_rc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/final.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(TOP_RESULTS)/final.spef
}

# The constraints follow the parasitics, so that each port budget's reference register is
# the one nearest the mean of the extracted clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# reports
report_corner_slack final $reports/final_slack.txt
report_tile_clock_pins $reports/final_clock_pins.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
report_stage_paths $reports/final_stage_paths.txt 500
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
