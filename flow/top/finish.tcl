source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
set_thread_count $::env(THREADS)

read_top_corners {SS TT FF}
read_db $::env(TOP_RESULTS)/8_shift.odb
strict_read_sdc $::env(TOP_SDC)

# database, layout and netlist
write_db $::env(TOP_RESULTS)/final.odb
write_def $::env(TOP_RESULTS)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(TOP_RESULTS)/final.v

report_cell_count final $::env(TOP_RESULTS)/reports/final_cells.txt
