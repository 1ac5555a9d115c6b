source flow/common/kit.tcl
source flow/common/views.tcl
set_thread_count 4

# The tile's SS view for the top's repairs, which holds the top to the tile's port budgets.
# On the tile's own view the top sees, at each tile port, the tile's path behind it, so
# its repairs stop once a path through the port meets the clock and spend whatever slack
# the tile leaves at that port. Here each port's setup arc (an input) or late
# clock-to-output arc (an output) is moved by the tile's own setup slack at that port plus
# the margin, so that a path through the port meets the clock on this view exactly when
# the top's share of it lies the margin inside the port's budget. That is the figure make
# check-budgets measures on the real views, with the tile's constraints as given.
set margin $::env(TOP_TILE_BUDGET_MARGIN_PS)
set netlist $::env(BUDGET_LANE_NETLIST)
set spef $::env(BUDGET_LANE_SPEF)
set source_view $::env(LANE_VIEWS)_ss.lib
set target_view $::env(LANE_BUDGET_VIEW)
foreach path [list $netlist $spef $source_view constraints/fma_lane.sdc] {
    if {![file exists $path]} {
        error "budget view: no $path"
    }
}

# the tile's setup slack at each port, at SS in mode func, as make check-budgets reads it
read_kit_liberty SS
read_verilog $netlist
link_design fma_lane
set ::clock_tree_built 1
read_sdc constraints/fma_lane.sdc
read_spef $spef
set_propagated_clock [all_clocks]
set slacks {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} {
        continue
    }
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        dict set slacks $name $slack
    }
}
if {[dict size $slacks] == 0} {
    error "budget view: no timed tile port"
}

lassign [shift_port_arcs $source_view $target_view $slacks $margin] inputs outputs
label_view $target_view "make top-budget-view (flow/top/budget_view.tcl)" [format \
    "fma_lane at SS for the repairs of the top alone: the tile's own view with each timed port's setup arc or late clock-to-output arc moved by the tile's slack at that port plus %s ps, so that the top meets it only within the port budgets less that margin. Not a hand-off view." \
    $margin]
puts [format "budget view: %d input and %d output ports moved by their slack plus %s ps, %d ports untimed" \
    $inputs $outputs $margin [expr {[llength [get_ports *]] - 1 - [dict size $slacks]}]]
