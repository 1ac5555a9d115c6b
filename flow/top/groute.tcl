source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

read_top_corners {SS FF} 1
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
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS)

repair_hold_with_delay_cells $::env(TOP_HOLD_MARGIN_PS) -hold_missed_only
join_fences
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

# overflow by place
# In a gcell that a macro's edge crosses the router counts M6 alone, the only layer free
# over the macro, although the macro's M4 pins are reached from outside on M4, so overflow
# there is counted apart. The detailed route must close every edge; its stage fails on any
# violation that it leaves.
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set report [open $reports/groute_congestion.rpt]
set text [read $report]
close $report
set at_macros 0
set elsewhere {}
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  set over_macro 0
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      set over_macro 1
    }
  }
  if {$over_macro} {
    incr at_macros
  } else {
    lappend elsewhere "($x0, $y0)"
  }
}
if {[regexp -all {violation type} $text] != $at_macros + [llength $elsewhere]} {
  error "groute: the congestion report has entries without a box"
}
puts "groute: $at_macros gcells over capacity at macro edges, [llength $elsewhere] elsewhere [lrange $elsewhere 0 9]"
