proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

proc physical_only {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# Cells, area and threshold-voltage shares of one stage, as a table with one row a figure.
# Taps, fill and decap count apart, as sign-off counts placed cells without them.
proc report_cell_count {stage file} {
    set counts [dict create cells 0 area 0.0 flops 0 scan_flops 0 physical 0 R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[physical_only $master]} {
            dict incr counts physical
            continue
        }
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + [cell_area [list $inst]]}]
        if {[regexp {^DFF} $name]} {
            dict incr counts flops
        }
        if {[regexp {^SDF} $name]} {
            dict incr counts scan_flops
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
            dict incr counts $flavor
        }
    }
    set cells [dict get $counts cells]
    set text ""
    append text [format "stage %s\n" $stage]
    append text [format "cells %d\n" $cells]
    append text [format "area_um2 %.1f\n" [dict get $counts area]]
    append text [format "flops %d\n" [dict get $counts flops]]
    append text [format "scan_flops %d\n" [dict get $counts scan_flops]]
    append text [format "taps_fill_decap %d\n" [dict get $counts physical]]
    foreach flavor {R L SL} label {rvt lvt slvt} {
        append text [format "%s_pct %.1f\n" $label [expr {$cells ? 100.0 * [dict get $counts $flavor] / $cells : 0}]]
    }
    file mkdir [file dirname $file]
    set out [open $file w]
    puts -nonewline $out $text
    close $out
    puts -nonewline $text
}

proc register_group {pin} {
    set name [get_full_name $pin]
    regsub {/[A-Z]+$} $name "" name
    regsub {\$_[A-Z0-9_]+$} $name "" name
    regsub -all {\[[0-9]+\]} $name "" name
    return $name
}

# The worst setup endpoints, summed up by the registers or ports at both ends with their
# indexes dropped, so that a path between two pipeline stages shows as one row.
proc report_stage_paths {file endpoints} {
    set rows [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack] {
        set key [list [register_group [get_property $path startpoint]] [register_group [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {[dict exists $rows $key]} {
            lassign [dict get $rows $key] count worst
            dict set rows $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set rows $key [list 1 $slack]
        }
    }
    set lines {}
    dict for {key value} $rows {
        lappend lines [list {*}$key {*}$value]
    }
    set out [open $file w]
    puts $out [format "%-28s %-28s %9s %10s" from to endpoints worst_ps]
    foreach line [lsort -real -index 3 $lines] {
        puts $out [format "%-28s %-28s %9d %10.1f" {*}$line]
    }
    close $out
}
