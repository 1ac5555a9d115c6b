lassign $argv source_path broken_path
set source [open $source_path]
set text [read $source]
close $source

set spans [regexp -all -inline -indices {\.SI\(([^()]+)\)} $text]
set nets {}
foreach {whole net} $spans {
    lappend nets $net
}
if {[llength $nets] < 2000} {
    puts stderr "scan_bad: only [llength $nets] scan inputs in $source_path"
    exit 1
}

# one scan input tied low, two swapped
# The later spans are edited first, so the earlier ones keep their place.
set cut [lindex $nets 100]
set first [lindex $nets 500]
set second [lindex $nets 1500]
set first_net [string range $text {*}$first]
set second_net [string range $text {*}$second]
set cut_net [string range $text {*}$cut]
set text [string replace $text {*}$second $first_net]
set text [string replace $text {*}$first $second_net]
set text [string replace $text {*}$cut "1'b0"]
puts "scan_bad: scan input on net $cut_net tied low, scan inputs on nets $first_net and $second_net swapped"

set broken [open $broken_path w]
puts -nonewline $broken $text
close $broken
