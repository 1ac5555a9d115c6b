source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)
source flow/top/read.tcl
read_top_liberty 1

read_db $::env(TOP_RESULTS)/2_floorplan.odb
strict_read_sdc $::env(TOP_SDC)
top_wire_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(TOP_RESULTS)/reports

# placement for the scan order
global_placement -density $::env(TOP_PLACE_DENSITY)

set inputs {}
set outputs {}
for {set chain 32} {$chain < 40} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
set core_lengths [stitch_scan_chains [scan_flops_of_clock core_clk] $inputs $outputs]
set fabric_lengths [stitch_scan_chains [scan_flops_of_clock fabric_clk] {scan_in[40]} {scan_out[40]}]
puts "place: core scan chains of $core_lengths flops, fabric chain of $fabric_lengths"

# placement
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)
report_cell_count global $reports/global_cells.txt

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs

# scan enable
# Functional mode holds scan_en by case analysis, so the port buffering above skips it.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port_buffer

# fabric chain input
# The fabric clock's tree is a few buffers deep, so in mode shift its registers are clocked
# about 35 ps after the port at FF, and an input that changes at the reference edge missed
# hold by 10 ps through a plain port buffer. The flow repairs in mode func, where the scan
# path is held off, so the chain's input buffer is made a delay cell here.
set fabric_scan_loads [get_pins -of_objects [get_nets {scan_in[40]}] -filter "direction == input"]
if {[llength $fabric_scan_loads] != 1} {
  error "place: scan_in\[40\] drives [llength $fabric_scan_loads] pins, expected its port buffer alone"
}
set fabric_scan_buffer [get_cells -of_objects $fabric_scan_loads]
replace_cell $fabric_scan_buffer HB4xp67_ASAP7_75t_R
# later repairs would size it back to a buffer, as they did on the first try
set_dont_touch $fabric_scan_buffer

repair_design
detailed_placement
check_placement -verbose
check_supplies {VDD VSS}

# reports
estimate_parasitics -placement
report_cell_count place $reports/place_cells.txt
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.txt
report_checks -path_delay max -to [get_cells u_b128.*] -format full_clock_expanded -digits 1 \
  > $reports/place_setup_back_end.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $::env(TOP_RESULTS)/3_place.odb
write_def $::env(TOP_RESULTS)/3_place.def
write_verilog $::env(TOP_RESULTS)/3_place.v
