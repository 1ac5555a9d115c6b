set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend bits [$bterm getName]
            }
        }
        if {![llength $bits]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# Track centres of a layer between two coordinates, in microns, that keep clear of the
# supply straps on that layer. Pins on a strap's track could not leave the edge on it.
proc free_tracks {layer_name direction low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$direction eq "x"} {
        set centres [$grid getGridX]
    } else {
        set centres [$grid getGridY]
    }
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set blocked {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {$direction eq "x"} {
                    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                } else {
                    lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                }
            }
        }
    }
    set free {}
    foreach centre $centres {
        set position [ord::dbu_to_microns $centre]
        if {$position < $low || $position > $high} {
            continue
        }
        set clear 1
        foreach range $blocked {
            if {$centre > [lindex $range 0] && $centre < [lindex $range 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $position
        }
    }
    return $free
}

# n tracks spread evenly over a list
proc spread {tracks count} {
    set available [llength $tracks]
    if {$count > $available} {
        error "pins: $count pins for $available tracks"
    }
    set chosen {}
    for {set i 0} {$i < $count} {incr i} {
        set index [expr {$count == 1 ? $available / 2 : round(double($i) * ($available - 1) / ($count - 1))}]
        lappend chosen [lindex $tracks $index]
    }
    return $chosen
}

# south edge
# Operands and controls face the feeders at the west of the top's column, the clock pin sits
# at the centre where the top's trunk reaches every tile alike, and test, result and partial
# product face the result registers and the binary128 back end to the east.
set corner 2.0
set centre [lindex [free_tracks M5 x [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}]] 0]
set west [port_bits {in_a* in_b* in_c* in_valid in_fp128 in_rm* in_add_off core_rst_sync_n}]
set east [port_bits {scan_en scan_in* scan_out* out_data* out_flags* pp_data*}]
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -force_to_die_boundary
foreach name $west x [spread [free_tracks M5 x $corner [expr {$centre - 1.0}]] [llength $west]] {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}
foreach name $east x [spread [free_tracks M5 x [expr {$centre + 1.0}] [expr {$die_width - $corner}]] [llength $east]] {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}

# fill bus
# Each bit enters on the west edge and leaves on the east edge on the same M6 track, so the
# top joins neighbouring tiles with straight wires. The band takes every second free track,
# nearest the middle of the height first.
set fill_in [port_bits {fill_in_data* fill_in_ecc* fill_in_valid}]
set fill_out [port_bits {fill_out_data* fill_out_ecc* fill_out_valid}]
set middle [expr {$die_height / 2}]
set candidates {}
foreach y [free_tracks M6 y 0 $die_height] {
    lappend candidates [list [expr {abs($y - $middle)}] $y]
}
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set track_pitch [ord::dbu_to_microns [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]]
set rows {}
foreach candidate [lsort -real -index 0 $candidates] {
    set y [lindex $candidate 1]
    set parity [expr {round(($y - $middle) / $track_pitch) % 2}]
    if {$parity == 0} {
        lappend rows $y
    }
    if {[llength $rows] == [llength $fill_in]} {
        break
    }
}
if {[llength $rows] < [llength $fill_in]} {
    error "pins: [llength $rows] M6 tracks for [llength $fill_in] fill-bus bits"
}
foreach in_name $fill_in out_name $fill_out y [lsort -real $rows] {
    place_pin -pin_name $in_name -layer M6 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $out_name -layer M6 -location [list $die_width $y] -force_to_die_boundary
}

# pin order table, counter-clockwise from the lower-left corner
set die_box [$block getDieArea]
set dbu_per_um [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        error "pins: [$bterm getName] has no pin"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die_box xMin]) / $dbu_per_um}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die_box yMin]) / $dbu_per_um}]
    if {[$box xMin] <= [$die_box xMin]} {
        set row [list 3 [expr {-$y}] west $y]
    } elseif {[$box xMax] >= [$die_box xMax]} {
        set row [list 1 $y east $y]
    } elseif {[$box yMin] <= [$die_box yMin]} {
        set row [list 0 $x south $x]
    } elseif {[$box yMax] >= [$die_box yMax]} {
        set row [list 2 [expr {-$x}] north $x]
    } else {
        error "pins: [$bterm getName] is not on the die edge"
    }
    lappend rows [list {*}$row [$bterm getName] [[$box getTechLayer] getName]]
}
set rows [lsort -dictionary -index 4 $rows]
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set table [open build/fma_lane/fma_lane_pins.csv w]
puts $table "pin,side,layer,position_um"
foreach row $rows {
    lassign $row rank key side position name layer
    puts $table [format "%s,%s,%s,%.3f" $name $side $layer $position]
}
close $table
