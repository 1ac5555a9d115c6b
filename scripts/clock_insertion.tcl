source flow/common/kit.tcl

# design: a layout database, a DEF, or netlists with their parasitics
# CLOCK_SPEF entries are FILE or FILE@INSTANCE, the latter for a block's copy in a flat
# netlist.
set design $::env(CLOCK_DESIGN)
set top $::env(CLOCK_TOP)
set corner $::env(CLOCK_CORNER)
set clock_name $::env(CLOCK_NAME)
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
        lappend arrivals [list [get_full_name $pin] $early $late]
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

# once with the derates and once without
set derated [register_arrivals $clock_name]
if {![llength $derated]} {
    error "clock: $clock_name reaches no register"
}
set with_derates [summary $derated]

set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set nominal [summary [register_arrivals $clock_name]]

set insertion [dict get $with_derates latest]
set skew [expr {[dict get $nominal latest] - [dict get $nominal earliest]}]
set derated_skew [expr {$insertion - [dict get $with_derates earliest]}]

puts [format "clock %s at %s, %d registers, %s" $clock_name $corner [dict get $nominal count] $source]
puts [format "  insertion %.1f ps late with derates (limit %.0f ps), %.1f ps mean, %.1f ps earliest" \
    $insertion $limit [dict get $nominal mean] [dict get $with_derates earliest]]
puts [format "  skew %.1f ps without derates, %.1f ps with them" $skew $derated_skew]
puts [format "  earliest %s, latest %s" [dict get $nominal first] [dict get $nominal last]]

set misses {}
if {$insertion > $limit} {
    lappend misses [format "insertion %.1f ps over %.0f ps" $insertion $limit]
}
if {$skew_limit >= 0 && $skew > $skew_limit} {
    lappend misses [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {[llength $misses]} {
    puts "clock: MISS at $corner: [join $misses {, }]"
    exit 1
}
puts "clock: met at $corner"
