source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/lane/corners.tcl
set_thread_count 4

read_kit_corners {SS TT FF}
read_db build/fma_lane/route.odb

# database, layout and netlist
write_db build/fma_lane/final.odb
write_def build/fma_lane/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} build/fma_lane/final.v

report_cell_count final build/fma_lane/reports/final_cells.txt
