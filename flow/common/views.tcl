# Constraints for the views, which are the given ones without two kinds of line. A driving
# cell on the clock port would be counted into every arc of the view. The case analysis on
# scan_en would leave its arcs out, and the level above needs them to time the enable in
# mode shift.
proc write_view_constraints {source target} {
    set file [open $source]
    set lines [split [read $file] "\n"]
    close $file
    set drivers {^\s*set_driving_cell}
    set enable {^\s*set_case_analysis\s.*\mscan_en\M}
    foreach pattern [list $drivers $enable] {
        if {[llength [lsearch -all -regexp $lines $pattern]] == 0} {
            error "views: $source has no line that matches $pattern"
        }
    }
    set kept [lsearch -all -inline -not -regexp $lines $drivers]
    set kept [lsearch -all -inline -not -regexp $kept $enable]
    file mkdir [file dirname $target]
    set file [open $target w]
    puts -nonewline $file [join $kept "\n"]
    close $file
}

# the level's own early and late derates, which its cells and wires must share
proc view_derates {constraints} {
    set file [open $constraints]
    set lines [split [read $file] "\n"]
    close $file
    foreach bound {early late} {
        set factors {}
        foreach line $lines {
            if {[regexp "^\\s*set_timing_derate\\s+-$bound\\s+-(cell|net)_delay\\s+(\[0-9.\]+)\\s*$" $line -> kind factor]} {
                lappend factors $factor
            }
        }
        set factors [lsort -unique $factors]
        if {[llength $factors] != 1} {
            error "views: cells and wires have no single $bound derate in $constraints: $factors"
        }
        dict set derates $bound $factors
    }
    return $derates
}

# Derate of each output's clock-to-output path, as the ratio of its arrival with the
# constraints' derates to its arrival without any. The model writer leaves the derates out
# of these arcs, clock tree included. Paths through a tile have part of their delay in the
# tile's view, which carries its own derates under a unit derate, so the ratio is measured
# for each output and edge instead of taken from the constraints. The derates are removed
# from the session.
proc output_derates {} {
    set outputs [all_outputs]
    set arrivals {}
    foreach port $outputs {
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            dict set arrivals [get_name $port] $property [get_property $port $property]
        }
    }
    unset_timing_derate
    set ratios {}
    foreach port $outputs {
        set name [get_name $port]
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            set derated [dict get $arrivals $name $property]
            set nominal [get_property $port $property]
            if {![string is double -strict $derated] || ![string is double -strict $nominal]
                || abs($nominal) < 1.0 || abs($nominal) > 1e6} {
                continue
            }
            dict set ratios $name $property [expr {$derated / $nominal}]
        }
    }
    return $ratios
}

proc scale_values {line factor} {
    set result ""
    set start 0
    while {[regexp -indices -start $start {"([^"]*)"} $line -> numbers]} {
        lassign $numbers first last
        set values [lmap value [split [string range $line $first $last] ,] {format %.2f [expr {$factor * $value}]}]
        append result [string range $line $start [expr {$first - 1}]] [join $values ,]
        set start [expr {$last + 1}]
    }
    return $result[string range $line $start end]
}

