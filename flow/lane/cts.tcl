source flow/common/kit.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
source flow/lane/corners.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count 4

read_kit_corners {SS FF}
read_db build/fma_lane/place.odb
read_sdc constraints/fma_lane.sdc
kit_wire_rc
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# clock gates
# The placer leaves each gate beside its enable logic. Each is moved to the middle of the
# registers that it drives, so that every gated tree grows from there. They stay the RTL's
# cells.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set root_gates {}
set ungated 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend root_gates $inst
    } elseif {![string match fill_out_* [$inst getName]]} {
        error "cts: [$inst getName] is on the ungated clock, which only the fill bus may use"
    } else {
        incr ungated
    }
}
if {[llength $root_gates] != 9} {
    error "cts: [llength $root_gates] clock gates on core_clk, nine expected (the lane's and eight stages')"
}

proc gate_loads {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc centre_gate {gate} {
    set sum_x 0
    set sum_y 0
    set loads [gate_loads $gate]
    foreach inst $loads {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    return [llength $loads]
}

foreach gate $root_gates {
    set loads [centre_gate $gate]
    set_dont_touch [$gate getName]
    lassign [$gate getLocation] x y
    puts [format "cts: gate %s at %.2f %.2f um drives %d cells" \
        [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $loads]
}
detailed_placement
puts "cts: [llength $root_gates] gates, $ungated registers on the ungated branch"

# clock tree
# Clock wires are priced as M5, on which the trunks are routed. SLVT buffers keep the
# insertion short, and with it the derates' spread between the register that port budgets
# count from and the registers at the ports.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
build_clock_tree {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} 20
report_cts -out_file build/fma_lane/reports/cts.txt
puts "cts: [hold_spare_flops] spare flops held out of the repairs"

# port budgets
# They count from the mean register arrival, which only the built tree gives.
set ::clock_tree_built 1
read_sdc constraints/fma_lane.sdc
set_propagated_clock [all_clocks]

# repair at both corners
# Hold is repaired to 6 ps, since a register pair inside the tile reads up to 6 ps worse
# in the top's flat timing.
estimate_parasitics -placement
repair_design
# Setup is repaired to 10 ps, so that the routed figure does not rest on the path that
# happens to end nearest zero.
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_cell_count cts build/fma_lane/reports/cts_cells.txt
report_corner_slack cts build/fma_lane/reports/cts_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > build/fma_lane/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > build/fma_lane/reports/cts_hold.txt
report_stage_paths build/fma_lane/reports/cts_stage_paths.txt 500
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/fma_lane/reports/cts_electrical.txt

write_db build/fma_lane/cts.odb
write_def build/fma_lane/cts.def
