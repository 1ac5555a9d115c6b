lassign $argv source_path scaled_path
set source [open $source_path]
set scaled [open $scaled_path w]
# numbers in quotes times 1.2
proc scale {line} {
    set result ""
    while {[regexp -indices {\"([^\"]*)\"} $line -> numbers]} {
        lassign $numbers first last
        set values [lmap value [split [string range $line $first $last] ,] {format %.4f [expr {1.2 * $value}]}]
        append result [string range $line 0 [expr {$first - 1}]] [join $values ,] \"
        set line [string range $line [expr {$last + 2}] end]
    }
    return $result$line
}

# values of the cell delay tables
set in_delay 0
set in_values 0
set tables 0

while {[gets $source line] >= 0} {
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set in_delay 1
        incr tables
    } elseif {$in_delay && [regexp {values\s*\(} $line]} {
        set in_values 1
    } elseif {$in_delay && !$in_values && [regexp {^\s*\}} $line]} {
        set in_delay 0
    }
    if {$in_values} {
        set line [scale $line]
        if {[string match {*);*} $line]} {
            set in_values 0
        }
    }
    puts $scaled $line
}
close $source
close $scaled

puts "flat_bad: $tables delay tables scaled by 1.2 into $scaled_path"
if {$tables == 0} {
    exit 1
}
