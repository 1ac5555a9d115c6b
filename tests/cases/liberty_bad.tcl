lassign $argv source_path moved_path pin shift
set source [open $source_path]
set lines [split [read $source] "\n"]
close $source

# delay tables of the pin's late clock-to-output arcs, those without an sdf_cond
set current ""
set late 0
set in_table 0
set tables 0
set moved {}
foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set current $name
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
        set late 1
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        set late 0
    } elseif {$current eq $pin && $late && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set in_table 1
        incr tables
    } elseif {$in_table && [regexp {^\s*\}} $line]} {
        set in_table 0
    } elseif {$in_table} {
        set result ""
        while {[regexp -indices {"([^"]*)"} $line -> numbers]} {
            lassign $numbers first last
            set values [lmap value [split [string range $line $first $last] ,] {format %.2f [expr {$value + $shift}]}]
            append result [string range $line 0 [expr {$first - 1}]] [join $values ,] \"
            set line [string range $line [expr {$last + 2}] end]
        }
        set line $result$line
    }
    lappend moved $line
}

puts "liberty_bad: $tables delay tables of $pin moved by $shift ps into $moved_path"
if {$tables == 0} {
    exit 1
}
set target [open $moved_path w]
puts -nonewline $target [join $moved "\n"]
close $target
