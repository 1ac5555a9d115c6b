source flow/common/checks.tcl
source flow/common/scan.tcl
set_thread_count $::env(THREADS)
source flow/top/read.tcl
read_top_lef
read_top_liberty

read_verilog $::env(TOP_NETLIST)
link_design fma_pipe
strict_read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set lane_master [$db findMaster fma_lane]
set sram_master [$db findMaster fakeregfile_64x64]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# sizes from the tile abstract
set tile_width [um [$lane_master getWidth]]
set tile_height [um [$lane_master getHeight]]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# Macros sit on a grid of 0.576 um in x and 0.192 um in y, common multiples of the track
# pitches from M3 to M7, so that every tile pin lands on a top-level track.
set x_grid 0.576
set y_grid 0.192

# tile row along the north edge
set tile_pitch [snap_up [expr {$tile_width + $::env(TOP_CHANNEL_UM)}] $x_grid]
set west_margin [snap_up $::env(TOP_MARGIN_UM) $x_grid]
set strip_height [snap_up $::env(TOP_STRIP_UM) $y_grid]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set die_width [snap_up [expr {2 * $west_margin + 7 * $tile_pitch + $tile_width}] [um [$site getWidth]]]
set die_height [snap_up [expr {$strip_height + $tile_height}] [um [$site getHeight]]]

# The core stops as far short of the west and east edges as the tile's own M6 straps stop
# short of its edges, so that the grid keeps the same clearance to the fill-bus pins.
set strap_end $tile_width
foreach mpin [[$lane_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    set strap_end [expr {min($strap_end, [um [$box xMin]])}]
  }
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $strap_end 0 [expr {$die_width - $strap_end}] $die_height] -site $::env(PLACE_SITE)
source $kit_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f um, channel %.3f um, margin %.3f um, strip %.3f um" \
  $die_width $die_height $tile_width $tile_height $tile_pitch [expr {$tile_pitch - $tile_width}] $west_margin $strip_height]

# tiles in lane order, west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $lane_master} {
    if {![regexp {u_lane(\d+)$} [$inst getName] -> lane]} {
      error "tile instance [$inst getName] has no lane number"
    }
    dict set lanes $lane $inst
  }
}
if {[lsort -integer [dict keys $lanes]] != {0 1 2 3 4 5 6 7}} {
  error "expected tiles u_lane0 to u_lane7, found [dict keys $lanes]"
}

dict for {lane inst} $lanes {
  set x [expr {$west_margin + $lane * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $strip_height] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set tile_x($lane) $x
}

# Each load-buffer macro is matched to its column by the bit slice that it stores, traced back
# from its first write data pin through a few registers and buffers to an ldw_data port.
proc trace_to_port {iterm port_pattern depth} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[string match $port_pattern [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && ![$input isClocked]} {
        set port [trace_to_port $input $port_pattern [expr {$depth - 1}]]
        if {$port != ""} {
          return $port
        }
      }
    }
  }
  return ""
}

set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $sram_master} {
    continue
  }
  set port [trace_to_port [$inst findITerm {wdata_in[0]}] {ldw_data*} 6]
  if {![regexp {ldw_data\[(\d+)\]} $port -> bit] || $bit % 64 != 0} {
    error "load-buffer macro [$inst getName]: no ldw_data bit found behind wdata_in\[0\]"
  }
  dict set srams [expr {$bit / 64}] $inst
}
if {[lsort -integer [dict keys $srams]] != {0 1 2 3 4 5 6 7}} {
  error "expected one load-buffer macro per column, found columns [dict keys $srams]"
}