# Scales the delay tables of every clock-to-output arc by its output's ratio: the early arcs
# (those with an sdf_cond) by the ratio of the early arrivals, the others by that of the
# late ones. Slews and the clock tree path arcs are kept as written, since the level above
# balances its tree on nominal delays. Returns the number of arcs and the range of ratios.
proc derate_clock_to_output {view ratios} {
    set file [open $view]
    set text [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set pin ""
    set clocked 0
    set early 0
    set factor ""
    set arcs 0
    set used {}
    set lines {}
    foreach line $text {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set clocked 0
            set early 0
        } elseif {[regexp {^\s*timing_type\s*:\s*(rising|falling)_edge\s*;} $line]} {
            set clocked 1
            incr arcs
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            set early 1
        } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge]} {
            set property arrival_[expr {$early ? "min" : "max"}]_$edge
            if {![dict exists $ratios $pin $property]} {
                error "views: no measured derate for the clock-to-output arc of $pin ($property)"
            }
            set factor [dict get $ratios $pin $property]
            lappend used $factor
        } elseif {$factor ne "" && [regexp {^\s*\}} $line]} {
            set factor ""
        } elseif {$factor ne ""} {
            set line [scale_values $line $factor]
        }
        lappend lines $line
    }
    if {$arcs == 0} {
        error "views: no clock-to-output arc in $view"
    }
    set file [open $view w]
    puts $file [join $lines "\n"]
    close $file
    return [list $arcs [tcl::mathfunc::min {*}$used] [tcl::mathfunc::max {*}$used]]
}

# The writer's stamp in the first line gives way to the generator's make target and
# script, and a Liberty view gets the given comment.
proc label_view {view generator {comment ""}} {
    set file [open $view]
    set text [read $file]
    close $file
    set lines [split $text "\n"]
    set first [lindex $lines 0]
    if {[regexp {^#} $first]} {
        set lines [lreplace $lines 0 0 "# generated by $generator"]
    } elseif {[regexp {^/\*.*\*/$} $first]} {
        set lines [lreplace $lines 0 0 "/* generated by $generator */"]
    } else {
        set lines [linsert $lines 0 [expr {[string match *.lef $view] ? "# generated by $generator" : "/* generated by $generator */"}]]
    }
    set text [join $lines "\n"]
    if {$comment ne ""} {
        if {![regsub {\n(\s*)comment\s*:\s*"[^"]*"\s*;} $text "\n\\1comment : \"$comment\";" text]} {
            error "views: $view has no comment attribute"
        }
    }
    set file [open $view w]
    puts -nonewline $file $text
    close $file
}

proc shift_values {line delta} {
    set result ""
    set start 0
    while {[regexp -indices -start $start {"([^"]*)"} $line -> numbers]} {
        lassign $numbers first last
        set values [lmap value [split [string range $line $first $last] ,] {format %.2f [expr {$value + $delta}]}]
        append result [string range $line $start [expr {$first - 1}]] [join $values ,]
        set start [expr {$last + 1}]
    }
    return $result[string range $line $start end]
}

# Copies a view with the setup arcs of each input in the dict and the late clock-to-output
# arcs (those without an sdf_cond) of each output in it moved by that port's value plus the
# margin. Hold arcs, early arcs, slews and the clock tree path arcs are kept. Every port of
# the dict must have its arc. Returns the numbers of inputs and outputs moved.
proc shift_port_arcs {source target deltas margin} {
    set file [open $source]
    set text [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set pin ""
    set type ""
    set early 0
    set delta ""
    set moved {}
    set lines {}
    foreach line $text {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set type ""
            set early 0
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            set early 1
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line -> table]
                  && [dict exists $deltas $pin]
                  && (($type eq "setup_rising" && [string match *_constraint $table])
                      || ($type eq "rising_edge" && !$early && [string match cell_* $table]))} {
            set delta [expr {[dict get $deltas $pin] + $margin}]
            dict set moved $pin $type
        } elseif {$delta ne "" && [regexp {^\s*\}} $line]} {
            set delta ""
        } elseif {$delta ne ""} {
            set line [shift_values $line $delta]
        }
        lappend lines $line
    }
    set missing [lmap pin [dict keys $deltas] {expr {[dict exists $moved $pin] ? [continue] : $pin}}]
    if {[llength $missing]} {
        error "views: no setup or late clock-to-output arc in $source for [llength $missing] ports: [lrange $missing 0 5]"
    }
    set file [open $target w]
    puts $file [join $lines "\n"]
    close $file
    set inputs [llength [lsearch -all [dict values $moved] setup_rising]]
    return [list $inputs [expr {[dict size $moved] - $inputs}]]
}
