source flow/common/kit.tcl
source flow/common/views.tcl
set_thread_count $::env(THREADS)

# One corner in the session, as for the tile. The tiles are timed by their views of the
# same corner, and the load-buffer macros by their typical view under its 10% derates.
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set results $::env(VIEW_RESULTS)
read_kit_liberty $corner
read_liberty $kit_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(LANE_VIEWS)_$suffix.lib
read_db $results/final.odb

set sdc $results/views/fma_pipe_views_$suffix.sdc
write_view_constraints $::env(TOP_SDC) $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set view $results/views/fma_pipe_$suffix.lib
write_timing_model -library_name fma_pipe_$suffix -cell_name fma_pipe $view

# derates on the clock-to-output arcs
# Outputs from the block's own registers scale by the late and early factors. The fill bus
# and the tiles' scan outputs come from the tiles, whose views already carry theirs, so
# they scale by less.
set derates [view_derates $sdc]
lassign [derate_clock_to_output $view [output_derates]] arcs least most
puts [format "views: %d clock-to-output arcs scaled by %.4f to %.4f" $arcs $least $most]
label_view $view "make top-views (flow/top/views.tcl)" [format \
    "fma_pipe at %s from the routed, extracted block, with the fma_lane views of that corner. Arcs count from the clock port. Setup and hold arcs carry the derates, %s early and %s late on the block's own cells and wires, and each clock-to-output arc is scaled to the derated arrival at its port." \
    $corner [dict get $derates early] [dict get $derates late]]

if {$corner ne "SS"} {
    exit
}

# abstract
# The supply pins are the M8 and M9 straps, which the chip grid connects to. The grid's own
# pins (M9 straps and the ends of the macro grids' M5 and M7 straps at the south edge) give
# way to them in the session only. M1 to M7 are closed over the whole die, and M8 and M9
# carry no signal, so they have no obstruction.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set terms [$net getBTerms]
    if {[llength $terms] != 1} {
        error "views: supply net $name has [llength $terms] block terminals"
    }
    set term [lindex $terms 0]
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
                continue
            }
            odb::dbBox_create $pin [$box getTechLayer] \
                [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
                [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
            incr straps
        }
    }
    puts "views: $name pin of $straps M8 and M9 straps"
    if {$straps == 0} {
        error "views: supply net $name has no M8 or M9 strap"
    }
}

set lef $results/views/fma_pipe.lef
write_abstract_lef -bloat_occupied_layers $lef

set file [open $lef]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
if {$start < 0 || $end < 0} {
    error "views: $lef has no obstruction section"
}
set obstruction [list "  OBS"]
set box [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstruction "    LAYER $layer ;" "     RECT  $box ;"
}
lappend obstruction "  END"
set file [open $lef w]
puts $file [join [lreplace $lines $start $end {*}$obstruction] "\n"]
close $file
label_view $lef "make top-views (flow/top/views.tcl)"
