lassign $argv source_path broken_path
set source [open $source_path]
set lines [split [read $source] "\n"]
close $source

# outline 1 um shorter
set at [lsearch -regexp $lines {^\s*SIZE\s}]
if {$at < 0 || ![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [lindex $lines $at] -> width height]} {
    puts stderr "lef_bad: no SIZE in $source_path"
    exit 1
}
set lines [lreplace $lines $at $at [format "  SIZE %s BY %.3f ;" $width [expr {$height - 1.0}]]]

# the first signal pin on the south edge moved to the west edge, 10 um up
set moved ""
set pin ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ni {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+0\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 x2 y2]} {
        set lines [lreplace $lines $index $index [format "%sRECT 0 10 %.3f %.3f ;" $indent $y2 [expr {10 + $x2 - $x1}]]]
        set moved $pin
        break
    }
}
if {$moved eq ""} {
    puts stderr "lef_bad: no pin on the south edge of $source_path"
    exit 1
}

set broken [open $broken_path w]
puts -nonewline $broken [join $lines "\n"]
close $broken
puts "lef_bad: outline 1 um shorter and $moved moved to the west edge in $broken_path"
