proc read_table {path} {
    set table {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        lassign $line pin direction setup hold
        dict set table $pin [list $direction $setup $hold]
    }
    close $file
    return $table
}

# the timer writes INF for a pin that no constrained path passes
proc timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

proc verdict {ok} {
    return [expr {$ok ? "pass" : "MISS"}]
}

lassign $argv tolerance detail_dir
set misses 0
file mkdir $detail_dir

foreach {name flat_path views_path} [lrange $argv 2 end] {
    if {![file exists $flat_path] || ![file exists $views_path]} {
        puts "$name could not run: no slack table $flat_path or $views_path"
        incr misses
        continue
    }
    set flat [read_table $flat_path]
    set views [read_table $views_path]
    if {[dict size $flat] == 0} {
        puts "$name could not run: no tile pins in $flat_path"
        incr misses
        continue
    }

    set unmatched [lsort [concat \
        [lmap pin [dict keys $flat] {expr {[dict exists $views $pin] ? [continue] : $pin}}] \
        [lmap pin [dict keys $views] {expr {[dict exists $flat $pin] ? [continue] : $pin}}]]]
    set compared 0
    set over 0
    set one_side {}
    set untimed {}
    set worst {}
    set rows {}
    dict for {pin entry} $flat {
        if {![dict exists $views $pin]} {
            continue
        }
        set direction [lindex $entry 0]
        foreach check {setup hold} index {1 2} {
            set flat_slack [lindex $entry $index]
            set views_slack [lindex [dict get $views $pin] $index]
            set flat_timed [timed $flat_slack]
            set views_timed [timed $views_slack]
            if {!$flat_timed && !$views_timed} {
                lappend untimed "$pin $check"
                continue
            }
            if {$flat_timed != $views_timed} {
                lappend one_side "$pin $check flat $flat_slack views $views_slack"
                continue
            }
            # a positive difference means the views are optimistic
            set difference [expr {$views_slack - $flat_slack}]
            incr compared
            if {abs($difference) > $tolerance} {
                incr over
            }
            lappend rows [list [expr {abs($difference)}] $difference $pin $check $flat_slack $views_slack]
            set key "$check $direction"
            if {![dict exists $worst $key] || abs($difference) > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list [expr {abs($difference)}] $difference $pin $flat_slack $views_slack]
            }
        }
    }

    set detail [open [file join $detail_dir $name.txt] w]
    puts $detail "difference_ps pin check flat_slack_ps views_slack_ps"
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lassign $row size difference pin check flat_slack views_slack
        puts $detail [format "%+8.1f %s %s %.1f %.1f" $difference $pin $check $flat_slack $views_slack]
    }
    foreach entry $one_side {
        puts $detail "timed on one side: $entry"
    }
    close $detail

    foreach key {{setup input} {setup output} {hold input} {hold output}} {
        lassign $key check direction
        set figure "$name.${check}_[expr {$direction eq "input" ? "into" : "out_of"}]_tiles_worst_difference_ps"
        if {![dict exists $worst $key]} {
            puts "$figure none: no timed pin"
            continue
        }
        lassign [dict get $worst $key] size difference pin flat_slack views_slack
        puts [format "%s %+.1f at %s (flat %.1f, views %.1f; within %s): %s" $figure $difference $pin \
            $flat_slack $views_slack $tolerance [verdict [expr {$size <= $tolerance}]]]
    }
    puts "$name.pins_over_tolerance $over of $compared pin checks: [verdict [expr {$over == 0}]]"
    puts "$name.pins_timed_on_one_side [llength $one_side]: [verdict [expr {[llength $one_side] == 0}]]"
    puts "$name.pins_in_one_table [llength $unmatched]: [verdict [expr {[llength $unmatched] == 0}]]"
    set names [lsort -unique [lmap entry $untimed {regsub {^u_lane\d+/} [lindex $entry 0] {}}]]
    puts "$name.pin_checks_untimed_on_both_sides [llength $untimed] ([join [lrange $names 0 5] {, }])"
    if {$over || [llength $one_side] || [llength $unmatched] || $compared == 0} {
        incr misses
    }
}

puts "flat: [expr {([llength $argv] - 2) / 3}] corners and modes, $misses with misses"
exit [expr {$misses ? 1 : 0}]
