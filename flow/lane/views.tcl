source flow/common/kit.tcl
set_thread_count 4

# One corner in the session, so the view holds that corner's delays alone. The corner is
# SS, TT or FF.
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
read_kit_liberty $corner
read_db build/fma_lane/final.odb

# The driving cell on the clock port would be counted into every arc of the view, so the
# views are timed from the tile's constraints without it. The scan enable is left free, so
# that the views carry its arcs for the top's shift mode.
set source [open constraints/fma_lane.sdc]
set lines [split [read $source] "\n"]
close $source
file mkdir build/fma_lane/views
set sdc build/fma_lane/views/fma_lane_views_$suffix.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_case_analysis .*scan_en)}] "\n"]
close $target
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef build/fma_lane/final.spef

set view build/fma_lane/views/fma_lane_$suffix.lib
write_timing_model -library_name fma_lane_$suffix -cell_name fma_lane $view

# derates on the clock-to-output arcs
# The layout tool leaves the derates out of these arcs, clock tree included, though its setup
# and hold arcs carry them. Cells and wires take one factor each way, so each arc is scaled by
# it: the early arcs (with an sdf_cond) by the early factor, the others by the late one.
# Slews and the nominal clock tree paths are kept.
foreach bound {early late} {
    set factors [lsort -unique [lmap line [lsearch -all -inline -regexp $lines "^\\s*set_timing_derate\\s+-$bound\\s"] {
        lindex $line end
    }]]
    if {[llength $factors] != 1 || ![string is double -strict $factors]} {
        error "views: cells and wires have no single $bound derate in constraints/fma_lane.sdc: $factors"
    }
    set derate($bound) $factors
}

proc scale_values {line factor} {
    set result ""
    set start 0
    while {[regexp -indices -start $start {"([^"]*)"} $line -> numbers]} {
        lassign $numbers first last
        set values [lmap value [split [string range $line $first $last] ,] {format %.2f [expr {$factor * $value}]}]
        append result [string range $line $start [expr {$first - 1}]] [join $values ,]
        set start [expr {$last + 1}]
    }
    return $result[string range $line $start end]
}

set source [open $view]
set text [split [string trimright [read $source] "\n"] "\n"]
close $source
set target [open $view w]
set clocked 0
set in_table 0
set arcs 0
foreach line $text {
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
        set clocked 0
        set factor $derate(late)
    } elseif {[regexp {^\s*timing_type\s*:\s*(rising|falling)_edge\s*;} $line]} {
        set clocked 1
        incr arcs
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        set factor $derate(early)
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set in_table 1
    } elseif {$in_table && [regexp {^\s*\}} $line]} {
        set in_table 0
    } elseif {$in_table} {
        set line [scale_values $line $factor]
    }
    puts $target $line
}
close $target
puts "views: $arcs clock-to-output arcs scaled by $derate(early) early and $derate(late) late"
if {$arcs == 0} {
    error "views: no clock-to-output arc in $view"
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/fma_lane/views/fma_lane.lef
}
