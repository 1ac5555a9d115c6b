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
