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
    # chain 4k + j is chain j of tile k
    set lengths [concat {*}[lrepeat 8 $tile] $core $fabric]
}

# plusargs of the shift bench
set plusargs {}
foreach length $lengths {
    lappend plusargs "+length_[llength $plusargs]=$length"
}
puts $plusargs
