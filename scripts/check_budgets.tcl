# Each tile port's budget must lie at least the margin above what the routed top needs at
# SS, and the tile must meet it. The top's slack through a tile pin less the tile's own
# slack at that port is the budget's margin over the top's need.
lassign $argv margin tile_table top_table

proc timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

set misses 0
foreach path [list $tile_table $top_table] {
    if {![file exists $path]} {
        puts "budgets: could not run, no slack table $path"
        exit 1
    }
}

set tile {}
set file [open $tile_table]
while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
        puts "budgets: could not run, unparsed line in $tile_table: $line"
        exit 1
    }
    lassign $line port direction slack
    dict set tile $port $slack
}
close $file

set worst {}
set file [open $top_table]
set lines 0
while {[gets $file line] >= 0} {
    if {[llength $line] != 3 || ![regexp {^(u_lane[0-9])/(.+)$} [lindex $line 0] -> lane port]} {
        puts "budgets: could not run, unparsed line in $top_table: $line"
        exit 1
    }
    incr lines
    set top_slack [lindex $line 2]
    if {![dict exists $tile $port]} {
        puts "budgets: could not run, no tile port $port"
        exit 1
    }
    set tile_slack [dict get $tile $port]
    if {![timed $top_slack] || ![timed $tile_slack]} {
        continue
    }
    regsub {\[[0-9]+\]$} $port {} group
    set figure [expr {$top_slack - $tile_slack}]
    if {![dict exists $worst $group] || $figure < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $figure $lane/$port $tile_slack $top_slack]
    }
}
close $file
if {$lines == 0 || [dict size $worst] == 0} {
    puts "budgets: could not run, no timed tile pin in $top_table"
    exit 1
}

foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] figure pin tile_slack top_slack
    set ok [expr {$figure >= $margin && $tile_slack >= 0}]
    if {!$ok} {
        incr misses
    }
    puts [format "budgets: %-16s margin %7.1f ps at %-24s tile slack %6.1f, top slack %7.1f: %s" \
        $group $figure $pin $tile_slack $top_slack [expr {$ok ? "pass" : "MISS"}]]
}
puts "budgets: [dict size $worst] port groups, $misses under a margin of $margin ps or missed in the tile"
exit [expr {$misses > 0}]
