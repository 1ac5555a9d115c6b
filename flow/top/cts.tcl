source flow/common/reports.tcl
source flow/common/spares.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
source flow/top/read.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

read_top_corners {SS FF} 1
read_db $::env(TOP_RESULTS)/3_place.odb
strict_read_sdc $::env(TOP_SDC)
top_wire_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
skip_noise_repair
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(TOP_RESULTS)/reports

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc box_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A clock cell inside a fence joins the fence's group, so that legalization keeps it
# where the trunk needs it. Cells and nets take different names, since a netlist reader
# refuses a cell named as a wire.
proc clock_cell {name master_name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region == "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
        $group addInst $inst
      }
    }
  }
  return $inst
}

# fill bus between tiles
# Neighbouring tiles are joined by straight wires across the channels, which have no rows,
# so repair must not put cells on them.
set joined 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 2 && [llength [$net getBTerms]] == 0
      && [[[lindex $iterms 0] getInst] getMaster] == [$db findMaster fma_lane]
      && [[[lindex $iterms 1] getInst] getMaster] == [$db findMaster fma_lane]} {
    set_dont_touch [$net getName]
    incr joined
  }
}
puts "cts: $joined fill-bus nets between tiles left as they are"

# load-buffer clock pins
# The macros' clock pins come off the clock before the tree and hang on the register tree
# after it, since the tree builder would give them a macro tree of their own, clocked well
# ahead of the registers. Synthesis feeds the eight write clocks from one inverter, which
# each macro gets a copy of below.
set clock_net [[$block findBTerm core_clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams $inst
  }
}
set write_inverters {}
foreach sram $srams {
  [$sram findITerm rclk] disconnect
  set write_clock [$sram findITerm wclk]
  foreach iterm [[$write_clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
      if {![string match INV* [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] != $clock_net} {
        error "cts: the write clock of [$sram getName] comes from [$inverter getName], not from an inverter on core_clk"
      }
      dict set write_inverters [$inverter getName] $inverter
    }
  }
  $write_clock disconnect
}
dict for {name inverter} $write_inverters {
  set output [[$inverter findITerm Y] getNet]
  odb::dbInst_destroy $inverter
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
puts "cts: clock pins of [llength $srams] load-buffer macros taken off, [dict size $write_inverters] shared write-clock inverter removed"

# tiles and their columns
# Column k runs from the middle of the channel west of tile k to the middle of the channel
# east of it, and the outer columns reach the die edges.
set lane_master [$db findMaster fma_lane]
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $lane_master && [regexp {u_lane(\d+)$} [$inst getName] -> lane]} {
    dict set tiles $lane $inst
  }
}
set tiles [lsort -integer -stride 2 -index 0 $tiles]
set die [$block getDieArea]
set column_edges {}
dict for {lane tile} $tiles {
  if {$lane == 0} {
    set west [um [$die xMin]]
  } else {
    set west [um [expr {([[[dict get $tiles [expr {$lane - 1}]] getBBox] xMax] + [[$tile getBBox] xMin]) / 2}]]
  }
  dict set column_edges $lane $west
}

proc column_of {x} {
  global column_edges
  set column 0
  dict for {lane west} $column_edges {
    if {$x >= $west} {
      set column $lane
    }
  }
  return $column
}

set tile_pins {}
dict for {lane tile} $tiles {
  dict set tile_pins $lane [box_centre [[$tile findITerm core_clk] getBBox]]
}

# clock gates of the strip, each in the middle of its registers
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] ne $gate} {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  $gate setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
}

# registers by column
set column_sinks {}
set fabric_sinks 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_centre [$inst getBBox]] x y
  dict lappend column_sinks [column_of $x] $iterm
}

