source flow/common/kit.tcl
set_thread_count 4

# setup slack at SS through every tile port, from the tile alone or at the top on the views
set kind $::env(BUDGET_KIND)
set table $::env(BUDGET_TABLE)
read_kit_liberty SS
if {$kind eq "tile"} {
    set inputs [list constraints/fma_lane.sdc $::env(BUDGET_LANE_NETLIST) $::env(BUDGET_LANE_SPEF)]
} else {
    set inputs [list constraints/fma_pipe.sdc $::env(BUDGET_TOP_NETLIST) $::env(BUDGET_TOP_SPEF) \
        $::env(BUDGET_LANE_VIEW)]
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "budgets: could not run, no $path"
        exit 1
    }
}

if {$kind eq "tile"} {
    read_verilog $::env(BUDGET_LANE_NETLIST)
    link_design fma_lane
    set sdc constraints/fma_lane.sdc
    set spef $::env(BUDGET_LANE_SPEF)
} else {
    read_liberty $kit_dir/lib/NLDM/fakeregfile_64x64.lib
    read_liberty $::env(BUDGET_LANE_VIEW)
    read_verilog $::env(BUDGET_TOP_NETLIST)
    link_design fma_pipe
    set sdc constraints/fma_pipe.sdc
    set spef $::env(BUDGET_TOP_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

set out [open $table w]
if {$kind eq "tile"} {
    set pins [get_ports *]
} else {
    set pins {}
    foreach lane {0 1 2 3 4 5 6 7} {
        lappend pins {*}[get_pins u_lane$lane/*]
    }
}
set count 0
foreach pin $pins {
    set name [get_full_name $pin]
    if {[string match *core_clk $name]} {
        continue
    }
    puts $out "$name [get_property $pin direction] [get_property $pin slack_max]"
    incr count
}
close $out
puts "budgets: $count $kind pins in $table"