# load-buffer macros on the south edge
# Macro 1 sits at the west end of its column with its pins facing east and macro 2 at the east
# end facing west, so that the binary128 back end lies between them. Every other macro sits just
# east of its tile's result pins, facing west, which keeps the south edge under the tile's
# operand and result pins free for the matching ports. The macros stand on the south edge, and
# the strip keeps the space between them and the tiles clear of macros, where the buses run
# past the macros and the tiles' south pins fan out.
set result_end 0
foreach mterm [$lane_master getMTerms] {
  if {[string match out_* [$mterm getName]]} {
    set result_end [expr {max($result_end, [um [[$mterm getBBox] xMax]])}]
  }
}
set halo $::env(TOP_MACRO_HALO_UM)
dict for {column inst} $srams {
  if {$column == 1} {
    set x $tile_x(1)
    set orientation MY
  } elseif {$column == 2} {
    set x [snap_down [expr {$tile_x(2) + $tile_width - $sram_width}] $x_grid]
    set orientation R0
  } else {
    set x [snap_up [expr {$tile_x($column) + $result_end + $halo}] $x_grid]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set sram_x($column) $x
}
puts [format "floorplan: load-buffer macros on the south edge, %.3f um of the strip clear above them" \
  [expr {$strip_height - $sram_height}]]

# scan flops
# The synchronizer stages stay plain flops and out of the chains.
set swapped [swap_scan_flops scan_en {*_sync.stage*}]
puts "floorplan: $swapped flops swapped for scan flops"

# binary128 back end between macros 1 and 2
# Synthesis keeps the names of registers only, so the back end's logic is found from them:
# the cells whose loads are all back-end cells, and those whose drivers all are.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc exclusive_cone {members direction} {
  upvar $members member
  set queue {}
  foreach name [array names member] {
    lappend queue [[ord::get_db_block] findInst $name]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {$direction == "back" && [$iterm isInputSignal]} {
        set candidates [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
      } elseif {$direction == "forward" && [$iterm isOutputSignal]} {
        set candidates [lmap other [$net getITerms] {expr {[$other isInputSignal] ? [$other getInst] : [continue]}}]
      } else {
        continue
      }
      foreach candidate $candidates {
        set name [$candidate getName]
        if {[info exists member($name)] || [is_register $candidate] || [[$candidate getMaster] isBlock]} {
          continue
        }
        set exclusive 1
        foreach pin [$candidate getITerms] {
          set pin_net [$pin getNet]
          if {$pin_net == "NULL" || [$pin_net getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {$direction == "back" && [$pin isOutputSignal]} {
            set others [lmap other [$pin_net getITerms] {expr {[$other isInputSignal] ? [$other getInst] : [continue]}}]
          } elseif {$direction == "forward" && [$pin isInputSignal]} {
            set others [lmap other [$pin_net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
          } else {
            continue
          }
          if {[llength [$pin_net getBTerms]] > 0} {
            set exclusive 0
          }
          foreach other $others {
            if {![info exists member([$other getName])]} {
              set exclusive 0
            }
          }
        }
        if {$exclusive} {
          set member($name) 1
          lappend queue $candidate
        }
      }
    }
  }
}

array set back_end {}
foreach inst [$block getInsts] {
  if {[string match "u_b128\[./\]*" [$inst getName]]} {
    set back_end([$inst getName]) 1
  }
}
set registers [array size back_end]
if {$registers == 0} {
  error "no register of the binary128 back end (u_b128) found for its region"
}
foreach direction {back forward back} {
  exclusive_cone back_end $direction
}

# The placer keeps other cells out of the region, so the region leaves a band along the south
# edge for the issue, feeder and result slices of lanes 1 and 2, next to their pins, and a
# column beside the pins of macros 1 and 2 for their write registers and read data loads.
set access $::env(TOP_SRAM_ACCESS_UM)
set region [odb::dbRegion_create $block b128]
odb::dbBox_create $region \
  [dbu [expr {$sram_x(1) + $sram_width + $halo + $access}]] [dbu $::env(TOP_SLICE_BAND_UM)] \
  [dbu [expr {$sram_x(2) - $halo - $access}]] [dbu [expr {$strip_height - $halo}]]
set group [odb::dbGroup_create $region b128]
foreach name [array names back_end] {
  $group addInst [$block findInst $name]
}
puts "floorplan: $registers back-end registers and [expr {[array size back_end] - $registers}] cells of their logic bound to the region between load-buffer macros 1 and 2"

# write registers beside their macro
# The column registers that drive a macro's write pins feed it on the falling edge, half a
# cycle later, so each set is fenced in beside its own macro, along the stretch of the pin
# edge that the write pins take. They are found from those pins back through buffers and
# inverters. The read data pins below stay open to their loads.
dict for {column inst} $srams {
  set writers {}
  set box [$inst getBBox]
  set write_low [$box yMax]
  set write_high [$box yMin]
  foreach iterm [$inst getITerms] {
    if {![regexp {^w(data|mask|addr|en)_in} [[$iterm getMTerm] getName]]} {
      continue
    }
    set write_low [expr {min($write_low, [[$iterm getBBox] yMin])}]
    set write_high [expr {max($write_high, [[$iterm getBBox] yMax])}]
    set net [$iterm getNet]
    for {set step 0} {$step < 8 && $net != "NULL"} {incr step} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver == ""} {
        break
      }
      if {[is_register $driver]} {
        dict set writers [$driver getName] $driver
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[dict size $writers] == 0} {
    error "no write register found behind load-buffer macro [$inst getName]"
  }
  if {[$inst getOrient] == "MY"} {
    set x0 [expr {[$box xMax] + [dbu $halo]}]
  } else {
    set x0 [expr {[$box xMin] - [dbu $halo] - [dbu $access]}]
  }
  set region [odb::dbRegion_create $block write$column]
  odb::dbBox_create $region $x0 [expr {$write_low - [dbu $halo]}] \
    [expr {$x0 + [dbu $access]}] [expr {$write_high + [dbu $halo]}]
  set group [odb::dbGroup_create $region write$column]
  dict for {name register} $writers {
    $group addInst $register
  }
  puts "floorplan: [dict size $writers] write registers fenced beside load-buffer macro $column"
}

# rows and taps
# Row pieces narrower than 3 um, in the channels between the tiles, are dropped. The 5 um
# margins beside the tile row keep theirs for the fill-bus port buffers.
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 3

source flow/top/pdn.tcl
source flow/top/pins.tcl

# checks
puts "floorplan: [check_macros] macros placed"
check_supplies {VDD VSS}

write_db $::env(TOP_RESULTS)/2_floorplan.odb
write_def $::env(TOP_RESULTS)/2_floorplan.def
