set limit [lindex $argv 0]
set misses 0

foreach {name path} [lrange $argv 1 end] {
    if {![file exists $path]} {
        puts "$name.slvt_pct could not run: no netlist $path"
        incr misses
        continue
    }
    set netlist [open $path]
    set cells 0
    set slvt 0
    set physical 0
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavor]} {
            continue
        }
        # taps and fillers carry no logic, and macros are no cells of the kit
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            incr physical
            continue
        }
        incr cells
        if {$flavor eq "SL"} {
            incr slvt
        }
    }
    close $netlist

    if {$cells == 0} {
        puts "$name.slvt_pct could not run: no cells of the kit in $path"
        incr misses
        continue
    }
    set share [expr {100.0 * $slvt / $cells}]
    set verdict [expr {$share <= $limit ? "pass" : "MISS"}]
    puts [format "%s.slvt_pct %.1f (%d of %d cells, %d taps and fillers left out; at most %s): %s" \
        $name $share $slvt $cells $physical $limit $verdict]
    if {$verdict ne "pass"} {
        incr misses
    }
}

puts "slvt: [expr {[llength $argv] / 2}] netlists, $misses misses"
exit [expr {$misses ? 1 : 0}]
