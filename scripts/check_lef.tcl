set name $::env(LEF_MACRO)
set view $::env(LEF_VIEW)
set table_path $::env(LEF_PINS)
lassign $::env(LEF_OUTLINE_UM) outline_width outline_height
set obstructed $::env(LEF_OBSTRUCTED_LAYERS)
set supply_layers $::env(LEF_SUPPLY_LAYERS)
set tolerance 0.002
set misses 0

proc report {key text ok} {
    global misses
    puts "$key $text: [expr {$ok ? "pass" : "MISS"}]"
    if {!$ok} {
        incr misses
    }
}

# up to three examples in parentheses
proc examples {items} {
    if {[llength $items] == 0} {
        return ""
    }
    return " ([join [lrange $items 0 2] {; }])"
}

proc could_not_run {text} {
    global name
    puts "$name could not run: $text"
    exit 1
}

foreach path [list $::env(LEF_TECH) $view $table_path] {
    if {![file exists $path]} {
        could_not_run "no $path"
    }
}

# abstract in an empty database
if {[catch {read_lef $::env(LEF_TECH); read_lef $view} fault]} {
    could_not_run "reading $view: $fault"
}
set master [[ord::get_db] findMaster $name]
if {$master == "NULL"} {
    could_not_run "$view has no macro $name"
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]

# pin order table
set file [open $table_path]
set lines [split [string trim [read $file]] "\n"]
close $file
if {[lindex $lines 0] ne "pin,side,layer,position_um"} {
    could_not_run "$table_path has the header [lindex $lines 0]"
}
set table {}
set table_order {}
foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 4 || [lindex $fields 1] ni {south east north west}
        || ![string is double -strict [lindex $fields 3]]} {
        could_not_run "unparsed line in $table_path: $line"
    }
    lassign $fields pin side layer position
    if {[dict exists $table $pin]} {
        could_not_run "$pin stands twice in $table_path"
    }
    dict set table $pin [list $side $layer $position]
    lappend table_order $pin
}

# signal pins of the abstract, each on the edge that its shape touches
set pins {}
set supplies {}
set off_edge {}
foreach term [$master getMTerms] {
    set boxes {}
    foreach pin [$term getMPins] {
        lappend boxes {*}[$pin getGeometry]
    }
    if {[$term getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            dict set supplies [$term getName] [[$box getTechLayer] getName] 1
        }
        continue
    }
    if {[llength $boxes] != 1} {
        lappend off_edge "[$term getName] ([llength $boxes] shapes)"
        continue
    }
    set box [lindex $boxes 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set sides {}
    if {[$box yMin] == 0} {
        lappend sides [list south 0 $x $x]
    }
    if {[$box xMax] == [$master getWidth]} {
        lappend sides [list east 1 $y $y]
    }
    if {[$box yMax] == [$master getHeight]} {
        lappend sides [list north 2 [expr {-$x}] $x]
    }
    if {[$box xMin] == 0} {
        lappend sides [list west 3 [expr {-$y}] $y]
    }
    if {[llength $sides] != 1} {
        lappend off_edge [$term getName]
        continue
    }
    lassign [lindex $sides 0] side rank key position
    dict set pins [$term getName] [list $side [[$box getTechLayer] getName] $position $rank $key]
}

# outline
report "$name.outline_um" [format "%.3f x %.3f (frozen %.3f x %.3f)" $width $height $outline_width $outline_height] \
    [expr {abs($width - $outline_width) < 0.0005 && abs($height - $outline_height) < 0.0005}]

# pins against the table
set missing [lmap pin $table_order {expr {[dict exists $pins $pin] ? [continue] : $pin}}]
set extra [lmap pin [dict keys $pins] {expr {[dict exists $table $pin] ? [continue] : $pin}}]
report "$name.pin_names" [format "%d in the abstract, %d in the table, %d missing, %d not in the table, %d off the edge%s" \
    [dict size $pins] [dict size $table] [llength $missing] [llength $extra] [llength $off_edge] \
    [examples [concat $missing $extra $off_edge]]] \
    [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $off_edge] == 0 && [dict size $pins] > 0}]

set wrong_side {}
set wrong_layer {}
set wrong_position {}
dict for {pin row} $table {
    if {![dict exists $pins $pin]} {
        continue
    }
    lassign $row side layer position
    lassign [dict get $pins $pin] lef_side lef_layer lef_position
    if {$side ne $lef_side} {
        lappend wrong_side "$pin $lef_side, table $side"
    } elseif {abs($position - $lef_position) > $tolerance} {
        lappend wrong_position [format "%s %.3f, table %.3f" $pin $lef_position $position]
    }
    if {$layer ne $lef_layer} {
        lappend wrong_layer "$pin $lef_layer, table $layer"
    }
}
report "$name.pin_sides" "[llength $wrong_side] on another side than the table gives[examples $wrong_side]" \
    [expr {[llength $wrong_side] == 0}]
report "$name.pin_layers" "[llength $wrong_layer] on another layer than the table gives[examples $wrong_layer]" \
    [expr {[llength $wrong_layer] == 0}]
report "$name.pin_positions" "[llength $wrong_position] more than $tolerance um from the table's position[examples $wrong_position]" \
    [expr {[llength $wrong_position] == 0}]

# Rows run counter-clockwise from the lower-left corner: south left to right, east bottom
# to top, north right to left, west top to bottom.
set ranked [lmap {pin row} $pins {list [lindex $row 3] [lindex $row 4] $pin}]
set lef_order [lmap row [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {lindex $row 2}]
set first ""
foreach lef_pin $lef_order table_pin $table_order {
    if {$lef_pin ne $table_pin} {
        set first "row [expr {[lsearch -exact $table_order $table_pin] + 2}]: table $table_pin, abstract $lef_pin"
        break
    }
}
report "$name.pin_order" [expr {$first eq "" ? "table rows counter-clockwise as in the abstract" : "first difference at $first"}] \
    [expr {$first eq ""}]

# supply pins and obstructions
set supply_text {}
set supply_ok [expr {[dict size $supplies] > 0}]
foreach net [lsort [dict keys $supplies]] {
    set layers [lsort [dict keys [dict get $supplies $net]]]
    lappend supply_text "$net on [join $layers {, }]"
    if {$layers ne [lsort $supply_layers]} {
        set supply_ok 0
    }
}
report "$name.supply_pins" "[join $supply_text {; }] (expected [join $supply_layers {, }])" $supply_ok

set closed {}
set partial {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer == "NULL" || [$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend closed [$layer getName]
    } else {
        lappend partial [$layer getName]
    }
}
set closed [lsort -unique $closed]
set partial [lmap layer [lsort -unique $partial] {expr {$layer in $closed ? [continue] : $layer}}]
report "$name.obstructions" "routing layers closed over the outline: [join $closed {, }], in part: [expr {[llength $partial] ? [join $partial {, }] : "none"}] (expected [join $obstructed {, }] closed)" \
    [expr {$closed eq [lsort $obstructed] && [llength $partial] == 0}]

puts "lef: $name, $misses misses"
exit [expr {$misses ? 1 : 0}]
