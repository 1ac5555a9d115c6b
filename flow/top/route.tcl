source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

read_top_corners {SS FF} 1
read_db $::env(TOP_RESULTS)/5_groute.odb
strict_read_sdc $::env(TOP_SDC)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
top_wire_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(TOP_RESULTS)/reports

# detailed route
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# The kit has no antenna rules, so this must find nothing.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $antennas antenna violations"

write_db $::env(TOP_RESULTS)/6_route.odb
write_def $::env(TOP_RESULTS)/6_route.def

set report [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0} {
  error "route: $violations router violations left, see $reports/route_drc.rpt"
}
