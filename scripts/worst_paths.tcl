source flow/common/kit.tcl
source flow/top/read.tcl
set_thread_count 4

# The worst setup paths at SS and the worst hold path at FF of the routed top in mode func,
# each with its start and end, logic depth, wire share and place on the floorplan. The top
# is timed by the tiles' own views and the extracted parasitics of the final stage, as the
# flow's final report times it.
set count $::env(PATHS_COUNT)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set table $::env(PATHS_TABLE)
foreach path [list $::env(TOP_RESULTS)/final.odb $::env(TOP_RESULTS)/final.spef $::env(LANE_VIEWS)_[string tolower $corner].lib] {
    if {![file exists $path]} {
        puts "paths: could not run, no $path"
        exit 1
    }
}

read_kit_liberty $corner
read_liberty $kit_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(LANE_VIEWS)_[string tolower $corner].lib
read_db $::env(TOP_RESULTS)/final.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $::env(TOP_RESULTS)/final.spef
set_propagated_clock [all_clocks]

# floorplan: the tile row's columns and the strip below it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
set row_bottom ""
foreach lane {0 1 2 3 4 5 6 7} {
    set box [[$block findInst u_lane$lane] getBBox]
    lappend columns [list $lane [$box xMin] [$box xMax]]
    if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
        set row_bottom [$box yMin]
    }
}

proc place_of {pin} {
    global block dbu columns row_bottom
    if {[get_property $pin is_port]} {
        set term [$block findBTerm [get_full_name $pin]]
        lassign [$term getFirstPinLocation] ok x y
        set where "port"
    } else {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set where [expr {$y >= $row_bottom ? "tile row" : "strip"}]
    }
    set column ""
    set best ""
    foreach entry $columns {
        lassign $entry lane x0 x1
        set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set column $lane
        }
    }
    return [format "%s, column %d, (%.1f, %.1f) um" $where $column [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set paths [find_timing_paths -path_delay $check -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    puts "paths: could not run, no timed path"
    exit 1
}
set out [open $table w]
puts $out "# $check paths of the routed top at $corner, mode func (scripts/worst_paths.tcl)"
set written 0
foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set points [get_property $path points]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    # Arcs from the start's output (a register's output or an input port) to the end: a
    # step onto an instance's input is wire, any other step is a cell, one logic level.
    set wire 0.0
    set cells 0.0
    set depth 0
    set previous ""
    set first_arrival ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - [lindex $previous 1]}]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } else {
                set cells [expr {$cells + $step}]
                incr depth
            }
        } else {
            set first_arrival $arrival
        }
        set previous [list $pin $arrival]
    }
    # clock latencies of the launch and the capture edge, from the timer's own report
    set path_check [expr {$check eq "max" ? "max" : "min"}]
    with_output_to_variable text [list report_checks -path_delay $path_check -through [get_property $start full_name] \
        -to $end -format full]
    set latencies [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    set launch_latency [expr {[llength $latencies] >= 2 ? [lindex $latencies 1] : "none"}]
    set capture_latency [expr {[llength $latencies] >= 4 ? [lindex $latencies 3] : "none"}]
    set logic $depth
    set total [expr {$wire + $cells}]
    set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
    puts $out [format "slack %.1f ps | from %s (%s) | to %s (%s) | logic depth %d | from the start's output %.1f ps, wire %.1f ps (%.0f%%) | clock latency launch %s ps, capture %s ps" \
        $slack [get_full_name $start] [place_of $start] [get_full_name $end] [place_of $end] \
        $logic $total $wire $share $launch_latency $capture_latency]
    incr written
}
close $out
puts "paths: $written $check paths at $corner written to $table"
