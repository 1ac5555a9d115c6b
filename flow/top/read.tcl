source flow/common/kit.tcl

proc read_top_lef {} {
  global kit_dir
  read_kit_lef
  read_lef $kit_dir/lef/fakeregfile_64x64.lef
  read_lef $::env(LANE_LEF)
}

# With budgets set, the tiles are read at SS from the budget view (flow/top/budget_view.tcl),
# which holds the top's repairs to the tile port budgets less their margin. Stages that
# report or write views read the tile's own view.
proc tile_ss_view {budgets} {
  return [expr {$budgets ? $::env(LANE_BUDGET_VIEW) : $::env(LANE_LIB)}]
}

proc read_top_liberty {{budgets 0}} {
  global kit_dir
  read_kit_liberty SS
  read_liberty $kit_dir/lib/NLDM/fakeregfile_64x64.lib
  read_liberty [tile_ss_view $budgets]
}

# The kit gives M8 and M9 no resistance, which stops any drop analysis of the mesh, so they
# get the values of the kit's extraction rules.
proc top_wire_rc {} {
  kit_wire_rc
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Setup and hold corners in one session, so that every repair sees both. The load-buffer
# macro has a typical view only, which stands in at every corner under its 10% derates.
# corners are SS, TT or FF
proc read_top_corners {corners {budgets 0}} {
  global kit_dir
  read_kit_corners $corners
  foreach corner $corners {
    set name [string tolower $corner]
    read_liberty -corner $name $kit_dir/lib/NLDM/fakeregfile_64x64.lib
    if {$name eq "ss"} {
      read_liberty -corner $name [tile_ss_view $budgets]
    } else {
      read_liberty -corner $name $::env(LANE_VIEWS)_$name.lib
    }
  }
}

# Clock latency inside the tile, rising edge, from its view's clock tree path table at the
# given slew on its clock pin. kind is max_clock_tree_path or min_clock_tree_path.
proc tile_clock_latency {view kind slew} {
  global tile_view_tables
  if {![info exists tile_view_tables($view,$kind)]} {
    set file [open $view]
    set text [read $file]
    close $file
    set pattern "timing_type : $kind;"
    append pattern {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
    if {![regexp $pattern $text -> template values]} {
      error "tile view $view has no $kind table"
    }
    set pattern "lu_table_template\\($template\\)"
    append pattern {\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp $pattern $text -> index]} {
      error "tile view $view has no template $template"
    }
    set tile_view_tables($view,$kind) [list [split $index ,] [split $values ,]]
  }
  lassign $tile_view_tables($view,$kind) index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Mean late arrival of the rising clock at the registers of each group, from a dict of
# instance name to group. Names are compared without escapes, which the database keeps
# and the timer drops.
proc column_arrivals {groups} {
  set sums {}
  set counts {}
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {![dict exists $groups $name]} {
      continue
    }
    set group [dict get $groups $name]
    dict incr counts $group
    if {![dict exists $sums $group]} {
      dict set sums $group 0.0
    }
    dict set sums $group [expr {[dict get $sums $group] + [get_property $pin arrival_max_rise]}]
  }
  dict map {group sum} $sums {expr {$sum / [dict get $counts $group]}}
}

# late and early arrival of the rising clock at a pin in one scene
proc scene_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of core_clk at [get_full_name $pin] in scene $scene"
  }
  return [list $early $late]
}

# Arrival at each tile clock pin in every scene, the spread between them, and the mean
# arrival at the top registers beside the tiles' own.
proc report_tile_clock_pins {file} {
  set text ""
  foreach corner [scene_names] {
    set view $::env(LANE_VIEWS)_$corner.lib
    set lates {}
    set insides {}
    for {set lane 0} {$lane < 8} {incr lane} {
      set pin [get_pins u_lane$lane/core_clk]
      lassign [scene_arrival $pin $corner] early late
      set slew [get_property $pin slew_max_rise]
      set inside [tile_clock_latency $view max_clock_tree_path $slew]
      lappend lates $late
      lappend insides [expr {$late + $inside}]
      append text [format "%s lane %d pin %.1f early %.1f late, tile registers %.1f late\n" $corner $lane $early $late [expr {$late + $inside}]]
    }
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
      if {[get_property [$pin instance] is_macro]} {
        continue
      }
      lassign [scene_arrival $pin $corner] early late
      set sum [expr {$sum + $late}]
      incr count
    }
    append text [format "%s tile pins %.1f to %.1f ps, spread %.1f ps\n" $corner \
      [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
      [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
    append text [format "%s top registers %.1f ps mean late, tile registers %.1f ps mean late\n" $corner \
      [expr {$sum / $count}] [expr {[tcl::mathop::+ {*}$insides] / 8}]]
  }
  file mkdir [file dirname $file]
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  puts -nonewline $text
}

# Hold is mended with the kit's delay cells, which need a third of the cells that buffers
# need for the same delay. The dont-use list keeps them out of every other repair, and the
# buffers in place are held meanwhile, so that no port or repeater buffer is sized into a
# delay cell that a longer wire would later slow down.
proc repair_hold_with_delay_cells {margin args} {
  set buffers {}
  foreach inst [get_cells -filter "ref_name =~ BUF*"] {
    if {![string match clock_* [get_name $inst]] && ![string match spare_* [get_name $inst]]} {
      lappend buffers $inst
    }
  }
  set_dont_touch $buffers
  unset_dont_use {HB*_ASAP7*}
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use {HB*_ASAP7*}
  unset_dont_touch $buffers
}

# The tree builder and the repairs add cells that join no fence, and the legalizer pushes
# those that serve a fenced group to the fence's edge, where their wires crowd: the back
# end's first clock buffers all stood on the bottom edge of its region. An unfenced cell
# within 3 um of a fence joins its group when its nets reach that group's cells, at least
# as many of them as unfenced cells, and no other group's. Cells farther off, such as the
# repeaters along the load-write bus, stay free.
proc join_fences {} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] != "NULL" || [$master isBlock] || [physical_only $master] || [string match spare_* [$inst getName]]} {
        continue
      }
      set groups {}
      set free 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        incr free [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour == $inst} {
            continue
          }
          set group [$neighbour getGroup]
          if {$group == "NULL"} {
            incr free
          } else {
            dict incr groups [$group getName]
          }
        }
      }
      if {[dict size $groups] != 1 || [lindex $groups 1] < $free} {
        continue
      }
      set group [$block findGroup [lindex $groups 0]]
      lassign [$inst getLocation] x y
      set near 0
      foreach box [[$group getRegion] getBoundaries] {
        set reach [ord::microns_to_dbu 3.0]
        if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
          set near 1
        }
      }
      if {$near} {
        $group addInst $inst
        incr joined
      }
    }
    incr total $joined
    if {$joined == 0} {
      break
    }
  }
  puts "fences: $total added cells joined the fence of the cells they serve"
}
