source flow/common/kit.tcl

# design: a layout database, a DEF, or netlists with their parasitics
# CLOCK_SPEF entries are FILE or FILE@INSTANCE, the latter for a block's copy in a flat
# netlist.
set design $::env(CLOCK_DESIGN)
set top $::env(CLOCK_TOP)
set corner $::env(CLOCK_CORNER)
set clock_names $::env(CLOCK_NAME)
set limit [expr {double($::env(CLOCK_LIMIT_PS))}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? double($::env(CLOCK_SKEW_LIMIT_PS)) : -1}]
set spef_entries [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : {}}]
set extra_lefs [expr {[info exists ::env(CLOCK_LEFS)] ? $::env(CLOCK_LEFS) : {}}]
set extra_libs [expr {[info exists ::env(CLOCK_LIBS)] ? $::env(CLOCK_LIBS) : {}}]

read_kit_liberty $corner
foreach lib $extra_libs {
    read_liberty $lib
}

set first [lindex $design 0]
if {[string match *.odb $first]} {
    read_db $first
} elseif {[string match *.def $first]} {
    read_kit_lef
    foreach lef $extra_lefs {
        read_lef $lef
    }
    read_def $first
} else {
    foreach netlist $design {
        read_verilog $netlist
    }
    link_design $top
}

# the tree is built, so port delays follow the mean register arrival
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The constraints give a block's instance a unit derate, since its view carries the derates.
# Read flat, its cells take the same derates as the top's own.
set flat_instances {}
foreach entry $spef_entries {
    set instance [lindex [split $entry @] 1]
    if {$instance ne ""} {
        lappend flat_instances $instance
    }
}
if {[llength $flat_instances]} {
    set_timing_derate -early -cell_delay 0.95 [get_cells $flat_instances]
    set_timing_derate -late -cell_delay 1.05 [get_cells $flat_instances]
}

# A netlist or DEF without parasitics would be timed with bare pin loads, which reads far
# too early, so parasitics are required there.
if {[llength $spef_entries]} {
    foreach entry $spef_entries {
        lassign [split $entry @] file instance
        if {$instance eq ""} {
            read_spef $file
        } else {
            read_spef -path $instance $file
        }
    }
    set source "extracted parasitics"
} elseif {[string match *.odb $first]} {
    kit_wire_rc
    estimate_parasitics -placement
    set source "wires estimated from placement"
} else {
    error "clock: [file tail $first] needs parasitics (CLOCK_SPEF)"
}

# Arrivals of the rising edge at every register clock pin. At a top, a block's registers
# count only where its netlist is read flat, with its parasitics at its instance.
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
            continue
        }
        set instance [$pin instance]
        set macro [expr {[get_property $instance is_macro] || [get_property $instance is_memory]}]
        lappend arrivals [list [get_full_name $pin] $early $late [get_full_name $instance] $macro]
    }
    return $arrivals
}

