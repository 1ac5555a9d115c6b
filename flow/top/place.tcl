source flow/common/scan.tcl
source flow/common/spares.tcl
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

# spare groups
# Two rows of groups along the strip at a pitch of TOP_SPARE_PITCH_UM. A lower group that
# falls on a load-buffer macro moves 12 um clear of its side, past the write registers'
# fence. Every register of the strip then lies within about 30 um of a group (see the
# integration notes on spare cells).
set block [ord::get_db_block]
set strip_top [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMin]]
set spare_rows [list [expr {$strip_top * 0.2}] [expr {$strip_top * 0.75}]]
set spare_pitch $::env(TOP_SPARE_PITCH_UM)
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams $inst
  }
}
set spare_points {}
for {set x [expr {$spare_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $spare_pitch}]} {
  foreach y $spare_rows {
    set point_x $x
    foreach sram $srams {
      set box [$sram getBBox]
      set left [expr {[ord::dbu_to_microns [$box xMin]] - 12.0}]
      set right [expr {[ord::dbu_to_microns [$box xMax]] + 12.0}]
      set bottom [ord::dbu_to_microns [$box yMin]]
      set top [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]
      if {$point_x > $left && $point_x < $right && $y > $bottom && $y < $top} {
        set point_x [expr {$point_x - $left < $right - $point_x ? $left : $right}]
      }
    }
    lappend spare_points [list $point_x $y]
  }
}
set spare_count [place_spare_groups spare_top $spare_points [[$block findBTerm core_clk] getNet] scan_en]
detailed_placement
fix_spare_cells
puts "place: [llength $spare_points] spare groups of $spare_count cells"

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

write_spare_table $reports/spare_cells.csv
write_db $::env(TOP_RESULTS)/3_place.odb
write_def $::env(TOP_RESULTS)/3_place.def
write_verilog $::env(TOP_RESULTS)/3_place.v
