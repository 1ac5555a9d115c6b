# Prints the scan shift bench's plusargs, +length_N=L for each chain, from the lengths that
# the stitching wrote into the placement logs. Chain 4k + j of the block is chain j of tile
# k, chains 32 to 39 are the top's core chains and chain 40 its fabric chain.
# usage: tclsh scan_lengths.tcl TILE_LOG [TOP_LOG]

proc logged_lengths {path pattern count} {
    if {![file exists $path]} {
        puts stderr "scan_lengths: no placement log $path"
        exit 1
    }
    set log [open $path]
    set text [read $log]
    close $log
    if {![regexp -line $pattern $text -> lengths] || [llength $lengths] != $count} {
        puts stderr "scan_lengths: $path reports no $count chain lengths"
        exit 1
    }
    return $lengths
}

lassign $argv tile_log top_log
set tile [logged_lengths $tile_log {^place: scan chains of ([0-9 ]+) flops$} 4]
if {$top_log eq ""} {
    set lengths $tile
} else {
    set core [logged_lengths $top_log {^place: core scan chains of ([0-9 ]+) flops,} 8]
    set fabric [logged_lengths $top_log {fabric chain of ([0-9]+)$} 1]
    set lengths [concat {*}[lrepeat 8 $tile] $core $fabric]
}

set plusargs {}
foreach length $lengths {
    lappend plusargs "+length_[llength $plusargs]=$length"
}
puts $plusargs
