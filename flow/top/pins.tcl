set tech [$db getTech]

# Free tracks of a layer along one edge: those that no supply wire or macro takes within a
# micron of the edge, kept at least two tracks apart.
proc edge_tracks {layer_name edge lo hi} {
  global block tech die_width die_height
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge == "south"} {
    set tracks [$grid getGridX]
    set band [list 0 0 [dbu $die_width] [dbu 1.0]]
  } else {
    set tracks [$grid getGridY]
    if {$edge == "west"} {
      set band [list 0 0 [dbu 1.0] [dbu $die_height]]
    } else {
      set band [list [dbu [expr {$die_width - 1.0}]] 0 [dbu $die_width] [dbu $die_height]]
    }
  }
  set spacing [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] != $layer} {
          continue
        }
        if {[$box xMax] < [lindex $band 0] || [$box xMin] > [lindex $band 2]
            || [$box yMax] < [lindex $band 1] || [$box yMin] > [lindex $band 3]} {
          continue
        }
        if {$edge == "south"} {
          lappend blocked [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  set margin [dbu $::env(TOP_MACRO_HALO_UM)]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < [lindex $band 0] || [$box xMin] > [lindex $band 2]
        || [$box yMax] < [lindex $band 1] || [$box yMin] > [lindex $band 3]} {
      continue
    }
    if {$edge == "south"} {
      lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    } else {
      lappend blocked [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set free {}
  set last -1e12
  set step [expr {2 * [$layer getPitch]}]
  foreach track $tracks {
    if {$track < [dbu $lo] || $track > [dbu $hi] || $track - $last < $step} {
      continue
    }
    set clear 1
    foreach interval $blocked {
      if {$track > [lindex $interval 0] && $track < [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
      set last $track
    }
  }
  return $free
}

proc track_step {tracks} {
  set step inf
  foreach lower [lrange $tracks 0 end-1] upper [lrange $tracks 1 end] {
    set step [expr {min($step, $upper - $lower)}]
  }
  return $step
}

# Pins of one edge keep their order and move as little as they can from where the logic wants
# them (clusters as in one-dimensional legalization), then take the next free track.
proc legalize {names desired tracks} {
  set order [lsort -real -indices $desired]
  set step [track_step $tracks]
  set lo [lindex $tracks 0]
  set hi [lindex $tracks end]
  set clusters {}
  foreach index $order {
    set cluster [list [dbu [lindex $desired $index]] 1 [dbu [lindex $desired $index]]]
    while {[llength $clusters] > 0} {
      lassign [lindex $clusters end] start count sum
      lassign $cluster new_start new_count new_sum
      if {$new_start >= $start + $count * $step} {
        break
      }
      set sum [expr {$sum + $new_sum - $count * $new_count * $step}]
      set count [expr {$count + $new_count}]
      set start [expr {$sum / double($count)}]
      set cluster [list $start $count $sum]
      set clusters [lrange $clusters 0 end-1]
    }
    lassign $cluster start count sum
    set start [expr {min(max($start, $lo), $hi - ($count - 1) * $step)}]
    lappend clusters [list $start $count $sum]
  }
  set targets {}
  foreach cluster $clusters {
    lassign $cluster start count
    for {set i 0} {$i < $count} {incr i} {
      lappend targets [expr {$start + $i * $step}]
    }
  }
  set result {}
  set next 0
  foreach index $order target $targets {
    while {$next < [llength $tracks] && [lindex $tracks $next] < $target - $step / 2} {
      incr next
    }
    if {$next >= [llength $tracks]} {
      error "edge has too few free tracks for [llength $names] pins"
    }
    lappend result [list [lindex $names $index] [lindex $tracks $next]]
    incr next
  }
  return $result
}

proc pin_shape {inst pin} {
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  return [list [$layer getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# fill bus on the tracks of the end tiles
foreach mterm [$lane_master getMTerms] {
  set name [$mterm getName]
  if {[string match fill_in_* $name]} {
    lassign [pin_shape [dict get $lanes 0] $name] layer x y
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
  } elseif {[string match fill_out_* $name]} {
    lassign [pin_shape [dict get $lanes 7] $name] layer x y
    place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
  }
}

# load write on the strip's part of the east edge, alternating M4 and M6
set ldw_names {ldw_valid}
for {set bit 5} {$bit >= 0} {incr bit -1} {
  lappend ldw_names "ldw_entry\[$bit\]"
}
for {set byte 63} {$byte >= 0} {incr byte -1} {
  lappend ldw_names "ldw_mask\[$byte\]"
  for {set bit [expr {8 * $byte + 7}]} {$bit >= 8 * $byte} {incr bit -1} {
    lappend ldw_names "ldw_data\[$bit\]"
  }
}
set east_slots {}
foreach layer {M4 M6} {
  foreach track [edge_tracks $layer east 0.5 [expr {$strip_height - 1.0}]] {
    lappend east_slots [list $track $layer]
  }
}
set east_slots [lsort -integer -decreasing -index 0 $east_slots]
if {[llength $east_slots] < [llength $ldw_names]} {
  error "east edge of the strip has [llength $east_slots] free tracks for [llength $ldw_names] ldw_ pins"
}
set share [expr {double([llength $east_slots]) / [llength $ldw_names]}]
set index 0
foreach name $ldw_names {
  lassign [lindex $east_slots [expr {int($index * $share)}]] y layer
  place_pin -pin_name $name -layer $layer -location [list $die_width [um $y]] -force_to_die_boundary
  incr index
}

# south edge: each lane's operand, result and scan pins under the tile's own pins
set south_names {}
set south_desired {}
dict for {lane tile} $lanes {
  for {set bit 0} {$bit < 64} {incr bit} {
    set top_bit [expr {64 * $lane + $bit}]
    foreach operand {a b c} {
      lappend south_names "iss_src_${operand}\[$top_bit\]"
      lappend south_desired [lindex [pin_shape $tile "in_${operand}\[$bit\]"] 1]
    }
    lappend south_names "res_data\[$top_bit\]"
    lappend south_desired [lindex [pin_shape $tile "out_data\[$bit\]"] 1]
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    set top_bit [expr {4 * $lane + $bit}]
    foreach {port pin} {res_flags out_flags scan_in scan_in scan_out scan_out} {
      lappend south_names "${port}\[$top_bit\]"
      lappend south_desired [lindex [pin_shape $tile "${pin}\[$bit\]"] 1]
    }
  }
}

# control, clock, reset and test pins near the centre, core_clk in the middle on M7
set centre_names {}
foreach pattern {ahb_* fabric_clk fabric_rst_n scan_en test_mode} {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend centre_names [get_name $port]
  }
}
for {set chain 32} {$chain <= 40} {incr chain} {
  lappend centre_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set clock_index [llength $centre_names]
lappend centre_names core_rst_n core_ready
foreach pattern {iss_valid iss_op* iss_fmt iss_rm* iss_lane_mask* iss_tag* iss_mem_sel* iss_mem_entry* res_valid res_tag*} {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend centre_names [get_name $port]
  }
}
set m5_tracks [edge_tracks M5 south 0.5 [expr {$die_width - 0.5}]]
set m5_step [um [track_step $m5_tracks]]
set centre [expr {$die_width / 2}]
set index 0
foreach name $centre_names {
  lappend south_names $name
  lappend south_desired [expr {$centre + ($index - $clock_index + 0.5) * $m5_step}]
  incr index
}

foreach placement [legalize $south_names $south_desired $m5_tracks] {
  lassign $placement name x
  place_pin -pin_name $name -layer M5 -location [list [um $x] 0] -force_to_die_boundary
}

set clock_x ""
foreach track [edge_tracks M7 south [expr {$centre - 5.0}] [expr {$centre + 5.0}]] {
  if {$clock_x == "" || abs([um $track] - $centre) < abs($clock_x - $centre)} {
    set clock_x [um $track]
  }
}
place_pin -pin_name core_clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 9] ([llength $unplaced] in all)"
}

# pin order table, counter-clockwise from the lower-left corner
set die_box [$block getDieArea]
set dbu_per_um [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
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
    error "pin [$bterm getName] is not on the die edge"
  }
  lappend rows [list {*}$row [$bterm getName] [[$box getTechLayer] getName]]
}
set rows [lsort -dictionary -index 4 $rows]
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set table [open $::env(TOP_RESULTS)/fma_pipe_pins.csv w]
puts $table "pin,side,layer,position_um"
foreach row $rows {
  lassign $row rank key side position name layer
  puts $table [format "%s,%s,%s,%.3f" $name $side $layer $position]
}
close $table
