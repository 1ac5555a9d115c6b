add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

proc strap_edges {master net layer} {
  set edges {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] == $layer && [$box getDX] > [$box getDY]} {
        lappend edges [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
  return [lsort -real -index 0 $edges]
}

# The strip's M6 straps continue the tiles' own M6 straps at the same pitch and phase, so that
# their stubs in the channels and margins never take a fill-bus track, which the tile keeps
# clear of its straps.
set tile_vdd [strap_edges $lane_master VDD M6]
set tile_vss [strap_edges $lane_master VSS M6]
if {[llength $tile_vdd] < 2 || [llength $tile_vss] < 1} {
  error "tile abstract has too few M6 straps to take the pitch from"
}
set m6_pitch [expr {[lindex $tile_vdd 1 0] - [lindex $tile_vdd 0 0]}]
set m6_width [expr {[lindex $tile_vdd 0 1] - [lindex $tile_vdd 0 0]}]
set first_vdd [lindex $tile_vdd 0 0]
set first_vss [lindex $tile_vss 0 0]
set vdd_to_vss [expr {fmod($first_vss - $first_vdd + $m6_pitch, $m6_pitch)}]
if {$vdd_to_vss <= $m6_pitch / 2} {
  set m6_first_net POWER
  set m6_spacing [expr {$vdd_to_vss - $m6_width}]
  set m6_offset [expr {fmod($strip_height + $first_vdd + $m6_width / 2, $m6_pitch)}]
} else {
  set m6_first_net GROUND
  set m6_spacing [expr {$m6_pitch - $vdd_to_vss - $m6_width}]
  set m6_offset [expr {fmod($strip_height + $first_vss + $m6_width / 2, $m6_pitch)}]
}
puts [format "power: M6 straps %.3f um wide at %.3f um pitch from the tile abstract" $m6_width $m6_pitch]

# bump pattern
# The grid is fed from bumps on a square grid, VDD and VSS alternating as on a checkerboard, with
# square pads centred on the die. M8 and M9 pairs stand as close as the kit's spacing between
# straps this wide allows, M9 at the nearest whole fraction of the bump pitch, so that every pad
# covers two whole straps of its own net. Neither layer carries signals.
set bump_pitch $::env(TOP_BUMP_PITCH_UM)
set bump_pad $::env(TOP_BUMP_PAD_UM)
set mesh_width $::env(TOP_MESH_WIDTH_UM)
set m8_pitch [expr {2 * ($mesh_width + $::env(TOP_MESH_SPACING_UM))}]
set m9_pitch [expr {$bump_pitch / floor($bump_pitch / $m8_pitch)}]
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set m9_first [expr {fmod($bump_x0 - $m9_pitch / 4 - $strap_end, $m9_pitch)}]
puts [format "power: %d x %d bumps at %.1f um pitch, %.1f um pads, first at %.3f %.3f" \
  $bump_columns $bump_rows $bump_pitch $bump_pad $bump_x0 $bump_y0]

# core grid
define_pdn_grid -name core -voltage_domains Core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps stand 1.35 um apart, so that each narrow row in the margins beside the tile row
# meets one of each net.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset \
  -starts_with $m6_first_net
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# The lowest M8 pair lies on the south edge, VSS first, so that the macros' M7 straps reach M8 at
# their lower end too. SRAM 7 lies under a VDD pad, about 45 um from the nearest VSS pads.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] \
  -pitch $m8_pitch -offset [expr {$mesh_width / 2}] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] \
  -pitch $m9_pitch -offset $m9_first

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 to M7 and from M8 to M9 get a wider cut pitch, because the default arrays break
# the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, fed from M7 through their M6 pins
define_pdn_grid -name tiles -macro -cells fma_lane -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.08

# load-buffer macros, whose supply pins run along M4
# Each macro draws about 9 mW on 234 um2, some thirty times the strip's density. Its grid
# carries M5 straps at 1.08 um, so that every pin meets seven or eight straps of its net, and M6
# and M7 straps at 2.16 um, so that the current passes between M5 and M7 within about 1 um. With
# M5 at 2.16 um and the core's M7 alone, 10.8 um apart, the macros read 3 to 8 mV above the logic
# beside them, and with the core's M6 alone, 5.4 um apart, 0.7 mV more than with these. The M5
# straps stay 0.12 um wide, because at 0.216 um the generated via takes an M4 pad of the pin's
# 96 nm, which the kit's deck flags (M4.W.3). The M6 straps stay 0.288 um wide, the one width
# for which the kit has a V5 as wide as the strap. Over the macros M5 and M7 carry little else.
define_pdn_grid -name buffers -macro -cells fakeregfile_64x64 -halo $::env(TOP_MACRO_HALO_UM)
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid buffers -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid buffers -layers {M7 M8}

pdngen

# no M6 in the channels between tiles
# The fill-bus wires cross the channels on M6 tracks beside the tiles' own straps, and a
# strap stub there breaks the wide-metal spacing to them (the router left two such faults
# between tiles 0 and 1). The channels hold no rows, so their M6 stubs and the vias on
# them are removed over the height of the tile row.
set channels {}
dict for {lane inst} $lanes {
  if {$lane < 7} {
    lappend channels [list [expr {$tile_x($lane) + $tile_width}] $tile_x([expr {$lane + 1}])]
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via == "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"M6" ni $layers || [um [$box yMin]] < $strip_height} {
        continue
      }
      foreach channel $channels {
        lassign $channel west east
        if {[um [$box xMin]] >= $west - 0.001 && [um [$box xMax]] <= $east + 0.001} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "power: $removed M6 shapes and vias removed from the channels between tiles"

# feed points for the drop analysis
# Each pad feeds the M9 straps of its own net that run under it, at four points along each.
foreach net {VDD VSS} {
  set points($net) {}
}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] != "M9"} {
          continue
        }
        set strap_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($strap_x - $x) > $bump_pad / 2} {
          continue
        }
        foreach step {-0.375 -0.125 0.125 0.375} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * $bump_pad}]]
        }
      }
    }
  }
}
file mkdir $::env(TOP_RESULTS)
set sources [open $::env(TOP_RESULTS)/bump_sources.toml w]
puts $sources "# feed points of the bump pattern, written by flow/top/pdn.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  if {[llength $points($net)] == 0} {
    error "no M9 strap of $net runs under its bumps"
  }
  puts $sources "sources.$net = \[[join $points($net) {, }]\]"
}
close $sources
puts "power: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points under the bumps"

