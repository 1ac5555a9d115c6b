source flow/common/kit.tcl
set_thread_count 3

# inputs
set kind $::env(LIBERTY_KIND)
set corner $::env(LIBERTY_CORNER)
set top $::env(LIBERTY_TOP)
set table $::env(LIBERTY_TABLE)
set inputs [list $::env(LIBERTY_SDC) $::env(LIBERTY_NETLIST)]
if {$kind eq "layout"} {
    lappend inputs $::env(LIBERTY_SPEF) {*}$::env(LIBERTY_LIBS)
} else {
    lappend inputs $::env(LIBERTY_MODEL)
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "liberty: could not run, no $path"
        exit 1
    }
}
file mkdir [file dirname $table]

# design
# The model is timed as the one instance u_block of a wrapper with the level's own ports,
# which are taken from the netlist's module header.
if {$kind eq "layout"} {
    read_kit_liberty $corner
    foreach library $::env(LIBERTY_LIBS) {
        read_liberty $library
    }
    read_verilog $::env(LIBERTY_NETLIST)
    link_design $top
} else {
    read_liberty $::env(LIBERTY_MODEL)
    set file [open $::env(LIBERTY_NETLIST)]
    set header {}
    set names {}
    while {[gets $file line] >= 0} {
        if {[llength $header] && [regexp {;\s*$} [lindex $header end]] && ![regexp {^\s*(input|output|inout)\s} $line]} {
            break
        }
        lappend header $line
        if {[regexp {^\s*(input|output|inout)\s.*?(\w+)\s*;} $line -> direction name]} {
            lappend names $name
        }
    }
    close $file
    if {![regexp "^module $top\\s*\\(" [lindex $header 0]] || [llength $names] == 0} {
        puts "liberty: could not run, no module header of $top in $::env(LIBERTY_NETLIST)"
        exit 1
    }
    set wrapper [file rootname $table].v
    set file [open $wrapper w]
    puts $file [regsub "^module $top" [join $header "\n"] "module ${top}_model"]
    puts $file "  $top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_model
}

# constraints
# The views' constraints without port delays, so that each port is timed from the edge at
# its clock port, as the model's arcs count. Path exceptions are left out too, because the
# arcs at an asynchronous input are plain recovery checks and no arc relates two clocks,
# whose paths are cut instead. A false path for hold alone stays, since the model has no
# hold arc where the constraints remove the hold check.
set file [open $::env(LIBERTY_SDC)]
set lines [split [read $file] "\n"]
close $file
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_(input|output)_delay\s}]
set exceptions {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\s}
set lines [lmap line $lines {
    expr {[regexp $exceptions $line] && ![regexp {^\s*set_false_path\s+-hold\s+-from\s+\S+\s*$} $line] ? [continue] : $line}
}]
set sdc [file rootname $table].sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
set ::clock_tree_built 0
read_sdc $sdc
if {$kind eq "model"} {
    # the model carries the derates already
    set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
}
if {$kind eq "layout"} {
    read_spef $::env(LIBERTY_SPEF)
}
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
    foreach other [all_clocks] {
        if {$other ne $clock} {
            set_false_path -from $clock -to $other
        }
    }
}

# slack at each port
set out [open $table w]
set count 0
foreach port [concat $data_inputs [all_outputs]] {
    puts $out "[get_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
    incr count
}
close $out
puts "liberty: $kind $top $corner: $count ports written to $table"
