source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/lane/corners.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count 4

read_kit_corners {SS FF}
read_db build/fma_lane/groute.odb
set ::clock_tree_built 1
read_sdc constraints/fma_lane.sdc
set_propagated_clock [all_clocks]
kit_wire_rc
set_routing_layers -signal M2-M6 -clock M4-M6

# detailed route
detailed_route -output_drc build/fma_lane/reports/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# repair on the extracted wires
# The input ports' registers end within a few ps of zero, since their hold buffers, sized
# before routing, fill the budget at SS. Setup and hold are repaired once more on the
# routed wires, to the same margins as before routing.
set rules $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_corner_slack route build/fma_lane/reports/route_slack.txt
repair_routed_design $rules 6 10
report_corner_slack route_repaired build/fma_lane/reports/route_repaired_slack.txt

# fill
# Plain fill cells only, since decap cells added after routing can break spacing to the
# wires. Each threshold voltage has fill cells of its own implant.
set fillers {}
foreach flavor $kit_flavors {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# checks
# The kit has no antenna rules, so the antenna check must find nothing.
set antennas [check_antennas -report_file build/fma_lane/reports/route_antennas.txt]
set report [open build/fma_lane/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $violations router violations, $antennas antenna violations"

write_db build/fma_lane/route.odb
write_def build/fma_lane/route.def

# The database stays for an ECO to start from.
if {$violations || $antennas} {
    error "route: $violations router violations and $antennas antenna violations left"
}
