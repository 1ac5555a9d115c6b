proc read_table {path} {
    set table {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 4} {
            close $file
            error "unparsed line in $path: $line"
        }
        lassign $line port direction setup hold
        dict set table $port [list $direction $setup $hold]
    }
    close $file
    return $table
}

# the timer writes INF for a port that no constrained path passes
proc timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

proc verdict {ok} {
    return [expr {$ok ? "pass" : "MISS"}]
}

# setup and hold at an input, late and early clock-to-output at an output
proc arc_name {direction check} {
    if {$direction eq "input"} {
        return $check
    }
    return [expr {$check eq "setup" ? "late clock-to-output" : "early clock-to-output"}]
}

lassign $argv tolerance detail_dir
set misses 0
file mkdir $detail_dir

foreach {name layout_path model_path} [lrange $argv 2 end] {
    if {![file exists $layout_path] || ![file exists $model_path]} {
        puts "$name could not run: no port table $layout_path or $model_path"
        incr misses
        continue
    }
    if {[catch {set layout [read_table $layout_path]; set model [read_table $model_path]} fault]} {
        puts "$name could not run: $fault"
        incr misses
        continue
    }
    if {[dict size $layout] == 0} {
        puts "$name could not run: no ports in $layout_path"
        incr misses
        continue
    }

    set unmatched [lsort [concat \
        [lmap port [dict keys $layout] {expr {[dict exists $model $port] ? [continue] : $port}}] \
        [lmap port [dict keys $model] {expr {[dict exists $layout $port] ? [continue] : $port}}]]]
    set compared 0
    set over 0
    set untimed 0
    set one_side {}
    set worst {}
    set rows {}
    dict for {port entry} $layout {
        if {![dict exists $model $port]} {
            continue
        }
        set direction [lindex $entry 0]
        foreach check {setup hold} index {1 2} {
            set layout_slack [lindex $entry $index]
            set model_slack [lindex [dict get $model $port] $index]
            set layout_timed [timed $layout_slack]
            set model_timed [timed $model_slack]
            if {!$layout_timed && !$model_timed} {
                incr untimed
                continue
            }
            if {$layout_timed != $model_timed} {
                lappend one_side "$port [arc_name $direction $check] layout $layout_slack model $model_slack"
                continue
            }
            # a positive difference means the model is optimistic
            set difference [expr {$model_slack - $layout_slack}]
            incr compared
            if {abs($difference) > $tolerance} {
                incr over
            }
            set row [list [expr {abs($difference)}] $difference $port [arc_name $direction $check] $layout_slack $model_slack]
            lappend rows $row
            if {$worst eq "" || abs($difference) > [lindex $worst 0]} {
                set worst $row
            }
        }
    }

    set detail [open [file join $detail_dir $name.txt] w]
    puts $detail "difference_ps port arc layout_slack_ps model_slack_ps"
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lassign $row size difference port arc layout_slack model_slack
        puts $detail [format "%+8.1f %s %s %.1f %.1f" $difference $port [string map {" " _} $arc] $layout_slack $model_slack]
    }
    foreach entry $one_side {
        puts $detail "timed on one side: $entry"
    }
    foreach port $unmatched {
        puts $detail "in one table: $port"
    }
    close $detail

    set ok [expr {$over == 0 && [llength $one_side] == 0 && [llength $unmatched] == 0 && $compared > 0}]
    if {!$ok} {
        incr misses
    }
    if {$worst eq ""} {
        puts "$name no port timed on both sides; [llength $one_side] timed on one side, [llength $unmatched] in one table: MISS"
        continue
    }
    lassign $worst size difference port arc layout_slack model_slack
    puts [format "%s worst %+.1f ps at %s, %s (layout %.1f, model %.1f); %d of %d port arcs over %s ps, %d timed on one side, %d in one table, %d untimed on both: %s" \
        $name $difference $port $arc $layout_slack $model_slack $over $compared $tolerance \
        [llength $one_side] [llength $unmatched] $untimed [verdict $ok]]
}

puts "liberty: [expr {([llength $argv] - 2) / 3}] views, $misses with misses"
exit [expr {$misses ? 1 : 0}]