# trunk
# The trunk runs from the port at the middle of the south edge up to the clear band above
# the macros, then as a balanced binary tree along the band: halves at the centres of
# lanes 0 to 3 and 4 to 7, pairs at the centres of two neighbouring tiles. Each pair drives
# a buffer under each of its two tile clock pins and the register tap of each of its two
# columns. Horizontal runs lie on M6 and vertical ones on M7.
set macro_top 0
foreach sram $srams {
  set macro_top [expr {max($macro_top, [um [[$sram getBBox] yMax]])}]
}
set tile_bottom [um [[[dict get $tiles 0] getBBox] yMin]]
set trunk_y [expr {($macro_top + $tile_bottom) / 2}]
set tile_driver_y [expr {$tile_bottom - 2.0}]
lassign [box_centre [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] port_x port_y

set trunk_cell BUFx12f_ASAP7_75t_SL
set tile_cell BUFx8_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set trunk_nets {}

set root_net [clock_net clock_trunk]
clock_cell clock_root_buffer $trunk_cell $port_x $trunk_y $clock_net $root_net
lappend trunk_nets clock_trunk

proc mean_x {lanes} {
  global tile_pins
  set sum 0.0
  foreach lane $lanes {
    set sum [expr {$sum + [lindex [dict get $tile_pins $lane] 0]}]
  }
  return [expr {$sum / [llength $lanes]}]
}

set tile_drivers {}
set column_taps {}
set column_gates {}
foreach half {0 1} {
  set half_lanes [list [expr {4 * $half}] [expr {4 * $half + 1}] [expr {4 * $half + 2}] [expr {4 * $half + 3}]]
  set half_net [clock_net clock_half_$half]
  clock_cell clock_half_buffer_$half $trunk_cell [mean_x $half_lanes] $trunk_y $root_net $half_net
  lappend trunk_nets clock_half_$half
  foreach pair {0 1} {
    set index [expr {2 * $half + $pair}]
    set pair_lanes [lrange $half_lanes [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_net [clock_net clock_pair_$index]
    clock_cell clock_pair_buffer_$index $trunk_cell [mean_x $pair_lanes] $trunk_y $half_net $pair_net
    lappend trunk_nets clock_pair_$index
    foreach lane $pair_lanes {
      lassign [dict get $tile_pins $lane] x y
      set tile_net [clock_net clock_tile_$lane]
      dict set tile_drivers $lane [clock_cell clock_tile_buffer_$lane $tile_cell $x $tile_driver_y $pair_net $tile_net]
      [[dict get $tiles $lane] findITerm core_clk] connect $tile_net

      # register tap at the centre of the column's registers
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [dict get $column_sinks $lane] {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength [dict get $column_sinks $lane]]
      set column_net [clock_net clock_column_$lane]
      dict set column_taps $lane [clock_cell clock_column_buffer_$lane $tap_cell [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
        $pair_net $column_net]
      foreach iterm [dict get $column_sinks $lane] {
        $iterm disconnect
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          $iterm connect $pair_net
          dict lappend column_gates $lane [$iterm getInst]
        } else {
          $iterm connect $column_net
        }
      }
    }
  }
}
foreach name {clock_root_buffer clock_half_buffer_0 clock_half_buffer_1 clock_pair_buffer_0 clock_pair_buffer_1 clock_pair_buffer_2 clock_pair_buffer_3} {
  set_dont_touch $name
}
dict for {lane driver} $tile_drivers {
  set_dont_touch [$driver getName]
}
# clock gates of the strip
# Each gate hangs on its column pair's net, as the column taps do, and is balanced as a tap
# of its own below, since its tree is as deep as its register count makes it. Hung on the
# column's tree or on the tap's input, the larger gated groups came up to 100 ps late.
set gated_nets {}
set gated_registers {}
dict for {lane gates} $column_gates {
  foreach gate $gates {
    lappend gated_nets [[$gate findITerm GCLK] getNet]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $gate} {
        dict set gated_registers [string map {\\ {}} [[$iterm getInst] getName]] [$gate getName]
      }
    }
    puts "cts: gate [$gate getName] in column $lane"
  }
}

route_on_layers [concat $trunk_nets [lmap lane [dict keys $tile_drivers] {string cat clock_tile_ $lane}]] M6-M7
# Double spacing only, since the router keeps wide wires on M6 and M7 at the least width.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
detailed_placement
puts [format "cts: trunk at y %.2f um from the port at %.2f um, %d tile drivers, %d column taps" \
  $trunk_y $port_x [dict size $tile_drivers] [dict size $column_taps]]
dict for {lane iterms} $column_sinks {
  puts "cts: column $lane has [llength $iterms] registers"
}

# register trees below the taps, and the fabric clock's tree at the control block
# Clock wires are priced as M5, on which the trees are routed. SLVT buffers, as in the tile,
# keep the top's tree and the tile's own tree alike over the corners.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set tree_nets [concat [lmap lane [dict keys $column_taps] {string cat clock_column_ $lane}] fabric_clk \
  [lmap net $gated_nets {$net getName}]]