proc summary {arrivals} {
    set early [lmap entry $arrivals {lindex $entry 1}]
    set late [lmap entry $arrivals {lindex $entry 2}]
    set middle [lmap entry $arrivals {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
    set first_pin [lindex [lsort -real -index 1 $arrivals] 0 0]
    set last_pin [lindex [lsort -real -decreasing -index 2 $arrivals] 0 0]
    dict create \
        earliest [tcl::mathfunc::min {*}$early] latest [tcl::mathfunc::max {*}$late] \
        mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
        first $first_pin last $last_pin count [llength $arrivals]
}

# Registers at the ends of the timed paths between the ports and this clock, by instance.
# Ports held by case analysis, bounded by a maximum delay alone, or timed against another
# clock drop out. Macros are left out, as in the mean that the port budgets count from.
proc port_registers {clock} {
    set instances {}
    foreach side {from to} ports [list [all_inputs] [all_outputs]] {
        set paths [find_timing_paths -$side $ports -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
            set start_clock [get_property $path startpoint_clock]
            set end_clock [get_property $path endpoint_clock]
            if {$start_clock eq "" || $end_clock eq ""
                || [get_name $start_clock] ne $clock || [get_name $end_clock] ne $clock} {
                continue
            }
            set pin [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
            dict set instances [get_full_name [$pin instance]] 1
        }
    }
    return $instances
}

# stated latency and tolerance of the port budgets' clock, by clock and corner
set check_ports [info exists ::env(CLOCK_WINDOW)]
set windows {}
if {$check_ports} {
    set file [open $::env(CLOCK_WINDOW)]
    set rows [lrange [split [string trim [read $file]] "\n"] 1 end]
    close $file
    foreach row $rows {
        lassign [split $row ,] name row_corner latency tolerance
        if {![string is double -strict $latency] || ![string is double -strict $tolerance]} {
            error "clock: could not run, unread line in $::env(CLOCK_WINDOW): $row"
        }
        dict set windows $name $row_corner [list $latency $tolerance]
    }
}

# once with the derates and once without
set derated {}
set ports {}
foreach clock_name $clock_names {
    set arrivals [register_arrivals $clock_name]
    if {![llength $arrivals]} {
        error "clock: $clock_name reaches no register"
    }
    dict set derated $clock_name $arrivals
    if {$check_ports} {
        set instances [port_registers $clock_name]
        set port_arrivals {}
        set without_macros {}
        foreach entry $arrivals {
            if {[lindex $entry 4]} {
                continue
            }
            lappend without_macros $entry
            if {[dict exists $instances [lindex $entry 3]]} {
                lappend port_arrivals $entry
            }
        }
        if {![llength $port_arrivals]} {
            error "clock: could not run, no port register on $clock_name"
        }
        dict set ports $clock_name [list $without_macros $port_arrivals]
    }
}

set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

set misses {}
foreach clock_name $clock_names {
    set with_derates [summary [dict get $derated $clock_name]]
    set nominal [summary [register_arrivals $clock_name]]

    set insertion [dict get $with_derates latest]
    set skew [expr {[dict get $nominal latest] - [dict get $nominal earliest]}]
    set derated_skew [expr {$insertion - [dict get $with_derates earliest]}]

    puts [format "clock %s at %s, %d registers, %s" $clock_name $corner [dict get $nominal count] $source]
    puts [format "  insertion %.1f ps late with derates (limit %.0f ps), %.1f ps mean, %.1f ps earliest" \
        $insertion $limit [dict get $nominal mean] [dict get $with_derates earliest]]
    puts [format "  skew %.1f ps without derates, %.1f ps with them" $skew $derated_skew]
    puts [format "  earliest %s, latest %s" [dict get $nominal first] [dict get $nominal last]]

    if {$insertion > $limit} {
        lappend misses [format "%s insertion %.1f ps over %.0f ps" $clock_name $insertion $limit]
    }
    if {$skew_limit >= 0 && $skew > $skew_limit} {
        lappend misses [format "%s skew %.1f ps over %.0f ps" $clock_name $skew $skew_limit]
    }

    # port registers against the stated latency
    # Each register counts midway between its early and late arrival with derates, as the
    # constraints' reference register is chosen.
    if {$check_ports} {
        if {![dict exists $windows $clock_name $corner]} {
            error "clock: could not run, no latency for $clock_name at $corner in $::env(CLOCK_WINDOW)"
        }
        lassign [dict get $windows $clock_name $corner] latency tolerance
        lassign [dict get $ports $clock_name] without_macros port_arrivals
        set all_mids [lmap entry $without_macros {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
        set mids [lmap entry $port_arrivals {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
        set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        puts [format "  port registers %d, %.1f ps mean midway arrival with derates (all registers %.1f ps), %.1f to %.1f ps" \
            [llength $mids] $mean [expr {[tcl::mathop::+ {*}$all_mids] / [llength $all_mids]}] \
            [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids]]
        puts [format "  stated latency %.1f +/- %.0f ps" $latency $tolerance]
        if {abs($mean - $latency) > $tolerance} {
            lappend misses [format "%s port registers' mean %.1f ps outside %.1f +/- %.0f ps" \
                $clock_name $mean $latency $tolerance]
        }
    }
}

if {[llength $misses]} {
    puts "clock: MISS at $corner: [join $misses {, }]"
    exit 1
}
puts "clock: met at $corner"
