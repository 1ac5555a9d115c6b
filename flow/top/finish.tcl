source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
set_thread_count $::env(THREADS)

read_top_corners {SS TT FF}
read_db $::env(TOP_RESULTS)/8_shift.odb
strict_read_sdc $::env(TOP_SDC)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set reports $::env(TOP_RESULTS)/reports

# database, layout and netlist
# Written ahead of the extraction, which drops the router's patches from the session.
write_db $::env(TOP_RESULTS)/final.odb
write_def $::env(TOP_RESULTS)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(TOP_RESULTS)/final.v

# parasitics
# The kit has one set of extraction rules, so one file serves every corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/final.spef
read_spef $::env(TOP_RESULTS)/final.spef

# reports
report_cell_count final $reports/final_cells.txt
report_corner_slack final $reports/final_slack.txt
report_tile_clock_pins $reports/final_clock_pins.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
report_stage_paths $reports/final_stage_paths.txt 500
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