build_clock_subtrees $tree_nets {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} 15
report_cts -out_file $reports/cts.txt
join_fences

# load-buffer clocks on the register tree
# Each macro gets a clock buffer of its own beside its clock pins, which drives the read
# clock and an inverter for the write clock, so that no leaf of the tree takes on the
# macro's load. The buffer hangs one level above the leaf of the nearest register in the
# column, which it stands in for: hung on the leaf itself, the read clocks came 65 to 95 ps
# after the registers at SS.
foreach sram $srams {
  lassign [box_centre [[$sram findITerm rclk] getBBox]] pin_x pin_y
  set column [column_of $pin_x]
  set nearest ""
  set best 1e9
  foreach iterm [dict get $column_sinks $column] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $iterm
    }
  }
  # never above the column's tap, whose input comes ahead of the column's delay cells
  set leaf [$nearest getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && ![string match clock_column_buffer_* [[$iterm getInst] getName]]} {
      set leaf [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set offset [expr {[$sram getOrient] eq "MY" ? 1.5 : -1.5}]
  set read_net [clock_net read_clock_$column]
  clock_cell read_clock_buffer_$column BUFx4_ASAP7_75t_SL [expr {$pin_x + $offset}] $pin_y $leaf $read_net
  [$sram findITerm rclk] connect $read_net
  lassign [box_centre [[$sram findITerm wclk] getBBox]] pin_x pin_y
  set write_net [clock_net write_clock_$column]
  clock_cell write_clock_inverter_$column INVx4_ASAP7_75t_SL [expr {$pin_x + $offset}] $pin_y $read_net $write_net
  [$sram findITerm wclk] connect $write_net
  puts [format "cts: macro %s on clock net %s, %.1f um from its register" [$sram getName] [$leaf getName] $best]
}
detailed_placement

# balance against the tiles
# The tile registers are clocked the view's clock tree path after the tile pin. Each
# column tap gets buffers in front of it until its registers' mean arrival is within half
# a buffer of that, at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tile_view $::env(LANE_VIEWS)_ss.lib
set columns {}
dict for {lane iterms} $column_sinks {
  foreach iterm $iterms {
    dict set columns [string map {\\ {}} [[$iterm getInst] getName]] $lane
  }
}
set balance {}
set gate_balance {}
for {set round 0} {$round < 12} {incr round} {
  set added 0
  set arrivals [column_arrivals $columns]
  set gate_arrivals [column_arrivals $gated_registers]
  set targets {}
  dict for {lane tap} $column_taps {
    set pin [get_pins u_lane$lane/core_clk]
    set slew [get_property $pin slew_max_rise]
    set target [expr {[get_property $pin arrival_max_rise] + [tile_clock_latency $tile_view max_clock_tree_path $slew]}]
    dict set targets $lane $target
    set arrival [dict get $arrivals $lane]
    set need [expr {$target - $arrival}]
    dict set balance $lane [list $target $arrival]
    if {$need > 8.0} {
      set input [[$tap findITerm A] getNet]
      set delay_net [clock_net clock_column_delay_${lane}_$round]
      lassign [box_centre [$tap getBBox]] x y
      set delay [clock_cell clock_column_delay_buffer_${lane}_$round BUFx4_ASAP7_75t_SL [expr {$x - 1.0}] $y $input $delay_net]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $delay_net
      set_dont_touch [$delay getName]
      incr added
    }
  }
  set index 0
  dict for {lane gates} $column_gates {
    foreach gate $gates {
      incr index
      set arrival [dict get $gate_arrivals [$gate getName]]
      set need [expr {[dict get $targets $lane] - $arrival}]
      dict set gate_balance [$gate getName] [list [dict get $targets $lane] $arrival]
      if {$need > 8.0} {
        set input [[$gate findITerm CLK] getNet]
        set delay_net [clock_net clock_gate_delay_${index}_$round]
        lassign [box_centre [$gate getBBox]] x y
        set delay [clock_cell clock_gate_delay_buffer_${index}_$round BUFx4_ASAP7_75t_SL [expr {$x - 1.0}] $y $input $delay_net]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $delay_net
        set_dont_touch [$delay getName]
        incr added
      }
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {name figures} $gate_balance {
  lassign $figures target arrival
  puts [format "cts: gate %s registers at %.1f ps, tile registers at %.1f ps" $name $arrival $target]
}
dict for {lane gates} $column_gates {
  foreach gate $gates {
    set_dont_touch [$gate getName]
  }
}
dict for {lane figures} $balance {
  lassign $figures target arrival
  puts [format "cts: column %d registers at %.1f ps, tile registers at %.1f ps" $lane $arrival $target]
}
report_tile_clock_pins $reports/cts_clock_pins.txt

# fabric clock against the core clock
# In scan shift and capture the tester drives both clocks from one source, so the paths
# between the two control blocks need both clocks to arrive together. The fabric tree gets
# buffers ahead of its root until its registers' mean arrival is within half a buffer of
# the mean arrival of the core-side control registers, at SS.
set fabric_net [$block findNet fabric_clk]
set fabric_loads {}
foreach iterm [$fabric_net getITerms] {
  lappend fabric_loads $iterm
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $fabric_loads {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set fabric_x [expr {$sum_x / [llength $fabric_loads]}]
set fabric_y [expr {$sum_y / [llength $fabric_loads]}]
set control_registers {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  if {[string match u_ctrl_core.* $name]} {
    lappend control_registers $pin
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set fabric_chain {}
for {set round 0} {$round < 24} {incr round} {
  set fabric_registers [all_registers -clock fabric_clk -clock_pins]
  set target [mean_arrival $control_registers]
  set arrival [mean_arrival $fabric_registers]
  if {$target - $arrival <= 11.0} {
    break
  }
  set delay_net [clock_net fabric_clock_delay_$round]
  foreach iterm $fabric_loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  set delay [clock_cell fabric_clock_delay_buffer_$round BUFx4_ASAP7_75t_SL [expr {$fabric_x - 1.0 - $round}] $fabric_y \
    $fabric_net $delay_net]
  lappend fabric_chain [$delay getName]
  set fabric_loads [list [$delay findITerm A]]
  detailed_placement
  estimate_parasitics -placement
}
foreach name $fabric_chain {
  set_dont_touch $name
}
puts [format "cts: fabric registers at %.1f ps after %d delay buffers, core control registers at %.1f ps" \
  $arrival [llength $fabric_chain] $target]

puts "cts: [hold_spare_flops] spare flops held out of the repairs"

# port budgets
# They count from the mean register arrival, which only the built tree gives.
set ::clock_tree_built 1
strict_read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ports that open clock gates keep their port buffers, which setup repair would otherwise take
# out of the short path to a gate's enable
foreach bterm [$block getBTerms] {
  if {![regexp {^(ldw_valid|iss_valid|iss_fmt|iss_lane_mask\[\d\])$} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
}

# repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS)

repair_hold_with_delay_cells $::env(TOP_HOLD_MARGIN_PS)
join_fences
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_cell_count cts $reports/cts_cells.txt
report_corner_slack cts $reports/cts_slack.txt
report_tile_clock_pins $reports/cts_clock_pins.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_stage_paths $reports/cts_stage_paths.txt 500
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db $::env(TOP_RESULTS)/4_cts.odb
write_def $::env(TOP_RESULTS)/4_cts.def
